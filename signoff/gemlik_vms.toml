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

# The feed points stand where the chip's M8 straps, 43.2 um apart for each rail,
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
