# Partition views for the top

# Write the LEF abstract and the slow-corner timing model of a placed partition
# The model is timed from a copy of the constraints without set_driving_cell, because a
# driver on the clock port would be counted into every arc of the model.
proc write_partition_views {design sdc stage_dir} {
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

  read_checked_sdc $plain_sdc
  estimate_parasitics -placement
  write_abstract_lef -bloat_occupied_layers $stage_dir/views/$design.lef
  write_timing_model -library_name ${design}_ss $stage_dir/views/${design}_ss.lib
  puts "views: $stage_dir/views/$design.lef and ${design}_ss.lib"
}
