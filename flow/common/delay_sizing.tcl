# Delay buffer sizing to the mean arrival

# List the delay buffers that drive one group alone
# The walk goes up from the group's net through buffers and clock gates that drive
# nothing else; the buffers that the balance and the touch-ups added are listed.
proc sole_delay_buffers {block net count} {
  set found {}
  set current [$block findNet $net]
  while {$current ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != $count} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[string match BUF* $master]} {
      if {[string match *_delay_* [$driver getName]]} {
        lappend found $driver
      }
      set input [$driver findITerm A]
    } else {
      break
    }
    set current [$input getNet]
    set count 1
  }
  return $found
}

# Give the worst slew at a group's pins
proc group_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Size the delay buffers of each group to bring it to its clock's mean
# A touch-up buffer moves a group by 20 to 40 ps, and the groups end on both sides of
# the target by up to that much. The size of a delay buffer moves its group by up to
# about 10 ps each way, so each group's own delay buffers are sized in turn, each to
# the size that puts the group's arrival nearest the mean of the clock's registers. A
# partition's pin counts at its arrival plus the latency inside the partition. Arrivals
# are timed on the extracted wires, with the new cell's pins. Returns the number of
# buffers resized. A size must keep the slew at the group's pins within slew_limit (the
# worst over the loaded corners), and a group over it takes the nearest size that is not.
proc size_delay_buffers {clocks corner latencies masters slew_limit} {
  set block [ord::get_db_block]
  set resized 0
  foreach clock $clocks {
    set mean [mean_clock_arrival $clock $corner]
    set groups [clock_groups $clock $corner [expr {$clock eq "clk_core" ? $latencies : {}}]]
    set before {}
    set after {}
    foreach group $groups {
      lassign $group pins arrival net
      set buffers [sole_delay_buffers $block $net [llength $pins]]
      if {$buffers eq ""} {
        continue
      }
      set probe [lindex $pins 0]
      set offset [expr {$arrival - [clock_arrival $probe $clock $corner]}]
      set best_error [expr {abs($arrival - $mean)}]
      lappend before $best_error
      set best_within [expr {[group_slew $pins] <= $slew_limit}]
      foreach buffer $buffers {
        set name [$buffer getName]
        set original [[$buffer getMaster] getName]
        set best $original
        foreach master $masters {
          if {$master eq $original} {
            continue
          }
          replace_cell $name $master
          set error [expr {abs([clock_arrival $probe $clock $corner] + $offset - $mean)}]
          set within [expr {[group_slew $pins] <= $slew_limit}]
          if {($within && !$best_within) || ($within == $best_within && $error < $best_error - 0.5)} {
            set best_error $error
            set best_within $within
            set best $master
          }
        }
        replace_cell $name $best
        if {$best ne $original} {
          incr resized
        }
      }
      lappend after $best_error
    }
    if {[llength $before]} {
      puts [format "clock: %s mean %.1f ps, %d groups with delay buffers, mean distance %.1f ps before sizing and %.1f ps after, largest %.1f and %.1f" \
        $clock $mean [llength $before] [expr {[tcl::mathop::+ {*}$before] / [llength $before]}] \
        [expr {[tcl::mathop::+ {*}$after] / [llength $after]}] [tcl::mathfunc::max {*}$before] [tcl::mathfunc::max {*}$after]]
    }
  }
  return $resized
}
