set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout $::env(DBF_TIE_FANOUT)
set reach [expr {$::env(DBF_TIE_REACH) * $dbu}]

# loads by class
# a class is the constant with either one macro or the standard cells, so no tie
# serves two macros, or a macro and cells; a port gets a tie of its own at its pin
set classes {}
set ports {}
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      lappend ports [list $master $term]
      $term disconnect
    }
    foreach term [$net getITerms] {
      set load [$term getInst]
      if {$load eq $inst} {
        continue
      }
      set class [expr {[[$load getMaster] isBlock] ? [$load getName] : "cells"}]
      lassign [$term getAvgXY] -> x y
      dict lappend classes [list $master $class] [list $x $y $term]
      $term disconnect
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  incr removed
}

# rows and the sites that fixed cells hold
set row_ys {}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  if {[$box yMin] ni $row_ys} {
    lappend row_ys [$box yMin]
  }
}
set row_ys [lsort -integer $row_ys]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set occupied "[$box yMin] $x" 1
    }
  }
}

# the free site nearest to x y for a cell of width, within eight rows and 40
# sites, as the lower left corner and orientation
proc free_site {x y width} {
  upvar 1 row_ys row_ys segments segments occupied occupied row_height row_height site_width site_width
  set nearest 0
  foreach row_y $row_ys {
    if {abs($row_y + $row_height / 2 - $y) < abs([lindex $row_ys $nearest] + $row_height / 2 - $y)} {
      set nearest [lsearch -exact $row_ys $row_y]
    }
  }
  set best {}
  set best_distance 0
  for {set index [expr {max(0, $nearest - 8)}]} {$index <= min([llength $row_ys] - 1, $nearest + 8)} {incr index} {
    set row_y [lindex $row_ys $index]
    foreach segment [dict get $segments $row_y] {
      lassign $segment left right orient
      set first [expr {round(($x - $width / 2.0 - $left) / $site_width)}]
      for {set site [expr {$first - 40}]} {$site <= $first + 40} {incr site} {
        set site_x [expr {$left + $site * $site_width}]
        if {$site_x < $left || $site_x + $width > $right} {
          continue
        }
        set free 1
        for {set taken $site_x} {$taken < $site_x + $width} {incr taken $site_width} {
          if {[dict exists $occupied "$row_y $taken"]} {
            set free 0
            break
          }
        }
        set distance [expr {abs($site_x + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
        if {$free && ($best eq "" || $distance < $best_distance)} {
          set best [list $site_x $row_y $orient]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

proc farthest {x y nodes} {
  set far 0
  foreach node $nodes {
    set far [expr {max($far, abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y))}]
  }
  return $far
}

proc group_centre {nodes} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# macro keep-outs
# a tie at the centre of a macro's pins lands in the halo, so it steps out
# across the nearer edge of the halo
set halo [expr {$::env(DBF_MACRO_HALO) * $dbu}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set step [expr {2 * $dbu}]

proc outside {x y} {
  upvar 1 keep_outs keep_outs step step
  foreach box $keep_outs {
    lassign $box x_min y_min x_max y_max
    if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
      continue
    }
    set moves [list [list [expr {$x - $x_min}] [expr {$x_min - $step}] $y] [list [expr {$x_max - $x}] [expr {$x_max + $step}] $y] \
      [list [expr {$y - $y_min}] $x [expr {$y_min - $step}]] [list [expr {$y_max - $y}] $x [expr {$y_max + $step}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
  }
  return [list $x $y]
}

# shared ties
# Within a class, the load nearest the lower left corner of those left starts
# a group, which takes the loads nearest to it while the group stays within
# fanout and every load within the reach of the group's centre (stepped out of
# a halo), less 15 um for the step to a free site and for legalization, which
# still moves the loads. The tie is fixed on the free site nearest that
# centre, and a load that the step leaves farther than the reach less 8 um
# goes back to the pool.
set allowance [expr {15 * $dbu}]
set names {sg13g2_tiehi hi sg13g2_tielo lo}
set counts {hi 0 lo 0}
set farthest_load 0
set largest 0
foreach key [lsort [dict keys $classes]] {
  lassign $key master class
  set constant [dict get $names $master]
  set width [[$db findMaster $master] getWidth]
  set nodes [dict get $classes $key]
  while {[llength $nodes]} {
    lassign [lindex [lsort -integer -index 3 [lmap node $nodes {
      list {*}$node [expr {[lindex $node 0] + [lindex $node 1]}]
    }]] 0] seed_x seed_y
    set members {}
    set left {}
    foreach node [lsort -integer -index 3 [lmap node $nodes {
      list {*}$node [expr {abs([lindex $node 0] - $seed_x) + abs([lindex $node 1] - $seed_y)}]
    }]] {
      set node [lrange $node 0 2]
      set trial [concat $members [list $node]]
      if {[llength $members] < $fanout && [farthest {*}[outside {*}[group_centre $trial]] $trial] <= $reach - $allowance} {
        set members $trial
      } else {
        lappend left $node
      }
    }
    lassign [outside {*}[group_centre $members]] x y
    set site [free_site $x $y $width]
    if {$site eq ""} {
      utl::error FLW 932 [format "no free site for a tie near %.1f %.1f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    lassign $site site_x site_y orient
    set pin_x [expr {$site_x + $width / 2}]
    set pin_y [expr {$site_y + $row_height / 2}]
    set kept {}
    foreach member $members {
      if {abs([lindex $member 0] - $pin_x) + abs([lindex $member 1] - $pin_y) <= $reach - 8 * $dbu} {
        lappend kept $member
      } else {
        lappend left $member
      }
    }
    if {![llength $kept]} {
      utl::error FLW 933 [format "the free site at %.1f %.1f um is beyond the reach of its loads" [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]]
    }
    dict incr counts $constant
    set name tie_${constant}_[dict get $counts $constant]
    set tie [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie getFirstOutput] connect $net
    $tie setOrient $orient
    $tie setLocation $site_x $site_y
    $tie setPlacementStatus FIRM
    for {set taken $site_x} {$taken < $site_x + $width} {incr taken $site_width} {
      dict set occupied "$site_y $taken" 1
    }
    foreach member $kept {
      [lindex $member 2] connect $net
    }
    set farthest_load [expr {max($farthest_load, [farthest $pin_x $pin_y $kept])}]
    set largest [expr {max($largest, [llength $kept])}]
    set nodes $left
  }
}
foreach port $ports {
  lassign $port master term
  set constant [dict get $names $master]
  dict incr counts $constant
  set name tie_${constant}_[dict get $counts $constant]
  set tie [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie getFirstOutput] connect $net
  $term connect $net
  set box [$term getBBox]
  set core [$block getCoreArea]
  $tie setLocation [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}] [expr {max([$core yMin], min([$core yMax] - 4000, [$box yMin]))}]
  $tie setPlacementStatus PLACED
}
utl::report [format "shared ties: %d removed, %d tie high and %d tie low placed, %d of them for ports; largest fanout %d, farthest load %.1f um" \
  $removed [dict get $counts hi] [dict get $counts lo] [llength $ports] $largest [expr {$farthest_load / double($dbu)}]]
