# Spare cell clusters

# Gates of one cluster set, RVT, by master and count
# A compare or a small decode of revision B needs NAND, NOR and XOR terms, and AO22 stands in
# for a 2:1 mux, which the library lacks.
set spare_gates {
  NAND2x1 2
  NOR2x1 2
  INVx2 2
  NAND3x1 1
  NOR3x1 1
  AOI22x1 1
  OAI22x1 1
  AO22x1 1
  XOR2x2 1
  XNOR2x1 1
}
set spare_flop SDFHx1
set spare_tie TIELOx1
set spare_suffix _ASAP7_75t_R

# Give the area of a master in square microns
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Sum the area of the standard cells, taps and fill aside
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + [master_area [$master getName]]}]
  }
  return $area
}

# Find the net that clocks most registers of a clock port
proc register_clock_net {port} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    if {[clock_root $clock_pin] eq $port} {
      dict incr counts [[$clock_pin getNet] getName]
    }
  }
  if {![dict size $counts]} {
    error "spares: no register on clock $port"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [[ord::get_db_block] findNet $best]
}

# List the flops of a chain in order, from its scan_in bit
proc chain_flops {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set pending [list $net]
    set next ""
    while {$pending ne "" && $next eq ""} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          set next $inst
          break
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq "" || $next in $flops} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Find the SI pin that a flop's QN drives without a buffer between
proc chain_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

# List the place and scan enable net of every scan flop but the spares
proc scan_enable_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [regexp {^spare_} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      lappend points {*}[$inst getLocation] $net
    }
  }
  return $points
}

