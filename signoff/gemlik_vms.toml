# Gemlik-VMS top sign-off
include = ["signoff/gemlik_vms.limits.toml", "signoff/gemlik_vms_sources.toml"]
design = "designs/gemlik_vms.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemlik_vms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemlik_vms_shift.sdc"]

[[macro]]
name = "gemlik_lane"
lef = "build/lane/views/gemlik_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/gemlik_lane_ss.lib", typical = "build/lane/views/gemlik_lane_tt.lib", fast = "build/lane/views/gemlik_lane_ff.lib" }
report = "build/signoff/gemlik_lane/report.json"

[[macro]]
name = "gemlik_voxel"
lef = "build/voxel/views/gemlik_voxel.lef"
gds = "build/voxel/final.gds"
lib = { slow = "build/voxel/views/gemlik_voxel_ss.lib", typical = "build/voxel/views/gemlik_voxel_tt.lib", fast = "build/voxel/views/gemlik_voxel_ff.lib" }
report = "build/signoff/gemlik_voxel/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# The feed points stand where the chip's M8 straps, 10.8 um apart for each rail,
# cross the top's M7 straps. They follow the routed layout.
[[rebuilt]]
committed = "signoff/gemlik_vms_sources.toml"
built = "build/top/power_sources.toml"

# The four-state reset check must fail when a control register loses its reset.
[[fault]]
name = "xstate_unreset"
patch = "tests/faults/xstate_unreset.patch"
command = "make check-xstate"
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
