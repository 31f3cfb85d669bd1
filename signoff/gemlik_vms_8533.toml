# Gemlik-VMS top sign-off, speed grade 8533
include = ["signoff/gemlik_vms_8533.limits.toml", "signoff/gemlik_vms_sources.toml"]
name = "gemlik_vms_8533"
design = "designs/gemlik_vms_8533.json"

[files]
synth = "build/top_8533/synth.v"
def = "build/top_8533/final.def"
gds = "build/top_8533/final.gds"

# The grade is a drop-in for release 1.1's top, whose final layout is revision B's:
# the same outline, ports and pin shapes, on a new layout below them.
[frozen]
start = "build/revb/top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces release 1.1 in the same chip floorplan"

[[mode]]
name = "func"
sdc = ["constraints/gemlik_vms_8533_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemlik_vms_8533_shift.sdc"]

[[macro]]
name = "gemlik_lane"
lef = "build/lane_8533/views/gemlik_lane.lef"
gds = "build/lane_8533/final.gds"
lib = { slow = "build/lane_8533/views/gemlik_lane_ss.lib", typical = "build/lane_8533/views/gemlik_lane_tt.lib", fast = "build/lane_8533/views/gemlik_lane_ff.lib" }
report = "build/signoff/gemlik_lane_8533/report.json"

[[macro]]
name = "gemlik_voxel"
lef = "build/voxel_8533/views/gemlik_voxel.lef"
gds = "build/voxel_8533/final.gds"
lib = { slow = "build/voxel_8533/views/gemlik_voxel_ss.lib", typical = "build/voxel_8533/views/gemlik_voxel_tt.lib", fast = "build/voxel_8533/views/gemlik_voxel_ff.lib" }
report = "build/signoff/gemlik_voxel_8533/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# The feed points stand where the chip's M8 straps, 10.8 um apart for each rail,
# cross the top's M7 straps. The grade keeps release 1.1's straps, so its routed
# layout must give the same points.
[[rebuilt]]
committed = "signoff/gemlik_vms_sources.toml"
built = "build/top_8533/power_sources.toml"

# The four-state reset check must fail when a control register loses its reset.
[[fault]]
name = "xstate_unreset"
patch = "tests/faults/xstate_unreset.patch"
command = "make check-xstate SIM_DESIGN=designs/gemlik_vms_8533.json"
says = "is unknown"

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

# The pass_end run must fail when the last pass ends before its reads have answered.
[[fault]]
name = "grade_pass_end_early"
patch = "tests/faults/grade_pass_end_early.patch"
fails = "bench"

# The boundary run's frames with gaps between R beats must fail when the pass 1
# walk stops waiting at the last quad of a group for that quad's earlier read.
[[fault]]
name = "grade_quad_wait_pair"
patch = "tests/faults/grade_quad_wait_pair.patch"
fails = "bench"

# The bench must fail when a leaf's fetching bit follows the leaf last picked.
[[fault]]
name = "grade_fetching_inverted"
patch = "tests/faults/grade_fetching_inverted.patch"
fails = "bench"
