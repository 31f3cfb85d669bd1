# Top level floorplan

source flow/top_8533/setup.tcl
source flow/common/pins.tcl
source flow/common/floorplan.tcl
source flow/common/test_gates.tcl

# Read the netlist and the partition views
read_kit_lefs $netlist $partition_lefs
read_kit_libs $netlist $partition_libs
read_verilog $netlist
link_design $design
set_kit_rules
read_checked_sdc $sdc

# Measure the partitions
lassign [master_size gemlik_lane] lane_width lane_height
lassign [master_size gemlik_voxel] voxel_width voxel_height
puts [format "floorplan: lane %.3f x %.3f um, voxel %.3f x %.3f um" $lane_width $lane_height $voxel_width $voxel_height]

# Size the die from three columns
# West and east columns hold two lanes each, 10.8 um apart. The middle column holds the
# memory slices in a band of 48 rows along the south edge, the voxel partition above them
# and the top's control logic in at least 48 rows north of it. Columns stand 10.8 um apart
# and 2.16 um from the die edge.
set margin 1.08
set edge 2.16
set channel 10.8
set slice_band 12.96
set control_band 12.96
set lane_column [expr {2 * $lane_height + $channel}]
set middle_column [expr {$slice_band + $voxel_height + $channel + $control_band}]
set die_height [expr {2 * $edge + max($lane_column, $middle_column)}]
set die_width [expr {2 * $edge + 2 * $lane_width + $voxel_width + 2 * $channel}]
set die_height [expr {ceil($die_height / 0.27) * 0.27}]
set die_width [expr {ceil($die_width / 0.054) * 0.054}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# Place the lanes with their pin edges facing the middle column
# The east lanes are mirrored about the vertical axis. No lane is mirrored about the
# horizontal axis: the lane's M4 and M6 tracks have offsets that no flipped copy can meet
# at once, so the south lanes keep their SRAM band on the north side.
set lane_bottom [expr {$edge + ($die_height - 2 * $edge - $lane_column) / 2}]
set lane_top [expr {$lane_bottom + $lane_height + $channel}]
set west $edge
set middle [expr {$edge + $lane_width + $channel}]
set east [expr {$middle + $voxel_width + $channel}]
set partitions [list \
  u_lane0 $west $lane_top R0 \
  u_lane1 $west $lane_bottom R0 \
  u_lane2 $east $lane_top MY \
  u_lane3 $east $lane_bottom MY \
  u_voxel $middle [expr {$edge + $slice_band}] R0]
foreach {name x y orientation} $partitions {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.27) * 0.27}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orientation]
}

# Keep rows 1 um clear of the partitions and add taps
set tap_master TAPCELL_ASAP7_75t_[lindex [netlist_flavours $netlist] 0]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1 -halo_width_y 1

# Build the power grid
source flow/top_8533/pdn.tcl

# Place the ports
# AHB-Lite enters from the west and the voxel stream leaves to the east, each through the
# channel between its column's lanes. The memory port lies on the south edge under the
# voxel partition, and clocks, resets and scan on the north edge over the middle column.
set west_channel [expr {$lane_bottom + $lane_height + $channel / 2}]
place_edge_groups left [expr {$west_channel - 12}] [expr {$west_channel + 12}] 0.5 {M4 M6} {
  {hclk hresetn}
  {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_hwdata}
  {ahb_hreadyout ahb_hresp ahb_hrdata irq}
}
place_edge_pins {vox_tvalid vox_tready vox_tlast vox_tdata} right \
  [expr {$west_channel - 12}] [expr {$west_channel + 12}] {M4 M6}
place_edge_groups bottom [expr {$middle - $channel / 2}] [expr {$middle + $voxel_width + $channel / 2}] 0.5 {M5 M7} {
  {mem_arvalid mem_arready mem_arid mem_araddr mem_arlen}
  {mem_rvalid mem_rready mem_rid mem_rresp mem_rlast mem_rdata}
  {mem_wdata mem_wstrb mem_wlast mem_wvalid mem_wready}
  {mem_awvalid mem_awready mem_awaddr mem_awlen mem_bvalid mem_bready mem_bresp}
}
place_edge_groups top [expr {$middle - $channel / 2}] [expr {$middle + $voxel_width + $channel / 2}] 0.5 {M5 M7} {
  {clk_core rst_core_n}
  {scan_en test_mode scan_in scan_out}
}

# Swap flops to scan flops
scan_swap_flops scan_en
connect_gate_test_pins test_mode
global_connect

# Check and save
check_macros
check_supplies {VDD VSS} -floorplanning
write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
puts "floorplan: saved $stage_dir/floorplan.odb"
