# Routed ECO steps

file mkdir $stage_dir/reports
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Count the electrical misses on the extracted wires
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Read worst and total negative slack of setup and hold, in ps
proc slack_figures {} {
  set figures {}
  foreach kind {max min} {
    dict set figures ${kind}_worst [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
    dict set figures ${kind}_total [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
  }
  return $figures
}

proc count_router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}

# Note the routed layout's timing and violations before any edit
# An edit is kept only when neither slack figure nor the router's count gets worse.
read_spef $stage_dir/route.spef
set before [slack_figures]
set route_violations [count_router_violations $stage_dir/reports/route_drc.rpt]
write_verilog $stage_dir/route.v
set decision $stage_dir/reports/eco_decision.txt
set channel [open $decision w]
puts $channel "before: [join [lmap {key value} $before {format "%s %.1f" $key $value}] ", "], router violations $route_violations"
close $channel

# Let the scan controls switch
# Sign-off holds slew and load on every net in every mode, but the case analysis on
# scan_en and test_mode stops the timer from giving their buffer trees any slew.
unset_case_analysis [get_ports {scan_en test_mode}]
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
  set drc_count [count_router_violations $stage_dir/reports/eco_drc.rpt]
  puts "eco: $drc_count router violations after the repair"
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
  set misses_after [electrical_misses]
  puts "eco: $misses_after slew and capacitance misses after the repair"
  if {$misses_after > 0} {
    report_check_types -max_slew -max_capacitance -violators > $stage_dir/reports/eco_after.rpt
  }

  # Keep the repair only where nothing got worse
  # A tenth of a picosecond is taken as equal, since extraction rounds to it.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set after [slack_figures]
  set worse {}
  foreach {key value} $before {
    if {[dict get $after $key] < $value - 0.1} {
      lappend worse $key
    }
  }
  if {$drc_count > $route_violations} {
    lappend worse router_violations
  }
  if {$misses_after >= $misses} {
    lappend worse electrical_misses
  }
  set channel [open $decision a]
  puts $channel "after: [join [lmap {key value} $after {format "%s %.1f" $key $value}] ", "], router violations $drc_count"
  puts $channel "electrical misses: $misses before, $misses_after after; [llength $changed] cells added or resized"
  if {$worse ne ""} {
    puts $channel "rolled back: worse in [join $worse {, }]"
  } else {
    puts $channel "kept"
  }
  close $channel
} else {
  set spef $stage_dir/route.spef
  set worse {}
  set channel [open $decision a]
  puts $channel "no edit: no slew or capacitance miss"
  close $channel
}

# Hold the scan controls off again, as the functional mode does
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Save the final layout, or the routed one where the repair made anything worse
if {$worse eq ""} {
  write_db $stage_dir/final.odb
  write_def $stage_dir/final.def
  write_verilog $stage_dir/final.v
  file copy -force $spef $stage_dir/final.spef
  puts "eco: saved $stage_dir/final.odb"
} else {
  puts "eco: the repair made [join $worse {, }] worse, so the routed layout stands"
  foreach {from to} {route.odb final.odb route.def final.def route.v final.v route.spef final.spef} {
    file copy -force $stage_dir/$from $stage_dir/$to
  }
  read_spef $stage_dir/final.spef
}

# Report timing at both corners
# A layout that was rolled back keeps the routed stage's figures, as noted before the edit.
if {$worse ne ""} {
  set channel [open $stage_dir/reports/final_timing.rpt w]
  puts $channel "The routed layout stands unedited: [join [lmap {key value} $before {format "%s %.1f" $key $value}] ", "]"
  close $channel
} else {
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
}
