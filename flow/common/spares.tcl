# Spare cell steps

source flow/common/spare_cells.tcl
file mkdir $stage_dir/reports

# Find the register net of each spare clock
set spare_clock_nets {}
foreach port [dict keys $spare_flops] {
  dict set spare_clock_nets $port [register_clock_net $port]
  puts "spares: flops on $port hang on net [[dict get $spare_clock_nets $port] getName]"
}

# Add the clusters and legalize them among the placed cells
# They take 2.5% of the placed cell area, so that they still hold 2% once the tree and
# timing repair have added their cells.
set flops [insert_spare_clusters 40.0 $spare_flops $spare_clock_nets 0.025 $spare_margin]
global_connect
detailed_placement
check_placement -verbose
puts "spares: legal"

# Put the spare flops into the scan chains
stitch_spare_flops $flops $scan_chains

# Repair the scan enable nets that the spares joined
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Check the stage
check_macros
check_supplies {VDD VSS}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Save
write_db $stage_dir/spares.odb
write_def $stage_dir/spares.def
puts "spares: saved $stage_dir/spares.odb"
