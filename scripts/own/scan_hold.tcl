# usage: DBF_ODB=FILE openroad -exit -no_init scripts/own/scan_hold.tcl

read_db $::env(DBF_ODB)
set block [ord::get_db_block]

proc leaf_name {inst} {
  return [lindex [split [$inst getName] /] end]
}

proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# input pins reached from a net, looking through buffers and delay cells
proc sinks {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    # an antenna diode is no input
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[passes_through $inst]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[sinks $output]
      }
    } else {
      lappend found $term
    }
  }
  return $found
}

# hold cells
# hold repair names its cells hold<N>, and the ECO inserts delay cells of its own
# (eco_hold_buffer<N>); each one must drive scan inputs alone or functional inputs alone
set hold_cells 0
set repair_cells 0
set scan_only 0
set shared {}
foreach inst [$block getInsts] {
  set repaired [regexp {^hold[0-9]+$} [leaf_name $inst]]
  if {!$repaired && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    continue
  }
  incr hold_cells
  incr repair_cells $repaired
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    puts "FAIL scan hold: [$inst getName] drives nothing"
    exit 1
  }
  set scan 0
  set functional 0
  foreach term [sinks [$output getNet]] {
    if {[[$term getMTerm] getName] eq "SCD"} {
      incr scan
    } else {
      incr functional
    }
  }
  if {$scan && $functional} {
    lappend shared [format "%s (%s): %d scan and %d functional inputs" [$inst getName] [[$inst getMaster] getName] $scan $functional]
  } elseif {$scan} {
    incr scan_only
  }
}

foreach line $shared {
  puts "shared  $line"
}
if {[llength $shared]} {
  puts "FAIL scan hold: [llength $shared] of $hold_cells hold cells delay both scan and functional inputs"
  exit 1
}
puts "PASS scan hold: $hold_cells hold cells ($repair_cells from hold repair), $scan_only on scan branches only, none on a net that also feeds functional inputs"
