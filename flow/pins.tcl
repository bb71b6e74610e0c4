set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports_like {block patterns} {
  set found {}
  foreach term [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend found [$term getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

proc macro_outline {block master} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

proc spread_pins {block names edge from to layer} {
  set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.2 1.0} -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# spans beside the macros
set column_top 0
set column_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    set box [$inst getBBox]
    set column_top [expr {max($column_top, [$box yMax] / double($dbu))}]
    set column_right [expr {max($column_right, [$box xMax] / double($dbu))}]
  }
}
lassign [macro_outline $block RM_IHPSG13_1P_64x64_c2_bm_bist] fifo_left fifo_bottom fifo_right fifo_top
set clearance $::env(DBF_MACRO_HALO)

# input stream
# Metal3 is the kit's horizontal layer and Metal2 its vertical one
set pitch 6.0
set stream_in [ports_like $block {s_axis_*}]
set from [expr {$column_top + $clearance}]
spread_pins $block $stream_in west $from [expr {$from + $pitch * [llength $stream_in]}] Metal3

# output stream
set stream_out [ports_like $block {m_axis_*}]
set from [expr {$fifo_top + $clearance}]
spread_pins $block $stream_out east $from [expr {$from + $pitch * [llength $stream_out]}] Metal3

# clock, reset and test
set south [concat clk rst_n [ports_like $block {scan_en test_mode scan_in* scan_out*}]]
spread_pins $block $south south [expr {$column_right + $clearance}] [expr {$fifo_left - $clearance}] Metal2
