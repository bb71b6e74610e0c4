# usage: DBF_ODB=build/NAME/placed.odb openroad -exit -no_init scripts/check_floorplan.tcl

read_db $::env(DBF_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc microns {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# flow settings
# a design's own file is read after config.mk and overrides its defaults
set settings {}
set files [list config.mk $design.mk]
foreach file $files {
  set config [open [file join [file dirname [info script]] .. flow $file]]
  while {[gets $config line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

# targets
# the utilization tolerance covers the dead logic that the floorplan step removes,
# and the netlist changes since the outline was fixed
set utilization_target 0.53
set utilization_tolerance 0.01
set chains_target 8
set halo [setting DBF_MACRO_HALO]

# outlines as fixed at RTL freeze, with the window of the locked limits
switch -- $design {
  dbf {
    set width_target 1720.74
    set height_target 1147.16
    set pair_channel 80.0
    set aspect_rule {abs($aspect - 1.5) < 0.001}
    set area_rule {$die_area <= 1974000.0}
    set area_text "at most 1974000"
  }
  dbf8 {
    set width_target 1872.0
    set height_target 1248.0
    set pair_channel 90.0
    set aspect_rule {$aspect >= 1.45 && $aspect <= 1.55}
    set area_rule {abs($die_area - 2336256.0) <= 0.01 * 2336256.0}
    set area_text "within 1% of 2336256"
  }
  default {
    puts "FAIL  no floorplan targets for the design $design"
    exit 1
  }
}

judge {[setting DBF_DIE_WIDTH] == $width_target && [setting DBF_DIE_HEIGHT] == $height_target} \
  "flow outline setting [setting DBF_DIE_WIDTH] x [setting DBF_DIE_HEIGHT] um"
judge {[setting DBF_SCAN_CHAINS] == $chains_target} "flow scan chain setting [setting DBF_SCAN_CHAINS]"
judge {[setting MAX_ROUTING_LAYER] eq "Metal5"} "top signal layer setting [setting MAX_ROUTING_LAYER]"
judge {[setting MIN_ROUTING_LAYER] in {Metal1 Metal2}} "bottom signal layer setting [setting MIN_ROUTING_LAYER]"
judge {$halo ne "" && $halo > 0} "macro keep-out setting $halo um"

# outline
lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set aspect [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
judge $aspect_rule [format "die %.2f x %.2f um, aspect ratio %.4f" $die_width $die_height $aspect]
judge {abs($die_width - $width_target) < 0.005 && abs($die_height - $height_target) < 0.005} \
  [format "die outline as fixed at RTL freeze, %.2f x %.2f um" $width_target $height_target]
judge $area_rule [format "die area %.0f um2, %s" $die_area $area_text]

# cells and macros
set placed 0
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
    }
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
# tie cells are placed in the floorplan step already
set placed [expr {$placed > [llength $cells] / 2}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {!$placed} {
  judge {abs($utilization - $utilization_target) <= $utilization_tolerance} [format \
    "utilization at floorplan %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target 53 +- 1%%" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
} elseif {!$routed} {
  puts [format "INFO  utilization after placement %.1f%%" [expr {100 * $utilization}]]
} else {
  puts [format "INFO  utilization after routing %.1f%% without fill and decap cells (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * ($cell_area - $fill_area + $macro_area) / $core_area}] [expr {$cell_area - $fill_area}] $macro_area $core_area]
}

proc pin_side {inst} {
  lassign [microns [$inst getBBox]] left bottom right top
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [microns [$term getBBox]] pin_left pin_bottom pin_right pin_top
    lappend xs [expr {($pin_left + $pin_right) / 2}]
    lappend ys [expr {($pin_bottom + $pin_top) / 2}]
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  set distances [list [expr {$top - $y}] north [expr {$y - $bottom}] south [expr {$right - $x}] east [expr {$x - $left}] west]
  return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}

proc macros_of {master} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lassign [microns [$inst getBBox]] left bottom
      lappend found [list $bottom $inst]
    }
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

# corner-turn column
set banks [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
judge {[llength $banks] == 4} "four corner-turn banks"
set column_top $core_bottom
set column_right $core_left
foreach inst $banks index {0 1 2 3} facing {north south north south} {
  lassign [microns [$inst getBBox]] left bottom right top
  set column_top [expr {max($column_top, $top)}]
  set column_right [expr {max($column_right, $right)}]
  judge {[pin_side $inst] eq $facing && abs($left - $core_left) < 0.5} \
    "CT$index [$inst getName] [$inst getOrient] at the west edge, pins facing [pin_side $inst], wanted $facing"
}
foreach pair {0 1} {
  set lower [lindex $banks [expr {2 * $pair}]]
  set upper [lindex $banks [expr {2 * $pair + 1}]]
  set channel [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / $dbu}]
  judge {abs($channel - $pair_channel) < 0.5} [format "pair %d channel %.2f um, wanted %.0f" $pair $channel $pair_channel]
}
judge {[lindex [microns [[lindex $banks 0] getBBox]] 1] - $core_bottom < 0.5} "CT0 at the bottom of the column"

# steering store
set coefficient [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
judge {[llength $coefficient] == 2} "two coefficient macros"
foreach inst $coefficient {
  lassign [microns [$inst getBBox]] left bottom right top
  judge {[pin_side $inst] eq "south" && abs($top - $core_top) < 0.5} \
    "[$inst getName] [$inst getOrient] at the north edge, pins facing [pin_side $inst]"
}

# output FIFO
set fifo [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
judge {[llength $fifo] == 1} "one output FIFO macro"
lassign [microns [[lindex $fifo 0] getBBox]] fifo_left fifo_bottom fifo_right fifo_top
judge {[pin_side [lindex $fifo 0]] eq "north" && abs($fifo_bottom - $core_bottom) < 0.5 \
  && ($fifo_left + $fifo_right) / 2 > ($core_left + $core_right) / 2} \
  "[[lindex $fifo 0] getName] [[lindex $fifo 0] getOrient] at the south edge in the east half, pins facing [pin_side [lindex $fifo 0]]"

# keep-outs
set intruders 0
foreach row [$block getRows] {
  lassign [microns [$row getBBox]] left bottom right top
  foreach inst $macros {
    lassign [microns [$inst getBBox]] macro_left macro_bottom macro_right macro_top
    if {$left < $macro_right + $halo - 0.01 && $right > $macro_left - $halo + 0.01 \
      && $bottom < $macro_top + $halo - 0.01 && $top > $macro_bottom - $halo + 0.01} {
      incr intruders
    }
  }
}
judge {$intruders == 0} "no row within $halo um of a macro ($intruders found)"
if {$placed} {
  set intruders 0
  foreach inst $cells {
    lassign [microns [$inst getBBox]] left bottom right top
    foreach macro $macros {
      lassign [microns [$macro getBBox]] macro_left macro_bottom macro_right macro_top
      if {$left < $macro_right + $halo - 0.01 && $right > $macro_left - $halo + 0.01 \
        && $bottom < $macro_top + $halo - 0.01 && $top > $macro_bottom - $halo + 0.01} {
        incr intruders
      }
    }
  }
  judge {$intruders == 0} "no cell within $halo um of a macro ($intruders found)"
}

# pins by side
set misplaced {}
set pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set box [$term getBBox]
  lassign [microns $box] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set layers {}
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {[string match s_axis_* $name]} {
    set ok [expr {$left - $die_left < 0.01 && $y > $column_top && $layers eq "Metal3"}]
  } elseif {[string match m_axis_* $name]} {
    set ok [expr {$die_right - $right < 0.01 && $y > $fifo_top && $layers eq "Metal3"}]
  } else {
    set ok [expr {$bottom - $die_bottom < 0.01 && $x > $column_right && $x < $fifo_left && $layers eq "Metal2"}]
  }
  if {!$ok} {
    lappend misplaced [format "%s (%.1f, %.1f) %s" $name $x $y $layers]
  }
}
judge {[llength $misplaced] == 0} "$pins signal pins by side: s_axis west above the column, m_axis east above the FIFO, the rest south between [lrange $misplaced 0 4]"

# layers
set high_signal {}
set top_metal2 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr top_metal2
      }
      if {[$term getSigType] ni {POWER GROUND} && [[$shape getTechLayer] getRoutingLevel] > 5} {
        lappend high_signal [$term getName]
      }
    }
  }
}
judge {$top_metal2 == 0} "nothing on TopMetal2 ($top_metal2 shapes)"
judge {[llength $high_signal] == 0} "signal pins on Metal1 to Metal5 [lrange $high_signal 0 4]"
foreach supply {VDD VSS} {
  set term [$block findBTerm $supply]
  set layers {}
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  judge {[llength $layers] > 0 && [lsort -unique $layers] eq "TopMetal1"} "$supply pins on TopMetal1 ([llength $layers] shapes)"
}

# scan chains
# a chain is followed through the buffers that placement added and the delay
# cells of hold repair in a later database
proc successors {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[[$term getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend found {*}[successors [[$inst getFirstOutput] getNet]]
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend found [$port getName]
    }
  }
  return $found
}

if {$placed} {
  set chained {}
  set complete 0
  for {set chain 0} {$chain < $chains_target} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL"} {
      set next [successors $net]
      if {[llength $next] != 1} {
        set end "a fork or an end at [$net getName]"
        break
      }
      set next [lindex $next 0]
      if {[string match scan_out* $next]} {
        set end $next
        break
      }
      incr length
      set last [$next getName]
      dict incr chained $last
      set net [[$next findITerm Q] getNet]
    }
    set ok [expr {$end eq "scan_out\[$chain\]"}]
    if {$ok} {
      incr complete
    }
    judge {$ok && ![string match *reset_sync*stages?0?* $last]} "chain $chain: $length flops from scan_in\[$chain\] to $end, last $last"
  }
  set flops 0
  foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr flops
    }
  }
  set twice [llength [lmap {name count} $chained {expr {$count > 1 ? $name : [continue]}}]]
  judge {$complete == $chains_target && [dict size $chained] == $flops && $twice == 0} \
    "$complete chains of $chains_target hold [dict size $chained] of $flops scan flops, $twice twice"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
