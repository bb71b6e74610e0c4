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

# clock fanout
# the tree builder can leave a subtree root with more than eight loads, over the
# Liberty fanout limit; such a buffer is cloned and the loads shared by location
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      lappend loads [list [lindex [[$term getInst] getLocation] 0] $term]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} {
    continue
  }
  set buffer [$driver getInst]
  set master [[$buffer getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set parts [expr {int(ceil([llength $loads] / 8.0))}]
  set share [expr {int(ceil([llength $loads] / double($parts)))}]
  for {set part 1} {$part < $parts} {incr part} {
    set branch [odb::dbNet_create $block "[$net getName]_part$part"]
    $branch setSigType CLOCK
    add_buffer $master "[$buffer getName]_part$part" {*}[$buffer getLocation] [[$buffer findITerm A] getNet] $branch
    foreach entry [lrange $loads [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] {
      set term [lindex $entry 1]
      $term disconnect
      $term connect $branch
    }
  }
  utl::report "clock net [$net getName]: [llength $loads] loads shared by $parts buffers"
}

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
# macro leads its earliest neighbour register by the margin at both corners
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set lead_slow 0.85
set lead_fast 0.45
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

# first CORDIC stage
# its registers take the corner-turn read data through the sample select and the
# quadrant negation in one cycle, while the paths out of them had 1.7 ns to
# spare, so the clock branch behind their gate is delayed by five buffers
set register ""
foreach inst [$block getInsts] {
  if {[string first motion/x0 [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL"} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  utl::error FLW 923 "no register of the first CORDIC stage (motion/x0) found"
}
set net [[$register findITerm CLK] getNet]
set gate ""
while {$gate eq ""} {
  set source ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set source [$term getInst]
    }
  }
  if {$source eq ""} {
    utl::error FLW 924 "no clock gate above [$register getName]"
  }
  if {[[$source getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gate $source
  } else {
    set net [[$source findITerm A] getNet]
  }
}
set gated [[$gate findITerm GCLK] getNet]
set delayed [odb::dbNet_create $block "[$gated getName]_delayed"]
$delayed setSigType CLOCK
foreach term [$gated getITerms] {
  if {[$term isInputSignal]} {
    $term disconnect
    $term connect $delayed
  }
}
set driver $gated
for {set step 1} {$step < 5} {incr step} {
  set next [odb::dbNet_create $block "[$gated getName]_step$step"]
  $next setSigType CLOCK
  add_buffer sg13g2_buf_4 "[$gate getName]_delay$step" {*}[$gate getLocation] $driver $next
  set driver $next
}
add_buffer sg13g2_buf_4 "[$gate getName]_delay5" {*}[$gate getLocation] $driver $delayed
utl::report "clock branch of [$gate getName] delayed by five buffers"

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
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
