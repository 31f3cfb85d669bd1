# Metal-only change on spare cells

set eco_nets {}
set eco_taken {}

# Step back from a net through buffers and inverters
# Returns the first net driven by anything else, or by nothing, and whether
# an odd number of inverters lies between.
proc eco_root {net} {
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      break
    }
    if {[string match INV* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
}

# Give the port name behind a net, or nothing
proc eco_port {net} {
  lassign [eco_root $net] root inverted
  foreach bterm [$root getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [expr {$inverted ? "!" : ""}][$bterm getName]
    }
  }
  return ""
}

# Find registers by their RTL name, whatever suffix synthesis gave them
# The database keeps the netlist's escapes before brackets, which are dropped here.
proc eco_registers {pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_\w+_$} $name -> name] && [regexp $pattern $name]} {
      dict set found $name $inst
    }
  }
  return $found
}

# List the output nets of the inverters fed, through buffers, by a net
proc eco_inverses {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match INV* $master]} {
      lappend found [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[eco_inverses [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Centre of a set of instances, in database units
proc eco_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Tell whether a spare gate is unused: every input on its tie net, no output load
proc eco_spare_free {inst} {
  if {$inst in $::eco_taken} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![regexp {^spare_\d+_\d+_tie$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Take the free spare of a master nearest a point
proc eco_take_spare {master point} {
  lassign $point x y
  if {![info exists ::eco_spares]} {
    set ::eco_spares [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]]} {
        dict lappend ::eco_spares [[$inst getMaster] getName] $inst
      }
    }
  }
  if {![dict exists $::eco_spares $master]} {
    error "eco: no spare $master in the design"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $::eco_spares $master] {
    if {![eco_spare_free $inst]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master left"
  }
  lappend ::eco_taken $best
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "eco: %s taken, %.1f um from the logic" [$best getName] [expr {double($best_distance) / $units}]]
  return $best
}

# Take spares of several masters from the nearest cluster that has all of them free
# Where no cluster has the whole set, each master comes from wherever one is nearest.
proc eco_take_cluster {masters point} {
  lassign $point x y
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster] && [eco_spare_free $inst]} {
      dict lappend clusters $cluster $inst
    }
  }
  set best ""
  set best_distance 0
  dict for {cluster insts} $clusters {
    set free [lmap inst $insts { [$inst getMaster] getName }]
    set complete 1
    foreach master [lsort -unique $masters] {
      if {[llength [lsearch -all -exact $free $master]] < [llength [lsearch -all -exact $masters $master]]} {
        set complete 0
      }
    }
    if {!$complete} {
      continue
    }
    lassign [eco_centre $insts] cluster_x cluster_y
    set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "eco: no cluster holds all of [join $masters {, }], each is taken where it is nearest"
    return [lmap master $masters { eco_take_spare $master $point }]
  }
  set taken {}
  foreach master $masters {
    foreach inst [dict get $clusters $best] {
      if {[[$inst getMaster] getName] eq $master && $inst ni $::eco_taken} {
        lappend ::eco_taken $inst
        lappend taken $inst
        break
      }
    }
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "eco: %s from cluster %s, %.1f um from the logic" [join [lmap inst $taken { $inst getName }] {, }] \
    $best [expr {double($best_distance) / $units}]]
  return $taken
}

# Mark a net for new wires
proc eco_touch {net} {
  if {$net ni $::eco_nets} {
    lappend ::eco_nets $net
  }
}

# Connect a pin to a net, lifting dont_touch on the cell and the old net for the edit
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    eco_touch $old
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  eco_touch $net
  puts "eco: [$inst getName]/$pin on [$net getName][expr {$old ne "NULL" ? ", was [$old getName]" : ""}]"
}

# Drive a new net from a spare gate's output
proc eco_output {inst name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  eco_connect $inst Y $net
  return $net
}

# Record every cell with its master, place and orientation
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Fail on any cell added, removed, resized, moved or turned
proc eco_check_cells {start} {
  set now [eco_cells]
  set faults {}
  dict for {name cell} $start {
    if {![dict exists $now $name]} {
      lappend faults "$name removed"
    } elseif {[dict get $now $name] ne $cell} {
      lappend faults "$name changed from $cell to [dict get $now $name]"
    }
  }
  dict for {name cell} $now {
    if {![dict exists $start $name]} {
      lappend faults "$name added"
    }
  }
  if {$faults ne ""} {
    error "eco: [llength $faults] base cell changes, such as [lrange $faults 0 4]"
  }
  puts "eco: [dict size $now] cells, each in its place with its master"
}

# Route the touched nets again and count the violations left
# Their old wires are removed, global routes are redone for them alone, and the
# detailed router cures antennas with metal bridges, so it adds no cell.
proc eco_route {bottom_layer top_layer report} {
  foreach net $::eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $::eco_nets] nets to route again"
  global_route -end_incremental
  file delete $report
  detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -bridge_antennas -verbose 1
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
  }
  puts "eco: routed, $count violations left"
  return $count
}

# Save the changed level, extract it and time it at both corners
proc eco_save {stage_dir drc_count} {
  set antenna_count [check_antennas -report_file $stage_dir/reports/antenna.rpt]
  puts "eco: $antenna_count antenna violations"
  set open_count [check_wiring]
  puts "eco: $open_count wiring faults"
  check_placement -verbose
  check_supplies {VDD VSS}

  write_db $stage_dir/final.odb
  write_def $stage_dir/final.def
  write_verilog $stage_dir/final.v
  puts "eco: saved $stage_dir/final.odb"

  # Extraction refuses a layout with shorts, so a route with violations goes without it.
  if {$drc_count > 0 || $open_count > 0} {
    error "eco: $drc_count violations and $open_count wiring faults"
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $stage_dir/final.spef
  read_spef $stage_dir/final.spef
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
  puts "eco: timing in $timing_report"
}
