source [file join [file dirname [info script]] clock_lead.tcl]
source [file join [file dirname [info script]] signoff_parasitics.tcl]
source [file join [file dirname [info script]] group_skew.tcl]

set work $::env(DBF_WORK)
set output $::env(DBF_OUTPUT)

# corners
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(DBF_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DBF_ODB)
set block [ord::get_db_block]

# spare cells
# global and detailed routing left two spare flops of one build PLACED where
# they stood, so every spare cell is fixed again before the stage legalizes
set refixed {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
    lappend refixed [$inst getName]
  }
}
utl::report "spare cells fixed again: [llength $refixed] $refixed"

# parasitics
# the routed nets keep sign-off's parasitics, extracted from the same database
# beforehand, and every net that a repair changes gets a placement estimate
source [file join [file dirname [info script]] parasitics.tcl]

# a placement estimate of every net first, because estimating a single net
# before any whole estimate crashes the estimator; the SPEF then replaces it
estimate_parasitics -placement
foreach corner {slow typ fast} {
  read_spef -corner $corner [file join $work routed_$corner.spef]
}
est::set_parasitics_src placement

set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
set_propagated_clock [all_clocks]

proc scene {corner} {
  return [lindex [sta::find_scenes $corner] 0]
}

proc slew_at {pin corner} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [sta::find_scenes $corner] max 0 6])}]
    }
  }
  return $worst
}

# pins over their slew or capacitance limit at one corner; fanout is left out,
# because the timer counts antenna diodes as loads and sign-off does not
proc over_limits {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes $corner -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach {line name} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)$} $text] {
    lappend pins {*}[get_pins -quiet $name]
  }
  return $pins
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  return [list $x $y]
}

# the next larger cell of the same kind, or nothing
proc larger_cell {inst} {
  if {![regexp {^(.*)_(\d+)$} [get_property $inst ref_name] -> kind size]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $size && [get_lib_cells -quiet */${kind}_$next] ne ""} {
      return ${kind}_$next
    }
  }
  return ""
}

proc clock_pins_over {corner limit} {
  set over {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[slew_at $pin $corner] > $limit} {
      lappend over $pin
    }
  }
  return $over
}

proc estimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net $net
  }
}

proc report_figures {stage} {
  utl::report "$stage"
  foreach corner {slow typ} {
    set over [over_limits $corner]
    utl::report "  slew and capacitance at $corner: [llength $over] pins over"
    report_check_types -max_slew -max_capacitance -scenes $corner -max_count 3 -digits 4
  }
  set clock_pins [clock_pins_over typ $::clock_slew_limit]
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set worst [expr {max($worst, [slew_at $pin typ])}]
  }
  utl::report [format "  clock pins over %.0f ps at typ: %d, worst %.1f ps" \
    [expr {$::clock_slew_limit * 1e3}] [llength $clock_pins] [expr {$worst * 1e3}]]
  utl::report [format "  setup at slow: WNS %.4f ns, TNS %.4f ns; hold at fast: WNS %.4f ns, at slow %.4f ns" \
    [expr {[sta::worst_slack_scene [scene slow] max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd [scene slow] max] * 1e9}] \
    [expr {[sta::worst_slack_scene [scene fast] min] * 1e9}] \
    [expr {[sta::worst_slack_scene [scene slow] min] * 1e9}]]
}

# sign-off's limit on clock pins at the typical corner
set ::clock_slew_limit 0.150
report_figures "routed database"

