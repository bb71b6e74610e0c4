# macro clock pins
# the seven macros leave the clock net before the tree is built, so that the
# register tree is built and balanced without them, and are hung near the root
# afterwards
set block [ord::get_db_block]
set ::dbf_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 921 "macro [$inst getName] has no connected A_CLK"
  }
  lappend ::dbf_macro_clock_pins [$inst getName]
  $pin disconnect
}
if {[llength $::dbf_macro_clock_pins] != 7} {
  utl::error FLW 922 "expected seven macros, found [llength $::dbf_macro_clock_pins]"
}
utl::report "macro clock pins taken off the tree: [llength $::dbf_macro_clock_pins]"

# ungated registers
# Registers straight on the clock net would get a tree of their own across the
# whole die, apart from the gates' tree. In release 1.1 that tree was 15
# levels deep, and its west branch held the latest registers of the die
# (3.85 ns at the slow corner against a mean of 2.69). They are split by
# place into groups of at most 32 within 250 um (half perimeter), each behind
# an sg13g2_buf_8 at its centre, and each group is then built and balanced as
# the registers of a clock gate are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc centre {nodes} {
  set x [expr {round([tcl::mathop::+ {*}[lmap node $nodes {lindex $node 0}]] / double([llength $nodes]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap node $nodes {lindex $node 1}]] / double([llength $nodes]))}]
  return [list $x $y]
}

# nodes {x y payload} in clusters of at most size within span (half
# perimeter): the node farthest from the centre of those left seeds a cluster,
# which takes its nearest neighbours while they fit
proc clusters {nodes size span} {
  set result {}
  while {[llength $nodes]} {
    lassign [centre $nodes] x y
    set seed [lindex [lsort -integer -decreasing -index 3 [lmap node $nodes {
      list {*}$node [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    }]] 0]
    lassign $seed seed_x seed_y
    set members {}
    set left {}
    set box [list $seed_x $seed_y $seed_x $seed_y]
    foreach node [lsort -integer -index 3 [lmap node $nodes {
      list {*}[lrange $node 0 2] [expr {abs([lindex $node 0] - $seed_x) + abs([lindex $node 1] - $seed_y)}]
    }]] {
      lassign $node node_x node_y
      lassign $box x_min y_min x_max y_max
      set grown [list [expr {min($x_min, $node_x)}] [expr {min($y_min, $node_y)}] [expr {max($x_max, $node_x)}] [expr {max($y_max, $node_y)}]]
      lassign $grown x_min y_min x_max y_max
      if {[llength $members] < $size && $x_max - $x_min + $y_max - $y_min <= $span} {
        lappend members [lrange $node 0 2]
        set box $grown
      } else {
        lappend left [lrange $node 0 2]
      }
    }
    lappend result $members
    set nodes $left
  }
  return $result
}

proc span {nodes} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# a buffer at x y driving a new net, whose loads are the payloads of nodes
proc drive_nodes {master name x y input nodes} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  foreach node $nodes {
    set term [lindex $node 2]
    $term disconnect
    $term connect $net
  }
  return [$buffer findITerm A]
}

set ungated {}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" && ![string match *lgcp* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend ungated [list $x $y $term]
  }
}
set group 0
foreach members [clusters $ungated 32 [expr {250 * $dbu}]] {
  drive_nodes sg13g2_buf_8 dbf_free_clock_$group {*}[centre $members] $clock_net $members
  incr group
}
utl::report "ungated registers: [llength $ungated] in $group groups"

