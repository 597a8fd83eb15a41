# Lavender-MXU supply points of the base's slot on the layouts as released in 1.4

# Power and IR drop
# The chip's bumps are taken on a 50 um pitch for each rail, from the tile's
# origin: VSS at 0, 50, 100 and 150 um in x and y, VDD at 25, 75 and 125 um.
# Each is a 16 um pad that feeds the M9 strap of its rail nearest to its
# centre, at the centre and 8 um either side, inside the 157.14 um die. The
# bumps at 0 are shared with the south and west neighbours; the neighbours'
# own bumps beyond the north and east edges are left out. The VSS bumps at
# x = 150 um feed the strap at 135.76 um and the VDD bumps at x = 125 um the
# strap at 116.76 um, both beyond the pad's edge, which takes a connection above
# M9. These are the points of the start layouts of the grid's metal-only change
# (base, ECO, 1.2 GHz and stepping B as released in 1.4), on which make
# check_bumps recomputes them; the signed-off layouts of the slot, with a strap
# under every pad, take signoff/mxu_slot_straps.toml.
[power]
sources.VDD = [["M9", 30.36, 17.0], ["M9", 30.36, 25.0], ["M9", 30.36, 33.0], ["M9", 30.36, 67.0], ["M9", 30.36, 75.0], ["M9", 30.36, 83.0], ["M9", 30.36, 117.0], ["M9", 30.36, 125.0], ["M9", 30.36, 133.0], ["M9", 73.56, 17.0], ["M9", 73.56, 25.0], ["M9", 73.56, 33.0], ["M9", 73.56, 67.0], ["M9", 73.56, 75.0], ["M9", 73.56, 83.0], ["M9", 73.56, 117.0], ["M9", 73.56, 125.0], ["M9", 73.56, 133.0], ["M9", 116.76, 17.0], ["M9", 116.76, 25.0], ["M9", 116.76, 33.0], ["M9", 116.76, 67.0], ["M9", 116.76, 75.0], ["M9", 116.76, 83.0], ["M9", 116.76, 117.0], ["M9", 116.76, 125.0], ["M9", 116.76, 133.0]]
sources.VSS = [["M9", 6.16, 8.0], ["M9", 6.16, 42.0], ["M9", 6.16, 50.0], ["M9", 6.16, 58.0], ["M9", 6.16, 92.0], ["M9", 6.16, 100.0], ["M9", 6.16, 108.0], ["M9", 6.16, 142.0], ["M9", 6.16, 150.0], ["M9", 49.36, 8.0], ["M9", 49.36, 42.0], ["M9", 49.36, 50.0], ["M9", 49.36, 58.0], ["M9", 49.36, 92.0], ["M9", 49.36, 100.0], ["M9", 49.36, 108.0], ["M9", 49.36, 142.0], ["M9", 49.36, 150.0], ["M9", 92.56, 8.0], ["M9", 92.56, 42.0], ["M9", 92.56, 50.0], ["M9", 92.56, 58.0], ["M9", 92.56, 92.0], ["M9", 92.56, 100.0], ["M9", 92.56, 108.0], ["M9", 92.56, 142.0], ["M9", 92.56, 150.0], ["M9", 135.76, 8.0], ["M9", 135.76, 42.0], ["M9", 135.76, 50.0], ["M9", 135.76, 58.0], ["M9", 135.76, 92.0], ["M9", 135.76, 100.0], ["M9", 135.76, 108.0], ["M9", 135.76, 142.0], ["M9", 135.76, 150.0]]