# change tracking
# each net's pins, masters and places, so that only the nets that an edit
# touched lose their wires
proc net_shapes {block} {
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
set before [net_shapes $block]
set unchanged {}
set places {}
foreach inst [$block getInsts] {
  dict set unchanged [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# fillers go while the repairs need room
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

# group balance
# Routing moves the groups that the tree step balanced, since clock nets
# detour around the macros: in the first routed build of this tree the groups'
# means came out 0.70 ns apart at the slow corner, with those west of the
# corner-turn banks the latest. With sign-off's parasitics, each group's mean
# is brought within 0.08 ns of the median of the means, in stages of about
# 0.12 ns over up to four passes. A later group first loses padding stages in front
# of its root, and is hung from an earlier net once it has none. An earlier
# group gets more stages. The edited nets take their placement estimate, the
# rest keep the extracted parasitics.
proc reestimate {touched work} {
  global_connect
  estimate_parasitics -placement
  foreach corner {slow typ fast} {
    read_spef -corner $corner [file join $work routed_$corner.spef]
  }
  est::set_parasitics_src placement
  set block [ord::get_db_block]
  estimate_nets [lmap name [lsort -unique $touched] {expr {[$block findNet $name] ne "NULL" ? [sta::find_net $name] : [continue]}}]
}

set groups [clock_groups]
set means [group_means $groups]
report_groups $means "routed"
set values [lsort -real [dict values $means]]
set target [lindex $values [expr {[llength $values] / 2}]]
set touched {}
set group_edits 0
set stage_delay 0.12
for {set pass 0} {$pass < 4} {incr pass} {
  set edits 0
  dict for {name mean} $means {
    set term [lindex [dict get $groups $name] 0]
    set stages [expr {max(1, int(abs($mean - $target) / $stage_delay))}]
    if {abs($mean - $target) <= 0.08} {
      continue
    }
    if {$mean < $target} {
      lappend touched [[$term getNet] getName]
      pad_clock_pin $term $stages eco_group_pad_[incr group_edits]
      incr edits
      continue
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set driver [[$term getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match *group_pad* [[$driver getInst] getName]]} {
        break
      }
      set input [[[$driver getInst] findITerm A] getNet]
      lappend touched [[$term getNet] getName] [$input getName]
      $term disconnect
      $term connect $input
      incr edits
    }
    if {$stage == 0} {
      set root [timer_pin $term]
      set arrival [clock_arrival $root slow]
      set changed [hang_clock_pin $root [expr {$arrival - ($mean - $target)}] 0.08 300 eco_group_clock_[incr group_edits]]
      lappend touched {*}[lmap net $changed {$net getName}]
      incr edits [llength $changed]
    }
  }
  if {!$edits} {
    break
  }
  lappend touched {*}[lmap net [remove_unloaded_clock_buffers] {$net getName}]
  reestimate $touched $work
  set means [group_means $groups]
  report_groups $means "after balance pass $pass"
}

# useful skew (dbf)
# Where the design sets DBF_GROUP_SKEW_STAGES, a clock group or an SRAM whose
# paths in are shorter of slack than its paths out is clocked later by whole
# stages (flow/group_skew.tcl). The balance above comes first, so that each
# stage counts from the balanced tree.
if {[info exists ::env(DBF_GROUP_SKEW_STAGES)]} {
  lappend touched {*}[dbf_group_skew $::env(DBF_GROUP_SKEW_STEP) $::env(DBF_GROUP_SKEW_STAGES) $::env(DBF_MACRO_SKEW_STAGES) \
    $::env(DBF_GROUP_SKEW_SPREAD)]
  reestimate $touched $work
  report_figures "after useful skew"
}

# port registers
# Routing moves the arrivals that the tree step balanced, so a register on a
# port path that the clock now reaches more than 0.3 ns after the registers'
# mean at the slow corner (derated, as read here) is hung from an earlier net
# of its branch again. The clock edits come first, because the resizer refuses
# to repair after edits made outside it (EST-0104) until every net is
# estimated again: the nets are estimated, sign-off's parasitics read again,
# and the changed nets take their placement estimate.
set mean [register_mean_arrival slow]
report_port_registers $mean "before"
set hung 0
foreach pin [port_register_clock_pins] {
  set arrival [clock_arrival $pin slow]
  if {$arrival eq "" || $arrival <= $mean + 0.3} {
    continue
  }
  set changed [hang_port_register $pin $mean 0.2 eco_port_clock_$hung]
  if {[llength $changed]} {
    lappend touched {*}[lmap net $changed {$net getName}]
    incr hung
  }
}
lappend touched {*}[lmap net [remove_unloaded_clock_buffers] {$net getName}]
if {$hung} {
  reestimate $touched $work
  report_port_registers [register_mean_arrival slow] "after hanging $hung"
}

# slew and capacitance at the slow and typical corners
# the driver of a net that misses is sized up while a larger cell of its kind
# exists, and only then does a buffer go beside the loads that still miss
set missed {}
foreach corner {slow typ} {
  foreach pin [over_limits $corner] {
    dict set missed [get_nets -of_objects $pin] 1
  }
}
foreach net [dict keys $missed] {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set inst [get_cells -of_objects $driver]
  while {1} {
    set pins [lmap pin [concat [over_limits slow] [over_limits typ]] {expr {[get_nets -of_objects $pin] eq $net ? $pin : [continue]}}]
    if {$pins eq ""} {
      break
    }
    set larger [larger_cell $inst]
    if {$larger ne ""} {
      utl::report "[get_full_name $net]: [get_full_name $inst] from [get_property $inst ref_name] to $larger"
      replace_cell $inst $larger
      continue
    }
    set loads [lsort -unique [lsearch -all -inline -not -exact $pins $driver]]
    if {$loads eq ""} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [centre $loads] \
      -buffer_name eco_slew_buffer -net_name eco_slew_net]
    utl::report "[get_full_name $net]: [get_full_name $buffer] drives [llength $loads] loads"
    estimate_nets [get_nets -of_objects [get_pins -of_objects $buffer]]
    break
  }
}
report_figures "after slew and capacitance repair"

# clock slew at the typical corner
# a leaf buffer is sized up first; where it is already the largest, the
# registers farther from it than their mean distance go behind a buffer of the
# same cell at their centre
set split {}
set arrivals {}
foreach pin [clock_pins_over typ $::clock_slew_limit] {
  dict lappend split [get_nets -of_objects $pin] $pin
}
dict for {net pins} $split {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set inst [get_cells -of_objects $driver]
  set registers [get_pins -of_objects $net -filter "direction == input"]
  foreach pin $registers {
    dict set arrivals $pin [list [clock_arrival $pin slow] [clock_arrival $pin typ]]
  }

  while {[llength [lmap pin $registers {expr {[slew_at $pin typ] > $::clock_slew_limit ? $pin : [continue]}}]]} {
    set larger [larger_cell $inst]
    if {$larger ne ""} {
      utl::report "[get_full_name $net]: [get_full_name $inst] from [get_property $inst ref_name] to $larger"
      replace_cell $inst $larger
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    set distances [lmap pin $registers {
      lassign [pin_location $pin] x y
      expr {abs($x - $driver_x) + abs($y - $driver_y)}
    }]
    set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
    set far [lmap pin $registers distance $distances {expr {$distance > $mean ? $pin : [continue]}}]
    set master [get_property $inst ref_name]
    if {![string match sg13g2_buf_* $master]} {
      set master sg13g2_buf_16
    }
    set location [centre $far]
    set buffer [insert_buffer -buffer_cell $master -load_pins $far -location $location \
      -buffer_name eco_clock_buffer -net_name eco_clock_net]
    set branch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    [sta::sta_to_db_net $branch] setSigType CLOCK
    utl::report [format "%s: %d of %d registers behind %s at (%.1f, %.1f)" [get_full_name $net] [llength $far] \
      [llength $registers] [get_full_name $buffer] {*}$location]
    estimate_nets [list $net $branch]
    break
  }
}

# clock arrival at the registers of each repaired leaf, which should move
# little against each other
proc report_arrivals {arrivals} {
  # arrivals are searched again only when something asks for them
  sta::find_timing
  utl::report "clock arrival before and after (ns)"
  dict for {pin times} $arrivals {
    utl::report [format "  %-50s slow %.3f %.3f  typ %.3f %.3f  slew %.1f ps" [get_full_name $pin] \
      [lindex $times 0] [clock_arrival $pin slow] [lindex $times 1] [clock_arrival $pin typ] [expr {[slew_at $pin typ] * 1e3}]]
  }
}
report_arrivals $arrivals
report_figures "after clock slew repair"

# setup at the slow corner
if {[sta::worst_slack_scene [scene slow] max] < 0} {
  repair_timing -setup -setup_margin 0.0
  report_figures "after setup repair"
}

# hold at every corner
# a scan shift path that misses gets a delay cell in front of its own SCD pin,
# so that no functional load of the same net is slowed, and the delay grows
# only while setup keeps 0.1 ns; repair takes the rest. With the smaller clock
# buffers the branches differ more at the slow corner than at the fast one, and
# a scan path between two gated branches came out 6 ps from missing there.
set hold_margin 0.08
set hold_scenes {slow typ fast}
set missed [lmap path [find_timing_paths -path_delay min -scenes $hold_scenes -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1] {
  get_property $path endpoint
}]
if {$missed ne ""} {
  foreach pin $missed {
    if {[get_property $pin lib_pin_name] ne "SCD"} {
      continue
    }
    set buffer ""
    foreach cell {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
      if {$buffer eq ""} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [pin_location $pin] \
          -buffer_name eco_hold_buffer -net_name eco_hold_net]
        estimate_nets [get_nets -of_objects [get_pins -of_objects $buffer]]
      } else {
        replace_cell $buffer $cell
      }
      set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $hold_scenes -to $pin] 0] slack]
      set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack]
      if {$hold >= $hold_margin || $setup < 0.1} {
        break
      }
    }
    utl::report [format "%s: %s %s, hold %.3f ns, setup %.3f ns" [get_full_name $pin] [get_full_name $buffer] \
      [get_property $buffer ref_name] $hold $setup]
  }
  repair_timing -hold -hold_margin $hold_margin
  report_figures "after hold repair"
}

