# Layout pictures of revision C's change in the voxel partition
# The whole partition with the three spare gates that the change uses and every net
# on their pins highlighted, and a close view of the same gates and nets. Other
# signal and clock wires are left out, so that the highlighted ones show.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The change's gates drive the nets that its script names revc_*
set gates {}
foreach net [$block getNets] {
  if {![string match revc_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend gates [$iterm getInst]
    }
  }
}
set gates [lsort -unique $gates]
if {[llength $gates] != 3} {
  error "picture: [llength $gates] gates drive revc_* nets, three expected"
}
set nets {}
foreach gate $gates {
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
puts "picture: [llength $gates] gates, [llength $nets] nets: [join [lmap gate $gates {$gate getName}] {, }]"

# The close view spans the gates and their nets' pins, with a margin of 5 um
set xs {}
set ys {}
foreach net $nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {5 * $units}]
set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $units}] \
               [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $units}] \
               [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $units}] \
               [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $units}]]
puts "picture: close view [join [lmap value $area {format %.1f $value}] { }] um"

set die [$block getDieArea]
set resolution [expr {max(double([$die dx]) / $units / $::env(PICTURE_WIDTH),
                          double([$die dy]) / $units / $::env(PICTURE_HEIGHT))}]
set close [expr {max(([lindex $area 2] - [lindex $area 0]) / $::env(PICTURE_WIDTH),
                     ([lindex $area 3] - [lindex $area 1]) / $::env(PICTURE_HEIGHT))}]
set ::gate_names [lmap gate $gates {$gate getName}]
set ::net_names [lmap net $nets {$net getName}]

# Display controls work only inside the viewer, so the commands run there, offscreen.
set view {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::net_names {
    gui::highlight_net $name 0
  }
  foreach name $::gate_names {
    gui::highlight_inst $name 1
  }
  save_image -resolution $::resolution $::env(PICTURE_PNG)
  save_image -resolution $::close -area $::area $::env(PICTURE_CLOSE_PNG)
  gui::hide
}
gui::show $view false
puts "picture: $::env(PICTURE_PNG) $::env(PICTURE_CLOSE_PNG)"
