# Lavender-MXU sign-off settings shared by every revision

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
from = ["regs.response_data", "regs.response_refused"]
reason = "held stable from the acknowledge toggle's change until the next request, and captured only when the synchronized acknowledge arrives"

# Further bench: reset pulses with no clock edge in each domain, and APB reads cut by a core reset
[[extra_bench]]
top = "mxu_reset_tb"
files = ["tests/reset/mxu_reset_tb.sv"]
plusargs = ["+test=credit_pulse", "+test=drain_pulse", "+test=apb_pulse", "+test=apb_cut", "+test=cycles_cut"]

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
