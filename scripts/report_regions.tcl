# usage: DBF_ODB=build/dbf8/placed.odb openroad -exit -no_init scripts/report_regions.tcl
# standard-cell area by unit and by region of the floorplan, and the centre and
# spread of each unit

read_db $::env(DBF_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set prefix [expr {[$block getName] eq "dbf" ? "" : "beamformer/"}]

proc box_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# regions from the macros
set banks {}
set coefficient {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x48_c2_bm_bist { lappend banks [box_of $inst] }
    RM_IHPSG13_1P_256x64_c2_bm_bist { lappend coefficient [box_of $inst] }
    RM_IHPSG13_1P_64x64_c2_bm_bist { set fifo [box_of $inst] }
  }
}
if {[llength $banks] != 4 || [llength $coefficient] != 2 || ![info exists fifo]} {
  puts "FAIL report_regions: macros not found"
  exit 1
}
set banks [lsort -real -index 1 $banks]
set coefficient [lsort -real -index 0 $coefficient]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set column_right [lindex $banks 0 2]
set column_top [lindex $banks 3 3]
set band_bottom $column_top
set band_top [lindex $coefficient 0 1]
set split [expr {([lindex $coefficient 0 2] + [lindex $coefficient 1 0]) / 2}]
set east_left [lindex $fifo 0]

# the calibration region of the dbf8 settings, else a strip of the same place
set settings {}
set file [open [file join [file dirname [info script]] .. flow dbf8.mk]]
while {[gets $file line] >= 0} {
  if {[regexp {^export\s+(DBF8_\w+)\s*=\s*(\S+)} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
set calibration_left [expr {$column_right + 10 + [dict get $settings DBF8_CORDIC_WIDTH]}]
set calibration_right [expr {$calibration_left + [dict get $settings DBF8_CALIBRATION_WIDTH]}]
set calibration_bottom [expr {$column_top + 10 - [dict get $settings DBF8_CALIBRATION_HEIGHT]}]

set regions [list \
  "band under COEF0" [list $core_left $band_bottom $split $band_top] \
  "band under COEF1" [list $split $band_bottom $core_right $band_top] \
  "pair channels" [list $core_left [lindex $banks 0 3] $column_right [lindex $banks 1 1]] \
  "pair channels" [list $core_left [lindex $banks 2 3] $column_right [lindex $banks 3 1]] \
  "column mouths" [list $column_right $core_bottom $calibration_left $band_bottom] \
  "calibration" [list $calibration_left $calibration_bottom $calibration_right $band_bottom] \
  "below calibration" [list $calibration_left $core_bottom $calibration_right $calibration_bottom] \
  "east" [list $calibration_right [lindex $fifo 3] $core_right $band_bottom] \
]

# row area of a box, taken from the rows
proc row_area {box} {
  global block dbu
  lassign $box left bottom right top
  set area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set x0 [expr {max($left, [$row_box xMin] / $dbu)}]
    set x1 [expr {min($right, [$row_box xMax] / $dbu)}]
    set y0 [expr {max($bottom, [$row_box yMin] / $dbu)}]
    set y1 [expr {min($top, [$row_box yMax] / $dbu)}]
    if {$x1 > $x0 && $y1 > $y0} {
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  return $area
}

# units are the instances one level below the core
proc unit_of {name} {
  global prefix
  if {$prefix ne ""} {
    if {![string match $prefix* $name]} {
      return "added"
    }
    set name [string range $name [string length $prefix] end]
  }
  set parts [split $name /]
  if {[llength $parts] < 2} {
    return "added"
  }
  set unit [lindex $parts 0]
  if {[regexp {^lanes\\\[(\d+)\\\]} $unit -> lane] || [regexp {^lanes\[(\d+)\]} $unit -> lane]} {
    set unit "lanes [expr {$lane < 4 ? "0-3" : "4-7"}]"
  }
  return $unit
}

set cells {}
set unit_area {}
set sum_x {}
set sum_y {}
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set unit [unit_of [$inst getName]]
  lassign [$inst getLocation] x y
  set x [expr {$x / $dbu + [$master getWidth] / $dbu / 2}]
  set y [expr {$y / $dbu + [$master getHeight] / $dbu / 2}]
  dict incr cells $unit
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0) + $area}]
  dict set sum_x $unit [expr {([dict exists $sum_x $unit] ? [dict get $sum_x $unit] : 0) + $area * $x}]
  dict set sum_y $unit [expr {([dict exists $sum_y $unit] ? [dict get $sum_y $unit] : 0) + $area * $y}]
  set where "elsewhere"
  foreach {name box} $regions {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set where $name
      break
    }
  }
  dict set placed $where $unit [expr {([dict exists $placed $where $unit] ? [dict get $placed $where $unit] : 0) + $area}]
}

puts "unit                      cells   area (um2)   centre (um)"
foreach unit [lsort [dict keys $cells]] {
  set area [dict get $unit_area $unit]
  puts [format "%-24s %7d %12.0f   (%4.0f, %4.0f)" $unit [dict get $cells $unit] $area \
    [expr {[dict get $sum_x $unit] / $area}] [expr {[dict get $sum_y $unit] / $area}]]
}
puts ""
set rows_of {}
foreach {name box} $regions {
  dict set rows_of $name [expr {([dict exists $rows_of $name] ? [dict get $rows_of $name] : 0) + [row_area $box]}]
}
puts "region               rows (um2)  cells (um2)  utilization  largest units"
foreach name [dict keys $rows_of] {
  set rows [dict get $rows_of $name]
  set total 0.0
  set parts {}
  if {[dict exists $placed $name]} {
    foreach {unit area} [dict get $placed $name] {
      set total [expr {$total + $area}]
      lappend parts [list $unit $area]
    }
  }
  set largest [lmap part [lrange [lsort -real -decreasing -index 1 $parts] 0 3] {format "%s %.0fk" [lindex $part 0] [expr {[lindex $part 1] / 1000}]}]
  puts [format "%-18s %12.0f %12.0f %10.1f%%  %s" $name $rows $total \
    [expr {$rows > 0 ? 100 * $total / $rows : 0}] [join $largest ", "]]
}
