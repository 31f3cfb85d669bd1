# Routed ECO steps

file mkdir $stage_dir/reports
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Count the electrical misses on the extracted wires
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Let the scan controls switch
# Sign-off holds slew and load on every net in every mode, but the case analysis on
# scan_en and test_mode stops the timer from giving their buffer trees any slew.
unset_case_analysis [get_ports {scan_en test_mode}]

read_spef $stage_dir/route.spef
set misses [electrical_misses]
puts "eco: $misses slew and capacitance misses on the extracted wires"

if {$misses > 0} {
  report_check_types -max_slew -max_capacitance -violators > $stage_dir/reports/eco_before.rpt

  # Note the cells and masters before the repair
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Repair on the extracted wires
  # Only new and resized cells may move, so every other cell is locked while they are
  # legalized.
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco: [llength $changed] cells added or resized"

  # Route the nets of the changed cells again
  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $net ni $rerouted} {
        lappend rerouted $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  puts "eco: [llength $rerouted] nets routed again"
  global_route -end_incremental
  file delete $stage_dir/reports/eco_drc.rpt
  detailed_route -output_drc $stage_dir/reports/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set drc_count 0
  if {[file exists $stage_dir/reports/eco_drc.rpt]} {
    set channel [open $stage_dir/reports/eco_drc.rpt]
    set drc_count [regexp -all {violation type:} [read $channel]]
    close $channel
  }
  if {$drc_count > 0} {
    error "eco: $drc_count violations in $stage_dir/reports/eco_drc.rpt"
  }
  filler_placement FILLER*
  global_connect
  check_placement -verbose
  check_supplies {VDD VSS}
  check_macros

  # Extract the repaired layout
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $stage_dir/eco.spef
  write_spef $spef
  read_spef $spef
  set misses [electrical_misses]
  puts "eco: $misses slew and capacitance misses after the repair"
  if {$misses > 0} {
    report_check_types -max_slew -max_capacitance -violators > $stage_dir/reports/eco_after.rpt
    error "eco: $misses misses left, see $stage_dir/reports/eco_after.rpt"
  }
} else {
  set spef $stage_dir/route.spef
}

# Hold the scan controls off again, as the functional mode does
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Save the final layout
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
file copy -force $spef $stage_dir/final.spef
puts "eco: saved $stage_dir/final.odb"

# Report timing at both corners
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
puts "eco: timing in $timing_report"
