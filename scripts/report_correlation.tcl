# usage: DBF_ODB=... DBF_SDC=... DBF_SLOW_LIBS=... DBF_FAST_LIBS=... DBF_PARASITICS=... DBF_SIGNOFF=...
#   [DBF_ESTIMATE=placement] [DBF_SIGNOFF_SPEF=... [DBF_ROUTED_ODB=...]] openroad -exit -no_init scripts/report_correlation.tcl
# DBF_SIGNOFF is sign-off's timing folder of one mode at the slow corner, DBF_SIGNOFF_SPEF its slow extraction.

define_corners slow fast
foreach lib $::env(DBF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(DBF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DBF_ODB)
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layers {Metal2 Metal3 Metal4 Metal5}

# parasitics as the flow estimates them
source $::env(DBF_PARASITICS)
set estimate global_routing
if {[info exists ::env(DBF_ESTIMATE)]} {
  set estimate $::env(DBF_ESTIMATE)
}
if {$estimate eq "global_routing" && ![grt::have_routes]} {
  utl::error FLW 930 "$::env(DBF_ODB) holds no global route"
}
set start [clock milliseconds]
estimate_parasitics -$estimate

# constraints as the flow reads them after the clock tree
# parasitics are estimated again after the SDC, because the timer keeps each
# net's reduced model from the arrival search, which the later loads miss
set ::env(DBF_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -$estimate
utl::report [format "parasitics (%s) and constraints: %.1f s" $estimate [expr {([clock milliseconds] - $start) / 1000.0}]]

# sign-off's worst setup endpoints
# the setup report holds only five paths a group, so the list of every
# endpoint's slack beside it is read where sign-off wrote one
set signoff {}
set slacks [file join $::env(DBF_SIGNOFF) sta.tsv]
if {[file exists $slacks]} {
  set file [open $slacks]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] kind delay role port slack pin from
    if {$kind eq "slack" && $delay eq "max" && $role eq "setup" && ![dict exists $signoff $pin]} {
      dict set signoff $pin [list $slack $from]
    }
  }
  close $file
} else {
  set file [open [file join $::env(DBF_SIGNOFF) setup.rpt]]
  set report [read $file]
  close $file
  foreach path [lrange [split [string map {Startpoint: \x01} $report] \x01] 1 end] {
    if {[regexp {check against|internal path endpoint|Path Group: (asynchronous|path delay)} $path]
        || ![regexp {^\s*(\S+)} $path -> from]
        || ![regexp -line {^.*\s[v^] (\S+) .*\n\s+\S+\s+data arrival time} $path -> pin]
        || ![regexp -line {^\s+(-?[0-9.]+)\s+slack \(} $path -> slack]} {
      continue
    }
    if {![dict exists $signoff $pin]} {
      dict set signoff $pin [list $slack $from]
    }
  }
}
if {![dict size $signoff]} {
  utl::error FLW 931 "no setup slack in $::env(DBF_SIGNOFF)"
}
set worst [lrange [lsort -real -index 1 [lmap {pin entry} $signoff {list $pin [lindex $entry 0]}]] 0 9]

# a pin, port or register by name
proc find_object {name} {
  foreach kind {pins ports cells} {
    set found [get_$kind -quiet $name]
    if {[llength $found]} {
      return $found
    }
  }
  utl::error FLW 933 "$name not found"
}

proc flow_path {args} {
  set ends [sta::find_timing_paths {*}$args -path_delay max -scenes slow]
  if {![llength $ends]} {
    return ""
  }
  return [lindex [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] 0 1]
}

puts ""
puts [format "%-56s %10s %10s %10s" endpoint "sign-off" "flow" "difference"]
set total 0.0
foreach entry $worst {
  lassign $entry pin slack
  set end [flow_path -to [find_object $pin]]
  if {$end eq ""} {
    utl::error FLW 932 "no setup path to $pin"
  }
  set flow [expr {[$end slack] * 1e9}]
  set total [expr {$total + $flow - $slack}]
  puts [format "%-56s %10.3f %10.3f %10.3f" $pin $slack $flow [expr {$flow - $slack}]]
}
puts [format "%-56s %10s %10s %10.3f" "mean" "" "" [expr {$total / [llength $worst]}]]

# the flow's own worst setup endpoints
puts ""
puts [format "%-56s %10s %10s %10s" "flow's worst" "sign-off" "flow" "difference"]
set ends [sta::find_timing_paths -path_delay max -scenes slow -group_path_count 50 -sort_by_slack]
set shown 0
foreach end $ends {
  set pin [get_full_name [$end pin]]
  if {[$end check_role] ne "setup" || ![dict exists $signoff $pin]} {
    continue
  }
  set slack [lindex [dict get $signoff $pin] 0]
  set flow [expr {[$end slack] * 1e9}]
  puts [format "%-56s %10.3f %10.3f %10.3f" $pin $slack $flow [expr {$flow - $slack}]]
  if {[incr shown] == 5} {
    break
  }
}

if {![info exists ::env(DBF_SIGNOFF_SPEF)]} {
  exit
}

# wire capacitance (fF) and resistance (ohm) of each net of an extraction
proc spef_totals {path {wanted {}}} {
  set file [open $path]
  fconfigure $file -buffersize 1000000
  set names {}
  set totals {}
  set section ""
  set farads 1e-12
  set ohms 1.0
  while {[gets $file line] >= 0} {
    switch -glob -- $line {
      {\*C_UNIT *} {
        lassign $line - scale unit
        set farads [expr {$scale * [dict get {PF 1e-12 FF 1e-15} $unit]}]
      }
      {\*R_UNIT *} {
        lassign $line - scale unit
        set ohms [expr {$scale * [dict get {OHM 1.0 KOHM 1000.0} $unit]}]
      }
      {\*NAME_MAP*} {
        set section map
      }
      {\*D_NET *} {
        lassign $line - net capacitance
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set net [string map {\\ {}} $net]
        if {[llength $wanted] && ![dict exists $wanted $net]} {
          set section ""
          continue
        }
        set capacitance [expr {$capacitance * $farads * 1e15}]
        set resistance 0.0
        set section net
      }
      {\*RES*} {
        if {$section eq "net"} {
          set section res
        }
      }
      {\*END*} {
        if {$section eq "res"} {
          dict set totals $net [list $capacitance $resistance]
        }
        set section ""
      }
      {\*PORTS*} {
        set section ""
      }
      default {
        if {$section eq "map"} {
          if {[llength $line] == 2} {
            dict set names {*}$line
          }
        } elseif {$section eq "res" && [llength $line] >= 4} {
          set resistance [expr {$resistance + [lindex $line 3] * $ohms}]
        }
      }
    }
  }
  close $file
  return $totals
}

# routed length by layer in um, and via count
set routed {}
if {[info exists ::env(DBF_ROUTED_ODB)]} {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $::env(DBF_ROUTED_ODB)
  set decoder [odb::dbWireDecoder]
  foreach net [[[$routed_db getChip] getBlock] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set lengths {vias 0}
    $decoder begin $wire
    set last {}
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        dict incr lengths vias
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
        if {$last ne ""} {
          dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
    }
    set entry [list vias [dict get $lengths vias]]
    foreach layer $layers {
      lappend entry $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($dbu) : 0.0}]
    }
    dict set routed [string map {\\ {}} [$net getName]] $entry
  }
}

