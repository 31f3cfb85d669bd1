# Placement steps

file mkdir $stage_dir/reports
check_macros

# Spread cells, timing-driven
global_placement -timing_driven -density $place_density
puts "place: first global placement done"

# Stitch chains by location, then refine around the new nets
scan_stitch_chains $scan_chains scan_in scan_out
check_constrained_endpoints $stage_dir/reports/place_unconstrained.rpt
global_placement -incremental -timing_driven -density $place_density
puts "place: global placement done"

# Buffer the ports
# Sign-off wants a buffer between each switching port and the logic behind it. Setup
# repair takes buffers out of late paths, so the port buffers are held.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "place: $port_buffers port buffers held"

# Repair slew, load and fanout
# This also builds the scan_en buffer tree.
estimate_parasitics -placement
repair_design
global_connect
report_scan_enable_tree scan_en

# Legalize
detailed_placement
improve_placement
check_placement -verbose
puts "place: legal"

# Check the stage
check_macros
check_supplies {VDD VSS}

# Report timing at the slow corner
estimate_parasitics -placement
set timing_report $stage_dir/reports/place_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end >> $timing_report
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_design_area >> $timing_report
report_worst_slack -max -digits 1
report_tns -digits 1
puts "place: timing in $timing_report"

# Save
write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog $stage_dir/place.v
puts "place: saved $stage_dir/place.odb"
