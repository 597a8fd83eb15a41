# Lavender-MXU supply points of the base's slot, on the straps under its bumps

# Power and IR drop
# The slot's bump map: VSS at 0, 50, 100 and 150 um in x and y, VDD at 25, 75
# and 125 um, each a 16 um pad that feeds the M9 strap of its rail nearest to
# its centre, at the centre and 8 um either side, inside the 157.14 um die. The
# bumps at 0 are shared with the south and west neighbours; the neighbours' own
# bumps beyond the north and east edges are left out. The strap pairs at
# 122.4 / 125.0 um and 150.0 / 152.6 um, which the low-power grid has and the
# grid's metal-only change adds to the other layouts of the slot, put every pad
# over a strap of its own rail. make check_bumps recomputes these points from
# each routed layout.
[power]
sources.VDD = [["M9", 30.36, 17.0], ["M9", 30.36, 25.0], ["M9", 30.36, 33.0], ["M9", 30.36, 67.0], ["M9", 30.36, 75.0], ["M9", 30.36, 83.0], ["M9", 30.36, 117.0], ["M9", 30.36, 125.0], ["M9", 30.36, 133.0], ["M9", 73.56, 17.0], ["M9", 73.56, 25.0], ["M9", 73.56, 33.0], ["M9", 73.56, 67.0], ["M9", 73.56, 75.0], ["M9", 73.56, 83.0], ["M9", 73.56, 117.0], ["M9", 73.56, 125.0], ["M9", 73.56, 133.0], ["M9", 125.0, 17.0], ["M9", 125.0, 25.0], ["M9", 125.0, 33.0], ["M9", 125.0, 67.0], ["M9", 125.0, 75.0], ["M9", 125.0, 83.0], ["M9", 125.0, 117.0], ["M9", 125.0, 125.0], ["M9", 125.0, 133.0]]
sources.VSS = [["M9", 6.16, 8.0], ["M9", 6.16, 42.0], ["M9", 6.16, 50.0], ["M9", 6.16, 58.0], ["M9", 6.16, 92.0], ["M9", 6.16, 100.0], ["M9", 6.16, 108.0], ["M9", 6.16, 142.0], ["M9", 6.16, 150.0], ["M9", 49.36, 8.0], ["M9", 49.36, 42.0], ["M9", 49.36, 50.0], ["M9", 49.36, 58.0], ["M9", 49.36, 92.0], ["M9", 49.36, 100.0], ["M9", 49.36, 108.0], ["M9", 49.36, 142.0], ["M9", 49.36, 150.0], ["M9", 92.56, 8.0], ["M9", 92.56, 42.0], ["M9", 92.56, 50.0], ["M9", 92.56, 58.0], ["M9", 92.56, 92.0], ["M9", 92.56, 100.0], ["M9", 92.56, 108.0], ["M9", 92.56, 142.0], ["M9", 92.56, 150.0], ["M9", 150.0, 8.0], ["M9", 150.0, 42.0], ["M9", 150.0, 50.0], ["M9", 150.0, 58.0], ["M9", 150.0, 92.0], ["M9", 150.0, 100.0], ["M9", 150.0, 108.0], ["M9", 150.0, 142.0], ["M9", 150.0, 150.0]]
