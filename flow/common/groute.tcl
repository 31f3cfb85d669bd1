# Global route steps

file mkdir $stage_dir/reports

# Route globally within the level's layers
# A quarter of each layer is held back for the detailed router, as in the platform's
# own routing script.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $stage_dir/reports/congestion.rpt -verbose
puts "groute: routed"

# Time on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew, load and timing on the routes and route the changes again
# Hold is padded to 15 ps: extraction after detailed routing took up to 7 ps off the
# hold slack of the global routes, and flat timing at the top takes a few more. Each
# level sets its own setup margin.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_route -end_incremental
puts "groute: timing repaired"

# Check antennas
# The ASAP7 technology LEF holds no antenna rules and the kit has no diode cell, so a
# violation here means the rules changed: stop rather than route on.
set antenna_count [check_antennas]
if {$antenna_count > 0} {
  error "groute: $antenna_count antenna violations, and no diode cell to repair them"
}
puts "groute: no antenna violations"

# Report the stage
estimate_parasitics -global_routing
set timing_report $stage_dir/reports/groute_timing.rpt
report_clock_skew -digits 1 > $timing_report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $timing_report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $timing_report
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_design_area >> $timing_report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
puts "groute: timing in $timing_report"

# Save
write_guides $stage_dir/groute.guide
write_db $stage_dir/groute.odb
write_def $stage_dir/groute.def
puts "groute: saved $stage_dir/groute.odb"
