# Gemlik-VMS top sign-off, revision C
include = ["signoff/gemlik_vms.limits.toml", "signoff/gemlik_vms_sources.toml"]
name = "gemlik_vms-revc"
design = "designs/gemlik_vms_revc.json"

# The levels check reads the lane's revision B run and the voxel partition's
# revision C run. Give other folders with -D lane_report=PATH or -D voxel_report=PATH
# when those runs went elsewhere.
[vars]
lane_report = "build/signoff/gemlik_lane-revb/report.json"
voxel_report = "build/signoff/gemlik_voxel-revc/report.json"

# Revision C leaves the top's own layout and netlist as revision B changed them; its
# GDS is merged again with the changed voxel partition.
[files]
synth = "build/revb/top/synth.v"
def = "build/revb/top/final.def"
gds = "build/revc/top/final.gds"

[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "revisions B and C are metal-only changes on the spare cells of revision A"

[[mode]]
name = "func"
sdc = ["constraints/gemlik_vms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemlik_vms_shift.sdc"]

[[macro]]
name = "gemlik_lane"
lef = "build/revb/lane/views/gemlik_lane.lef"
gds = "build/revb/lane/final.gds"
lib = { slow = "build/revb/lane/views/gemlik_lane_ss.lib", typical = "build/revb/lane/views/gemlik_lane_tt.lib", fast = "build/revb/lane/views/gemlik_lane_ff.lib" }
report = "$lane_report"

[[macro]]
name = "gemlik_voxel"
lef = "build/revc/voxel/views/gemlik_voxel.lef"
gds = "build/revc/voxel/final.gds"
lib = { slow = "build/revc/voxel/views/gemlik_voxel_ss.lib", typical = "build/revc/voxel/views/gemlik_voxel_tt.lib", fast = "build/revc/voxel/views/gemlik_voxel_ff.lib" }
report = "$voxel_report"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both have HTRANS[1] set and IDLE and BUSY both have it clear, and the registers treat SEQ like NONSEQ and BUSY like IDLE, so HTRANS[0] adds nothing"

# Clock domain crossings between clk_core and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_sequencer.frame_busy"]
reason = "the START request and its acknowledge form a four-phase handshake, and the busy flag is a level; each crosses through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage_first", "u_core_reset_sync.stage_last"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cdc.core_reset_state"]
reason = "the core reset state is a level that reaches the hclk domain through a two-flop synchronizer and clears the request there"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.point_addr", "u_ahb_regs.point_count", "u_ahb_regs.scratch0_addr", "u_ahb_regs.scratch1_addr", "u_ahb_regs.origin_x", "u_ahb_regs.origin_y", "u_ahb_regs.origin_z", "u_ahb_regs.scale"]
reason = "the configuration registers are held from the START write until the acknowledge, and clk_core copies them only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.frame_code"]
to = ["u_cdc.frame_code"]
reason = "the result code is set before the busy flag falls and held after it, and hclk captures it on the synchronized falling edge of busy"

# Workload: the thresholds differ only at 65 to 96 held entries, and the workload's refill waits come at 10 or fewer
[[goal]]
figure = "bench_merge_entries_per_kcycle"
min = 951

# Morton run, the slowest to print the rate: 32 more entries per waiting leaf save about 38 waits of 115 cycles, so about 646
[[goal]]
figure = "bench_min_merge_entries_per_kcycle"
min = 640

# The ahb run must fail when a read-only or unmapped write gets OKAY, and the
# pass_end run when the last pass ends before its reads have answered.
[[fault]]
name = "revc_ahb_okay"
patch = "tests/faults/revc_ahb_okay.patch"
fails = "bench"

[[fault]]
name = "revc_pass_end_early"
patch = "tests/faults/revc_pass_end_early.patch"
fails = "bench"