# scan inputs behind shared hold cells
# A hold cell can reach a scan input through buffers or other delay cells that
# also feed functional inputs, which the copies made at global routing do not
# see, since they look at a hold cell's own loads. Each such scan input gets a
# copy of the chain from the highest shared hold cell down to it, so that both
# paths keep their delay and no delay on a scan path slows a functional one.
proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc feeds_functional {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[passes_through $inst]} {
      if {[feeds_functional [[$inst getFirstOutput] getNet]]} {
        return 1
      }
    } elseif {[[$term getMTerm] getName] ne "SCD"} {
      return 1
    }
  }
  return 0
}

set hold_number 0
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [lindex [split [$inst getName] /] end] -> index]} {
    set hold_number [expr {max($hold_number, $index)}]
  }
}
set separated 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set chain {}
  set net [$scan_input getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [passes_through $driver]} {
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
  }
  set first -1
  foreach cell $chain {
    if {[regexp {^hold[0-9]+$} [lindex [split [$cell getName] /] end]] && [feeds_functional [[$cell getFirstOutput] getNet]]} {
      set first [lsearch -exact $chain $cell]
      break
    }
  }
  if {$first < 0} {
    continue
  }
  set source [[[lindex $chain $first] findITerm A] getNet]
  foreach cell [lrange $chain $first end] {
    set path [split [$cell getName] /]
    if {[regexp {^hold[0-9]+$} [lindex $path end]]} {
      incr hold_number
      set name [join [concat [lrange $path 0 end-1] hold$hold_number] /]
    } else {
      set name "[$cell getName]_scan$separated"
    }
    set copy [odb::dbInst_create $block [$cell getMaster] $name]
    $copy setLocation {*}[$cell getLocation]
    $copy setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${name}_net"]
    [$copy findITerm A] connect $source
    [$copy getFirstOutput] connect $branch
    set source $branch
  }
  $scan_input disconnect
  $scan_input connect $source
  utl::report "scan input [$inst getName]/SCD: chain of [expr {[llength $chain] - $first}] cells copied from [[lindex $chain $first] getName]"
  incr separated
}
global_connect
utl::report "scan inputs given a chain of their own: $separated"

