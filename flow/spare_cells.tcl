set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster contents
set kit {
  flop sg13g2_sdfrbpq_1
  mux2_0 sg13g2_mux2_1
  mux2_1 sg13g2_mux2_1
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1
  nor2_1 sg13g2_nor2_1
  xor2 sg13g2_xor2_1
  xnor2 sg13g2_xnor2_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  inv_1 sg13g2_inv_1
  inv_4 sg13g2_inv_4
  buf_1 sg13g2_buf_1
  buf_4 sg13g2_buf_4
}
set kit_area 0.0
foreach {kind name} $kit {
  set master [$db findMaster $name]
  set kit_area [expr {$kit_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# standard-cell area and logic density
# the ties are left out of the area, since they are shared out next, and the
# logic of the global placement is summed in bins of 20 um
set bin [expr {20 * $dbu}]
set cell_area 0.0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {![string match sg13g2_tie* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  lassign [$inst getLocation] x y
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  dict set logic {*}$key [expr {[dict exists $logic {*}$key] ? [dict get $logic {*}$key] + $area : $area}]
}
set clusters [expr {max(1, round($::env(DBF_SPARE_AREA_PCT) / 100.0 * $cell_area / $kit_area))}]

# rows
# the rows are cut around the macros and their halos, so a point in a row is
# in the standard-cell area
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

proc segment_at {segments y x_min x_max} {
  if {![dict exists $segments $y]} {
    return ""
  }
  foreach segment [dict get $segments $y] {
    lassign $segment left right
    if {$left <= $x_min && $x_max <= $right} {
      return $segment
    }
  }
  return ""
}

# samples and candidate places
# samples every 10 um along every third row, so that no point is more than
# 11 um from one; a candidate is every other sample of every other sampled
# row where three rows hold a cluster
set step [expr {10 * $dbu}]
set cluster_width [expr {round($kit_area / 3.0 * $dbu * $dbu / $row_height) + 16 * $site_width}]
set samples {}
set candidates {}
for {set index 1} {$index < [llength $row_ys] - 1} {incr index 3} {
  set y [lindex $row_ys $index]
  set centre_y [expr {$y + $row_height / 2}]
  set column 0
  foreach segment [dict get $segments $y] {
    lassign $segment left right
    for {set x [expr {$left + $step / 2}]} {$x < $right} {incr x $step} {
      lappend samples [list $x $centre_y]
      if {$index % 6 != 1 || [incr column] % 2} {
        continue
      }
      set x_min [expr {$x - $cluster_width / 2}]
      set x_max [expr {$x + $cluster_width / 2}]
      set fits 1
      foreach offset {-1 0 1} {
        if {[segment_at $segments [lindex $row_ys [expr {$index + $offset}]] $x_min $x_max] eq ""} {
          set fits 0
        }
      }
      if {$fits} {
        lappend candidates [list $x $centre_y $index]
      }
    }
  }
}

# samples and logic near each candidate
# candidates too close to a chosen cluster for a second one
proc block_near {candidates chosen width height blockedName} {
  upvar $blockedName blocked
  lassign [lindex $candidates $chosen] x y
  set index 0
  foreach place $candidates {
    if {abs([lindex $place 0] - $x) < $width && abs([lindex $place 1] - $y) < $height} {
      dict set blocked $index 1
    }
    incr index
  }
}

proc bin_logic {logic bins taken} {
  set sum 0.0
  foreach bin $bins {
    if {![dict exists $taken $bin]} {
      set sum [expr {$sum + [dict get $logic {*}$bin]}]
    }
  }
  return $sum
}

set reach [expr {$::env(DBF_SPARE_SITE_REACH) * $dbu}]
set near [expr {100 * $dbu}]
set covers {}
set covered_by {}
set near_logic {}
set logic_near {}
set sample 0
set squares {}
foreach point $samples {
  dict lappend squares "[expr {[lindex $point 0] / $reach}] [expr {[lindex $point 1] / $reach}]" $sample
  incr sample
}
set candidate 0
foreach place $candidates {
  lassign $place x y
  set list {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set square "[expr {$x / $reach + $dx}] [expr {$y / $reach + $dy}]"
      if {![dict exists $squares $square]} {
        continue
      }
      foreach sample [dict get $squares $square] {
        lassign [lindex $samples $sample] sample_x sample_y
        if {abs($sample_x - $x) + abs($sample_y - $y) <= $reach} {
          lappend list $sample
          dict lappend covered_by $sample $candidate
        }
      }
    }
  }
  lappend covers $list
  set bins {}
  set bin_x [expr {$x / $bin}]
  set bin_y [expr {$y / $bin}]
  for {set dx -5} {$dx <= 5} {incr dx} {
    for {set dy [expr {abs($dx) - 5}]} {$dy <= 5 - abs($dx)} {incr dy} {
      if {[dict exists $logic [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]} {
        lappend bins [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
      }
    }
  }
  lappend near_logic $bins
  lappend logic_near [bin_logic $logic $bins {}]
  incr candidate
}

# cluster places
# First every sample is brought within reach of a cluster: each pick is the
# candidate that covers most samples still uncovered, the one with more logic
# near it on a tie. The clusters that the area allows beyond these go where
# most logic is still farther than 100 um from any cluster.
set blocked {}
set apart_x [expr {$cluster_width + 8 * $site_width}]
set apart_y [expr {4 * $row_height}]
set uncovered [llength $samples]
set counts [lmap list $covers {llength $list}]
set covered {}
set taken {}
set chosen {}
while {$uncovered > 0} {
  set best -1
  set best_key {}
  for {set candidate 0} {$candidate < [llength $candidates]} {incr candidate} {
    set count [lindex $counts $candidate]
    if {$count == 0 || [dict exists $blocked $candidate]} {
      continue
    }
    set key [list $count [lindex $logic_near $candidate]]
    if {$best < 0 || [lindex $key 0] > [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
      set best $candidate
      set best_key $key
    }
  }
  if {$best < 0} {
    utl::error FLW 941 "spare cells: $uncovered samples of the standard-cell area cannot be reached"
  }
  lappend chosen $best
  block_near $candidates $best $apart_x $apart_y blocked
  foreach sample [lindex $covers $best] {
    if {[dict exists $covered $sample]} {
      continue
    }
    dict set covered $sample 1
    incr uncovered -1
    foreach other [dict get $covered_by $sample] {
      lset counts $other [expr {[lindex $counts $other] - 1}]
    }
  }
  foreach bin [lindex $near_logic $best] {
    dict set taken $bin 1
  }
}

# the greedy cover can leave a pick whose samples later picks all reach, so
# such picks are dropped, the latest first
set reached {}
foreach pick $chosen {
  foreach sample [lindex $covers $pick] {
    dict incr reached $sample
  }
}
set kept {}
foreach pick [lreverse $chosen] {
  set needed 0
  foreach sample [lindex $covers $pick] {
    if {[dict get $reached $sample] == 1} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $pick
  } else {
    foreach sample [lindex $covers $pick] {
      dict incr reached $sample -1
    }
  }
}
set chosen [lreverse $kept]
set blocked {}
set taken {}
foreach pick $chosen {
  block_near $candidates $pick $apart_x $apart_y blocked
  foreach bin [lindex $near_logic $pick] {
    dict set taken $bin 1
  }
}
set reach_clusters [llength $chosen]
while {[llength $chosen] < $clusters} {
  set best -1
  set best_logic 0.0
  for {set candidate 0} {$candidate < [llength $candidates]} {incr candidate} {
    if {[dict exists $blocked $candidate]} {
      continue
    }
    set sum [bin_logic $logic [lindex $near_logic $candidate] $taken]
    if {$sum > $best_logic} {
      set best $candidate
      set best_logic $sum
    }
  }
  if {$best < 0} {
    break
  }
  lappend chosen $best
  block_near $candidates $best $apart_x $apart_y blocked
  foreach bin [lindex $near_logic $best] {
    dict set taken $bin 1
  }
}

# spare ties
# the spares' inputs are held by a tie of each kind here, and are shared out
# with the other constant inputs next
set core [$block getCoreArea]
set held {}
foreach {constant master} {0 sg13g2_tielo 1 sg13g2_tiehi} {
  set tie [odb::dbInst_create $block [$db findMaster $master] spare_tie_$constant]
  set net [odb::dbNet_create $block spare_tie_${constant}_net]
  [$tie getFirstOutput] connect $net
  $tie setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $tie setPlacementStatus PLACED
  dict set held $constant $net
}
set scan_enable [$block findNet scan_en]
set clock_net [[$block findBTerm clk] getNet]

# clusters
# each cluster fills three rows around its place, and its cells are fixed at
# once, so that every legalization leaves them where they are; the flop joins
# a scan chain next and a clock leaf at the tree step
set number 0
foreach candidate [lsort -integer $chosen] {
  lassign [lindex $candidates $candidate] x y index
  set widths {0 0 0}
  set members {{} {} {}}
  foreach {kind name} $kit {
    set master [$db findMaster $name]
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
    lset members $row end+1 [list $kind $master]
  }
  set name [format spare_%02d $number]
  foreach offset {-1 0 1} width $widths row_members $members {
    set row_y [lindex $row_ys [expr {$index + $offset}]]
    lassign [segment_at $segments $row_y [expr {$x - $cluster_width / 2}] [expr {$x + $cluster_width / 2}]] left right orient
    set site_x [expr {$left + (($x - $width / 2 - $left) / $site_width) * $site_width}]
    foreach member $row_members {
      lassign $member kind master
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $site_x $row_y
      $inst setPlacementStatus FIRM
      set site_x [expr {$site_x + [$master getWidth]}]
      if {$kind eq "flop"} {
        [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_flop_q]
      }
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        switch [[$term getMTerm] getName] {
          CLK { $term connect $clock_net }
          SCE { $term connect $scan_enable }
          SCD { }
          RESET_B { $term connect [dict get $held 1] }
          default { $term connect [dict get $held 0] }
        }
      }
    }
  }
  incr number
}
utl::report [format "spare cells: %d clusters (%d for reach, %d by logic), %.0f um2 each, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $number $reach_clusters [expr {$number - $reach_clusters}] $kit_area [expr {$number * $kit_area}] \
  [expr {100.0 * $number * $kit_area / $cell_area}] $cell_area]
