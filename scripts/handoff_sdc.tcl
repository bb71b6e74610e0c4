# usage: DBF_MODE=func|shift DBF_LIBS=... DBF_ODB=... DBF_SDC=... DBF_OUT=DIR
#   openroad -exit -no_init scripts/handoff_sdc.tcl
# the mode's SDC read on the routed block, so that the port budgets name the
# reference register that the tree gives them

foreach lib $::env(DBF_LIBS) {
  read_liberty $lib
}
read_db $::env(DBF_ODB)
set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
write_sdc -no_timestamp $::env(DBF_OUT)/dbf_$::env(DBF_MODE).sdc
