# Gemlik-VMS voxel partition sign-off, revision C
include = "signoff/gemlik_voxel.limits.toml"
name = "gemlik_voxel-revc"
design = "designs/gemlik_voxel_revc.json"

[files]
synth = "build/revc/voxel/synth.v"
def = "build/revc/voxel/final.def"
gds = "build/revc/voxel/final.gds"

# Revision B left this partition as revision A routed it, and revision C changes
# metal and vias alone. The spare gates keep their places and masters, and only
# their pins move from the tie nets to the new logic.
[frozen]
start = "build/voxel/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "revision C is a metal-only change on the spare cells of revision A's voxel partition, which revision B left unchanged"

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

# The bench's pass_end run must fail when the last pass ends before its reads have
# answered.
[[fault]]
name = "revc_pass_end_early"
patch = "tests/faults/revc_pass_end_early.patch"
fails = "bench"