# antenna diodes at the SRAM inputs
# an input whose ratio, the SRAM's own metal included, reaches 140 gets a diode
# in front of its pin, which legalization moves to the first free site outside
# the halo. The stricter deck reports from 150, and the estimate has read up to
# 0.3 below it.
source [file join [file dirname [info script]] sram_antenna.tcl]
set lef_dir [file join $::env(PLATFORM_DIR) lef]
set diode_threshold 140.0
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes {}
set treated {}
foreach row [sram_report_antenna_ratios [sram_antenna_ratios $block $lef_dir] $diode_threshold] {
  lassign $row inst_name pin net_name
  set macro [$block findInst $inst_name]
  set box [[$macro findITerm $pin] getBBox]
  set macro_box [$macro getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] <= [$macro_box yMin]} {
    set y [expr {[$macro_box yMin] - $row_height}]
  } else {
    set y [expr {[$macro_box yMax]}]
  }
  set diode [odb::dbInst_create $block $diode_master sram_antenna_diode_[llength $diodes]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$block findNet $net_name]
  lappend diodes [$diode getName]
  lappend treated "$inst_name/$pin"
}
utl::report "SRAM antenna diodes: [llength $diodes]"

# antenna diodes at standard-cell inputs (dbf8)
# The flow's antenna repair stops at the limit of 200 and reads the ratio
# without the pin's own Metal1, so a gate can end just over the limit in the
# stricter deck (200.2 on the dbf8 release GDS of commit fa70b63). An input
# whose ratio here reaches DBF_GATE_DIODE_RATIO gets a diode beside its cell,
# which legalization moves to the first free site. Clock nets are left as they
# are, since routing one again drops its non-default rule.
source [file join [file dirname [info script]] gate_antenna.tcl]
set gate_diodes {}
set gate_treated {}
set gate_nets {}
if {[info exists ::env(DBF_GATE_DIODE_RATIO)]} {
  set gate_threshold $::env(DBF_GATE_DIODE_RATIO)
  set rows [gate_antenna_ratios $block [gate_antenna_nets $block 20] $gate_threshold]
  gate_report_antenna_ratios "gate inputs at or above $gate_threshold before the ECO" $rows
  foreach row $rows {
    lassign $row inst_name pin net_name
    set net [$block findNet $net_name]
    if {[$net getSigType] eq "CLOCK"} {
      utl::report "gate input $inst_name/$pin left without a diode: clock net $net_name"
      continue
    }
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm $pin] getBBox]
    set diode [odb::dbInst_create $block $diode_master gate_antenna_diode_[llength $gate_diodes]]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [[$inst getBBox] yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend gate_diodes [$diode getName]
    lappend gate_treated "$inst_name/$pin"
    if {$net ni $gate_nets} {
      lappend gate_nets $net
    }
  }
  utl::report "gate antenna diodes: [llength $gate_diodes]"
}

# legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unchanged $name] && [dict get $unchanged $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# tie reach (dbf)
if {[info exists ::env(DBF_TIE_REACH)] && $::env(DBF_TIE_REACH) ne ""} {
  source [file join [file dirname [info script]] tie_reach.tcl]
  tie_reach_repair $block $::env(DBF_TIE_REACH) $::env(DBF_TIE_FANOUT)
}

# wires of the changed nets
set after [net_shapes $block]
set rerouted {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
  }
}
utl::report "nets to route again: [dict size $rerouted]"
foreach name [lsort -dictionary [dict keys $rerouted]] {
  utl::report "  $name"
}
estimate_nets [lmap net [get_nets *] {expr {[dict exists $rerouted [[sta::sta_to_db_net $net] getName]] ? $net : [continue]}}]
report_figures "after legalization"

# routing
# with no net changed the router is not run, since it would route the clock
# nets with a non-default rule afresh
global_route -end_incremental
if {[dict size $rerouted]} {
  set route_report [file join $work route_drc.rpt]
  detailed_route -output_drc $route_report -verbose 1
  for {set round 1} {$round <= 5} {incr round} {
    set violations [check_antennas]
    utl::report "antenna violations after routing, round $round: $violations"
    if {$violations == 0 || ![repair_antennas]} {
      break
    }
    detailed_route -output_drc $route_report -verbose 1
  }
}

# fill
filler_placement [dict keys $fillers]
global_connect

# changes against the routed database
set moved {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $places $name]} {
    dict incr added [[$inst getMaster] getName]
  } elseif {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
utl::report "instances added, fill aside: [expr {$added eq {} ? {none} : $added}]"
utl::report "instances moved, fill aside: [llength $moved] [lrange $moved 0 19]"
set ratios [sram_antenna_ratios $block $lef_dir]
sram_report_antenna_ratios $ratios 120
utl::report "SRAM inputs with a diode"
foreach row $ratios {
  lassign $row inst pin net ratio layer pin_internal
  if {"$inst/$pin" in $treated} {
    utl::report [format "  %-45s %-14s %7.1f at %-7s internal %5.1f  %s" $inst $pin $ratio $layer $pin_internal $net]
  }
}
if {[info exists ::env(DBF_GATE_DIODE_RATIO)]} {
  set rows [gate_antenna_ratios $block [gate_antenna_nets $block 20] 150]
  gate_report_antenna_ratios "gate inputs at or above 150 after the ECO" $rows
  set rows [gate_antenna_ratios $block $gate_nets 0]
  gate_report_antenna_ratios "gate inputs with a diode" \
    [lmap row $rows {expr {"[lindex $row 0]/[lindex $row 1]" in $gate_treated ? $row : [continue]}}]
}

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

# extracted result
write_signoff_parasitics $output.spef [file join $work eco]
foreach corner {slow typ fast} {
  read_spef -corner $corner [file join $work eco_$corner.spef]
}
report_arrivals $arrivals
report_port_registers [register_mean_arrival slow] "routed ECO, extracted"
report_figures "routed ECO, extracted"
