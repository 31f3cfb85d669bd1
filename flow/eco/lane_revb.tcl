# Lane partition, revision B

source flow/lane/setup.tcl
source flow/eco/eco.tcl
set start_dir $stage_dir
set stage_dir $::env(ECO_DIR)
file mkdir $stage_dir/reports

# Write the views of one corner
if {[info exists ::env(VIEW_CORNER)]} {
  source flow/common/abstract.tcl
  set corner $::env(VIEW_CORNER)
  read_kit_libs $netlist $sram_libs $corner
  read_db $stage_dir/final.odb
  set_kit_rules
  write_partition_views $design $sdc $stage_dir $corner
  exit
}

# Load revision A, timed against its built tree
read_kit_corners $netlist [dict create SS $sram_libs FF $sram_libs]
read_db $start_dir/final.odb
set_kit_rules
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]
set start_cells [eco_cells]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Find the refill comparator of each leaf
# The leaf asks for a refill while ring_free = 128 - occupancy is at least REFILL_FREE.
# Synthesis split the miss of the old threshold (ring_free < 64) into occupancy 128 and
# occupancy 65 to 127. The second term is an OA331 whose B group holds !occupancy[6],
# occupancy[7] and low_zero (occupancy[5:0] == 0, an AND tree over the flops' QN).
# Putting low_free = !occupancy[5] | occupancy[4:0] == 0 in place of low_zero there
# turns the term into occupancy 97 to 127, the miss of ring_free < 32. The other uses
# of low_zero, the occupancy 128 term among them, stay as they are.
set occupancy [eco_registers {^g_leaf\[\d\]\.u_leaf\.occupancy\[\d\]$}]
set changed 0
for {set leaf 0} {$leaf < 8} {incr leaf} {
  set flops {}
  set bits {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set name "g_leaf\[$leaf\].u_leaf.occupancy\[$bit\]"
    if {![dict exists $occupancy $name]} {
      error "eco: register $name not found"
    }
    lappend flops [dict get $occupancy $name]
    lappend bits [[[dict get $occupancy $name] findITerm QN] getNet]
  }
  lassign $bits qn0 qn1 qn2 qn3 qn4 qn5 qn6 qn7

  set occupancy7 [eco_inverses $qn7]
  set comparator ""
  foreach iterm [$qn6 getITerms] {
    set inst [$iterm getInst]
    if {![string match OA331* [[$inst getMaster] getName]]} {
      continue
    }
    set pins {B1 B2 B3}
    set group [lmap pin $pins { [$inst findITerm $pin] getNet }]
    set rest {}
    set seen6 0
    set seen7 0
    foreach pin $pins net $group {
      if {$net eq $qn6} {
        incr seen6
      } elseif {$net in $occupancy7} {
        incr seen7
      } else {
        lappend rest $pin $net
      }
    }
    if {$seen6 == 1 && $seen7 == 1 && [llength $rest] == 2} {
      set comparator $inst
      lassign $rest low_pin low_zero
    }
  }
  if {$comparator eq ""} {
    error "eco: leaf $leaf has no OA331 over occupancy\[7:5\]"
  }

  # Check that low_zero is an AND tree over the QN of occupancy[5:0]
  set pending [list $low_zero]
  set leaves {}
  while {$pending ne ""} {
    set pending [lassign $pending net]
    set driver [net_driver $net]
    if {$driver ne "" && [regexp {^AND\d} [[[$driver getInst] getMaster] getName]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pending [$iterm getNet]
        }
      }
    } else {
      lappend leaves $net
    }
  }
  if {[lsort $leaves] ne [lsort [lrange $bits 0 5]]} {
    error "eco: leaf $leaf, [$low_zero getName] is not occupancy\[5:0\] == 0"
  }
  puts "eco: leaf $leaf, [$comparator getName]/$low_pin reads low_zero [$low_zero getName]"

  # Build low_free from one cluster's NAND3, NAND2, INV and OAI22
  # low_bits_set is occupancy[2:0] != 0 and middle_bits_set occupancy[4:3] != 0.
  set point [eco_centre [concat [list $comparator] [lrange $flops 0 5]]]
  lassign [eco_take_cluster {NAND3x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R INVx2_ASAP7_75t_R OAI22x1_ASAP7_75t_R} $point] \
    nand3 nand2 inverter oai22
  eco_connect $nand3 A $qn0
  eco_connect $nand3 B $qn1
  eco_connect $nand3 C $qn2
  set low_bits_set [eco_output $nand3 revb_leaf${leaf}_low_bits_set]
  eco_connect $nand2 A $qn3
  eco_connect $nand2 B $qn4
  set middle_bits_set [eco_output $nand2 revb_leaf${leaf}_middle_bits_set]
  eco_connect $inverter A $qn5
  set occupancy5 [eco_output $inverter revb_leaf${leaf}_occupancy5]

  # B2 of the OAI22 stays on the tie net, low.
  eco_connect $oai22 A1 $low_bits_set
  eco_connect $oai22 A2 $middle_bits_set
  eco_connect $oai22 B1 $occupancy5
  set low_free [eco_output $oai22 revb_leaf${leaf}_low_free]
  eco_connect $comparator $low_pin $low_free
  incr changed
}
puts "eco: $changed leaves changed"

# Route the edit and check that no base cell moved
lassign [split $signal_layers -] bottom_layer top_layer
set drc_count [eco_route $bottom_layer $top_layer $stage_dir/reports/route_drc.rpt]
filler_placement FILLER*
eco_check_cells $start_cells
eco_save $stage_dir $drc_count

# Time the comparators
report_checks -path_delay max -through [get_nets revb_*_low_free] -group_path_count 8 -format end
report_checks -path_delay min -through [get_nets revb_*_low_free] -group_path_count 8 -format end
