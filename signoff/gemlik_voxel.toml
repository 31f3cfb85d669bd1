# Gemlik-VMS voxel partition sign-off
include = "signoff/gemlik_voxel.limits.toml"
design = "designs/gemlik_voxel.json"

[files]
synth = "build/voxel/synth.v"
def = "build/voxel/final.def"
gds = "build/voxel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemlik_voxel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemlik_voxel_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# Partition ports: registered on both sides, 200 ps of channel and clock
# offset at the top, 400 ps for each level's side of the path
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["mem_rid[5]"]
reason = "pass 0 reads only with ID 32 and the merge passes only with IDs 0 to 31, so the pass kind steers read data and bit 5 of RID adds nothing"

# The lanes' SRAMs stand in the rest of the RTL that the bench runs
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
