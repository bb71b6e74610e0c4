# usage: DBF_ODB=... DBF_SDC=... DBF_SLOW_LIBS=... DBF_TYP_LIBS=... DBF_FAST_LIBS=...
#   (DBF_SPEF_DIR=DIR | DBF_ESTIMATE=placement|global_routing) [DBF_CLOCK_CSV=FILE]
#   openroad -exit -no_init scripts/report_clock_tree.tcl
# DIR holds NAME_slow.spef, NAME_typ.spef and NAME_fast.spef extracted from the same database,
# NAME being the database's block.
# FILE takes the table of the clock gates.

source [file join [file dirname [info script]] .. flow clock_lead.tcl]
source [file join [file dirname [info script]] clock_network.tcl]
source [file join [file dirname [info script]] estimate_parasitics.tcl]

set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(DBF_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DBF_ODB)
set design [[ord::get_db_block] getName]
if {[info exists ::env(DBF_SPEF_DIR)]} {
  foreach corner $corners {
    read_spef -corner $corner [file join $::env(DBF_SPEF_DIR) ${design}_$corner.spef]
  }
}
set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(DBF_SPEF_DIR)]} {
  puts "clock tree of $::env(DBF_ODB), parasitics extracted ($::env(DBF_SPEF_DIR))"
} else {
  estimate_flow_parasitics $::env(DBF_ESTIMATE)
  puts "clock tree of $::env(DBF_ODB), parasitics estimated from $::env(DBF_ESTIMATE)"
}

# clock figures without the SDC's on-chip variation, as sign-off gives them
unset_timing_derate

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set roles [clock_network]

# clock pins of the registers and of the macros
set registers {}
set clock_pins {}
set macro_pins {}
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend registers $cell
    lappend clock_pins $pin
    dict set clock_pin_of [plain_name $cell] [plain_name $pin]
  }
}
if {![llength $clock_pins]} {
  utl::error FLW 950 "no register clock pins found"
}

# cells by role and size
puts ""
set role_names {tree "tree" chain "macro chains" delay "delay" load "dummy loads" gate "gates" other "other"}
set line [format "%-20s" cell]
foreach {role name} $role_names {
  append line [format " %12s" $name]
}
puts "$line [format {%8s %10s} total {area um2}]"
set masters {}
set count {}
dict for {name entry} $roles {
  lassign $entry role inst
  set master [[sta::sta_to_db_inst $inst] getMaster]
  dict incr count [$master getName],$role
  dict set masters [$master getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set all 0
set all_area 0.0
foreach master [lsort -dictionary [dict keys $masters]] {
  set line [format "%-20s" $master]
  set total 0
  foreach {role name} $role_names {
    set number [expr {[dict exists $count $master,$role] ? [dict get $count $master,$role] : 0}]
    append line [format " %12d" $number]
    incr total $number
  }
  set area [expr {$total * [dict get $masters $master]}]
  puts "$line [format {%8d %10.1f} $total $area]"
  incr all $total
  set all_area [expr {$all_area + $area}]
}
puts [format "clock network: %d cells, %.1f um2" $all $all_area]

# levels from clk
# a level is a cell of the clock network between the clock port and a pin
# an empty driver name stands for the clock port
set level_of {}
set cell_level {}
set parent_of {}
set driver_of_pin {}
set driven {}
set pending [list [list [get_nets [[[$block findBTerm clk] getNet] getName]] 0 ""]]
set nets {}
while {[llength $pending]} {
  lassign [lindex $pending 0] net level driver
  set pending [lrange $pending 1 end]
  lappend nets $net
  dict lappend driven $driver $net
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [$load instance]
    set name [plain_name $cell]
    if {[dict exists $roles $name]} {
      dict set parent_of $name $driver
      dict set cell_level $name $level
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[$output net] ne "NULL"} {
          lappend pending [list [$output net] [expr {$level + 1}] $name]
        }
      }
    } else {
      dict set level_of [plain_name $load] $level
      dict set driver_of_pin [plain_name $load] $driver
    }
  }
}
set histogram {}
foreach pin $clock_pins {
  set name [plain_name $pin]
  if {![dict exists $level_of $name]} {
    utl::error FLW 951 "clock pin $name is not reached from clk through the clock network"
  }
  dict incr histogram [dict get $level_of $name]
}
puts ""
puts "levels from clk to the register clock pins ([llength $clock_pins] pins):"
foreach level [lsort -integer [dict keys $histogram]] {
  puts [format "  %2d cells: %5d pins" $level [dict get $histogram $level]]
}
set macro_levels [lmap pin $macro_pins {dict get $level_of [plain_name $pin]}]
puts "levels from clk to the macro clock pins: [lsort -integer $macro_levels]"

