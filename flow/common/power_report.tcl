# Power of one level in one activity window

set_thread_count $power_threads

# Load the routed level at the typical corner
foreach lib $power_libs {
  read_liberty $lib
}
read_verilog $power_netlist
link_design $power_module
set ::clock_tree_built 1
read_sdc $power_sdc
set_propagated_clock [all_clocks]
read_spef $power_spef

# Drop the port loads of the constraints
# The wire and pins beyond each output are in the parent level's parasitics, where they
# are counted once.
set_load 0 [all_outputs]

# Read the dump of this instance in the window
read_vcd -nets -scope $power_scope -begin_time $power_begin -end_time $power_end $power_vcd

# Set the registers and the instantiated clock gates from the dump
# Their nets carry synthesis names that the dump lacks, so the pins come by instance name,
# with densities in transitions per second.
set time_scale [sta::unit_scale time]
proc annotate {pin density duty} {
  set_power_activity -pins [get_pins $pin] -density [expr {$density * $::time_scale}] -duty $duty
}
source $power_activity

# Set the inferred clock gates from their enables
# The power engine combines CLK and ENA of a clock gate as a plain AND, which adds the
# enable's own toggles to the gated clock. A latched enable only passes or blocks whole
# clock pulses, so the gated clock gets the clock's density times the enable's duty. A gate
# whose clock comes from another inferred gate changes in the next round, so the rounds go
# on until nothing moves. The engine gives densities to six digits, hence the tolerance.
set figures [open $power_out.figures w]
set moved 1
set round 0
while {$moved && $round < 4} {
  incr round
  set moved 0
  set settings {}
  foreach gate $power_inferred_gates {
    lassign [get_property [get_pins $gate/CLK] activity] clock_density clock_duty
    lassign [get_property [get_pins $gate/ENA] activity] enable_density enable_duty
    lassign [get_property [get_pins $gate/GCLK] activity] old_density
    set density [expr {$clock_density * $enable_duty}]
    if {abs($old_density - $density) > 1e-4 * max($density, 1e3)} {
      set moved 1
    }
    lappend settings $gate $density [expr {$clock_duty * $enable_duty}]
  }
  foreach {gate density duty} $settings {
    set_power_activity -pins [get_pins $gate/GCLK] -density [expr {$density * $time_scale}] -duty $duty
  }
  puts "power: round $round over [llength $power_inferred_gates] inferred clock gates"
}
if {$moved} {
  error "power: inferred clock gates still move after $round rounds"
}

# Record the clocks as the power engine sees them
foreach port [get_ports -quiet {clk_core hclk}] {
  lassign [get_property $port activity] density duty origin
  puts $figures "CLOCK [get_full_name $port] $density $duty $origin"
}
foreach gate $power_gates {
  lassign [get_property [get_pins $gate/GCLK] activity] density duty origin
  puts $figures "GATE $gate $density $duty $origin"
}
set gated_density 0.0
foreach gate $power_inferred_gates {
  set gated_density [expr {$gated_density + [lindex [get_property [get_pins $gate/GCLK] activity] 0]}]
}
puts $figures "INFERRED [llength $power_inferred_gates] $gated_density"
close $figures

# Report the annotation and the power
report_activity_annotation > $power_out.annotation
report_power -format json -digits 6 > $power_out.json
report_power -digits 3
puts "power: report in $power_out.json"
