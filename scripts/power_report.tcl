set propagated_clock 1
source [file join [file dirname [info script]] power_session.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

report_window
set clock_cells [clock_network]

# units are the top-level instances of the RTL of dbf, which hold every
# register and which dbf8 holds below its instance beamformer
set design [[ord::get_db_block] getName]
set unit_pattern [format {^%s([^/]+)/} [dict get {dbf "" dbf8 beamformer/} $design]]
set registers {}
set units {}
foreach cell [all_registers -cells] {
  set name [plain_name $cell]
  dict set registers $name 1
  if {[regexp $unit_pattern $name -> unit]} {
    dict set units $unit 1
  }
}
if {![dict size $units]} {
  utl::error FLW 944 "no register of $design matches the unit pattern $unit_pattern"
}

proc unit_of {name} {
  if {[regexp $::unit_pattern $name -> unit] && [dict exists $::units $unit]} {
    return $unit
  }
  return top
}

# top-level clock cells below the clock gates of each unit
set served {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ $clock_gate_cells"] {
  set unit [unit_of [plain_name $gate]]
  set outputs [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $outputs]} {
    set net [[lindex $outputs 0] net]
    set outputs [lrange $outputs 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [$load instance]
      set name [plain_name $cell]
      if {[dict exists $clock_cells $name] && [unit_of $name] eq "top" && ![dict exists $served $name]} {
        dict set served $name $unit
        lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
}

set kinds {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict set kinds [string map {\\ {}} [$inst getName]] [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
}

# power of every instance by group, unit and the clock branch it sits on
set missing 0
set sum 0.0
foreach inst [sta::network_leaf_instances] {
  set name [plain_name $inst]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    incr missing
    continue
  }
  set unit [unit_of $name]
  set branch -
  if {[dict exists $clock_cells $name]} {
    set group clock_[lindex [dict get $clock_cells $name] 0]
    if {$unit eq "top"} {
      set branch [expr {[dict exists $served $name] ? [dict get $served $name] : "root"}]
    }
  } elseif {[dict get $kinds $name] eq "BLOCK"} {
    set group sram
  } elseif {[dict exists $registers $name]} {
    set group register
  } elseif {[regexp {(^|/)hold[0-9]+$} $name]} {
    set group hold
  } elseif {[dict get $kinds $name] eq "CORE_ANTENNACELL"} {
    set group antenna
  } elseif {[dict get $kinds $name] eq "CORE_SPACER"} {
    set group fill
  } else {
    set group combinational
  }

  set key "$group $unit $branch"
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {![info exists power($key)]} {
    set power($key) {0 0.0 0.0 0.0}
  }
  lassign $power($key) count internal_sum switching_sum leakage_sum
  set power($key) [list [incr count] [expr {$internal_sum + $internal}] [expr {$switching_sum + $switching}] \
    [expr {$leakage_sum + $leakage}]]
  set sum [expr {$sum + $total}]
}
if {$missing} {
  utl::error FLW 942 "$missing instances have no Liberty cell"
}

# the rows must add up to the design's power
set total [lindex [sta::design_power $scene] 3]
if {abs($sum - $total) > 1e-5 * $total} {
  utl::error FLW 943 [format "instances add up to %.6f mW, the design to %.6f mW" [expr {$sum * 1e3}] [expr {$total * 1e3}]]
}
foreach key [lsort [array names power]] {
  puts [format "ROW %s %d %.6e %.6e %.6e" $key {*}$power($key)]
}
puts [format "ROWS add up to %.6f mW" [expr {$sum * 1e3}]]
