# Clock tree steps

source flow/common/clock_balance.tcl
file mkdir $stage_dir/reports
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, apart from their
# registers, and hold repair would pay for the offset. They go back onto the register tree
# once it is built.
set held_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $detached_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend held_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $held_clock_pins] / 2}] macro clock pins held off the tree"

# Build the trees
# The skew bound keeps the tree builder from spending skew on the data paths, which
# would move the registers on port paths away from the mean arrival.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -max_skew $clock_skew_limit
set_propagated_clock [all_clocks]
puts "cts: trees built"

# Give each SRAM a clock buffer of its own on its former clock's tree
# The buffer stands beside the SRAM's pins and hangs on the nearest net that drives leaf
# buffers, so the SRAM sees a leaf's latency. Hung straight on a leaf net, the SRAM pins
# and their wire slowed the clock edge at that leaf's registers past the slew limit. The
# two clock pins load the buffer with 50 fF, so it is a BUFx16f: a BUFx4 there took
# 135 ps and left the SRAMs 70 ps after the registers. Only nets that the tree builder
# grew from the pin's former net qualify, so that no SRAM moves behind another clock gate.
proc tree_nets {root} {
  set nets [list $root]
  set pending [list $root]
  while {$pending ne ""} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isOutputSignal] && [regexp {^BUF} [[$cell getMaster] getName]]} {
        set output [[$cell findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

proc clocks_registers {net} {
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {![$master isBlock] && [$master isSequential]} {
      return 1
    }
  }
  return 0
}

proc nearest_branch_net {x y root} {
  set best ""
  set best_distance 0
  foreach net [tree_nets $root] {
    set leaves 0
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isOutputSignal] && [regexp {^BUF} [[$cell getMaster] getName]]
          && [clocks_registers [[$cell findITerm Y] getNet]]} {
        incr leaves
      }
    }
    set driver [net_driver $net]
    if {!$leaves || $driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set units [$block getDbUnitsPerMicron]
set by_macro {}
foreach {iterm net} $held_clock_pins {
  dict lappend by_macro [[$iterm getInst] getName] [list $iterm $net]
}
dict for {name pins} $by_macro {
  set macro [$block findInst $name]
  lassign [lindex $pins 0] first_pin root
  lassign [$first_pin getAvgXY] found x y
  set box [$macro getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - round(2.5 * $units)}]
  } else {
    set x [expr {[$box xMax] + round(2.5 * $units)}]
  }
  set branch [nearest_branch_net $x $y $root]
  if {$branch eq ""} {
    error "cts: no net of the tree from [$root getName] drives leaf buffers"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] ${name}_clock_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block ${name}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $clock_net
  foreach pin $pins {
    [lindex $pin 0] connect $clock_net
  }
  puts "cts: $name clocked from [$branch getName] by its own buffer"
}
global_connect
detailed_placement

# Time against the built tree
# Reading the constraints again moves the port budgets to the mean register arrival.
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_macro_clocks $held_clock_pins [get_name [lindex [all_clocks] 0]] slow

# Repair setup and hold at both corners
# Repair sizes and removes cells put in by hand, so the spare flops are held from here on.
# The tree builder needed them free.
foreach inst [$block getInsts] {
  if {[regexp {^spare_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
puts "cts: timing repaired"

# Legalize
detailed_placement
check_placement -verbose
puts "cts: legal"

# Check the stage
check_macros
global_connect
check_supplies {VDD VSS}

# Report clocks and timing at both corners
estimate_parasitics -placement
set timing_report $stage_dir/reports/cts_timing.rpt
report_clock_skew -digits 1 > $timing_report
report_clock_latency -digits 1 >> $timing_report
foreach corner {slow fast} {
  puts "cts: corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $timing_report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $timing_report
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_design_area >> $timing_report
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
puts "cts: timing in $timing_report"

# Save
write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
puts "cts: saved $stage_dir/cts.odb"
