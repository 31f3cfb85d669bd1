# Lane partition floorplan

source flow/lane_8533/setup.tcl
source flow/common/pins.tcl
source flow/common/floorplan.tcl
source flow/common/test_gates.tcl

# Read the netlist
read_kit_lefs $netlist $sram_lefs
read_kit_libs $netlist $sram_libs
read_verilog $netlist
link_design $design
set_kit_rules
read_checked_sdc $sdc

# Keep release 1.1's die
# The grade is a drop-in for the released lane, so the core is not sized from this
# netlist but set to the released 149.31 by 81.81 um.
set margin 1.08
set core_width 149.31
set core_height 81.81
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Find the leaf SRAMs
# A leaf's number is the first number in its SRAM's instance name.
set block [ord::get_db_block]
set leaf_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(\d+)} [$inst getName] -> leaf]} {
    dict set leaf_srams $leaf $inst
  }
}
if {[lsort -integer [dict keys $leaf_srams]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected the SRAMs of leaves 0 to 7, found [dict keys $leaf_srams]"
}

# Place the SRAM band along the north edge
# Leaves 2k and 2k+1 feed one first-level node, so they share a pin channel: the even
# leaf's SRAM is mirrored to face east, the odd one faces west. Pairs run west to east and
# the tree converges on the east edge. The band's bottom sits on an M4 track, so the
# SRAM pins line up with the routing grid.
lassign [master_size [[[lindex [dict values $leaf_srams] 0] getMaster] getName]] sram_width sram_height
set pin_channel 18.0
set pair_pitch [expr {2 * $sram_width + $pin_channel}]
set band_bottom [expr {floor(($margin + $core_height - $sram_height) / 0.048) * 0.048}]
dict for {leaf inst} $leaf_srams {
  set pair [expr {$leaf / 2}]
  set x [expr {$margin + $pair * $pair_pitch}]
  if {$leaf % 2} {
    set x [expr {$x + $sram_width + $pin_channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $band_bottom] -orientation $orientation
  puts [format "floorplan: leaf %d SRAM at %.3f %.3f %s" $leaf $x $band_bottom $orientation]
}

# Keep rows 2 um clear of the SRAMs and add taps
set tap_master TAPCELL_ASAP7_75t_[lindex [netlist_flavours $netlist] 0]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 2 -halo_width_y 2

# Build the power grid
source flow/lane_8533/pdn.tcl

# Keep M5 off the SRAM pin edges
# A V4 via dropped on an SRAM pin gets an M4 patch that can reach into the macro, within
# corner spacing of its M4 supply bars. A strip of M5 blockage along each pin edge, added
# after the grid so that no strap is cut, makes the router leave every pin on M4 first.
set units [$block getDbUnitsPerMicron]
dict for {leaf inst} $leaf_srams {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [$box xMax]
    set strip [list [expr {$edge - round(0.2 * $units)}] [expr {$edge + round(0.4 * $units)}]]
  } else {
    set edge [$box xMin]
    set strip [list [expr {$edge - round(0.4 * $units)}] [expr {$edge + round(0.2 * $units)}]]
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    [lindex $strip 0] [$box yMin] [lindex $strip 1] [$box yMax]
}
puts "floorplan: M5 kept off [dict size $leaf_srams] SRAM pin edges"

# Place pins on the east edge by interface
# The outputs to the voxel partition come first from the south, the configuration last,
# beside the SRAM band. Layers M4 and M6 take turns.
place_edge_groups right [expr {$margin + 1.0}] [expr {$margin + $core_height - 1.0}] 1.0 {M4 M6} {
  {out_valid out_last out_data out_credit}
  {req_valid req_leaf}
  {run_valid run_leaf run_length}
  {clk_core rst_n clk_en scan_en test_mode scan_in scan_out}
  {in_valid in_leaf in_last in_data in_stall}
  {pass_start pass_kind cfg_origin_x cfg_origin_y cfg_origin_z cfg_scale cfg_points cfg_runs lane_idle}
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