# clock nets: the clock port's net and every net driven by the clock network
set clock_nets [llength $nets]
set marked 0
set routed 0
foreach net $nets {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK"} {
    incr marked
  }
  if {[$db_net getWire] ne "NULL"} {
    incr routed
  }
}
puts ""
puts "clock nets: $clock_nets, of which $marked have signal type CLOCK and $routed are routed"

# wire length by layer, or as half perimeter before routing
proc wire_by_layer {decoder wire} {
  set lengths {}
  $decoder begin $wire
  set previous ""
  while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$operation == $odb::dbWireDecoder_POINT || $operation == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        dict incr lengths [[$decoder getLayer] getName] \
          [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$operation in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    }
  }
  return $lengths
}

set decoder [odb::new_dbWireDecoder]
if {$routed} {
  set lengths {}
  foreach net $nets {
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    dict for {layer length} [wire_by_layer $decoder $wire] {
      dict incr lengths $layer $length
    }
  }
  set total 0
  foreach layer [lsort [dict keys $lengths]] {
    puts [format "  clock wire on %-8s %10.1f um" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
    incr total [dict get $lengths $layer]
  }
  puts [format "  clock wire, routed   %10.1f um" [expr {$total / double($dbu)}]]
} else {
  set total 0
  foreach net $nets {
    set box [[sta::sta_to_db_net $net] getTermBBox]
    incr total [expr {[$box dx] + [$box dy]}]
  }
  puts [format "  clock wire, half perimeter of the nets' pins %.1f um (not routed)" [expr {$total / double($dbu)}]]
}

# clock net capacitance
foreach corner $corners {
  set scene [lindex [sta::find_scenes $corner] 0]
  set pin_sum 0.0
  set wire_sum 0.0
  foreach net $nets {
    set pin_sum [expr {$pin_sum + [$net pin_capacitance $scene max]}]
    set wire_sum [expr {$wire_sum + [$net wire_capacitance $scene max]}]
  }
  puts [format "clock net capacitance at %-4s %8.2f pF (pins %.2f, wires %.2f)" $corner \
    [expr {($pin_sum + $wire_sum) * 1e12}] [expr {$pin_sum * 1e12}] [expr {$wire_sum * 1e12}]]
}

# slew at the register clock pins
sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end
set scenes [sta::find_scenes typ]
set slews {}
foreach pin $clock_pins {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 6])}]
    }
  }
  lappend slews $worst
}
set slews [lsort -real $slews]
puts ""
puts [format "slew at the register clock pins at typ: worst %.1f ps, median %.1f ps" \
  [expr {[lindex $slews end] * 1e3}] [expr {[lindex $slews [expr {[llength $slews] / 2}]] * 1e3}]]

