# usage: DBF_ODB=FILE DBF_LIBS="FILES" openroad -exit -no_init scripts/own/clock_loads.tcl

foreach lib $::env(DBF_LIBS) {
  read_liberty $lib
}
read_db $::env(DBF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# register and macro clock pins end the clock network
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [[sta::sta_to_db_pin $pin] getId] 1
}

# clock cells
# every cell with an output whose input the clock reaches from clk, through the
# outputs of the cells reached before it
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL clock loads: no net on the clock port clk"
  exit 1
}
set cells {}
set loads_only {}
set visited {}
set pending [list [$port getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getId]]} {
    continue
  }
  dict set visited [$net getId] 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [dict exists $sinks [$term getId]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set outputs {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend outputs $output
      }
    }
    if {![llength $outputs]} {
      dict set loads_only [$inst getName] [[$inst getMaster] getName]
      continue
    }
    dict set cells [$inst getName] [list $inst $outputs]
    foreach output $outputs {
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {![dict size $cells]} {
  puts "FAIL clock loads: no clock cell reached from clk"
  exit 1
}

# Dummy loads from the tree builder (clkload*) are load cells with their output
# left open by design, so they are counted as loads and never as drivers. One
# whose output is connected is checked like any other clock cell. A cell with
# no output at all, such as an antenna diode, takes no clock and is no load.
set dummy_loads 0
set faults {}
set names {}
dict for {name entry} $cells {
  lassign $entry inst outputs
  set connected 0
  foreach output $outputs {
    if {[$output getNet] ne "NULL"} {
      incr connected
    }
  }
  if {[string match clkload* [lindex [split $name /] end]] && !$connected} {
    incr dummy_loads
    continue
  }
  foreach output $outputs {
    set net [$output getNet]
    set reason ""
    if {$net eq "NULL"} {
      set reason "[[$output getMTerm] getName] unconnected"
    } else {
      set loads 0
      foreach term [$net getITerms] {
        if {[$term getId] != [$output getId] && [$term isInputSignal] &&
            [llength [lsearch -all [lmap pin [[$term getInst] getITerms] {$pin isOutputSignal}] 1]]} {
          incr loads
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
          incr loads
        }
      }
      if {!$loads} {
        set reason "[[$output getMTerm] getName] drives [string map {\\ {}} [$net getName]] with no load"
      }
    }
    if {$reason ne ""} {
      lassign [$inst getLocation] x y
      set plain [string map {\\ {}} $name]
      lappend names $plain
      lappend faults [format "%s (%s at %.2f, %.2f um): %s" $plain [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $reason]
    }
  }
}

set count [expr {[dict size $cells] - $dummy_loads}]
puts "clock cells: $count, dummy loads: $dummy_loads, other load cells without outputs: [dict size $loads_only]"
foreach line $faults {
  puts "no load  $line"
}
if {[llength $faults]} {
  puts "FAIL clock loads: [llength $faults] of $count clock cells drive no load: [join [lsort -unique $names] {, }]"
  exit 1
}
puts "PASS clock loads: $count clock cells, each drives at least one load"