# the flow's own estimate, written out to compare net by net
set flow_spef [file join $::env(TMPDIR) correlation_[pid]]
estimate_parasitics -$estimate -spef_file $flow_spef.spef

# long nets of the three worst paths
# each path is the flow's worst from sign-off's startpoint, so that both time the
# same nets, and a net of the capture clock is marked with a c
puts ""
set nets {}
set number 0
foreach entry [lrange $worst 0 2] {
  lassign $entry pin
  set from [lindex [dict get $signoff $pin] 1]
  puts "path [incr number]: $from to $pin"
  set end [flow_path -through [find_object $from] -to [find_object $pin]]
  foreach {side path} [list "" [$end path] c [$end target_clk_path]] {
    foreach path_pin [lreverse [$path pins]] {
      if {[sta::pin_direction $path_pin] eq "output" && [$path_pin net] ne "NULL"} {
        dict lappend nets [get_full_name [$path_pin net]] $number$side
        dict set db_nets [get_full_name [$path_pin net]] [sta::sta_to_db_net [$path_pin net]]
      }
    }
  }
}
set start [clock milliseconds]
set extracted [spef_totals $::env(DBF_SIGNOFF_SPEF) [expr {[dict size $routed] ? {} : $nets}]]
set estimated [spef_totals ${flow_spef}_slow.spef $nets]
file delete ${flow_spef}_slow.spef ${flow_spef}_fast.spef
utl::report [format "extractions read: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# capacitance in fF and resistance in ohm at the slow corner, then the length in
# um on Metal2 to Metal5 and the via count
puts ""
puts [format "%-14s %-30s %7s %7s %6s %7s %7s %6s  %-22s %s" paths net "flow C" "s-o C" ratio "flow R" "s-o R" ratio global routed]
dict for {net numbers} $nets {
  lassign [dict get $estimated $net] flow_capacitance flow_resistance
  lassign [dict get $extracted $net] capacitance resistance
  if {$capacitance < 20.0} {
    continue
  }
  set global ""
  set db_net [dict get $db_nets $net]
  if {[grt::have_routes] && [llength [$db_net getGuides]]} {
    set guide [grt::route_layer_lengths $db_net]
    set vias 0
    foreach layer {Via1 Via2 Via3 Via4} {
      incr vias [lindex $guide [[$tech findLayer $layer] getNumber]]
    }
    set global [join [concat [lmap layer $layers {format %.0f [expr {[lindex $guide [[$tech findLayer $layer] getNumber]] / double($dbu)}]}] $vias] /]
  }
  set wire ""
  if {[dict exists $routed $net]} {
    set lengths [dict get $routed $net]
    set wire [join [concat [lmap layer $layers {format %.0f [dict get $lengths $layer]}] [dict get $lengths vias]] /]
  }
  puts [format "%-14s %-30s %7.1f %7.1f %6.2f %7.0f %7.0f %6.2f  %-22s %s" [join [lsort -unique $numbers] ,] $net \
    $flow_capacitance $capacitance [expr {$capacitance / $flow_capacitance}] \
    $flow_resistance $resistance [expr {$resistance / $flow_resistance}] $global $wire]
}

if {![dict size $routed]} {
  exit
}

# least squares by normal equations, for a handful of unknowns
proc fit {rows} {
  set size [expr {[llength [lindex $rows 0]] - 1}]
  for {set i 0} {$i < $size} {incr i} {
    set row {}
    for {set j 0} {$j <= $size} {incr j} {
      set sum 0.0
      foreach sample $rows {
        set sum [expr {$sum + [lindex $sample $i] * [lindex $sample $j]}]
      }
      lappend row $sum
    }
    lappend matrix $row
  }
  for {set i 0} {$i < $size} {incr i} {
    set pivot [lindex $matrix $i $i]
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} {
        continue
      }
      set factor [expr {[lindex $matrix $k $i] / $pivot}]
      set row {}
      foreach a [lindex $matrix $k] b [lindex $matrix $i] {
        lappend row [expr {$a - $factor * $b}]
      }
      lset matrix $k $row
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {[lindex $matrix $i $size] / [lindex $matrix $i $i]}]
  }
  return $solution
}

