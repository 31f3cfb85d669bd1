# Hand-off constraints of one mode

source flow/$::env(HANDOFF_LEVEL)/setup.tcl

# Load the routed level with its extracted wires at the slow corner
read_kit_libs $netlist $::env(HANDOFF_MACRO_LIBS) SS
read_db $::env(HANDOFF_DB)
set_kit_rules
read_spef $::env(HANDOFF_SPEF)

# Read the mode against the built tree
# The port delays then count from a register's clock pin, the one nearest the
# mean clock arrival at SS, and the written file keeps that pin, so that it
# reads without the sign-off procedures.
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "handoff: $sdc as read on $::env(HANDOFF_DB), in $::env(HANDOFF_OUT)"
