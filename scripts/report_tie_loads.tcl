# usage: DBF_ODB=build/dbf8/eco.odb openroad -exit -no_init scripts/report_tie_loads.tcl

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

# load pins of every tie net
set cells {}
set areas {}
set nets {}
set pins {}
set irregular {}
set loads {}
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
    lappend irregular [list [$tie getName] $constant 0]
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 982 "tie net [$net getName] reaches the port [[lindex [$net getBTerms] 0] getName]"
  }
  dict incr nets $constant
  set load_pins [expr {[llength [$net getITerms]] - 1}]
  dict incr pins $constant $load_pins
  if {$load_pins != 1} {
    lappend irregular [list [$tie getName] $constant $load_pins]
  }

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
puts "constant-driven pins in $::env(DBF_ODB)"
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
if {[llength $irregular] == 0} {
  puts "every tie cell drives exactly one load pin"
} else {
  puts "[llength $irregular] tie cells drive other than one load pin:"
  puts [format "  %-60s %-14s %5s" cell master loads]
  foreach entry $irregular {
    puts [format "  %-60s %-14s %5d" {*}$entry]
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
  utl::error FLW 985 "no tie cell in $::env(DBF_ODB) drives a load pin"
}
if {$kind_sum != $load_count || $unit_sum != $load_count} {
  utl::error FLW 984 "load pins do not add up: $load_count on tie nets, $kind_sum by kind, $unit_sum by unit"
}
puts "totals agree: $tie_count tie cells, $load_count load pins, $kind_sum by kind, $unit_sum by unit"
