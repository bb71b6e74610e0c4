# usage: DBF_ODB=... DBF_SDC=... DBF_SLOW_LIBS=... DBF_FAST_LIBS=... openroad -exit -no_init scripts/check_placed.tcl

define_corners slow fast
foreach lib $::env(DBF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(DBF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DBF_ODB)
read_sdc $::env(DBF_SDC)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# timing setup
# check_setup lists a flop input that only a path delay bound times, such as the
# clocked reset synchronizer's first stage behind rst_n, so an endpoint it lists
# passes where a path to it has a finite slack
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints]
set report [sta::redirect_string_end]
set listed 0
set unconstrained {}
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  set slack ""
  if {[llength $pin] == 1} {
    foreach path [find_timing_paths -to $pin -path_delay max] {
      set slack [get_property $path slack]
    }
  }
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    lappend unconstrained $name
  } else {
    puts "bound by a path delay: $name, slack $slack"
  }
}
foreach name $unconstrained {
  puts "unconstrained: $name"
}
judge {$clean || ($listed > 0 && [llength $unconstrained] == 0)} "no unconstrained endpoint in $::env(DBF_SDC)"
set clean [check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks]
judge {$clean} "no unclocked register, clock conflict, loop or generated clock fault"

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  judge {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} "[$inst getName] fixed"
  judge {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "[$inst getName] inside the core"
  judge {$x % $grid == 0 && $y % $grid == 0} "[$inst getName] on the manufacturing grid at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}
foreach first $macros {
  foreach second $macros {
    if {$first >= $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
    judge {!$overlap} "[$first getName] clear of [$second getName]"
  }
}

# supplies
set loose {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [$term getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
judge {[llength $loose] == 0} "every supply pin on a supply net ([llength $loose] loose) [lrange $loose 0 4]"
foreach net {VDD VSS} {
  set fault [catch {check_power_grid -net $net} message]
  judge {!$fault} "grid of $net reaches every instance $message"
}

if {$failures} {
  puts "check_placed: $failures failed"
  exit 1
}
puts "check_placed: all passed"
