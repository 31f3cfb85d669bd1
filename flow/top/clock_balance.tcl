# Clock sink balance of the top

# Read the mean register latency inside each partition from its views
proc read_partition_latencies {files clock} {
  set latencies {}
  foreach {master file} $files {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[lindex $line 0] eq $clock} {
        dict set latencies $master [lindex $line 1]
      }
    }
    close $channel
    if {![dict exists $latencies $master]} {
      error "clock: $file gives no latency of $clock"
    }
  }
  return $latencies
}

# List the clock sinks of one clock by the net that drives them
# A partition's clock pin counts at its arrival plus the latency inside it. Clock
# gates and macros other than partitions are no sinks.
proc clock_sinks_by_net {clock corner latencies} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    set master [$inst getMaster]
    set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[dict exists $latencies [$master getName]]} {
      set offset [dict get $latencies [$master getName]]
    } elseif {[$master isBlock] || [get_property $lib_cell is_clock_gate]} {
      continue
    } else {
      set offset 0.0
    }
    set arrival [expr {[clock_arrival $pin $clock $corner] + $offset}]
    dict lappend sinks [[$iterm getNet] getName] [list $pin $arrival [expr {$offset != 0.0}]]
  }
  return $sinks
}

# Group the sinks of a clock
# A partition's pin is a group of its own, and the registers on one net are another.
# Each group is {pins mean_arrival net}, sorted by arrival.
proc clock_groups {clock corner latencies} {
  set groups {}
  dict for {net list} [clock_sinks_by_net $clock $corner $latencies] {
    set registers {}
    set total 0.0
    foreach sink $list {
      lassign $sink pin arrival partition
      if {$partition} {
        lappend groups [list [list $pin] $arrival $net]
      } else {
        lappend registers $pin
        set total [expr {$total + $arrival}]
      }
    }
    if {$registers ne ""} {
      lappend groups [list $registers [expr {$total / [llength $registers]}] $net]
    }
  }
  return [lsort -real -index 1 $groups]
}

# Print the earliest and latest groups
proc report_clock_groups {clock groups} {
  foreach group [concat [lrange $groups 0 2] [lrange $groups end-4 end]] {
    lassign $group pins arrival net
    puts [format "clock: %s group of %d on %s at %.1f ps" $clock [llength $pins] $net $arrival]
  }
}

# Put a buffer between each early group and its net
# The buffer is sized to the group, and the smallest goes to a small, nearly balanced
# group. On a routed layout it stands amid the group's pins, so that the long wire
# stays on the tree's own driver. Spare flops are held from repair, so their hold is
# lifted for the insertion.
proc delay_clock_groups {clock round groups {at_pins 0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set index 0
  foreach group $groups {
    lassign $group pins deficit net
    if {[llength $pins] > 12} {
      set master BUFx8_ASAP7_75t_R
    } elseif {[llength $pins] > 4 || (!$at_pins && $deficit > 20)} {
      set master BUFx4_ASAP7_75t_R
    } else {
      set master BUFx2_ASAP7_75t_R
    }
    set held {}
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set name [get_full_name $pin]
      set split [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
      lassign [[$inst findITerm [string range $name [expr {$split + 1}] end]] getAvgXY] found pin_x pin_y
      set x [expr {$x + double($pin_x) / $units}]
      set y [expr {$y + double($pin_y) / $units}]
    }
    set name ${clock}_delay_${round}_$index
    if {$at_pins} {
      set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
      set buffer [insert_buffer -buffer_cell $master -load_pins $pins -location $location -buffer_name $name \
        -net_name $name]
    } else {
      set buffer [insert_buffer -buffer_cell $master -load_pins $pins -buffer_name $name -net_name $name]
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    incr index
  }
}

# Keep the groups more than the tolerance ahead of the target, with their deficit
proc early_clock_groups {groups target tolerance} {
  set early {}
  foreach group $groups {
    lassign $group pins arrival net
    if {$arrival < $target - $tolerance} {
      lappend early [list $pins [expr {$target - $arrival}] $net]
    }
  }
  return $early
}

# Delay the early sinks of a clock to its latest group
# The target is the latest group's mean in the first round, and it stays fixed, so
# that a buffer that overshoots cannot raise it. Rounds repeat, since one buffer adds
# 10 to 30 ps. Each round routes globally and times on the routes: on placement
# estimates the top's clock nets were off by 30 to 110 ps against extraction, and on
# global routes by 25 to 65 ps, which a touch-up on the extracted wires takes up after
# detailed routing.
proc balance_clock_sinks {clock corner latencies tolerance rounds} {
  set target ""
  for {set round 1} {$round <= $rounds} {incr round} {
    global_route
    estimate_parasitics -global_routing
    set groups [clock_groups $clock $corner $latencies]
    if {$target eq ""} {
      report_clock_groups $clock $groups
      set target [lindex $groups end 1]
    }
    set early [early_clock_groups $groups $target $tolerance]
    puts [format "clock: %s round %d, target %.1f ps, %d of %d groups early" $clock $round $target \
      [llength $early] [llength $groups]]
    if {$early eq ""} {
      return
    }
    delay_clock_groups $clock $round $early
    detailed_placement
  }
  puts "clock: $clock still has early groups after $rounds rounds"
}

# Count the violations in a router report
proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}

# Edit the routed layout and route the changes again
# Only new and resized cells move: every placed cell is locked while they are
# legalized. The nets of those cells are routed again in detail, and the layout is
# extracted again.
proc routed_edit {script bottom_layer top_layer drc_report spef} {
  global platform
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  set masters {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  uplevel 1 $script
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  detailed_placement
  # Unlock by name, since the edit may have removed cells
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  puts "route: [llength $changed] cells added or resized, [llength $nets] nets routed again"
  global_route -end_incremental
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  set violations [count_violations $drc_report]
  if {$violations > 0} {
    error "route: $violations router violations after the edit, see $drc_report"
  }
  filler_placement FILLER*
  global_connect
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  return [llength $changed]
}

# Delay the early sinks of the routed clocks on their extracted wires
# Each clock's target is its latest group at the first round. Returns the number of
# cells added.
proc touch_up_clock_sinks {clocks corner latencies tolerance rounds spef bottom_layer top_layer drc_report} {
  set targets {}
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set early_groups {}
    foreach clock $clocks {
      set groups [clock_groups $clock $corner [expr {$clock eq "clk_core" ? $latencies : {}}]]
      if {![dict exists $targets $clock]} {
        report_clock_groups $clock $groups
        dict set targets $clock [lindex $groups end 1]
      }
      set early [early_clock_groups $groups [dict get $targets $clock] $tolerance]
      puts [format "clock: %s touch-up %d, target %.1f ps, %d of %d groups early" $clock $round \
        [dict get $targets $clock] [llength $early] [llength $groups]]
      if {$early ne ""} {
        dict set early_groups $clock $early
      }
    }
    if {![dict size $early_groups]} {
      return $added
    }
    incr added [routed_edit {
      dict for {clock early} $early_groups {
        delay_clock_groups $clock touch_$round $early 1
      }
    } $bottom_layer $top_layer $drc_report $spef]
  }
  puts "clock: early groups left after $rounds touch-ups"
  return $added
}
