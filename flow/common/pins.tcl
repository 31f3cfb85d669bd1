# Pin placement by interface

# Quiet the note on every pin snapped to a track
suppress_message PPL 70

# List a port's bits in index order, or the scalar port itself
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set index 0} {[$block findBTerm "$name\[$index\]"] ne "NULL"} {incr index} {
    lappend bits "$name\[$index\]"
  }
  if {$bits eq ""} {
    error "pins: no port $name"
  }
  return $bits
}

proc group_bits {ports} {
  set bits {}
  foreach port $ports {
    lappend bits {*}[port_bits $port]
  }
  return $bits
}

# Spread ports evenly over a stretch of one die edge
# Positions run from the low to the high end of the stretch, and the layers take turns.
proc place_edge_pins {ports edge low high layers} {
  set bits [group_bits $ports]
  lassign [ord::get_die_area] die_left die_bottom die_right die_top
  set step [expr {($high - $low) / double([llength $bits])}]
  set index 0
  foreach bit $bits {
    set along [expr {$low + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      left   { set location [list $die_left $along] }
      right  { set location [list $die_right $along] }
      bottom { set location [list $along $die_bottom] }
      top    { set location [list $along $die_top] }
    }
    place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge from %.1f to %.1f um" [llength $bits] $edge $low $high]
}

# Give each interface group its share of an edge, in order, with a gap between groups
proc place_edge_groups {edge low high gap layers groups} {
  set counts {}
  foreach group $groups {
    lappend counts [llength [group_bits $group]]
  }
  set total [tcl::mathop::+ {*}$counts]
  set room [expr {$high - $low - $gap * ([llength $groups] - 1)}]
  set start $low
  foreach group $groups count $counts {
    set end [expr {$start + $room * $count / double($total)}]
    place_edge_pins $group $edge $start $end $layers
    set start [expr {$end + $gap}]
  }
}
