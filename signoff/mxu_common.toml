# Lavender-MXU sign-off settings shared by both revisions

# Macro simulation models
# The kit's placeholder power tables are left out of the macros' views, so
# that the specification's assumed macro power below is their whole power.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
lib = { typical = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]
lib = { typical = "build/views/fakeram7_128x64.lib" }

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, each asserted asynchronously and released through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["apb.request_toggle", "regs.acknowledge_toggle", "regs.core_ready"]
reason = "the bridge's request and acknowledge toggles and the core-ready level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["apb.request_address", "apb.request_write", "apb.request_low", "apb.request_high"]
reason = "held stable from the request toggle's change until the acknowledge returns, and used only in the cycle that the synchronized toggle shows a new request"

[[crossing]]
scheme = "qualified"
from = ["regs.response_data"]
reason = "held stable from the acknowledge toggle's change until the next request, and captured only when the synchronized acknowledge arrives"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Unused inputs and constant outputs
[[allow]]
what = "unread_input"
names = ["cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]"]
reason = "reserved command bits, ignored by the decoder"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit there"

# Power and IR drop
# The chip's bumps are taken on a 50 um pitch for each rail, from the tile's
# origin: VSS at 0, 50, 100 and 150 um in x and y, VDD at 25, 75 and 125 um.
# Each is a 16 um pad that feeds the M9 strap of its rail nearest to its
# centre, at the centre and 8 um either side, inside the 157.14 um die. The
# bumps at 0 are shared with the south and west neighbours; the neighbours'
# own bumps beyond the north and east edges are left out. The VSS bumps at
# x = 150 um feed the strap at 135.76 um and the VDD bumps at x = 125 um the
# strap at 116.76 um, both beyond the pad's edge, which takes a connection above
# M9. make check_bumps recomputes these points from the routed layout.
[power]
sources.VDD = [["M9", 30.36, 17.0], ["M9", 30.36, 25.0], ["M9", 30.36, 33.0], ["M9", 30.36, 67.0], ["M9", 30.36, 75.0], ["M9", 30.36, 83.0], ["M9", 30.36, 117.0], ["M9", 30.36, 125.0], ["M9", 30.36, 133.0], ["M9", 73.56, 17.0], ["M9", 73.56, 25.0], ["M9", 73.56, 33.0], ["M9", 73.56, 67.0], ["M9", 73.56, 75.0], ["M9", 73.56, 83.0], ["M9", 73.56, 117.0], ["M9", 73.56, 125.0], ["M9", 73.56, 133.0], ["M9", 116.76, 17.0], ["M9", 116.76, 25.0], ["M9", 116.76, 33.0], ["M9", 116.76, 67.0], ["M9", 116.76, 75.0], ["M9", 116.76, 83.0], ["M9", 116.76, 117.0], ["M9", 116.76, 125.0], ["M9", 116.76, 133.0]]
sources.VSS = [["M9", 6.16, 8.0], ["M9", 6.16, 42.0], ["M9", 6.16, 50.0], ["M9", 6.16, 58.0], ["M9", 6.16, 92.0], ["M9", 6.16, 100.0], ["M9", 6.16, 108.0], ["M9", 6.16, 142.0], ["M9", 6.16, 150.0], ["M9", 49.36, 8.0], ["M9", 49.36, 42.0], ["M9", 49.36, 50.0], ["M9", 49.36, 58.0], ["M9", 49.36, 92.0], ["M9", 49.36, 100.0], ["M9", 49.36, 108.0], ["M9", 49.36, 142.0], ["M9", 49.36, 150.0], ["M9", 92.56, 8.0], ["M9", 92.56, 42.0], ["M9", 92.56, 50.0], ["M9", 92.56, 58.0], ["M9", 92.56, 92.0], ["M9", 92.56, 100.0], ["M9", 92.56, 108.0], ["M9", 92.56, 142.0], ["M9", 92.56, 150.0], ["M9", 135.76, 8.0], ["M9", 135.76, 42.0], ["M9", 135.76, 50.0], ["M9", 135.76, 58.0], ["M9", 135.76, 92.0], ["M9", 135.76, 100.0], ["M9", 135.76, 108.0], ["M9", 135.76, 142.0], ["M9", 135.76, 150.0]]
