# Top level routed ECO

source flow/top_8533/setup.tcl

# Load the routed layout, timed against the built tree
read_kit_corners $netlist $partition_corner_libs
read_db $stage_dir/route.odb
set_kit_rules
# The routed wires come before the constraints, as in sign-off: the port budgets count
# from the register nearest the mean clock arrival, which the constraints pick as they
# are read, and on placement estimates that pick fell 20 ps or more from the routed mean.
read_spef $stage_dir/route.spef
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]

source flow/common/eco.tcl
