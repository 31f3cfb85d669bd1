# Stage checks

# Read constraints and fail on any name that matches nothing
proc read_checked_sdc {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set misses {}
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING STA-\d+\].*(not found|does nothing)} $line]} {
      lappend misses $line
    }
  }
  if {$misses ne ""} {
    error "check: [llength $misses] constraints in $sdc match nothing"
  }
  puts "check: every name in $sdc matches"
}

# Fail on any endpoint that no constraint reaches
proc check_constrained_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
    error "check: $count unconstrained endpoints, listed in $report"
  }
  puts "check: no unconstrained endpoint"
}

# Fail on a macro that is unplaced, off the grid, outside the core or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst
          && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {$faults ne ""} {
    error "check: illegal macros: [join $faults {; }]"
  }
  puts "check: [llength $macros] macros legal"
}

# Fail on a supply pin left open or a grid that falls apart
proc check_supplies {nets args} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open ne ""} {
    error "check: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      error "check: grid of $net is broken: $message"
    }
  }
  puts "check: every supply pin connected, grids of [join $nets { and }] whole"
}
