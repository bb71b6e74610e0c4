source [file join [file dirname [info script]] signoff_parasitics.tcl]
source [file join [file dirname [info script]] scan_hold.tcl]

set work $::env(DBF_WORK)
set output $::env(DBF_OUTPUT)
set hold_target $::env(DBF_HOLD_TARGET)
set hold_margin $::env(DBF_HOLD_MARGIN)
set setup_target $::env(DBF_SETUP_TARGET)

# corners
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(DBF_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $output.odb
set block [ord::get_db_block]

# parasitics
# every net keeps the parasitics extracted after the last routing, and the nets
# that this pass changes get a placement estimate
source [file join [file dirname [info script]] parasitics.tcl]
estimate_parasitics -placement
foreach corner {slow typ fast} {
  read_spef -corner $corner [file join $work eco_$corner.spef]
}
est::set_parasitics_src placement

set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
set_propagated_clock [all_clocks]

# setup is reported in functional mode, with scan_en and test_mode held at 0
# as sign-off holds them, and hold is judged with both free, so that the shift
# paths count
proc functional {on} {
  if {$on} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}

proc worst {corner kind} {
  return [expr {[sta::worst_slack_scene [lindex [sta::find_scenes $corner] 0] $kind] * 1e9}]
}

proc worst_hold {} {
  return [tcl::mathfunc::min {*}[lmap corner {slow typ fast} {worst $corner min}]]
}

proc report_timing_figures {stage} {
  set figures [lmap corner {slow typ fast} {format "%s %.4f" $corner [worst $corner min]}]
  functional 1
  set setup [worst slow max]
  functional 0
  utl::report [format "%s: hold %s ns; functional setup at slow %.4f ns" $stage [join $figures ", "] $setup]
}

report_timing_figures "extracted layout"
functional 1
set setup_short [expr {[worst slow max] < $setup_target}]
functional 0
if {[worst_hold] >= $hold_target && !$setup_short} {
  utl::report "hold pass: hold and setup met on the extracted layout, nothing changed"
  exit
}

# change tracking
proc net_pins {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_pins $block]
set unchanged {}
foreach inst [$block getInsts] {
  dict set unchanged [$inst getName] [[$inst getMaster] getName]
}

set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

# the resizer refuses to repair after the fill has gone (EST-0104) until every
# net is estimated and the extracted parasitics are read again
global_connect
estimate_parasitics -placement
foreach corner {slow typ fast} {
  read_spef -corner $corner [file join $work eco_$corner.spef]
}
est::set_parasitics_src placement

# scan shift paths
# a scan input that misses gets a delay cell of its own in front of it, grown
# while setup keeps 0.1 ns, as in the ECO stage, so that no functional load of
# the same net is slowed
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set scenes {slow typ fast}
set missed [lmap path [find_timing_paths -path_delay min -scenes $scenes -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1] {
  get_property $path endpoint
}]
foreach pin $missed {
  if {[get_property $pin lib_pin_name] ne "SCD"} {
    continue
  }
  set buffer ""
  foreach cell {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    if {$buffer eq ""} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [pin_location $pin] \
        -buffer_name eco_hold_buffer -net_name eco_hold_net]
      foreach net [get_nets -of_objects [get_pins -of_objects $buffer]] {
        est::estimate_parasitic_net $net
      }
    } else {
      replace_cell $buffer $cell
    }
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $scenes -to $pin] 0] slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack]
    if {$hold >= $hold_margin || $setup < 0.1} {
      break
    }
  }
  utl::report [format "%s: %s %s, hold %.3f ns, setup %.3f ns" [get_full_name $pin] [get_full_name $buffer] \
    [get_property $buffer ref_name] $hold $setup]
}

# functional setup
# The ECO stage's clock edits are timed on estimated wires, and once routed
# they can leave a path below the sign-off target that the estimate put above
# it. Such paths are repaired here on the extracted wires, in functional mode.
if {$setup_short} {
  functional 1
  repair_timing -setup -setup_margin $setup_target
  functional 0
  report_timing_figures "after setup repair, estimated"
}

# functional paths
repair_timing -hold -hold_margin $hold_margin
report_timing_figures "after hold repair, estimated"

# a hold cell of this pass that also feeds scan inputs gets a copy for them
dbf_scan_hold_copies

# legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unchanged $name] && [dict get $unchanged $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the changed nets
set rerouted 0
dict for {name pins} [net_pins $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::report "nets to route again: $rerouted"
global_route -end_incremental
detailed_route -output_drc [file join $work hold_route_drc.rpt] -verbose 1
for {set round 1} {$round <= 5} {incr round} {
  set violations [check_antennas]
  utl::report "antenna violations after routing, round $round: $violations"
  if {$violations == 0 || ![repair_antennas]} {
    break
  }
  detailed_route -output_drc [file join $work hold_route_drc.rpt] -verbose 1
}
filler_placement [dict keys $fillers]
global_connect

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $unchanged [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict incr added [[$inst getMaster] getName]
  }
}
utl::report "instances added, fill aside: [expr {$added eq {} ? {none} : $added}]"

# products
# the database and DEF are written before extraction, which drops the router's patches
write_db $output.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $output.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output.v
write_sdc -no_timestamp $output.sdc

write_signoff_parasitics $output.spef [file join $work eco]
foreach corner {slow typ fast} {
  read_spef -corner $corner [file join $work eco_$corner.spef]
}
report_timing_figures "routed hold pass, extracted"
