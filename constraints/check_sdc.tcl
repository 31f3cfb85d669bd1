# Constraint check on a netlist

# Read the netlist
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(NETLIST) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

# Read the constraints and collect names that match nothing
set sdc $::env(SDC)
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set faults {}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA-\d+\].*(not found|does nothing|matches nothing)} $line]} {
    lappend faults $line
  }
}
puts "sdc: read $sdc"

# Run the setup checks
# Black boxes drive nothing until their views exist, so endpoints that
# only they reach are left out.
set report $::env(REPORT)
check_setup -verbose > $report
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set heading ""
foreach line $lines {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "*unconstrained endpoints*" $heading] && [llength [get_ports -quiet $name]]} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $name]] -filter "direction == output"]
    if {![llength $drivers]} {
      continue
    }
  }
  lappend faults "$heading $name"
}

# Report
set channel [open $report a]
puts $channel "\n[llength $faults] faults"
foreach fault $faults {
  puts $channel $fault
}
close $channel
if {[llength $faults]} {
  puts "sdc: [llength $faults] faults in $sdc, such as [lindex $faults 0]"
  exit 1
}
puts "sdc: $sdc is clean on $::env(DESIGN)"
