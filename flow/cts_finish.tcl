source [file join [file dirname [info script]] clock_lead.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(DBF_MACRO_HALO) * $dbu)}]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

proc add_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# group balance
# The groups (the registers of a clock gate or of an ungated group) differ in
# depth and wire, so their mean arrivals at the slow corner spread over about
# 0.7 ns once the tree is built. They are balanced on the timer to the 80th
# percentile of the means: a group more than 0.08 ns later is hung from an
# earlier net up the top tree, and an earlier one gets sg13g2_buf_1 stages in
# front of its root, until its mean lies within 0.08 ns of the target.
set_propagated_clock [all_clocks]
set groups [clock_groups]
global_connect
estimate_parasitics -placement
set means [group_means $groups]
report_groups $means "before"
set values [lsort -real [dict values $means]]
set target [lindex $values [expr {int([llength $values] * 0.8)}]]

set hung 0
dict for {name mean} $means {
  if {$mean > $target + 0.08} {
    set root [timer_pin [lindex [dict get $groups $name] 0]]
    set arrival [clock_arrival $root slow]
    if {[llength [hang_clock_pin $root [expr {$arrival - ($mean - $target)}] 0.08 300 dbf_group_clock_$hung]]} {
      incr hung
    }
  }
}
remove_unloaded_clock_buffers
global_connect
estimate_parasitics -placement
set means [group_means $groups]
report_groups $means "after hanging $hung"

set padded 0
set padded_groups 0
set stage_delay 0.12
for {set pass 0} {$pass < 3} {incr pass} {
  set added 0
  dict for {name mean} $means {
    set stages [expr {int(($target - $mean) / $stage_delay + 0.5)}]
    if {$mean >= $target - 0.08 || $stages < 1} {
      continue
    }
    pad_clock_pin [lindex [dict get $groups $name] 0] $stages dbf_group_pad_[incr padded_groups]
    incr padded $stages
    incr added
  }
  if {!$added} {
    break
  }
  global_connect
  estimate_parasitics -placement
  set means [group_means $groups]
  report_groups $means "after padding pass $pass"
}
utl::report "clock groups hung from earlier nets: $hung, padding stages: $padded"

# macro clock tree
# a root buffer beside the clock pin drives a chain of buffers to each macro, with
# the same number of stages in every chain and at most 400 um between them. The
# macros then see about the same latency, made of buffer delay that scales between
# corners as the register tree does. An unbuffered net across the die adds wire
# delay that does not scale, and left too little lead at the fast corner.
set port_box [$clock_port getBBox]
set core [$block getCoreArea]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$core yMin] + 2 * $dbu}]
set macro_clock [odb::dbNet_create $block dbf_macro_clock]
$macro_clock setSigType CLOCK
add_buffer sg13g2_buf_16 dbf_macro_clock_root $root_x $root_y $clock_net $macro_clock

# chain ends beside each clock pin, outside the keep-out on the side of the pins
set ends {}
foreach name $::dbf_macro_clock_pins {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set macro_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] - $halo - 4 * $dbu}]
  } else {
    set y [expr {[$macro_box yMax] + $halo}]
  }
  lappend ends [list $name $x $y]
}

# stage count from the longest route: up from the root, then across to the macro
set longest 0
foreach end $ends {
  lassign $end name x y
  set longest [expr {max($longest, abs($y - $root_y) + abs($x - $root_x))}]
}
set stages [expr {int(ceil($longest / (400.0 * $dbu)))}]
utl::report "macro clock chains: $stages stages, longest route [expr {$longest / $dbu}] um"

set chain 0
foreach end $ends {
  lassign $end name x y
  set rise [expr {abs($y - $root_y)}]
  set length [expr {$rise + abs($x - $root_x)}]
  set driver $macro_clock
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= $rise} {
      set stage_x $root_x
      set stage_y [expr {$root_y + ($y > $root_y ? 1 : -1) * $along}]
    } else {
      set stage_x [expr {$root_x + ($x > $root_x ? 1 : -1) * ($along - $rise)}]
      set stage_y $y
    }
    set net [odb::dbNet_create $block dbf_macro_clock_${chain}_$stage]
    $net setSigType CLOCK
    add_buffer sg13g2_buf_4 dbf_macro_clock_buffer_${chain}_$stage [expr {round($stage_x)}] [expr {round($stage_y)}] $driver $net
    set driver $net
  }
  [[$block findInst $name] findITerm A_CLK] connect $driver
  incr chain
}
global_connect