# insertion delay and skew
foreach corner {slow fast} {
  set arrival {}
  foreach pin $clock_pins {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      utl::error FLW 952 "no clock arrival at [plain_name $pin] at the $corner corner"
    }
    dict set arrival [plain_name $pin] $time
  }
  dict set arrivals $corner $arrival
  set times [lsort -real [dict values $arrival]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "insertion delay at %-4s mean %.3f ns, from %.3f to %.3f ns, spread %.3f ns" $corner $mean \
    [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]

  # the worst setup path to each register endpoint, launched by a register
  set ends [find_timing_paths -path_delay max -scenes $corner -from $registers -to $registers \
    -group_path_count 1000000 -endpoint_path_count 1]
  set late {0 "" ""}
  set early {0 "" ""}
  set paths 0
  foreach end $ends {
    if {[$end check_role] ne "setup"} {
      continue
    }
    set launch [dict get $clock_pin_of [plain_name [[get_property $end startpoint] instance]]]
    set capture [dict get $clock_pin_of [plain_name [[$end pin] instance]]]
    set difference [expr {[dict get $arrival $launch] - [dict get $arrival $capture]}]
    if {$difference > [lindex $late 0]} {
      set late [list $difference $launch $capture]
    }
    if {-$difference > [lindex $early 0]} {
      set early [list [expr {-$difference}] $launch $capture]
    }
    incr paths
  }
  puts [format "  worst setup path to each of %d register endpoints from a register:" $paths]
  puts [format "    launch clock later by up to %.3f ns (%s to %s)" {*}$late]
  puts [format "    capture clock later by up to %.3f ns (%s to %s)" {*}$early]
}

# clock groups
# A unit is the first level of the hierarchy of dbf that holds registers, a
# lane without its generate scope's instance name. dbf8 holds dbf as its
# instance beamformer. Tree buffers named after a unit's net, such as
# clkbuf_3_0_0_calibrate/clk_m2, stay at the top level.
set unit_pattern [format {^%s([^/.]+)[/.]} [dict get {dbf "" dbf8 beamformer/} $design]]
set units {}
foreach cell $registers {
  if {[regexp $unit_pattern [plain_name $cell] -> unit]} {
    dict set units $unit 1
  }
}
if {![dict size $units]} {
  utl::error FLW 959 "no register of $design matches the unit pattern $unit_pattern"
}

proc unit_of {name} {
  if {[regexp $::unit_pattern $name -> unit] && [dict exists $::units $unit]} {
    return $unit
  }
  return top
}

proc center_of {inst} {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set location_of {}
dict for {name entry} $roles {
  dict set location_of $name [center_of [lindex $entry 1]]
}
foreach cell $registers {
  dict set location_of [plain_name $cell] [center_of $cell]
}

set unrouted 0
set wire_of {}
foreach net $nets {
  set db_net [sta::sta_to_db_net $net]
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    dict set wire_of [get_full_name $net] [tcl::mathop::+ 0 {*}[dict values [wire_by_layer $decoder $wire]]]
  } else {
    set box [$db_net getTermBBox]
    dict set wire_of [get_full_name $net] [expr {[$box dx] + [$box dy]}]
    incr unrouted
  }
}

set gates {}
dict for {name entry} $roles {
  if {[lindex $entry 0] eq "gate"} {
    lappend gates $name
  }
}
if {![llength $gates]} {
  utl::error FLW 953 "no clock gates in the clock network"
}

# each register under its nearest gate, or under clk when no gate is above it
set registers_of {}
set depth_of {}
set path_of {}
foreach cell $registers {
  set name [plain_name $cell]
  set above [dict get $driver_of_pin [dict get $clock_pin_of $name]]
  set path {}
  set gate ""
  while {$above ne ""} {
    set role [lindex [dict get $roles $above] 0]
    if {$role eq "gate" && $gate eq ""} {
      set gate $above
      dict set depth_of $name [llength $path]
    } elseif {$role ni {tree delay chain gate}} {
      utl::error FLW 954 "register $name is reached through $above, a clock cell of role $role"
    }
    lappend path $above
    set above [dict get $parent_of $above]
  }
  dict set path_of $name $path
  dict lappend registers_of $gate $name
}

