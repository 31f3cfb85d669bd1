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

# Save the routed layout
write_db $stage_dir/route.odb
write_def $stage_dir/route.def
puts "route: saved $stage_dir/route.odb"

# Extract the wires for the ECO stage
# Extraction refuses a layout with shorts, so a route with violations goes without it.
if {$drc_count > 0} {
  error "route: $drc_count violations in $stage_dir/reports/route_drc.rpt"
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/route.spef
puts "route: parasitics in $stage_dir/route.spef"