# resistance and capacitance of each layer, fitted to the extraction
# Every routed net of at least 30 um counts. Resistance has one more term for
# each via cut, and capacitance one for each net, which stands for its pin shapes.
set capacitance_rows {}
set resistance_rows {}
dict for {net lengths} $routed {
  set row [lmap layer $layers {dict get $lengths $layer}]
  if {[tcl::mathop::+ {*}$row] < 30.0 || ![dict exists $extracted $net]} {
    continue
  }
  lassign [dict get $extracted $net] capacitance resistance
  lappend capacitance_rows [concat $row 1.0 $capacitance]
  lappend resistance_rows [concat $row [dict get $lengths vias] $resistance]
}
set capacitances [fit $capacitance_rows]
set resistances [fit $resistance_rows]
set scene [sta::find_scene slow]

puts ""
puts "fit to [llength $capacitance_rows] routed nets of at least 30 um, slow corner"
puts [format "%-8s %14s %14s %14s %14s" layer "flow ohm/um" "s-o ohm/um" "flow fF/um" "s-o fF/um"]
foreach layer $layers resistance [lrange $resistances 0 3] capacitance [lrange $capacitances 0 3] {
  set tech_layer [$tech findLayer $layer]
  puts [format "%-8s %14.3f %14.3f %14.4f %14.4f" $layer [expr {[est::layer_resistance $tech_layer $scene] * 1e-6}] \
    $resistance [expr {[est::layer_capacitance $tech_layer $scene] * 1e9}] $capacitance]
}
puts [format "%-8s %14s %14.2f %14s %14.3f" "cut, net" "" [lindex $resistances 4] "" [lindex $capacitances 4]]
