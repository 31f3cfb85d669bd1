# Scan insertion by odb

# Trace a clock pin back to the port that feeds it
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set input [$cell findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the output pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the flop behind a net, through buffers and inverters
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isSequential]} {
      return $cell
    }
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Tell whether a flop feeds exactly one other flop, through buffers and inverters alone
proc feeds_one_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set cell [[lindex $loads 0] getInst]
    if {[[$cell getMaster] isSequential]} {
      return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D"}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[$cell findITerm Y] getNet]
  }
  return 0
}

# Find the first stages of synchronizers
# A flop counts as one when its D comes from a flop of another clock through no logic and
# it feeds the next stage and nothing else. Held data of a handshake, which fans out, is
# left to the chains.
proc synchronizer_first_stages {flops} {
  set stages {}
  foreach inst $flops {
    if {![feeds_one_flop $inst]} {
      continue
    }
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
      continue
    }
    if {[clock_root [$inst findITerm CLK]] ne [clock_root [$source findITerm CLK]]} {
      lappend stages [$inst getName]
    }
  }
  return $stages
}

# Swap every DFFHQN flop for its SDFH twin
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set keep [synchronizer_first_stages $flops]

  set swapped 0
  foreach inst $flops {
    set name [$inst getName]
    if {$name in $keep} {
      puts "scan: $name stays plain, first synchronizer stage"
      continue
    }
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH twin_name
    set twin [$db findMaster $twin_name]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, [llength $keep] kept plain"
  return $swapped
}

# Order flops along rows of bins, turning at each row end
proc serpentine_order {flops bin_microns} {
  set bin_height [expr {$bin_microns * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $bin_height)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Hook a chain's last QN to its scan_out port
# Synthesis ties the port low through a buffer or straight from a tie cell.
proc drive_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [net_driver $port_net]
  set cell [$driver getInst]
  set input [$cell findITerm A]
  if {$input ne "NULL"} {
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $port_net
    $bterm disconnect
    $bterm connect $net
  }
  remove_unloaded_ties $tie_net
}

# Remove a tie net and its tie cells once nothing reads it
proc remove_unloaded_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Stitch chains by location
# chains is a list of clock port and chain count pairs, in the order of the scan_in bits.
# Every chain holds flops of one clock port only, so none changes clock and none needs a
# lockup latch.
proc scan_stitch_chains {chains in_port out_port} {
  set block [ord::get_db_block]
  set by_root {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      dict lappend by_root [clock_root [$inst findITerm CLK]] $inst
    }
  }
  foreach root [dict keys $by_root] {
    if {![dict exists $chains $root]} {
      error "scan: flops on clock '$root' have no chain"
    }
  }

  set bit 0
  dict for {root count} $chains {
    set flops [serpentine_order [dict get $by_root $root] 5.4]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$total * $chain / $count}]
      set last [expr {$total * ($chain + 1) / $count - 1}]
      set members [lrange $flops $first $last]

      set in_term [$block findBTerm "${in_port}\[$bit\]"]
      set net [$in_term getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${in_port}\[$bit\]"]
        $in_term connect $net
      }
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $net
        }
      }
      drive_scan_out "${out_port}\[$bit\]" $net
      puts "scan: chain $bit on $root, [llength $members] flops"
      incr bit
    }
  }
}

# Report the buffer tree that repair built on the scan enable
proc report_scan_enable_tree {port} {
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers 0
  set widest 0
  while {$pending ne ""} {
    set pending [lassign $pending net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "place: $port tree has $buffers buffers, at most $widest loads a net"
}
