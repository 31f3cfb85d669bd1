# Top level detailed route

source flow/top/setup.tcl

# Load the global routes, timed against the built tree
read_kit_corners $netlist $partition_corner_libs
read_db $stage_dir/groute.odb
set_kit_rules
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]

source flow/common/route.tcl

# Touch up the trees on the extracted wires
# Groups more than 15 ps ahead of each clock's latest group get one more buffer,
# which takes up what the global routes misjudged.
source flow/common/clock_balance.tcl
source flow/top/clock_balance.tcl
read_spef $stage_dir/route.spef
set partition_latencies [read_partition_latencies [list \
  gemlik_lane build/lane/views/gemlik_lane_clock.txt gemlik_voxel build/voxel/views/gemlik_voxel_clock.txt] clk_core]
set added [touch_up_clock_sinks {clk_core hclk} slow $partition_latencies 15 3 $stage_dir/route.spef \
  $bottom_layer $top_layer $stage_dir/reports/route_drc.rpt]

# Size the delay buffers to the mean
# The touch-ups leave groups on both sides of the target by up to a buffer's step, and
# the clk_core registers spread over 43.2 ps on revision A's mended layout. One size of
# a group's own delay buffers brings each group nearer its clock's mean register
# arrival than a whole buffer can, in two rounds on the extracted wires. Sign-off
# holds clock pins to 60 ps of slew at TT, and these nets are about 1.6 times slower
# at SS, so a size must keep 90 ps at the worst loaded corner.
source flow/common/delay_sizing.tcl
set delay_masters {}
foreach size {2 3 4 4f 6f 8 10 12 12f 16f} {
  lappend delay_masters BUFx${size}_ASAP7_75t_R
}
for {set round 1} {$round <= 2} {incr round} {
  incr added [routed_edit {
    puts "route: [size_delay_buffers {clk_core hclk} slow $partition_latencies $delay_masters 90.0] delay buffers resized"
  } $bottom_layer $top_layer $stage_dir/reports/route_drc.rpt $stage_dir/route.spef]
}

# Hang outlying spare flop groups on their functional neighbours
# A group of spare flops alone can be spread so widely that the slew limit forbids the
# size that would bring it to the mean: three such flops on revision A's layout stood
# 25 ps before the mean, and the registers spread over 48.9 ps. A spare flop has no
# function until a change uses it, so each flop of a group more than 10 ps from the
# mean takes the clock net of the nearest ungated register group within 10 ps of it,
# and the buffers that then drive nothing are removed. A spare flop behind a clock gate
# would be clocked by a functional enable, and equivalence could not decide its state.
proc gated_clock_net {block net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "clock: [$net getName] is driven by [$driver getName] ($master)"
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc rehang_spare_flops {clock corner latencies tolerance {count_only 0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set mean [mean_clock_arrival $clock $corner]
  set targets {}
  set outliers {}
  foreach group [clock_groups $clock $corner $latencies] {
    lassign $group pins arrival net
    set spare 1
    foreach pin $pins {
      if {![string match spare_*_flop_* [get_full_name $pin]]} {
        set spare 0
      }
    }
    if {[string match */clk_core [get_full_name [lindex $pins 0]]]} {
      continue
    }
    if {$spare && abs($arrival - $mean) > $tolerance} {
      lappend outliers $group
    } elseif {!$spare && abs($arrival - $mean) <= $tolerance && ![gated_clock_net $block [$block findNet $net]]} {
      foreach pin $pins {
        set name [get_full_name $pin]
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        lassign [$inst getLocation] x y
        lappend targets [list $x $y $net]
      }
    }
  }
  if {$count_only} {
    return [llength $outliers]
  }
  set moved 0
  set removed 0
  set touched {}
  foreach group $outliers {
    lassign $group pins arrival old_net
    foreach pin $pins {
      set name [get_full_name $pin]
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      lassign [$inst getLocation] x y
      set best ""
      set best_distance 0
      foreach target $targets {
        lassign $target target_x target_y target_net
        set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $target_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "clock: no ungated register group of $clock within $tolerance ps of the mean"
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
      $iterm disconnect
      $iterm connect [$block findNet $best]
      $inst setDoNotTouch $held
      lappend touched $best
      puts [format "clock: %s from %s (%.1f ps) to %s, %.1f um away" $name $old_net $arrival $best \
        [expr {double($best_distance) / $units}]]
      incr moved
    }

    # Remove the buffers that drive nothing now
    set net [$block findNet $old_net]
    while {$net ne "NULL"} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$driver eq "" || $loads > 0 || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      puts "clock: [$driver getName] removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      lappend touched [$input getName]
      set net $input
    }
  }

  # Route the nets that gained or lost a pin again
  set rerouted 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "clock: $moved spare flops of $clock moved, $removed buffers removed, $rerouted nets routed again"
  return $moved
}
if {[rehang_spare_flops clk_core slow $partition_latencies 10.0 1] > 0} {
  set rehung 0
  incr added [routed_edit {
    set rehung [rehang_spare_flops clk_core slow $partition_latencies 10.0]
  } $bottom_layer $top_layer $stage_dir/reports/route_drc.rpt $stage_dir/route.spef]
  incr added $rehung
}

# Time the ports from the touched-up trees
# The port budgets count from the mean register arrival, which the sizing moved, so the
# constraints are read again to time the ports as the routed layout will be.
read_checked_sdc $sdc

# Repair the hold that the later clocks took
# A margin of 5 ps left flat hold at +5.7 ps and flat setup as it was.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 5.0} {
  incr added [routed_edit {repair_timing -hold -hold_margin 5} $bottom_layer $top_layer \
    $stage_dir/reports/route_drc.rpt $stage_dir/route.spef]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Slow the memory port's read data that hold repair left short
# Repair left a few read data into the register slice under its margin on the
# extracted wires (RSZ-0064), and flat timing counts the port from a mean arrival a few
# ps earlier at FF than the top's own. The cells of those paths take slower masters
# where they stand, to 10 ps of hold at FF, each keeping 10 ps of setup at its endpoint.
source flow/common/port_hold.tcl
set port_hold_masters {}
foreach size {2 3 4 4f 6f} {
  lappend port_hold_masters BUFx${size}_ASAP7_75t_R
}
foreach size {1 2 3 4} {
  lappend port_hold_masters HB${size}xp67_ASAP7_75t_R
}
incr added [routed_edit {
  size_port_hold_buffers {mem_r*} fast 10.0 10.0 $port_hold_masters
} $bottom_layer $top_layer $stage_dir/reports/route_drc.rpt $stage_dir/route.spef]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Save the touched-up layout
if {$added > 0} {
  check_placement -verbose
  check_supplies {VDD VSS}
  check_macros
  write_db $stage_dir/route.odb
  write_def $stage_dir/route.def
  puts "route: saved $stage_dir/route.odb with $added cells added or resized"
}
