# usage: DBF_ODB=FILE DBF_DESIGN=NAME DBF_MACRO_HALO=UM [DBF_FAULT=drop_cluster DBF_FAULT_ODB=FILE]
#   openroad -exit -no_init scripts/own/spare_cells.tcl

read_db $::env(DBF_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set source $::env(DBF_ODB)

# targets
set reach_limit 200.0
set share_low 1.5
set share_high 2.5
set step [expr {round(5 * $dbu)}]
set halo [expr {round($::env(DBF_MACRO_HALO) * $dbu)}]

# kinds and their cells
set kinds {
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

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc area_of {master} {
  global dbu
  return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

proc inputs_of {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

proc outputs_of {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

proc pin_name {term} {
  return [plain [[$term getInst] getName]]/[[$term getMTerm] getName]
}

# spare cells by cluster
set clusters {}
set faults {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]{2,})_(.+)$} [$inst getName] -> number kind]} {
    continue
  }
  dict lappend clusters $number $inst
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $kind]} {
    lappend faults "[$inst getName] ($master): no spare of kind $kind"
  } elseif {$master ne [dict get $kinds $kind]} {
    lappend faults "[$inst getName]: $master in place of [dict get $kinds $kind]"
  }
}
if {![dict size $clusters]} {
  if {$::env(DBF_DESIGN) ne "dbf"} {
    puts "$::env(DBF_DESIGN) has no spare cells"
    puts "PASS spare cells: $::env(DBF_DESIGN) has no spare cells in $source"
    exit 0
  }
  puts "FAIL spare cells: no spare cell in $source"
  exit 1
}