# every clock cell below a gate down to the next gate
set children {}
dict for {name driver} $parent_of {
  dict lappend children $driver $name
}
proc subtree {gate} {
  set cells {}
  set pending [expr {[dict exists $::children $gate] ? [dict get $::children $gate] : {}}]
  while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lindex [dict get $::roles $name] 0] eq "gate"} {
      continue
    }
    lappend cells $name
    if {[dict exists $::children $name]} {
      lappend pending {*}[dict get $::children $name]
    }
  }
  return $cells
}

proc nets_below {drivers} {
  set found {}
  foreach driver $drivers {
    if {[dict exists $::driven $driver]} {
      foreach net [dict get $::driven $driver] {
        dict set found [get_full_name $net] 1
      }
    }
  }
  return [dict keys $found]
}

proc span {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

# figures of a group of registers: count, box, centroid, distance from the root
# cell, units, buffers, levels, wire and insertion delay at slow and fast
proc group_figures {label members cells depths nets root} {
  if {![llength $members]} {
    utl::error FLW 955 "no registers in the group $label"
  }
  set dbu $::dbu
  set xs [lmap name $members {lindex [dict get $::location_of $name] 0}]
  set ys [lmap name $members {lindex [dict get $::location_of $name] 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {([tcl::mathfunc::max {*}$xs] - $left) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - $bottom) / double($dbu)}]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  set distance ""
  if {$root ne ""} {
    lassign [dict get $::location_of $root] root_x root_y
    set distance [expr {abs($root_x / double($dbu) - $x) + abs($root_y / double($dbu) - $y)}]
  }
  set units [lsort -dictionary -unique [lmap name $members {unit_of $name}]]
  set buffers 0
  foreach name $cells {
    if {[lindex [dict get $::roles $name] 0] ni {gate load}} {
      incr buffers
    }
  }
  set wire 0
  foreach net $nets {
    incr wire [dict get $::wire_of $net]
  }
  set figures [list registers [llength $members] width $width height $height x $x y $y distance $distance \
    units $units buffers $buffers levels [list [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]] \
    wire [expr {$wire / double($dbu)}]]
  foreach corner {slow fast} {
    dict set figures $corner [span [lmap name $members {dict get $::arrivals $corner [dict get $::clock_pin_of $name]}]]
  }
  return $figures
}

proc group_line {name unit figures} {
  dict with figures {
    set line [format "%-*s %-*s %5d %7.1f x %7.1f %7.1f %7.1f %7s %5d %5d %3d %3d %9.1f" \
      $::name_width $name $::unit_width $unit $registers $width $height $x $y \
      [expr {$distance eq "" ? "-" : [format %.1f $distance]}] [llength $units] $buffers {*}$levels $wire]
    foreach corner {slow fast} {
      append line [format "  %6.3f %6.3f %6.3f" {*}[dict get $figures $corner]]
    }
    if {[llength $units] > 1} {
      append line "  spread: [join $units {, }]"
    }
  }
  return $line
}

proc group_heading {title} {
  set layout "%-*s %-*s %5s %17s %15s %7s %5s %5s %7s %9s  %20s  %20s"
  puts [format $layout $::name_width "" $::unit_width "" "" "register box um" "centroid um" "" "" "" levels "" \
    "insertion at slow ns" "insertion at fast ns"]
  set delays [format "%6s %6s %6s" min mean max]
  puts [format $layout $::name_width $title $::unit_width unit regs [format "%7s   %7s" width height] \
    [format "%7s %7s" x y] "dist um" units bufs [format "%3s %3s" min max] "wire um" $delays $delays]
}

if {$routed} {
  set wire_kind "routed length, $unrouted nets without wire by the half perimeter of their pins"
} else {
  set wire_kind "half perimeter of the nets' pins, not routed"
}

set rows {}
foreach gate $gates {
  if {![dict exists $registers_of $gate]} {
    utl::error FLW 955 "no registers in the group $gate"
  }
  set members [dict get $registers_of $gate]
  set cells [subtree $gate]
  set figures [group_figures $gate $members $cells [lmap name $members {dict get $depth_of $name}] \
    [nets_below [concat $gate $cells]] $gate]
  lappend rows [list [unit_of $gate] $gate $figures]
}
set rows [lsort -dictionary -index 1 $rows]
set rows [lsort -dictionary -index 0 $rows]

set name_width [tcl::mathfunc::max 17 {*}[lmap row $rows {string length [lindex $row 1]}]]
set unit_width [tcl::mathfunc::max 4 {*}[lmap row $rows {string length [lindex $row 0]}]]
puts ""
puts "clock gates: [llength $gates], registers below them through buffers, wire as $wire_kind"
puts "levels are buffers from the gate's output to a register, insertion delay is the register clock arrival in ns"
group_heading gate
foreach row $rows {
  puts [group_line [lindex $row 1] [lindex $row 0] [lindex $row 2]]
}

# ungated, port and all registers, counted from clk
set port_registers {}
foreach pin [port_register_clock_pins] {
  set name [plain_name [$pin instance]]
  if {![dict exists $path_of $name]} {
    utl::error FLW 956 "port register $name is not among the register clock pins"
  }
  lappend port_registers $name
}
set ungated [expr {[dict exists $registers_of ""] ? [dict get $registers_of ""] : {}}]
set groups [list "ungated registers" $ungated "port registers" $port_registers "all registers" [dict keys $path_of]]
puts ""
puts "register groups, levels are clock cells from clk to a register"
group_heading group
foreach {label members} $groups {
  set cells [lsort -unique [concat {*}[lmap name $members {dict get $path_of $name}]]]
  set figures [group_figures $label $members $cells [lmap name $members {llength [dict get $path_of $name]}] \
    [nets_below [concat [list ""] $cells]] ""]
  puts [group_line $label - $figures]
}

# macro chains
puts ""
puts "macro clock chains, stages are clock cells from clk, wire from the root buffer's output, which the chains share"
if {![llength $macro_pins]} {
  utl::error FLW 957 "no macro clock pins found"
}
set macros [lsort -dictionary -index 0 [lmap pin $macro_pins {list [plain_name [$pin instance]] $pin}]]
set macro_width [tcl::mathfunc::max 36 {*}[lmap entry $macros {string length [lindex $entry 0]}]]
puts [format "%-*s %6s %9s %9s %9s" $macro_width macro stages "wire um" "slow ns" "fast ns"]
foreach {macro pin} [concat {*}$macros] {
  set cells {}
  set above [dict get $driver_of_pin [plain_name $pin]]
  while {$above ne ""} {
    lappend cells $above
    set above [dict get $parent_of $above]
  }
  set wire 0
  foreach net [nets_below $cells] {
    incr wire [dict get $wire_of $net]
  }
  set times {}
  foreach corner {slow fast} {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      utl::error FLW 952 "no clock arrival at [plain_name $pin] at the $corner corner"
    }
    lappend times $time
  }
  puts [format "%-*s %6d %9.1f %9.3f %9.3f" $macro_width $macro [llength $cells] [expr {$wire / double($dbu)}] {*}$times]
}