# early macro clock
# the register tree is delayed at its root, one buffer at a time, until every
# macro leads its earliest neighbour register by the margin at both corners. The
# aim is 0.3 ns (slow) and 0.22 ns (fast) above the specification's 0.8 and 0.4,
# since the routed chain to the farthest macro came out up to 0.26 ns (slow)
# and 0.14 ns (fast) slower than this placement estimate (run 4, release 1.1).
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set lead_slow 1.1
set lead_fast 0.62
for {set step 0} {$step < 16} {incr step} {
  set worst_slow 99
  set worst_fast 99
  dict for {macro corners} [macro_leads $::dbf_macro_clock_pins {slow fast}] {
    set worst_slow [expr {min($worst_slow, [lindex [dict get $corners slow] 2])}]
    set worst_fast [expr {min($worst_fast, [lindex [dict get $corners fast] 2])}]
  }
  utl::report [format "macro clock lead after %d delay buffers: %.3f ns slow, %.3f ns fast" $step $worst_slow $worst_fast]
  if {$worst_slow >= $lead_slow && $worst_fast >= $lead_fast} {
    break
  }
  set delayed [odb::dbNet_create $block dbf_register_clock_$step]
  $delayed setSigType CLOCK
  set root [lindex [$clock_net getITerms] 0]
  foreach term [$clock_net getITerms] {
    if {[[$term getInst] getName] ne "dbf_macro_clock_root"} {
      set root $term
      $term disconnect
      $term connect $delayed
    }
  }
  set location [[$root getInst] getLocation]
  add_buffer sg13g2_buf_4 dbf_register_clock_delay_$step {*}$location $clock_net $delayed
  global_connect
  estimate_parasitics -placement
}

# clock gate enables
# repair left one enable net, a four-input NOR driving 330 um of wire, at 2.7 ns
# of slew, so an enable whose driver stands more than 100 um from its gate gets a
# buffer beside the driver
set buffered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set enable [[$inst findITerm GATE] getNet]
  if {[dict exists $buffered [$enable getName]]} {
    continue
  }
  set driver ""
  foreach term [$enable getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] gate_x gate_y
  if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) < 100 * $dbu} {
    continue
  }
  set near [odb::dbNet_create $block "[$enable getName]_near"]
  $driver disconnect
  $driver connect $near
  add_buffer sg13g2_buf_4 "[$enable getName]_buffer" $driver_x $driver_y $near $enable
  dict set buffered [$enable getName] 1
}
utl::report "clock gate enables buffered: [dict size $buffered]"
global_connect

# port registers
# Port budgets count from the registers' mean clock arrival, and every register
# on a port path must stay within 0.5 ns of it. A port register that the tree
# reaches more than 0.15 ns after the mean is hung from an earlier net of its
# own branch, through a buffer of its own beside it.
set mean [register_mean_arrival slow]
report_port_registers $mean "before"
set hung 0
foreach pin [port_register_clock_pins] {
  set arrival [clock_arrival $pin slow]
  if {$arrival ne "" && $arrival > $mean + 0.15 && [llength [hang_port_register $pin $mean 0.25 dbf_port_clock_$hung]]} {
    incr hung
  }
}
remove_unloaded_clock_buffers
global_connect
estimate_parasitics -placement
utl::report "port registers hung from earlier nets: $hung"
report_port_registers [register_mean_arrival slow] "after hanging $hung"

# legalize the new buffers
detailed_placement
estimate_parasitics -placement

# constraints with the tree built
# port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup and hold repair at both corners
repair_timing_helper
detailed_placement

# hold on scan paths apart from functional ones
source [file join [file dirname [info script]] scan_hold.tcl]
if {[dbf_scan_inputs_ahead] > 0} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
  detailed_placement
}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
