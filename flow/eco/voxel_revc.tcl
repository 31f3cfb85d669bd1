# Voxel partition, revision C

source flow/voxel/setup.tcl
source flow/eco/eco.tcl
set start_dir $stage_dir
set stage_dir $::env(ECO_DIR)
file mkdir $stage_dir/reports

# Write the views of one corner
if {[info exists ::env(VIEW_CORNER)]} {
  source flow/common/abstract.tcl
  set corner $::env(VIEW_CORNER)
  read_kit_libs $netlist {} $corner
  read_db $stage_dir/final.odb
  set_kit_rules
  write_partition_views $design $sdc $stage_dir $corner
  exit
}

# List the registers that a net reaches through logic, by instance name
proc eco_reached_registers {net} {
  set pending [list $net]
  set seen {}
  set registers {}
  while {$pending ne ""} {
    set pending [lassign $pending net]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# Load revision B, which left this partition as revision A routed it
read_kit_corners $netlist [dict create SS {} FF {}]
read_db $start_dir/final.odb
set_kit_rules
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]
set start_cells [eco_cells]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Find the pass end
# The refill ends its pass through finish, into the active and pass_done registers. The
# last pass ends on voxel_closed alone, which synthesis took from the register's QN
# through one inverter. The fix ends it on voxel_closed and reads_open == 0, so every
# read of the pass has answered before pass_done, and an error in any beat is counted.
set names [list u_refill.voxel_closed]
for {set bit 0} {$bit < 6} {incr bit} {
  lappend names "u_refill.reads_open\[$bit\]"
}
set found [eco_registers {^u_refill\.(voxel_closed|reads_open\[\d\])$}]
foreach name $names {
  if {![dict exists $found $name]} {
    error "eco: register $name not found"
  }
}
set closed_flop [dict get $found u_refill.voxel_closed]
set closed_qn [[$closed_flop findITerm QN] getNet]
set reads_qn {}
set reads_flops {}
for {set bit 0} {$bit < 6} {incr bit} {
  set flop [dict get $found "u_refill.reads_open\[$bit\]"]
  lappend reads_flops $flop
  lappend reads_qn [[$flop findITerm QN] getNet]
}

# The inverter's output is voxel_closed itself and must reach the pass registers alone
set closed [eco_inverses $closed_qn]
if {[llength $closed] != 1} {
  error "eco: voxel_closed drives [llength $closed] inverters, one expected"
}
set closed [lindex $closed 0]
set reached [eco_reached_registers $closed]
set expected [lsort [list "u_refill.active\$_SDFF_PP0_/D" "u_refill.pass_done\$_SDFF_PP0_/D"]]
if {$reached ne $expected} {
  error "eco: voxel_closed reaches $reached, not the pass registers alone"
}
set loads {}
foreach iterm [$closed getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads [$iterm getInst] [[$iterm getMTerm] getName]
  }
}
puts "eco: voxel_closed is [$closed getName], read by [expr {[llength $loads] / 2}] gates of finish"

# closed_idle = voxel_closed & reads_open == 0 = NOR3(QN, reads_open[2:0] != 0, reads_open[5:3] != 0)
set point [eco_centre [concat [list $closed_flop] $reads_flops [dict keys [dict create {*}$loads]]]]
lassign [eco_take_cluster {NAND3x1_ASAP7_75t_R NOR3x1_ASAP7_75t_R} $point] low_nand nor3
lassign [eco_take_cluster {NAND3x1_ASAP7_75t_R} $point] high_nand
lassign $reads_qn qn0 qn1 qn2 qn3 qn4 qn5
eco_connect $low_nand A $qn0
eco_connect $low_nand B $qn1
eco_connect $low_nand C $qn2
set low_open [eco_output $low_nand revc_reads_low_open]
eco_connect $high_nand A $qn3
eco_connect $high_nand B $qn4
eco_connect $high_nand C $qn5
set high_open [eco_output $high_nand revc_reads_high_open]
eco_connect $nor3 A $closed_qn
eco_connect $nor3 B $low_open
eco_connect $nor3 C $high_open
set closed_idle [eco_output $nor3 revc_closed_idle]
foreach {inst pin} $loads {
  eco_connect $inst $pin $closed_idle
}
puts "eco: finish reads revc_closed_idle in place of [$closed getName]"

# Route the edit and check that no base cell moved
lassign [split $signal_layers -] bottom_layer top_layer
set drc_count [eco_route $bottom_layer $top_layer $stage_dir/reports/route_drc.rpt]
filler_placement FILLER*
eco_check_cells $start_cells
eco_save $stage_dir $drc_count

# Time the new term
report_checks -path_delay max -through [get_nets revc_closed_idle] -group_path_count 4 -format end
report_checks -path_delay min -through [get_nets revc_closed_idle] -group_path_count 4 -format end
