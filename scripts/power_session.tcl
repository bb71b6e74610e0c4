set window $::env(DBF_POWER_WINDOW)
set corner $::env(DBF_POWER_CORNER)

# Liberty of the corner
# Estimated wires take every corner, because the flow gives its wire models for
# the slow and fast corners and the typical one is derived from them. The
# corner's own Liberty is read first, because the timer takes leakage from the
# cells that the design was linked to.
set corners [list $corner]
set option {}
if {[info exists ::env(DBF_POWER_ESTIMATE)]} {
  set corners [list $corner {*}[lsearch -all -inline -exact -not {slow typ fast} $corner]]
  define_corners {*}$corners
}
foreach name $corners {
  set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $name]
  set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $name]
  if {[llength $corners] > 1} {
    set option [list -corner $name]
  }
  read_liberty {*}$option $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty {*}$option $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macros.lib
  }
}
read_db $::env(DBF_POWER_ODB)
read_sdc constraints/dbf_func.sdc

# The ratio check keeps the clock ideal, as its recorded figures were taken.
# Estimated clock nets get wires only from a propagated clock.
if {[info exists propagated_clock] || [info exists ::env(DBF_POWER_ESTIMATE)]} {
  set_propagated_clock [all_clocks]
}

# parasitics
if {[info exists ::env(DBF_POWER_ESTIMATE)]} {
  source [file join [file dirname [info script]] estimate_parasitics.tcl]
  estimate_flow_parasitics $::env(DBF_POWER_ESTIMATE)
  set scene [lindex [sta::find_scenes $corner] 0]
} else {
  read_spef [file join $::env(DBF_POWER_VIEWS) [[ord::get_db_block] getName]_$corner.spef]
  set scene [sta::cmd_scene]
}

read_vcd -scope power_harness/bench/dut $::env(DBF_POWER_VCD)

# Verilator leaves the constant outputs of tie cells out of the dump.
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_tiehi"] -filter "direction == output"] -activity 0 -duty 1
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_tielo"] -filter "direction == output"] -activity 0 -duty 0

# figures of the window: standard cells are every group but macros and pads,
# and a pin counts as annotated with activity from the dump or set above
proc report_window {} {
  set pins 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] in {vcd user}} {
      incr annotated
    }
  }

  set power [sta::design_power $::scene]
  set total [lindex $power 3]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  puts [format "WINDOW %s %s cell_mw %.4f total_mw %.4f macro_mw %.4f annotated %d of %d" $::window $::corner \
    [expr {($total - $macro - $pad) * 1e3}] [expr {$total * 1e3}] [expr {$macro * 1e3}] $annotated $pins]
}
