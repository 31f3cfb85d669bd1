# Clock arrivals

# Read a pin's rising clock arrival at one corner, midway between early and late
# This is how the port budgets count a register's arrival, derates included.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock: no rising arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Report the macros' clock pins against the mean register arrival
proc report_macro_clocks {held_pins clock corner} {
  set mean [mean_clock_arrival $clock $corner]
  puts [format "clock: %s registers at %.1f ps on average at %s" $clock $mean $corner]
  foreach {iterm net} $held_pins {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrival [clock_arrival [get_pins $pin] $clock $corner]
    puts [format "clock: %s at %.1f ps (%+.1f)" $pin $arrival [expr {$arrival - $mean}]]
  }
}
