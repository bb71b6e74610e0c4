set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# the kit's SRAMs have all signal pins on the bottom edge, so R0 faces them south
# and MX north

# corner-turn column
# the banks of a pair face each other across the pair channel, and the two pairs
# stand back to back
set corner_turn [macros_of $block RM_IHPSG13_1P_256x48_c2_bm_bist]
if {[llength $corner_turn] != 4} {
  utl::error FLW 901 "expected four corner-turn banks, found: $corner_turn"
}
lassign [macro_size $block [lindex $corner_turn 0]] bank_width bank_height
set channel $::env(DBF_PAIR_CHANNEL)
set bank_y [list $core_bottom \
  [expr {$core_bottom + $bank_height + $channel}] \
  [expr {$core_bottom + 2 * $bank_height + $channel}] \
  [expr {$core_bottom + 3 * $bank_height + 2 * $channel}]]
foreach name $corner_turn y $bank_y orient {MX R0 MX R0} {
  place_macro -macro_name $name -location [list $core_left $y] -orientation $orient -exact
}

# steering store
set coefficient [macros_of $block RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $coefficient] != 2} {
  utl::error FLW 902 "expected two coefficient macros, found: $coefficient"
}
lassign [macro_size $block [lindex $coefficient 0]] coef_width coef_height
set gap [expr {($core_right - $core_left - 2 * $coef_width) / 3}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
foreach name $coefficient index {0 1} {
  set x [expr {$core_left + $site * round(($gap + $index * ($coef_width + $gap)) / $site)}]
  place_macro -macro_name $name -location [list $x [expr {$core_top - $coef_height}]] -orientation R0 -exact
}

# output FIFO
set fifo [macros_of $block RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $fifo] != 1} {
  utl::error FLW 903 "expected one output FIFO macro, found: $fifo"
}
lassign [macro_size $block $fifo] fifo_width fifo_height
place_macro -macro_name $fifo -location [list [expr {$core_right - $fifo_width}] $core_bottom] -orientation MX -exact

# keep-outs
cut_rows -halo_width_x $::env(DBF_MACRO_HALO) -halo_width_y $::env(DBF_MACRO_HALO)
