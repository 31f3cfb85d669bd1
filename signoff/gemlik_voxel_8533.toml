# Gemlik-VMS voxel partition sign-off, speed grade 8533
include = "signoff/gemlik_voxel_8533.limits.toml"
name = "gemlik_voxel_8533"
design = "designs/gemlik_voxel_8533.json"

[files]
synth = "build/voxel_8533/synth.v"
def = "build/voxel_8533/final.def"
gds = "build/voxel_8533/final.gds"

# The grade is a drop-in for release 1.1's voxel partition, whose final layout is
# revision C's: the same outline, ports and pin shapes, on a new layout below them.
[frozen]
start = "build/voxel/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces release 1.1's voxel partition in the same floorplan"

[[mode]]
name = "func"
sdc = ["constraints/gemlik_voxel_8533_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemlik_voxel_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# Partition ports: registered on both sides, 200 ps of channel and clock
# offset at the top, 368.75 ps for each level's side of the path
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.56875]
output_ns = [0.0, 0.56875]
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

# The bench's pass_end run must fail when the last pass ends before its reads have
# answered.
[[fault]]
name = "grade_pass_end_early"
patch = "tests/faults/grade_pass_end_early.patch"
fails = "bench"
