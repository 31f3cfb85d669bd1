# Gemlik-VMS lane partition sign-off
include = "signoff/gemlik_lane.limits.toml"
design = "designs/gemlik_lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemlik_lane_func.sdc"]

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
# offset at the top, 400 ps for each level's side of the path
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
