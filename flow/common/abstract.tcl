# Partition views for the top

# Write the timing model of a routed partition at one corner, and at SS its LEF abstract
# The model is timed from a copy of the constraints without set_driving_cell, because a
# driver on the clock port would be counted into every arc of the model. Only one corner
# is loaded in the session, so no arc takes another corner's delays.
proc write_partition_views {design sdc stage_dir corner} {
  set plain_sdc $stage_dir/views/${design}_views.sdc
  file mkdir $stage_dir/views
  set source [open $sdc]
  set target [open $plain_sdc w]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target

  # Time the built tree on extracted wires
  set ::clock_tree_built 1
  read_checked_sdc $plain_sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $stage_dir/views/${design}_[string tolower $corner].spef
  read_spef $stage_dir/views/${design}_[string tolower $corner].spef
  report_clock_latency -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/views/$design.lef
    puts "views: $stage_dir/views/$design.lef"
  }
  set library ${design}_[string tolower $corner]
  write_timing_model -library_name $library $stage_dir/views/$library.lib
  puts "views: $stage_dir/views/$library.lib"

  # Note the mean register latency for the top's tree
  # It is timed with the constraints' driving cell on the clock port, which gives the
  # clock edge about the slew that it has at the top: without it the mean came out
  # 20 ps below the partition's arrivals in flat timing. The driver stays out of the
  # views, which are written by now.
  if {$corner eq "SS"} {
    read_checked_sdc $sdc
    set_propagated_clock [all_clocks]
    set latency [open $stage_dir/views/${design}_clock.txt w]
    foreach clock [all_clocks] {
      puts $latency "[get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]"
    }
    close $latency
    puts "views: $stage_dir/views/${design}_clock.txt"
  }
}
