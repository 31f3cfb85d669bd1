# Floorplan sizing

# Sum the area of every instance, counting each DFFHQN flop as its SDFH twin
proc placed_area {} {
  set db [ord::get_db]
  set area 0.0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

# Find a core of the given utilization and width-to-height ratio, in whole sites and rows
proc core_size {utilization aspect} {
  set area [expr {[placed_area] / $utilization}]
  set height [expr {sqrt($area / $aspect)}]
  set rows [expr {int(ceil($height / 0.27))}]
  set sites [expr {int(ceil($area / ($rows * 0.27) / 0.054))}]
  set width [expr {$sites * 0.054}]
  set height [expr {$rows * 0.27}]
  puts [format "floorplan: %.0f um2 of cells and macros, core %.3f x %.3f um (%d sites, %d rows)" \
    [placed_area] $width $height $sites $rows]
  return [list $width $height]
}

# Give a master's width and height in microns
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}