proc cluster_box {insts} {
  set box [[lindex $insts 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  foreach inst $insts {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  return [list $left $bottom $right $top]
}

proc centres_of {clusters} {
  set centres {}
  dict for {number insts} $clusters {
    lassign [cluster_box $insts] left bottom right top
    lappend centres [list $number [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
  }
  return [lsort -real -index 1 $centres]
}

# samples of the standard-cell area
# every 5 um along the lower and upper edge of every row, with the stretch of a
# row that comes within the halo of a macro left out
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set samples {}
set sample_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keep_out $keep_outs {
    lassign $keep_out left bottom right top
    if {$bottom >= [$box yMax] || $top <= [$box yMin]} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span from to
      if {$right <= $from || $left >= $to} {
        lappend cut $span
        continue
      }
      if {$left > $from} {
        lappend cut [list $from $left]
      }
      if {$right < $to} {
        lappend cut [list $right $to]
      }
    }
    set spans $cut
  }
  foreach y [list [$box yMin] [$box yMax]] {
    foreach span $spans {
      lassign $span from to
      for {set x $from} {$x < $to} {incr x $step} {
        dict lappend samples $y $x
      }
      dict lappend samples $y $to
    }
  }
}
foreach y [dict keys $samples] {
  dict set samples $y [lsort -integer -unique [dict get $samples $y]]
  incr sample_count [llength [dict get $samples $y]]
}
if {!$sample_count} {
  puts "FAIL spare cells: no row outside the macro halos in $source"
  exit 1
}

# Manhattan distance to the nearest centre, along each sampled line in two
# sweeps: the centres left of a sample, then those right of it
proc worst_point {samples centres} {
  set worst [list -1.0 0 0 ""]
  set count [llength $centres]
  dict for {y xs} $samples {
    set leftward {}
    set best Inf
    set best_number ""
    set index 0
    foreach x $xs {
      while {$index < $count && [lindex $centres $index 1] <= $x} {
        lassign [lindex $centres $index] number centre_x centre_y
        if {abs($y - $centre_y) - $centre_x < $best} {
          set best [expr {abs($y - $centre_y) - $centre_x}]
          set best_number $number
        }
        incr index
      }
      lappend leftward [list [expr {$x + $best}] $best_number]
    }
    set best Inf
    set best_number ""
    set index [expr {$count - 1}]
    set position [llength $xs]
    foreach x [lreverse $xs] {
      incr position -1
      while {$index >= 0 && [lindex $centres $index 1] > $x} {
        lassign [lindex $centres $index] number centre_x centre_y
        if {abs($y - $centre_y) + $centre_x < $best} {
          set best [expr {abs($y - $centre_y) + $centre_x}]
          set best_number $number
        }
        incr index -1
      }
      lassign [lindex $leftward $position] distance number
      if {$best - $x < $distance} {
        set distance [expr {$best - $x}]
        set number $best_number
      }
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance $x $y $number]
      }
    }
  }
  return $worst
}

# fault copy
# drop_cluster removes the cluster whose loss leaves the farthest point
if {[info exists ::env(DBF_FAULT)] && $::env(DBF_FAULT) ne ""} {
  if {$::env(DBF_FAULT) ne "drop_cluster"} {
    puts "FAIL spare cells: unknown fault $::env(DBF_FAULT)"
    exit 1
  }
  set centres [centres_of $clusters]
  set dropped ""
  set dropped_worst -1.0
  foreach centre $centres {
    set number [lindex $centre 0]
    set worst [worst_point $samples [lsearch -all -inline -not -index 0 -exact $centres $number]]
    if {[lindex $worst 0] > $dropped_worst} {
      set dropped $number
      set dropped_worst [lindex $worst 0]
    }
  }
  set insts [dict get $clusters $dropped]
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  dict unset clusters $dropped
  write_db $::env(DBF_FAULT_ODB)
  puts [format "fault drop_cluster: cluster spare_%s (%d cells) removed, which leaves a point %.1f um from a cluster, written to %s" \
    $dropped [llength $insts] [expr {$dropped_worst / $dbu}] $::env(DBF_FAULT_ODB)]
  set source $::env(DBF_FAULT_ODB)
}

# clusters
set spares {}
puts "spare cells in $source"
puts ""
puts [format "%-10s %6s %10s %10s %12s" cluster cells "centre x" "centre y" "size (um)"]
foreach number [lsort [dict keys $clusters]] {
  set insts [dict get $clusters $number]
  lassign [cluster_box $insts] left bottom right top
  puts [format "%-10s %6d %10.1f %10.1f %5.1f x %4.1f" spare_$number [llength $insts] \
    [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}] \
    [expr {($right - $left) / $dbu}] [expr {($top - $bottom) / $dbu}]]
  lappend spares {*}$insts
}

# spare cells by master
set masters {}
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set spare_area [expr {$spare_area + [area_of $master]}]
}
puts ""
puts [format "%-18s %6s" master cells]
foreach master [lsort [dict keys $masters]] {
  puts [format "%-18s %6d" $master [dict get $masters $master]]
}
puts [format "%-18s %6d" total [llength $spares]]

# share of the standard-cell area
# fill, decaps and antenna diodes are left out
set spare_names {}
foreach inst $spares {
  dict set spare_names [$inst getName] 1
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [dict exists $spare_names [$inst getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts ""
puts [format "spare area: %.1f um2, %.2f%% of %.1f um2 of standard cells (limits %.1f to %.1f%%)" \
  $spare_area $share $cell_area $share_low $share_high]
if {$share < $share_low || $share > $share_high} {
  lappend faults [format "spare area %.2f%% of the standard-cell area, outside %.1f to %.1f%%" $share $share_low $share_high]
}

# reach
lassign [worst_point $samples [centres_of $clusters]] distance x y number
set distance [expr {$distance / $dbu}]
puts [format "worst point: %.1f um from spare_%s, at (%.1f, %.1f) um, limit %.0f um (%d samples, 5 um apart along the row edges)" \
  $distance $number [expr {$x / $dbu}] [expr {$y / $dbu}] $reach_limit $sample_count]
if {$distance > $reach_limit} {
  lappend faults [format "the point (%.1f, %.1f) um of the standard-cell area is %.1f um from the nearest cluster (spare_%s)" \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $distance $number]
}

# drivers
# a trace back from a net passes through cells of one input and one output,
# and through clock gates from GCLK to CLK where clock is set
proc trace_back {net clock} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return "port [$term getName]"
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return "undriven net [plain [$net getName]]"
    }
    set inst [$driver getInst]
    set inputs [inputs_of $inst]
    if {$clock && [[$driver getMTerm] getName] eq "GCLK" && [$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1 && [llength [outputs_of $inst]] == 1 && [$inst findITerm SCD] eq "NULL"} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return "[pin_name $driver] ([[$inst getMaster] getName])"
    }
  }
  return "no source within 64 cells"
}