# Find the scan enable net of the scan flop nearest a point, whatever its clock
# A spare on a clock whose chain lies far away would otherwise drag a long enable wire.
proc nearest_enable_net {points x y} {
  set best ""
  set best_distance 0
  foreach {flop_x flop_y net} $points {
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Insert a spare flop into a chain behind the nearest flop with a direct link
proc splice_spare {spare chain enable_points} {
  lassign [$spare getLocation] x y
  set best ""
  set best_distance 0
  foreach flop $chain {
    if {[chain_successor $flop] eq ""} {
      continue
    }
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no chain link for [$spare getName]"
  }
  set successor [chain_successor $best]
  set link [[$best findITerm QN] getNet]
  $successor disconnect
  [$spare findITerm SI] connect $link
  set spare_net [odb::dbNet_create [ord::get_db_block] "[$spare getName]_scan"]
  [$spare findITerm QN] connect $spare_net
  $successor connect $spare_net
  [$spare findITerm SE] connect [nearest_enable_net $enable_points $x $y]
  set at [lsearch -exact $chain $best]
  return [linsert $chain [expr {$at + 1}] $spare]
}

# Find the free spot in the rows nearest a point, in database units, clear of macros by a margin in microns
proc free_spot {x y margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set gap [expr {round($margin * $units)}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
        [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
    }
  }
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach macro $blocked {
      lassign $macro left bottom right top
      if {$row_y + [$box dy] <= $bottom || $row_y >= $top} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span low high
        if {$high <= $left || $low >= $right} {
          lappend cut $span
          continue
        }
        if {$low < $left} {
          lappend cut [list $low $left]
        }
        if {$high > $right} {
          lappend cut [list $right $high]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lassign $span low high
      if {$high - $low < 4 * $units} {
        continue
      }
      set spot_x [expr {min(max($x, $low + $units), $high - 3 * $units)}]
      set distance [expr {hypot($spot_x - $x, $row_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $spot_x $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Create a spare cell at a place, tied to the cluster's tie net
proc add_spare {name master x y tie_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {$tie_net ne "" && [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
        && [$mterm getName] ni {CLK SE SI}} {
      $iterm connect $tie_net
    }
  }
  return $inst
}

# Place clusters on a grid over the core
# pitch_limit bounds the grid step, flop_counts gives the flops of each clock port in a cluster
# set and clock_nets the net they hang on, and share is the fraction of the level's cell area
# that the spares must reach.
proc insert_spare_clusters {pitch_limit flop_counts clock_nets share margin} {
  global spare_gates spare_flop spare_tie spare_suffix
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set target [expr {$share * [standard_cell_area]}]

  set set_area [master_area $spare_tie$spare_suffix]
  foreach {master count} $spare_gates {
    set set_area [expr {$set_area + $count * [master_area $master$spare_suffix]}]
  }
  dict for {port count} $flop_counts {
    set set_area [expr {$set_area + $count * [master_area $spare_flop$spare_suffix]}]
  }

  # Size the grid so that one set a cluster comes near the target
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $units}]
  set height [expr {double([$core dy]) / $units}]
  set pitch [expr {min($pitch_limit, sqrt($width * $height * $set_area / $target))}]
  set columns [expr {int(ceil($width / $pitch))}]
  set rows [expr {int(ceil($height / $pitch))}]
  set step_x [expr {$width / $columns}]
  set step_y [expr {$height / $rows}]

  # Find a free spot near each tile centre, within two thirds of a tile
  set spots {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {round(([$core xMin] / double($units) + ($column + 0.5) * $step_x) * $units)}]
      set y [expr {round(([$core yMin] / double($units) + ($row + 0.5) * $step_y) * $units)}]
      set spot [free_spot $x $y $margin]
      if {$spot eq ""} {
        continue
      }
      lassign $spot spot_x spot_y
      if {abs($spot_x - $x) > $step_x * $units * 2 / 3 || abs($spot_y - $y) > $step_y * $units * 2 / 3} {
        puts "spares: tile $column $row lies under macros, no cluster"
        continue
      }
      lappend spots [list $column $row $spot_x $spot_y]
    }
  }
  set sets [expr {int(ceil($target / ([llength $spots] * $set_area)))}]
  puts [format "spares: grid %d x %d at %.1f x %.1f um, %d clusters of %d sets, %.2f um2 a set, target %.1f um2" \
    $columns $rows $step_x $step_y [llength $spots] $sets $set_area $target]

  # Build each cluster in a block of rows around its spot
  set row_height [expr {round(0.27 * $units)}]
  set block_width [expr {round(4.32 * $units)}]
  set flops {}
  foreach spot $spots {
    lassign $spot column row spot_x spot_y
    set prefix spare_${column}_${row}
    set masters [list $spare_tie]
    for {set copy 0} {$copy < $sets} {incr copy} {
      foreach {master count} $spare_gates {
        lappend masters {*}[lrepeat $count $master]
      }
      dict for {port count} $flop_counts {
        lappend masters {*}[lrepeat $count $port]
      }
    }
    set x $spot_x
    set y $spot_y
    set tie_net ""
    set index 0
    foreach item $masters {
      if {[dict exists $flop_counts $item]} {
        set master $spare_flop$spare_suffix
        set name ${prefix}_flop_${item}_$index
      } else {
        set master $item$spare_suffix
        set name ${prefix}_[string tolower $item]_$index
      }
      set inst [add_spare $name $master $x $y $tie_net]
      if {$tie_net eq ""} {
        set tie_net [odb::dbNet_create $block ${prefix}_tie]
        [$inst findITerm L] connect $tie_net
      } elseif {[dict exists $flop_counts $item]} {
        [$inst findITerm CLK] connect [dict get $clock_nets $item]
        dict lappend flops $item $inst
      } else {
        $inst setDoNotTouch 1
      }
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      if {$x - $spot_x > $block_width} {
        set x $spot_x
        set y [expr {$y + $row_height}]
      }
      incr index
    }
    [$block findInst ${prefix}_[string tolower $spare_tie]_0] setDoNotTouch 1
    $tie_net setDoNotTouch 1
  }
  return $flops
}

# Put the spare flops of each clock into that clock's chains
# Spares are split over the chains in serpentine order, so each chain ends as long as the
# others of its clock, and each spare joins its chain beside the nearest flop.
proc stitch_spare_flops {spare_flops chains} {
  set enable_points [scan_enable_points]
  set bit 0
  dict for {root count} $chains {
    set bits {}
    set members {}
    for {set chain 0} {$chain < $count} {incr chain} {
      lappend bits $bit
      lappend members [chain_flops $bit]
      incr bit
    }
    if {![dict exists $spare_flops $root]} {
      continue
    }
    set spares [serpentine_order [dict get $spare_flops $root] 5.4]
    set shares [lrepeat $count 0]
    foreach spare $spares {
      set shortest 0
      for {set chain 1} {$chain < $count} {incr chain} {
        if {[llength [lindex $members $chain]] + [lindex $shares $chain]
            < [llength [lindex $members $shortest]] + [lindex $shares $shortest]} {
          set shortest $chain
        }
      }
      lset shares $shortest [expr {[lindex $shares $shortest] + 1}]
    }
    set first 0
    foreach chain_bit $bits chain $members share $shares {
      foreach spare [lrange $spares $first [expr {$first + $share - 1}]] {
        set chain [splice_spare $spare $chain $enable_points]
      }
      incr first $share
      puts "scan: chain $chain_bit on $root, [llength $chain] flops with $share spares"
    }
    if {$first < [llength $spares]} {
      error "spares: [expr {[llength $spares] - $first}] spare flops on $root left off the chains"
    }
  }
}
