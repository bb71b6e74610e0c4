# usage: DBF_ODB=... DBF_SPEF=... DBF_LIBS=... DBF_OUT=DIR openroad -exit -no_init scripts/own/steering_reset.tcl
# Writes the netlist (netlist.v) and the slow corner's SDF (slow.sdf) of a routed database
# for the timing simulation of scripts/own/steering_reset.sh.

foreach lib $::env(DBF_LIBS) {
  read_liberty $lib
}
read_db $::env(DBF_ODB)
# a placed database has no SPEF: its wires are then estimated from the placement with the
# platform's layer figures
if {$::env(DBF_SPEF) eq "none"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  read_spef $::env(DBF_SPEF)
}

# the SDC gives the port drivers and loads; scan_en and test_mode stay free, so that case
# analysis disables no arc, and the delays are written without the OCV derates
set ::env(DBF_SCAN_FREE) 1
read_sdc constraints/dbf_func.sdc
unset_timing_derate
if {$::env(DBF_SPEF) eq "none"} {
  estimate_parasitics -placement
}

# the flops' clear arcs are off by default and would be written without a delay
set sta_preset_clear_arcs_enabled 1

# physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
        || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr count
  }
}
puts "physical cells left out: $count of [llength [[ord::get_db_block] getInsts]]"

# Icarus splits an SDF port path at every dot, escaped or not, so the dots of generate
# blocks in instance names become underscores in both the netlist and the SDF
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string first . $name] >= 0} {
    if {![$inst rename [string map {. _} $name]]} {
      puts "FAIL steering reset: cannot rename $name"
      exit 1
    }
    incr renamed
  }
}
puts "instances renamed: $renamed"

# the SDF still names the pins of the antenna diodes that the netlist leaves out
set file [open $::env(DBF_OUT)/physical.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical && [llength [$inst getITerms]] > 0} {
    puts $file [$inst getName]
  }
}
close $file
write_verilog -remove_cells $physical $::env(DBF_OUT)/netlist.v
write_sdf -divider . -digits 4 -no_timestamp -no_version $::env(DBF_OUT)/slow.sdf
puts "sdf written"
