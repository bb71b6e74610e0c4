# usage: DBF_ODB=build/dbf/eco.odb [DBF_TIE_FANOUT=32 DBF_TIE_REACH=75] [DBF_FAULT=far_load DBF_FAULT_ODB=FILE]
#   openroad -exit -no_init scripts/report_tie_loads.tcl

read_db $::env(DBF_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc value {counts args} {
  return [expr {[dict exists $counts {*}$args] ? [dict get $counts {*}$args] : 0}]
}

proc tally {name args} {
  upvar $name counts
  dict set counts {*}$args [expr {[value $counts {*}$args] + 1}]
}

proc by_count {counts} {
  return [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_xy {term} {
  lassign [$term getAvgXY] -> x y
  return [list $x $y]
}

proc port_xy {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  global dbu
  return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $dbu}]
}

# a macro's pins are a class of their own, every standard-cell input shares one
proc class_of {inst} {
  return [expr {[[$inst getMaster] isBlock] ? [plain [$inst getName]] : "standard cells"}]
}

# dbf8 wraps the beamformer, so its units sit one level down
proc copy_of {name} {
  regsub {^beamformer/} $name {} name
  set levels [split $name /]
  if {[llength $levels] == 1} {
    return top
  }
  return [string map {\\ {}} [lindex $levels 0]]
}

proc kind_of {master} {
  switch -glob -- $master {
    RM_IHPSG13_* { return "macro pins" }
    sg13g2_sdf* - sg13g2_df* { return "flop inputs" }
    sg13g2_slgcp_* - sg13g2_lgcp_* { return "clock gate inputs" }
  }
  return "logic inputs"
}

# tie cells
set ties {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
if {[llength $ties] == 0} {
  utl::error FLW 980 "no tie cell in $::env(DBF_ODB)"
}

# bounds of a shared tie, set for dbf only
set bounds {}
foreach {name bound} {DBF_TIE_FANOUT fanout DBF_TIE_REACH reach} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set bounds $bound $::env($name)
  }
}

# fault copy
# far_load moves the loads of one standard-cell tie onto the tie of the same
# constant farthest from it, and the rest of the report reads that copy
set source $::env(DBF_ODB)
set fault [expr {[info exists ::env(DBF_FAULT)] ? $::env(DBF_FAULT) : ""}]
if {$fault ne ""} {
  if {$fault ne "far_load"} {
    utl::error FLW 986 "unknown fault $fault"
  }
  if {![dict exists $bounds reach]} {
    utl::error FLW 987 "fault far_load needs DBF_TIE_REACH"
  }
  set candidates {}
  foreach tie $ties {
    set net [[$tie getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2} {
      continue
    }
    set cells_only 1
    foreach term [$net getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} {
        set cells_only 0
      }
    }
    if {$cells_only} {
      dict set candidates [[$tie getMaster] getName] [plain [$tie getName]] $tie
    }
  }
  set constant ""
  foreach name {sg13g2_tiehi sg13g2_tielo} {
    if {$constant eq "" && [dict exists $candidates $name] && [dict size [dict get $candidates $name]] > 1} {
      set constant $name
    }
  }
  if {$constant eq ""} {
    utl::error FLW 988 "fault far_load: no two ties of the standard cells with loads"
  }
  set group [dict get $candidates $constant]
  set moved [dict get $group [lindex [lsort [dict keys $group]] 0]]
  set moved_xy [pin_xy [$moved getFirstOutput]]
  set target ""
  set span 0.0
  foreach tie [dict values $group] {
    set gap [distance $moved_xy [pin_xy [$tie getFirstOutput]]]
    if {$gap > $span} {
      set target $tie
      set span $gap
    }
  }
  if {$target eq "" || $span <= [dict get $bounds reach]} {
    utl::error FLW 989 "fault far_load: no tie of $constant beyond [dict get $bounds reach] um from [plain [$moved getName]]"
  }
  set from [[$moved getFirstOutput] getNet]
  set to [[$target getFirstOutput] getNet]
  set count 0
  foreach term [$from getITerms] {
    if {[$term getInst] ne $moved} {
      $term disconnect
      $term connect $to
      incr count
    }
  }
  write_db $::env(DBF_FAULT_ODB)
  set source $::env(DBF_FAULT_ODB)
  puts [format "fault far_load: loads of %s (%d pins) moved onto %s (%s), %.1f um away, written to %s" \
    [plain [$moved getName]] $count [plain [$target getName]] $constant $span $source]
  puts ""
}

