# Detailed route steps

file mkdir $stage_dir/reports

# Route in detail on the global guides
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $stage_dir/groute.guide
lassign [split $signal_layers -] bottom_layer top_layer
file delete $stage_dir/reports/route_drc.rpt
detailed_route -output_drc $stage_dir/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Count the violations that the router left
set drc_count 0
if {[file exists $stage_dir/reports/route_drc.rpt]} {
  set channel [open $stage_dir/reports/route_drc.rpt]
  set drc_count [regexp -all {violation type:} [read $channel]]
  close $channel
}
puts "route: routed, $drc_count violations left"

# Check antennas on the wires
set antenna_count [check_antennas -report_file $stage_dir/reports/antenna.rpt]
puts "route: $antenna_count antenna violations"

# Fill the rows
# Only plain fillers go in after routing: decap cells carry metal that can break the
# spacing to the wires.
filler_placement FILLER*
global_connect
check_placement -verbose
check_supplies {VDD VSS}
check_macros

# Save the final layout
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
puts "route: saved $stage_dir/final.odb"

# Time on extracted wires at both corners
# Extraction refuses a layout with shorts, so a route with violations goes without it.
if {$drc_count > 0} {
  error "route: $drc_count violations in $stage_dir/reports/route_drc.rpt"
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
set timing_report $stage_dir/reports/final_timing.rpt
report_clock_skew -digits 1 > $timing_report
report_clock_latency -digits 1 >> $timing_report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $timing_report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $timing_report
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_design_area >> $timing_report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
puts "route: timing in $timing_report"
