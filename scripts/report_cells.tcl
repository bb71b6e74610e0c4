# usage: DBF_ODB=build/dbf8/eco.odb openroad -exit -no_init scripts/report_cells.tcl
# placed cells by kind, with their area; fill and taps are counted apart

read_db $::env(DBF_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# clock network buffers drive a net of signal type CLOCK
proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    RM_IHPSG13_* { return "SRAM macros" }
    sg13g2_fill_* - sg13g2_decap_* { return "fill" }
    sg13g2_antennanp { return "antenna diodes" }
    sg13g2_tie* { return "ties" }
    sg13g2_slgcp_* - sg13g2_lgcp_* { return "clock gates" }
    sg13g2_sdf* - sg13g2_df* { return "flops" }
    sg13g2_dlygate* { return "hold cells" }
    sg13g2_buf_* {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        return "clock buffers"
      }
      if {[string match hold* [$inst getName]]} {
        return "hold cells"
      }
      return "buffers"
    }
  }
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAP_* [$inst getName]]} {
    return "taps"
  }
  return "logic"
}

set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of $inst]
  dict incr counts $kind
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set total_count 0
set total_area 0.0
puts [format "%-16s %8s %12s" kind cells "area (um2)"]
foreach kind {logic flops "clock gates" "clock buffers" buffers "hold cells" ties "antenna diodes" taps fill "SRAM macros"} {
  if {![dict exists $counts $kind]} {
    continue
  }
  puts [format "%-16s %8d %12.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ni {fill "SRAM macros" taps}} {
    incr total_count [dict get $counts $kind]
    set total_area [expr {$total_area + [dict get $areas $kind]}]
  }
}
puts [format "%-16s %8d %12.0f" "cells, no fill" $total_count $total_area]
