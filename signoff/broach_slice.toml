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
name = ["op*", "fetch_ready", "ld_*", "tbar_*", "cfg_*", "bist_*", "rst_n"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["fetch_valid", "fetch_req"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["mp_*"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# scan ports: the specification's scan interface gives the partition 1.8 ns
# in and out in shift mode; in mode func scan_en holds every scan input
# off and scan_out keeps the south edge's budget
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]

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

# Inputs that the partition takes for the interface's sake and does not read.
# Bits 95:56 of a decoded op repeat the fetch request (interface, decoded op
# format). Bits 87:56 are the op's PC, which the partition already keeps for
# each instruction-buffer entry from its own request. Bits 95:93 name the
# target slice, which the top decodes to pick the partition. test_mode
# selects the top's clock mux and reset bypass; the partition has neither.
[[allow]]
what = "unread_input"
names = [
  "op0_data[56]", "op0_data[57]", "op0_data[58]", "op0_data[59]", "op0_data[60]", "op0_data[61]", "op0_data[62]", "op0_data[63]",
  "op0_data[64]", "op0_data[65]", "op0_data[66]", "op0_data[67]", "op0_data[68]", "op0_data[69]", "op0_data[70]", "op0_data[71]",
  "op0_data[72]", "op0_data[73]", "op0_data[74]", "op0_data[75]", "op0_data[76]", "op0_data[77]", "op0_data[78]", "op0_data[79]",
  "op0_data[80]", "op0_data[81]", "op0_data[82]", "op0_data[83]", "op0_data[84]", "op0_data[85]", "op0_data[86]", "op0_data[87]",
  "op1_data[56]", "op1_data[57]", "op1_data[58]", "op1_data[59]", "op1_data[60]", "op1_data[61]", "op1_data[62]", "op1_data[63]",
  "op1_data[64]", "op1_data[65]", "op1_data[66]", "op1_data[67]", "op1_data[68]", "op1_data[69]", "op1_data[70]", "op1_data[71]",
  "op1_data[72]", "op1_data[73]", "op1_data[74]", "op1_data[75]", "op1_data[76]", "op1_data[77]", "op1_data[78]", "op1_data[79]",
  "op1_data[80]", "op1_data[81]", "op1_data[82]", "op1_data[83]", "op1_data[84]", "op1_data[85]", "op1_data[86]", "op1_data[87]",
  "op0_data[93]", "op0_data[94]", "op0_data[95]", "op1_data[93]", "op1_data[94]", "op1_data[95]",
  "test_mode"]
reason = "the op's PC and target slice repeat the fetch request, which the partition keeps; the partition has no test-mode logic"