# subtrees
# Below each clock gate and ungated group, the registers are clustered by
# place into leaves of at most eight (the Liberty fanout limit) within 100 um
# (half perimeter), each behind an sg13g2_buf_2 at its centre. The smaller
# leaf buffer took 0.77 mW off the tree step's clock network against
# sg13g2_buf_4, for a worst clock pin slew of 105 ps at the typical corner
# against 63 (limit 150). The leaves are clustered again, eight at most, level
# by level, until at most eight remain, and an sg13g2_buf_8 beside the gate
# drives those. Every register of a group then sits the same number of
# buffers below its gate. A branch that spans more than 150 um is driven by an
# sg13g2_buf_8, a shorter one by an sg13g2_buf_4.
set subtree_buffers 0
set depths {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *lgcp* [[$inst getMaster] getName]] && ![string match dbf_free_clock_*_buffer $name]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  set nodes {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] x y
      lappend nodes [list $x $y $term]
    }
  }
  if {![llength $nodes]} {
    continue
  }
  set level 0
  set leaves [clusters $nodes 8 [expr {100 * $dbu}]]
  while {$level == 0 || [llength $nodes] > 8} {
    set next {}
    foreach members [expr {$level == 0 ? $leaves : [clusters $nodes 8 1e12]}] {
      lassign [centre $members] x y
      if {$level == 0} {
        set master sg13g2_buf_2
      } else {
        set master [expr {[span $members] > 150 * $dbu ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      }
      lappend next [list $x $y [drive_nodes $master dbf_clock_[incr subtree_buffers] $x $y $net $members]]
    }
    set nodes $next
    incr level
  }
  if {[string match *lgcp* [[$inst getMaster] getName]] && [llength $nodes] > 1} {
    lassign [$inst getLocation] x y
    drive_nodes sg13g2_buf_8 dbf_clock_[incr subtree_buffers] $x $y $net $nodes
    incr level
  }
  dict incr depths $level
}
utl::report "subtrees: $subtree_buffers buffers, groups by depth [lsort -stride 2 -integer $depths]"

# spare flops
# A spare flop hangs from the nearest leaf with fewer than eight loads within
# 100 um, as the leaves' own registers do. One farther from every such leaf
# gets a leaf of its own, an sg13g2_buf_2 beside it on the nearest net one
# level up with fewer than eight loads, so that it sits as deep in the tree as
# the registers around it and no leaf wire runs long. In the first routed
# trial every spare hung from the nearest leaf with room, up to 331 um away,
# and a leaf's clock pins reached 597 ps at the typical corner.
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

set leaves {}
set parents {}
foreach inst [$block getInsts] {
  if {[string match dbf_clock_*_buffer [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_2"} {
    set net [[$inst getFirstOutput] getNet]
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net [expr {[llength [$net getITerms]] - 1}]]
    set parent [[$inst findITerm A] getNet]
    if {![dict exists $parents [$parent getName]]} {
      lassign [[driver_of $parent] getLocation] x y
      dict set parents [$parent getName] [list $x $y $parent [expr {[llength [$parent getITerms]] - 1}]]
    }
  }
}

proc nearest_with_room {nodes x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach node $nodes {
    lassign $node node_x node_y net loads
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$loads < 8 && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

set hung 0
set own_leaves 0
set farthest 0
set parents [dict values $parents]
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [nearest_with_room $leaves $x $y] best distance
  if {$best >= 0 && $distance <= 100 * $dbu} {
    $term disconnect
    $term connect [lindex $leaves $best 2]
    lset leaves $best 3 [expr {[lindex $leaves $best 3] + 1}]
    set farthest [expr {max($farthest, $distance)}]
    incr hung
    continue
  }
  lassign [nearest_with_room $parents $x $y] best distance
  if {$best < 0} {
    utl::error FLW 923 "no clock net has room for a leaf of [$inst getName]"
  }
  drive_nodes sg13g2_buf_2 dbf_clock_[incr subtree_buffers] $x $y [lindex $parents $best 2] [list [list $x $y $term]]
  lset parents $best 3 [expr {[lindex $parents $best 3] + 1}]
  incr own_leaves
}
if {$hung + $own_leaves} {
  utl::report [format "spare flops: %d on leaves, the farthest %.1f um away, %d on leaves of their own" \
    $hung [expr {$farthest / double($dbu)}] $own_leaves]
}

# top tree
# The tree builder's top tree reached the clock gates of release 1.1 from 1.67
# to 2.99 ns at the slow corner at the tree step, 6 to 16 cells down, and its
# delay buffers did not even that out. This one is a tree of halves from the
# clock port to every clock gate and ungated group, split across the longer
# side of its sinks at each level, with the same number of levels to every
# sink and a buffer at the centre of each half. Leaves drive at most four
# sinks. Nets that span more than 400 um take sg13g2_buf_8, the rest
# sg13g2_buf_4.
set sinks {}
foreach term [$clock_net getITerms] {
  if {[$term isInputSignal]} {
    lassign [[$term getInst] getLocation] x y
    lappend sinks [list $x $y $term]
  }
}
set levels [expr {max(0, int(ceil(log([llength $sinks] / 4.0) / log(2))))}]

proc top_tree {sinks level levels input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set name dbf_top_clock_${level}_[incr ::dbf_top_buffers]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set master [expr {$width + $height > 400 * $dbu ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  if {$level == $levels || [llength $sinks] == 1} {
    foreach sink $sinks {
      set term [lindex $sink 2]
      $term disconnect
      $term connect $net
    }
    return
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  top_tree [lrange $sorted 0 [expr {$half - 1}]] [expr {$level + 1}] $levels $net
  top_tree [lrange $sorted $half end] [expr {$level + 1}] $levels $net
}

set ::dbf_top_buffers 0
set trunk [odb::dbNet_create $block dbf_top_clock_trunk]
$trunk setSigType CLOCK
set port_box [[$block findBTerm clk] getBBox]
set trunk_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] dbf_top_clock_trunk_buffer]
$trunk_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]
$trunk_buffer setPlacementStatus PLACED
[$trunk_buffer findITerm A] connect $clock_net
[$trunk_buffer findITerm X] connect $trunk
top_tree $sinks 0 $levels $trunk
utl::report "top clock tree: [llength $sinks] sinks, $levels levels below its root, [expr {$::dbf_top_buffers + 1}] buffers"

# the tree is complete here, so the tree builder is not run
proc clock_tree_synthesis {args} {
  utl::report "clock tree built by the flow's own scripts"
}
global_connect
