set window $::env(DBF_POWER_WINDOW)
set corner $::env(DBF_POWER_CORNER)

# the corner's Liberty and parasitics
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macros.lib
}
read_db $::env(DBF_POWER_ODB)
read_sdc constraints/dbf_func.sdc
read_spef $::env(DBF_POWER_SPEF)

read_vcd -scope power_harness/bench/dut $::env(DBF_POWER_VCD)

# Verilator leaves the constant outputs of tie cells out of the dump.
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_tiehi"] -filter "direction == output"] -activity 0 -duty 1
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_tielo"] -filter "direction == output"] -activity 0 -duty 0

report_power

# pins with activity from the dump or set above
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

# standard cells: every group but macros and pads
set power [sta::design_power [sta::cmd_scene]]
set total [lindex $power 3]
set macro [lindex $power 19]
set pad [lindex $power 23]
puts [format "WINDOW %s %s cell_mw %.4f total_mw %.4f macro_mw %.4f annotated %d of %d" $window $corner \
  [expr {($total - $macro - $pad) * 1e3}] [expr {$total * 1e3}] [expr {$macro * 1e3}] $annotated $pins]
