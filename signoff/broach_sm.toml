include = "signoff/broach_sm.limits.toml"
design = "designs/broach_sm.json"
patience = 4

[files]
synth = "build/broach_sm/1_synth.v"
odb = "build/broach_sm/final.odb"
gds = "build/broach_sm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/broach_sm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/broach_sm.shift.sdc"]

# The shift mode keeps the functional ports' budgets, since the neighbors'
# timing does not change with the mode.
[[timing.port]]
name = ["inst_*", "fetch_*"]
modes = ["shift"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

[[timing.port]]
name = ["mp*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ld_*"]
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# scan ports, budgets of the specification's scan interface
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 1.500]
output_ns = [0.0, 1.500]

# the hardened partition, placed eight times
[[macro]]
name = "broach_slice"
lef = "build/broach_slice/views/broach_slice.lef"
gds = "build/broach_slice/final.gds"
lib = { slow = "build/broach_slice/views/broach_slice_slow.lib", typical = "build/broach_slice/views/broach_slice_typical.lib", fast = "build/broach_slice/views/broach_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/sram/fakeram7_256x32.v"]

# both resets are asynchronous at the pins and enter through synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, synchronized on core_clk in the top"

# power and the drop on the power virus
[power]
workload = "+test=virus"

# scan, inserted by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the scan stage; the RTL ties scan_out[67:64] low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain of the top passes from core_clk to cfg_clk"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the AXI4-Lite responses are OKAY (2'b00) or SLVERR (2'b10) alone (interface, AXI4-Lite), so their low bit is always 0"
