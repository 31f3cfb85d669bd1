# ASAP7 views at the slow corner

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# Pick the flavours that the netlist uses
proc netlist_flavours {netlist} {
  set text [read [set channel [open $netlist]]]
  close $channel
  set flavours {}
  foreach {tag name} {R RVT L LVT SL SLVT} {
    if {[regexp "_ASAP7_75t_${tag}\\M" $text]} {
      lappend flavours $tag $name
    }
  }
  if {$flavours eq ""} {
    error "kit: no ASAP7 cell in $netlist"
  }
  return $flavours
}

# Read technology and cell layouts
proc read_kit_lefs {netlist macro_lefs} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach {tag name} [netlist_flavours $netlist] {
    read_lef $::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Read slow-corner timing views
proc read_kit_libs {netlist macro_libs} {
  set lib_dir $::platform/lib/NLDM
  foreach {tag name} [netlist_flavours $netlist] {
    puts "kit: $name cells at SS"
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${name}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Set wire parasitics and barred cells
proc set_kit_rules {} {
  source $::platform/setRC.tcl

  # Estimate clock nets as M5 wire, the layer the clock tree takes: the platform's clock
  # estimate is 2.7 times as resistive.
  set_wire_rc -clock -layer M5

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}