proc loads_of {net driver} {
  set loads {}
  foreach term [$net getITerms] {
    if {$term ne $driver} {
      lappend loads [list pin $term]
    }
  }
  foreach term [$net getBTerms] {
    lappend loads [list port $term]
  }
  return $loads
}

# the scan path from a spare flop's Q, through cells of one input and one
# output with a single load each, must end on one SCD pin or a scan_out port
proc scan_load {term} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return [list 0 "Q unconnected"]
    }
    set loads [loads_of $net $term]
    if {[llength $loads] != 1} {
      return [list 0 "[pin_name $term] drives [llength $loads] loads"]
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      return [list [string match scan_out* [$load getName]] "port [$load getName]"]
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD"} {
      return [list 1 [pin_name $load]]
    }
    set outputs [outputs_of $inst]
    if {[llength [inputs_of $inst]] != 1 || [llength $outputs] != 1} {
      return [list 0 "[pin_name $load] ([[$inst getMaster] getName])"]
    }
    set term [lindex $outputs 0]
  }
  return [list 0 "no scan input within 8 cells"]
}

# connections and placement status
set constants {sg13g2_tiehi sg13g2_tielo}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  set name [plain [$inst getName]]
  set flop [expr {[$inst findITerm SCD] ne "NULL"}]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "$name is [$inst getPlacementStatus], not FIRM"
  }
  foreach term [inputs_of $inst] {
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    if {$flop && $pin eq "CLK"} {
      set origin [trace_back $net 1]
      if {$origin ne "port clk"} {
        lappend faults "$name/CLK is not reached from clk (traced to $origin)"
      }
    } elseif {$flop && $pin eq "SCE"} {
      set origin [trace_back $net 0]
      if {$origin ne "port scan_en"} {
        lappend faults "$name/SCE is not on scan_en (traced to $origin)"
      }
    } elseif {$flop && $pin eq "SCD"} {
      set origin [trace_back $net 0]
      if {![regexp {^port scan_in\[} $origin] && ![regexp {/Q \(sg13g2_sdf} $origin]} {
        lappend faults "$name/SCD is not on a scan chain (traced to $origin)"
      }
    } else {
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
      }
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $constants} {
        lappend faults "$name/$pin is not on a tie net ([expr {$driver eq "" ? "no driver" : "driven by [pin_name $driver]"}])"
      }
    }
  }
  foreach term [outputs_of $inst] {
    set net [$term getNet]
    if {$flop && [[$term getMTerm] getName] eq "Q"} {
      lassign [scan_load $term] good where
      if {!$good} {
        lappend faults "$name/Q does not drive exactly one scan input ($where)"
      }
    } elseif {$net ne "NULL" && [llength [loads_of $net $term]]} {
      lappend faults "[pin_name $term] is not open, it drives [plain [$net getName]] (load pins: [llength [loads_of $net $term]])"
    }
  }
}

# verdict
puts ""
foreach fault $faults {
  puts "FAIL spare cells: $fault"
}
set summary [format "%d clusters, %d cells, %.2f%% of the standard-cell area, worst point %.1f um" \
  [dict size $clusters] [llength $spares] $share $distance]
if {[llength $faults]} {
  puts "FAIL spare cells: [llength $faults] faults; $summary"
  exit 1
}
puts "PASS spare cells: $summary"