# top tree, from clk down to the gates and the ungated registers
set top_cells {}
set top_gates {}
set pending [dict get $children ""]
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set role [lindex [dict get $roles $name] 0]
  if {$role eq "gate"} {
    lappend top_gates $name
    continue
  }
  if {$role in {chain load}} {
    continue
  }
  lappend top_cells $name
  if {[dict exists $children $name]} {
    lappend pending {*}[dict get $children $name]
  }
}
if {![llength $top_gates] || ![llength $ungated]} {
  utl::error FLW 958 "the top tree reaches [llength $top_gates] gates and [llength $ungated] ungated registers"
}

set served {}
foreach name [dict keys $path_of] {
  foreach cell [dict get $path_of $name] {
    dict set served $cell 1
  }
}
set idle {}
foreach name $top_cells {
  if {![dict exists $served $name]} {
    lappend idle $name
  }
}

set gates_at {}
set ungated_at {}
foreach gate $top_gates {
  dict incr gates_at [dict get $cell_level $gate]
}
foreach name $ungated {
  dict incr ungated_at [dict get $level_of [dict get $clock_pin_of $name]]
}
set levels [lsort -integer -unique [concat [dict keys $gates_at] [dict keys $ungated_at]]]
set wire 0
foreach net [nets_below [concat [list ""] $top_cells]] {
  incr wire [dict get $wire_of $net]
}
puts ""
puts [format "top tree: %d buffers, %d of them above no gate or register, %d gates and %d ungated registers at %d to %d levels from clk" \
  [llength $top_cells] [llength $idle] [llength $top_gates] [llength $ungated] \
  [lindex $levels 0] [lindex $levels end]]