# load pins of every tie net
set cells {}
set areas {}
set nets {}
set pins {}
set idle {}
set loads {}
set table {}
foreach tie $ties {
  set master [$tie getMaster]
  set constant [$master getName]
  if {$constant ni {sg13g2_tiehi sg13g2_tielo}} {
    utl::error FLW 981 "unknown tie cell [$tie getName] ($constant)"
  }
  dict incr cells $constant
  dict set areas $constant [expr {[value $areas $constant] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]

  set output [$tie getFirstOutput]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL"} {
    lappend idle [list [plain [$tie getName]] $constant]
    lappend table [list [plain [$tie getName]] $constant 0 0.0 "" {}]
    continue
  }
  dict incr nets $constant
  set load_pins [expr {[llength [$net getITerms]] - 1}]
  dict incr pins $constant $load_pins
  set fanout [expr {$load_pins + [llength [$net getBTerms]]}]
  if {$fanout == 0} {
    lappend idle [list [plain [$tie getName]] $constant]
  }

  # reach and classes
  set tie_xy [pin_xy $output]
  set farthest 0.0
  set farthest_pin ""
  set classes {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {$inst eq $tie} {
      continue
    }
    set gap [distance $tie_xy [pin_xy $term]]
    if {$gap > $farthest} {
      set farthest $gap
      set farthest_pin [plain [$inst getName]]/[[$term getMTerm] getName]
    }
    dict set classes [class_of $inst] 1
  }
  foreach term [$net getBTerms] {
    set gap [distance $tie_xy [port_xy $term]]
    if {$gap > $farthest} {
      set farthest $gap
      set farthest_pin "port [$term getName]"
    }
    dict set classes "port [$term getName]" 1
  }
  lappend table [list [plain [$tie getName]] $constant $fanout $farthest $farthest_pin [lsort [dict keys $classes]]]

  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {$inst eq $tie} {
      continue
    }
    if {[$term getIoType] ne "INPUT"} {
      utl::error FLW 983 "tie net [$net getName] reaches [$inst getName]/[[$term getMTerm] getName], which is no input"
    }
    set load_master [[$inst getMaster] getName]
    regsub {\[[0-9]+\]$} [[$term getMTerm] getName] {[*]} pin
    lappend loads [list [copy_of [$inst getName]] [kind_of $load_master] $load_master $pin $constant]
  }
}

# summary
puts "constant-driven pins in $source"
puts ""
puts [format "%-14s %7s %11s %7s %10s" master cells "area (um2)" nets "load pins"]
foreach constant {sg13g2_tiehi sg13g2_tielo} {
  puts [format "%-14s %7d %11.1f %7d %10d" $constant [value $cells $constant] [value $areas $constant] \
    [value $nets $constant] [value $pins $constant]]
}
set tie_count [expr {[value $cells sg13g2_tiehi] + [value $cells sg13g2_tielo]}]
set load_count [expr {[value $pins sg13g2_tiehi] + [value $pins sg13g2_tielo]}]
puts [format "%-14s %7d %11.1f %7d %10d" total $tie_count \
  [expr {[value $areas sg13g2_tiehi] + [value $areas sg13g2_tielo]}] \
  [expr {[value $nets sg13g2_tiehi] + [value $nets sg13g2_tielo]}] $load_count]
puts ""
if {[llength $idle] == 0} {
  puts "every tie cell drives at least one load pin"
} else {
  puts "[llength $idle] tie cells drive no load pin:"
  foreach entry $idle {
    puts [format "  %-60s %-14s" {*}$entry]
  }
}

# tally
set kinds {"macro pins" "flop inputs" "clock gate inputs" "logic inputs"}
set unit_counts {}
set copy_counts {}
set pin_counts {}
set triples {}
foreach load $loads {
  lassign $load copy kind master pin constant
  set unit [regsub -all {\[[0-9]+\]} $copy {[*]}]
  tally unit_counts $unit $kind
  tally unit_counts $unit $constant
  tally unit_counts $unit total
  tally copy_counts $unit $copy
  tally pin_counts $kind $pin $constant
  tally triples [list $unit $master $pin]
}

# by unit
puts ""
puts [format "%-22s %6s %8s %6s %6s %6s %6s %6s %6s %6s" unit copies "per copy" macro flop "gate" logic tiehi tielo total]
set columns [concat $kinds sg13g2_tiehi sg13g2_tielo total]
set sums {}
foreach unit [lsort [dict keys $unit_counts]] {
  set per_copy [lsort -integer [dict values [dict get $copy_counts $unit]]]
  set copies [llength $per_copy]
  set spread [lindex $per_copy 0]
  if {[lindex $per_copy end] != $spread} {
    append spread ..[lindex $per_copy end]
  }
  set row [format "%-22s %6d %8s" $unit $copies [expr {$copies > 1 ? $spread : ""}]]
  foreach column $columns {
    append row [format " %6d" [value $unit_counts $unit $column]]
    dict incr sums $column [value $unit_counts $unit $column]
  }
  puts $row
}
set row [format "%-22s %6s %8s" total "" ""]
foreach column $columns {
  append row [format " %6d" [value $sums $column]]
}
puts $row
set unit_sum [value $sums total]

