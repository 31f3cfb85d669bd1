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

# List a corner's cell timing views for the flavours that the netlist uses
proc kit_lib_files {netlist corner} {
  set lib_dir $::platform/lib/NLDM
  set files {}
  foreach {tag name} [netlist_flavours $netlist] {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

# Read the timing views of one corner, slow by default
proc read_kit_libs {netlist macro_libs {corner SS}} {
  puts "kit: [join [dict values [netlist_flavours $netlist]] {, }] cells at $corner"
  foreach lib [concat [kit_lib_files $netlist $corner] $macro_libs] {
    read_liberty $lib
  }
}

# Read the slow and fast corners into one session
# macro_libs holds the macro views of each corner, keyed SS and FF.
proc read_kit_corners {netlist macro_libs} {
  define_corners slow fast
  foreach {name corner} {slow SS fast FF} {
    puts "kit: corner $name at $corner"
    foreach lib [concat [kit_lib_files $netlist $corner] [dict get $macro_libs $corner]] {
      read_liberty -corner $name $lib
    }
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
