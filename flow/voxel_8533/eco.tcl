# Voxel partition routed ECO

source flow/voxel_8533/setup.tcl

# Load the routed layout, timed against the built tree
read_kit_corners $netlist {SS {} FF {}}
read_db $stage_dir/route.odb
set_kit_rules
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]

source flow/common/eco.tcl

# Speed up the port buffers of paths near their setup limit
# Sign-off counts the ports from its own reference register on the extracted wires of
# one corner, and read the path from mem_awready to the write slice's clock gate 4.3 ps
# worse than this stage (-0.8 ps). Each input port buffer on a path with under 10 ps of
# setup at SS takes the SLVT flavour of its master, which draws the same cell, so no
# wire changes. The port buffers are kept from repair, so that mark is lifted for the
# swap and set again.
set swapped {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 10.0] {
  set start [get_property $path startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
    continue
  }
  set net [get_nets -of_objects [get_ports [get_full_name $start]]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
    if {$name ni $swapped && [regsub {_(R|L)$} $master _SL faster] && [string match BUF* $master]
        && [[ord::get_db] findMaster $faster] ne "NULL"} {
      set inst [[ord::get_db_block] findInst $name]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $name $faster
      $inst setDoNotTouch $kept
      lappend swapped $name
    }
  }
}
puts "eco: [llength $swapped] port buffers on paths under 10 ps of setup made SLVT: [join $swapped {, }]"
if {[llength $swapped]} {
  write_db $stage_dir/final.odb
  write_def $stage_dir/final.def
  write_verilog $stage_dir/final.v
  puts "eco: saved $stage_dir/final.odb with the faster port buffers"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

