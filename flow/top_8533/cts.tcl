# Top level clock tree

source flow/top_8533/setup.tcl

# Load the placement with spares, at both corners
read_kit_corners $netlist $partition_corner_libs
read_db $stage_dir/spares.odb
set_kit_rules
read_checked_sdc $sdc

# Build the trees, balanced against the partitions
# The partitions' clock pins stay on the tree: their timing views give the insertion
# delay inside each partition, which the tree builder counts into its balance.
set detached_clock_pins {}
set clock_skew_limit 40
source flow/common/cts.tcl
