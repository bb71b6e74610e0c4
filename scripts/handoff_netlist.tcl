# usage: DBF_LIBS=... DBF_ODB=... DBF_OUT=DIR openroad -exit -no_init scripts/handoff_netlist.tcl

foreach lib $::env(DBF_LIBS) {
  read_liberty $lib
}
read_db $::env(DBF_ODB)
set design [[ord::get_db_block] getName]

# fill, decap and antenna cells stay in the layout only
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]
        || [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
puts "left out: $physical"

write_verilog -remove_cells $physical $::env(DBF_OUT)/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(DBF_OUT)/${design}_pg.v
