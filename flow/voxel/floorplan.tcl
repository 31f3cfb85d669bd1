# Voxel partition floorplan

source flow/voxel/setup.tcl
source flow/common/pins.tcl
source flow/common/floorplan.tcl
source flow/common/test_gates.tcl

# Read the netlist
read_kit_lefs $netlist {}
read_kit_libs $netlist {}
read_verilog $netlist
link_design $design
set_kit_rules
read_checked_sdc $sdc

# Keep the frozen die
# The outline joined the limits at RTL freeze, sized for the netlist of then at 58% in
# the plan's aspect of 70 by 123, tall and narrow to stand between the lane columns of
# the top. The core stays at those 1,633 sites by 574 rows (88.182 by 154.98 um), since
# a netlist sized anew at 58% would outgrow the outline's limit.
set margin 1.08
set core_width [expr {1633 * 0.054}]
set core_height [expr {574 * 0.27}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Add taps
set tap_master TAPCELL_ASAP7_75t_[lindex [netlist_flavours $netlist] 0]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# Build the power grid
source flow/voxel/pdn.tcl

# Place the lane interfaces on the sides
# Lanes 0 and 1 lie to the west, 2 and 3 to the east, and each lane's pins run from its
# output stream at the bottom to its input entries at the top. The channel between a
# column's two lanes meets the partition a little above half its height, and the voxel
# stream leaves to the east there.
set split [expr {$die_height * 0.55}]
proc lane_groups {lane} {
  return [list \
    [list ${lane}_out_valid ${lane}_out_last ${lane}_out_data ${lane}_out_credit] \
    [list ${lane}_req_valid ${lane}_req_leaf] \
    [list ${lane}_run_valid ${lane}_run_leaf ${lane}_run_length] \
    [list ${lane}_in_valid ${lane}_in_leaf ${lane}_in_last ${lane}_in_data ${lane}_in_stall]]
}
place_edge_groups left 2.0 [expr {$split - 1.0}] 1.0 {M4} [lane_groups l1]
place_edge_groups left [expr {$split + 1.0}] [expr {$die_height - 2.0}] 1.0 {M4} [lane_groups l0]
place_edge_groups right 2.0 [expr {$split - 8.0}] 1.0 {M4} [lane_groups l3]
place_edge_pins {vox_tvalid vox_tready vox_tdata vox_tlast} right [expr {$split - 7.0}] [expr {$split + 7.0}] {M4}
place_edge_groups right [expr {$split + 8.0}] [expr {$die_height - 2.0}] 1.0 {M4} [lane_groups l2]

# Place the memory port on the south edge and control on the north edge
# Layers M3 and M5 take turns.
place_edge_groups bottom 1.0 [expr {$die_width - 1.0}] 0.5 {M3 M5} {
  {mem_arvalid mem_arready mem_arid mem_araddr mem_arlen}
  {mem_rvalid mem_rready mem_rid mem_rresp mem_rlast mem_rdata}
  {mem_wdata mem_wstrb mem_wlast mem_wvalid mem_wready}
  {mem_awvalid mem_awready mem_awaddr mem_awlen mem_bvalid mem_bready mem_bresp}
}
place_edge_groups top 1.0 [expr {$die_width - 1.0}] 0.5 {M3 M5} {
  {pass_start pass_kind pass_last cfg_points cfg_quads cfg_fanin cfg_stride}
  {clk_core rst_n clk_en scan_en test_mode scan_in scan_out}
  {cfg_src_addr cfg_dst_addr pass_done pass_status voxel_idle}
}

# Swap flops to scan flops
scan_swap_flops scan_en
connect_gate_test_pins test_mode
global_connect

# Check and save
check_supplies {VDD VSS} -floorplanning
write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
puts "floorplan: saved $stage_dir/floorplan.odb"
