# usage: DBF_ODB=... DBF_OUT=DIR openroad -exit -no_init scripts/handoff_layout.tcl

read_db $::env(DBF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(DBF_OUT)/dbf.lef
