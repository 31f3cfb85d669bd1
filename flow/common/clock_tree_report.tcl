# Clock trees of one routed level, or of the top with its partitions

set_thread_count $tree_threads

# Load the routed level at the slow corner, or the top with its partitions' netlists
foreach lib $tree_libs {
  read_liberty $lib
}
if {[info exists tree_db]} {
  read_db $tree_db
} else {
  foreach netlist $tree_netlists {
    read_verilog $netlist
  }
  link_design $tree_module
}
set ::clock_tree_built 1
read_sdc $tree_sdc
set_propagated_clock [all_clocks]
read_spef $tree_spef
if {[info exists tree_partition_spefs]} {
  foreach {instance spef} $tree_partition_spefs {
    read_spef -path $instance $spef
  }
}
foreach clock $tree_clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    error "tree: no clock $clock in $tree_sdc"
  }
}

# Report skew between launch and capture as the level is timed, derates and CRPR included
# A partition's own tree delay, from its timing view, is added at its clock pin.
if {[info exists tree_db]} {
  foreach clock $tree_clocks {
    report_clock_skew -setup -clock $clock -include_internal_latency -digits 1 > $tree_out.${clock}_setup_skew
    report_clock_skew -hold -clock $clock -include_internal_latency -digits 1 > $tree_out.${clock}_hold_skew
    report_clock_latency -clock $clock -include_internal_latency -digits 1 > $tree_out.${clock}_latency
  }
}

# List the clock arrival at every sink without derates
# Insertion delay is taken as built, so the derates of the constraints are taken off here,
# after the skew reports that need them.
unset_timing_derate
set sinks [open $tree_out.sinks w]
foreach clock $tree_clocks {
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_clock_gate]} {
      set kind gate
    } elseif {[get_property $master is_macro] || [get_property $master is_memory]} {
      set kind macro
    } else {
      set kind register
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $sinks "SINK $clock $kind [get_full_name $pin] $early $late"
    incr count
  }
  if {$count == 0} {
    error "tree: no sink on $clock"
  }
  puts "tree: $count sinks on $clock"
}
close $sinks
puts "tree: sinks in $tree_out.sinks"
