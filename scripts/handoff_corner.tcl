# usage: DBF_CORNER=slow|fast DBF_LIBS=... DBF_ODB=... DBF_SDC=... DBF_RULES=... DBF_OUT=DIR
#   openroad -exit -no_init scripts/handoff_corner.tcl
# one corner a session: with several corners loaded, the fast view takes the slow
# corner's clock-to-output times and hides hold misses at the top

set corner $::env(DBF_CORNER)
foreach lib $::env(DBF_LIBS) {
  read_liberty $lib
}
read_db $::env(DBF_ODB)

# parasitics
# the flow's extraction rules are nominal, so the slow corner takes 12% more
# capacitance and the fast corner 12% less, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(DBF_RULES)
set factor [dict get {slow 1.12 fast 0.88} $corner]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(DBF_OUT)/dbf_$corner.spef
read_spef $::env(DBF_OUT)/dbf_$corner.spef

# timing view of the functional mode
set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name dbf_$corner -cell_name dbf $::env(DBF_OUT)/dbf_$corner.lib