puts [format "top tree wire: %.1f um, the clock port's net included (%s)" [expr {$wire / double($dbu)}] $wire_kind]
foreach name $idle {
  puts "  above no gate or register: $name ([[[sta::sta_to_db_inst [lindex [dict get $roles $name] 1]] getMaster] getName])"
}
foreach corner {slow fast} {
  set times {}
  foreach gate $top_gates {
    set pin [get_pins -of_objects [lindex [dict get $roles $gate] 1] -filter "lib_pin_name == CLK"]
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      utl::error FLW 952 "no clock arrival at $gate/CLK at the $corner corner"
    }
    lappend times $time
  }
  puts [format "gate clock pins at %-4s min %.3f, mean %.3f, max %.3f ns" $corner {*}[span $times]]
}
puts "levels from clk to a gate's clock pin or an ungated register:"
puts [format "  %6s %6s %8s" level gates ungated]
foreach level $levels {
  puts [format "  %6d %6d %8d" $level [expr {[dict exists $gates_at $level] ? [dict get $gates_at $level] : 0}] \
    [expr {[dict exists $ungated_at $level] ? [dict get $ungated_at $level] : 0}]]
}

# spread gates
set mixed {}
set wide {}
foreach row $rows {
  lassign $row unit gate figures
  if {[llength [dict get $figures units]] > 1} {
    lappend mixed "$gate ([join [dict get $figures units] {, }])"
  }
  if {[dict get $figures width] + [dict get $figures height] > 400} {
    lappend wide [format "%s (%.1f x %.1f um)" $gate [dict get $figures width] [dict get $figures height]]
  }
}
puts ""
puts [format "spread gates: %d of %d with registers in more than one unit, %d with a register box above 400 um half perimeter" \
  [llength $mixed] [llength $rows] [llength $wide]]
foreach line $mixed {
  puts "  more than one unit: $line"
}
foreach line $wide {
  puts "  above 400 um: $line"
}

# per-gate table for later analysis
if {[info exists ::env(DBF_CLOCK_CSV)]} {
  set file [open $::env(DBF_CLOCK_CSV) w]
  puts $file [join {gate unit registers box_width_um box_height_um centroid_x_um centroid_y_um distance_um units unit_names
    buffers levels_min levels_max wire_um wire_kind slow_min_ns slow_mean_ns slow_max_ns fast_min_ns fast_mean_ns fast_max_ns} ,]
  foreach row $rows {
    lassign $row unit gate figures
    set fields [list $gate $unit [dict get $figures registers]]
    foreach key {width height x y distance} {
      lappend fields [format %.2f [dict get $figures $key]]
    }
    lappend fields [llength [dict get $figures units]] [join [dict get $figures units] " "] [dict get $figures buffers] \
      {*}[dict get $figures levels] [format %.2f [dict get $figures wire]] [expr {$routed ? "routed" : "half perimeter"}]
    foreach corner {slow fast} {
      lappend fields {*}[lmap time [dict get $figures $corner] {format %.4f $time}]
    }
    puts $file [join [lmap field $fields {
      if {[regexp {[,"]} $field]} {
        string cat \" [string map {\" \"\"} $field] \"
      } else {
        set field
      }
    }] ,]
  }
  close $file
  puts "per-gate table written to $::env(DBF_CLOCK_CSV)"
}
