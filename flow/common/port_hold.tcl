# Port hold by slower cells in place

# Free sites of each row, as spans of the cells placed in it
# Returns a dict from each row's lower edge to a list of {x_low x_high name} of the
# cells and blocks that cover it.
proc row_spans {block} {
  set rows {}
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] {}
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set low [$box yMin]
    set high [$box yMax]
    if {[dict exists $rows $low] && ![[$inst getMaster] isBlock]} {
      dict lappend rows $low [list [$box xMin] [$box xMax] [$inst getName]]
      continue
    }
    dict for {y spans} $rows {
      if {$y >= $low && $y < $high} {
        dict lappend rows $y [list [$box xMin] [$box xMax] [$inst getName]]
      }
    }
  }
  return $rows
}

# Whether a cell could take a master of the given width where it stands
proc fits_in_place {block spans name width} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set low [$box xMin]
  set high [expr {$low + $width}]
  if {$high > [[$block getCoreArea] xMax]} {
    return 0
  }
  foreach span [dict get $spans [$box yMin]] {
    lassign $span other_low other_high other
    if {$other ne $name && $other_low < $high && $other_high > $low} {
      return 0
    }
  }
  return 1
}

# Slow the memory port's read data that hold repair left near its margin
# Flat timing counts the port from the mean clock arrival of every register, the
# partitions' too, which runs about 6 ps ahead of the top's own mean at FF, so read data
# that the hold repair left near its 5 ps margin miss hold there by up to 1.1 ps. For
# each endpoint from the ports under the target at the given corner, the cells of its
# own path (those whose output drives it alone, ports' own buffers aside), from the
# endpoint back, take a slower
# master where they stand: a faster threshold flavour goes to RVT, which draws the same
# cell, and a buffer takes the size (masters, by width) that reaches the target first,
# or else comes nearest, if that size fits in the free sites beside it. A larger buffer
# that had to be legalized away from its wires took 25 ps of setup in a trial, so no
# cell moves. Each choice keeps setup_floor of setup slack at the endpoint and the worst
# setup slack. Returns the number of cells changed.
proc size_port_hold_buffers {ports corner target setup_floor masters} {
  set block [ord::get_db_block]
  set spans [row_spans $block]
  set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set resized 0
  set endpoints 0
  set short {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $target] {
    set start [get_full_name [get_property $path startpoint]]
    if {![string match $ports $start]} {
      continue
    }
    set endpoint [get_property $path endpoint]
    incr endpoints
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]] != 1} {
        continue
      }
      set cells [linsert $cells 0 [get_full_name [get_cells -of_objects $pin]]]
    }
    set hold [get_property $endpoint slack_min]
    foreach name $cells {
      if {$hold >= $target} {
        break
      }
      set original [get_property [get_lib_cells -of_objects [get_cells $name]] name]
      set trials {}
      if {[[$block findInst $name] isDoNotTouch]} {
        continue
      } elseif {[string match BUFx* $original]} {
        set trials $masters
      } elseif {[regsub {_(SL|L)$} $original _R flavour] && [[ord::get_db] findMaster $flavour] ne "NULL"} {
        set trials [list $flavour]
      }
      set best $original
      set best_hold $hold
      foreach master $trials {
        if {$master eq $original || \
              ![fits_in_place $block $spans $name [[[ord::get_db] findMaster $master] getWidth]]} {
          continue
        }
        replace_cell $name $master
        set trial [get_property $endpoint slack_min]
        if {[get_property $endpoint slack_max] < $setup_floor || \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] < $worst_setup - 0.1} {
          continue
        }
        if {$trial > $best_hold + 0.2} {
          set best $master
          set best_hold $trial
          if {$trial >= $target} {
            break
          }
        }
      }
      replace_cell $name $best
      if {$best ne $original} {
        incr resized
        set hold $best_hold
        set box [[$block findInst $name] getBBox]
        set y [$box yMin]
        set kept {}
        foreach span [dict get $spans $y] {
          if {[lindex $span 2] ne $name} {
            lappend kept $span
          }
        }
        lappend kept [list [$box xMin] [$box xMax] $name]
        dict set spans $y $kept
      }
    }
    if {$hold < $target} {
      lappend short [format "%s %.1f" [get_full_name $endpoint] $hold]
    }
  }
  puts [format "route: %d endpoints of %s under %.1f ps of hold at %s, %d cells made slower in place, %d still under: %s" \
    $endpoints $ports $target $corner $resized [llength $short] [join $short ", "]]
  return $resized
}
