set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc outline_of {block master} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

proc add_region {block name box patterns} {
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 921 "placement region $name: no instance matches $patterns"
  }
  utl::report [format "placement region %s: %d cells in %.0f x %.0f um at (%.0f, %.0f)" $name $members \
    [expr {($right - $left) / double([$block getDbUnitsPerMicron])}] [expr {($top - $bottom) / double([$block getDbUnitsPerMicron])}] \
    [expr {$left / double([$block getDbUnitsPerMicron])}] [expr {$bottom / double([$block getDbUnitsPerMicron])}]]
}

set banks [outline_of $block RM_IHPSG13_1P_256x48_c2_bm_bist]
set coefficient [outline_of $block RM_IHPSG13_1P_256x64_c2_bm_bist]
set halo [expr {round($::env(DBF_MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set column_right [expr {[lindex $banks 0 2] + $halo}]
set column_top 0
foreach bank $banks {
  set column_top [expr {max($column_top, [lindex $bank 3] + $halo)}]
}
set band_top [expr {[lindex $coefficient 0 1] - $halo}]
set split [expr {([lindex $coefficient 0 2] + [lindex $coefficient 1 0]) / 2}]

# lane groups
# instance names hold escaped brackets (lanes\[0\].beam_lane). Each group of
# four lanes reads one coefficient macro only, so it is placed in the band under
# that macro with the macro's read data registers, which would otherwise follow
# their clock gate towards the stall logic. The west end of the band is left to
# the input and configuration logic beside the input pins.
set west_lanes [list [expr {[lindex $coefficient 0 0] + round($::env(DBF8_INPUT_STRIP) * $dbu)}] $column_top $split $band_top]
set east_lanes [list $split $column_top [$core xMax] $band_top]
add_region $block west_lanes $west_lanes [list {beamformer/lanes\\\[[0-3]\\\]*} {beamformer/steering/coef\\\[0\\\]*}]
add_region $block east_lanes $east_lanes [list {beamformer/lanes\\\[[4-7]\\\]*} {beamformer/steering/coef\\\[1\\\]*}]

# calibration
# the multiply sits south-east of the pair channels' mouths, between the CORDIC
# and the two lane groups, so that the broadcast sample reaches both groups from
# the middle of the die
set left [expr {$column_right + round($::env(DBF8_CORDIC_WIDTH) * $dbu)}]
set calibration [list $left [expr {$column_top - round($::env(DBF8_CALIBRATION_HEIGHT) * $dbu)}] \
  [expr {$left + round($::env(DBF8_CALIBRATION_WIDTH) * $dbu)}] $column_top]
add_region $block calibration $calibration [list {beamformer/calibrate/*}]
