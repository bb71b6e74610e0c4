set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers
remove_buffers

# scan replacement
# scan_replace crashes on this kit once the power grid exists, so it runs before
# the floorplan is even made. The enables go to scan_en at once.
scan_replace
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SCE]
  if {$enable_pin ne "NULL" && [$enable_pin getNet] eq "NULL"} {
    $enable_pin connect $scan_enable
  }
}

# cell and macro area
# every load of a tie cell gets a tie of its own later in this step, so the area
# counts those copies too
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set copies 1
  if {[string match sg13g2_tie* [$master getName]]} {
    set net [[$inst getFirstOutput] getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    set copies [expr {max($loads, 1)}]
  }
  set cell_area [expr {$cell_area + $copies * $area}]
}

# outline
# the outline was fixed at RTL freeze from the trial placement at 53% utilization,
# so a later netlist keeps it and only the utilization moves
set width $::env(DBF_DIE_WIDTH)
set height $::env(DBF_DIE_HEIGHT)
set margin $::env(DBF_CORE_MARGIN)
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
utl::report [format "outline: die %s x %s um, cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
