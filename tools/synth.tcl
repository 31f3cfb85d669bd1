# Gemlik-VMS synthesis

# Arguments
lassign $argv design_json sdc out
set blackboxes [lrange $argv 3 end]
file mkdir $out

# Read the top, files and resets from the design description
set handle [open $design_json]
set design [read $handle]
close $handle
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_block
set sources [lmap {match name} [regexp -all -inline {"([^"]+)"} $file_block] { set name }]
set resets [lmap {match name} [regexp -all -inline {"port"\s*:\s*"([^"]+)"\s*,\s*"active"} $design] { set name }]
puts "synth: $top from [llength $sources] files, resets [join $resets {, }]"

set_thread_count 4

# Read the slow-corner Liberty
# The list holds the macros last, since the first file sets the units.
foreach liberty $env(LIBERTY) {
    read_liberty $liberty
}

# Bar cells the layout cannot use
# DFFHQx4 has no scan twin and SDFH* are swapped in after the floorplan, so
# every flop must map to DFFHQN*.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL*}

# Keep registers by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
# Units stay as modules only for the cell report: logic is still optimized
# across their borders, and the netlist is written flat.
set_reset_inputs $resets
foreach box $blackboxes {
    puts "synth: $box is a black box"
    read_rtl -blackbox $box
}
set_keep_hierarchy -all -across
read_rtl -top $top -ignore_assertions $sources

read_sdc -read_dir /opt/signoff $sdc

# Gate register enables
# Enables of 16 bits or more become clock gates instead of multiplexers, which
# takes about a quarter of the cells out of the partitions and holds idle
# words still. The gates' test pins are tied to test_mode in the layout.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 16

# Synthesize at the SDC clock
synthesize -effort high -stages $out/stages
write_hints $out/hints
report_results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_usage.txt
report_checks -path_count 5 > $out/synth_paths.txt
report_estimate > $out/synth_estimate.txt

# Write the netlist
write_netlist -flat -paths $out/synth.v
puts "synth: wrote $out/synth.v"

# Write the black box ports
# The layout tools need a module for each black box to link the top.
if {[llength $blackboxes]} {
    write_reference $out/boxes_ref.v
    file rename -force $out/boxes_ref.v.boxes $out/blackboxes.v
    file delete $out/boxes_ref.v
    puts "synth: wrote $out/blackboxes.v"
}

# Count cells, flops and area by unit
# A unit's line counts every cell below it, so nested units add into their
# parents.
set cell_area [dict create]
foreach lib_cell [get_lib_cells *] {
    dict set cell_area [get_name $lib_cell] [get_property $lib_cell area]
}
set handle [open $out/synth.v]
set netlist [read $handle]
close $handle
set units [dict create {} {0 0 0.0}]
set vt_cells [dict create R 0 L 0 SL 0]
foreach {match cell_type name} [regexp -all -inline -line {^\s+(\w+)\s+\\?(\S+)\s+\($} $netlist] {
    if {![dict exists $cell_area $cell_type]} continue
    set is_flop [regexp {^(DFF|SDF|ASYNC)} $cell_type]
    set area [dict get $cell_area $cell_type]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell_type -> vt]} {
        dict incr vt_cells $vt
    }
    set path [lrange [split $name .] 0 end-1]
    for {set depth 0} {$depth <= [llength $path]} {incr depth} {
        set unit [join [lrange $path 0 [expr {$depth - 1}]] .]
        if {![dict exists $units $unit]} {
            dict set units $unit {0 0 0.0}
        }
        lassign [dict get $units $unit] count flops unit_area
        dict set units $unit [list [incr count] [expr {$flops + $is_flop}] [expr {$unit_area + $area}]]
    }
}
lassign [dict get $units {}] total_cells total_flops total_area
set slvt_share [expr {100.0 * [dict get $vt_cells SL] / max(1, $total_cells)}]

# Write the cell report
set report [open $out/synth_cells.txt w]
puts $report "# $top: $total_cells cells, $total_flops flops, area [format %.1f $total_area] um2"
puts $report "# Vt: [dict get $vt_cells R] RVT, [dict get $vt_cells L] LVT, [dict get $vt_cells SL] SLVT ([format %.1f $slvt_share]% SLVT)"
puts $report [format "%-40s %8s %8s %10s" unit cells flops area_um2]

# Skip generate scopes, which hold exactly one instance
foreach unit [lsort [dict keys $units]] {
    set scope 0
    set pattern "[string map {\[ \\[ \] \\] * \\* ? \\?} $unit].*"
    foreach child [dict keys $units $pattern] {
        if {[dict get $units $child] eq [dict get $units $unit]} {
            set scope 1
        }
    }
    if {$scope && $unit ne ""} continue
    lassign [dict get $units $unit] count flops unit_area
    puts $report [format "%-40s %8d %8d %10.1f" [expr {$unit eq "" ? $top : $unit}] $count $flops $unit_area]
}
close $report
puts "synth: $total_cells cells, $total_flops flops, [format %.1f $slvt_share]% SLVT, report in $out/synth_cells.txt"

# Stop on too many SLVT cells
# The plan allows at most 28% of the cells in SLVT for leakage.
if {$slvt_share > 28.0} {
    puts "synth: SLVT share [format %.1f $slvt_share]% is over 28%, netlist removed"
    file delete $out/synth.v
    exit 1
}
