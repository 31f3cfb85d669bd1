# Top level views of one corner

source flow/top/setup.tcl
source flow/common/abstract.tcl

# Load the routed top with its partitions' views of this corner alone
set corner $::env(HANDOFF_CORNER)
read_kit_libs $netlist $::env(HANDOFF_MACRO_LIBS) $corner
read_db $::env(HANDOFF_DB)
set_kit_rules
write_partition_views $design $sdc $::env(HANDOFF_STAGE_DIR) $corner
