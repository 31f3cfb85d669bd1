# Gemlik-VMS lane partition sign-off, speed grade 8533
include = "signoff/gemlik_lane_8533.limits.toml"
name = "gemlik_lane_8533"
design = "designs/gemlik_lane_8533.json"

[files]
synth = "build/lane_8533/synth.v"
def = "build/lane_8533/final.def"
gds = "build/lane_8533/final.gds"

# The grade is a drop-in for release 1.1's lane, whose final layout is revision B's:
# the same outline, ports and pin shapes, on a new layout below them.
[frozen]
start = "build/revb/lane/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces release 1.1's lane in the same floorplan"

[[mode]]
name = "func"
sdc = ["constraints/gemlik_lane_8533_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemlik_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Partition ports: registered on both sides, 200 ps of channel and clock
# offset at the top, 368.75 ps for each level's side of the path
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.56875]
output_ns = [0.0, 0.56875]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