# by kind and pin
puts ""
puts [format "%-22s %7s %7s %7s" "kind, pin" tiehi tielo total]
set kind_sum 0
foreach kind $kinds {
  set rows {}
  set kind_high 0
  set kind_low 0
  if {[dict exists $pin_counts $kind]} {
    dict for {pin counts} [dict get $pin_counts $kind] {
      set high [value $counts sg13g2_tiehi]
      set low [value $counts sg13g2_tielo]
      dict set rows $pin [expr {$high + $low}]
      incr kind_high $high
      incr kind_low $low
    }
  }
  puts [format "%-22s %7d %7d %7d" $kind $kind_high $kind_low [expr {$kind_high + $kind_low}]]
  foreach {pin total} [by_count $rows] {
    set counts [dict get $pin_counts $kind $pin]
    puts [format "  %-20s %7d %7d %7d" $pin [value $counts sg13g2_tiehi] [value $counts sg13g2_tielo] $total]
  }
  incr kind_sum [expr {$kind_high + $kind_low}]
}
puts [format "%-22s %23d" total $kind_sum]

# most frequent triples
puts ""
puts [format "%-22s %-32s %-16s %7s" unit master pin pins]
foreach {triple number} [lrange [by_count $triples] 0 19] {
  puts [format "%-22s %-32s %-16s %7d" {*}$triple $number]
}

# totals
puts ""
if {$load_count == 0} {
  utl::error FLW 985 "no tie cell in $source drives a load pin"
}
if {$kind_sum != $load_count || $unit_sum != $load_count} {
  utl::error FLW 984 "load pins do not add up: $load_count on tie nets, $kind_sum by kind, $unit_sum by unit"
}
puts "totals agree: $tie_count tie cells, $load_count load pins, $kind_sum by kind, $unit_sum by unit"

# every tie cell
puts ""
puts [format "%-60s %-13s %6s %13s  %s" "tie cell" cell fanout "farthest (um)" "load classes"]
foreach row [lsort -index 0 $table] {
  lassign $row name constant fanout farthest -> classes
  puts [format "%-60s %-13s %6d %13.1f  %s" $name $constant $fanout $farthest [join $classes {, }]]
}

# largest fanout and farthest load
puts ""
set largest [lindex [lsort -integer -decreasing -index 2 $table] 0]
set farthest [lindex [lsort -real -decreasing -index 3 $table] 0]
puts "tie cells: [join [lmap constant {sg13g2_tiehi sg13g2_tielo} {format "%d %s" [value $cells $constant] $constant}] {, }]"
puts [format "largest fanout: %d (%s)" [lindex $largest 2] [lindex $largest 0]]
puts [format "farthest load: %.1f um (%s from %s)" [lindex $farthest 3] [lindex $farthest 4] [lindex $farthest 0]]
puts [format "bounds: fanout %s, reach %s" \
  [expr {[dict exists $bounds fanout] ? "at most [dict get $bounds fanout]" : "not set"}] \
  [expr {[dict exists $bounds reach] ? "at most [dict get $bounds reach] um" : "not set"}]]

# judged nets
puts ""
set beyond 0
set mixed 0
foreach row [lsort -index 0 $table] {
  lassign $row name constant fanout farthest farthest_pin classes
  set faults {}
  if {[dict exists $bounds fanout] && $fanout > [dict get $bounds fanout]} {
    lappend faults "fanout $fanout above [dict get $bounds fanout]"
  }
  if {[dict exists $bounds reach] && $farthest > [dict get $bounds reach]} {
    lappend faults [format "load %s at %.1f um, beyond %s um" $farthest_pin $farthest [dict get $bounds reach]]
  }
  if {[llength $faults]} {
    puts "FAIL tie $name ($constant): [join $faults {, }]"
    incr beyond
  }
  if {[llength $classes] > 1} {
    puts "FAIL tie $name ($constant) mixes load classes: [join $classes {, }]"
    incr mixed
  }
}

# signal inputs on a supply net
set supplied 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      puts "FAIL input [plain [[$term getInst] getName]]/[[$term getMTerm] getName] is on the supply net [$net getName]"
      incr supplied
    }
  }
}

set verdict [expr {$beyond + $mixed + $supplied ? "FAIL" : "PASS"}]
puts "$verdict tie loads: $tie_count tie cells, $load_count load pins; $beyond nets beyond the bounds, $mixed nets mixing classes, $supplied inputs on a supply net"
if {$verdict eq "FAIL"} {
  exit 1
}
