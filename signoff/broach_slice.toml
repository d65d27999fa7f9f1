include = "signoff/broach_slice.limits.toml"
design = "designs/broach_slice.json"
patience = 4

[files]
synth = "build/broach_slice/1_synth.v"
odb = "build/broach_slice/final.odb"
gds = "build/broach_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/broach_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/broach_slice.shift.sdc"]

# budgets of the partition, derived from the top's in the specification
# (Floorplan and budgets, partition port budgets)
[[timing.port]]
name = ["op*", "fetch_*", "ld_*", "tbar_*", "cfg_*", "bist_*", "rst_n"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["mp_*"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["models/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/sram/fakeram7_256x32.v"]

# power and the drop on the power virus
[power]
workload = "+test=virus"

# scan, inserted by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched in the scan stage; the RTL ties scan_out low"
