# usage: DBF_ODB=... DBF_SDC=... DBF_SLOW_LIBS=... DBF_FAST_LIBS=... [DBF_SPEF_SLOW=... DBF_SPEF_FAST=...]
#   [DBF_CLOCK_TREE=1] openroad -exit -no_init scripts/report_paths.tcl

define_corners slow fast
foreach lib $::env(DBF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(DBF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DBF_ODB)
if {[info exists ::env(DBF_SPEF_SLOW)]} {
  read_spef -corner slow $::env(DBF_SPEF_SLOW)
  read_spef -corner fast $::env(DBF_SPEF_FAST)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
if {[info exists ::env(DBF_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(DBF_SDC)

# instances of dbf, which dbf8 holds as beamformer
# An empty selection would let report_checks report every path under the
# group's name, so a pattern that matches nothing stops the report.
set prefix [dict get {dbf "" dbf8 beamformer/} [[ord::get_db_block] getName]]

proc cells {pattern} {
  set found [get_cells -quiet -hierarchical $::prefix$pattern]
  if {![llength $found]} {
    utl::error FLW 960 "no cell matches $::prefix$pattern"
  }
  return $found
}

# path groups of the architecture
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set read_enables [get_pins -of_objects $macros -filter "lib_pin_name == A_REN || lib_pin_name == A_MEN"]
if {[llength $macros] != 7 || [llength $read_enables] != 14} {
  utl::error FLW 961 "[llength $macros] macros with [llength $read_enables] read enables, expected 7 with 14"
}
set lanes [cells lanes*]
set groups [list \
  "stall into the macro read enables" [list -to $read_enables] \
  "macro read data" [list -from $macros] \
  "macro address, enables and write data" [list -to $macro_inputs] \
  "broadcast sample to the lanes" [list -from [cells calibrate/broadcast_*] -to $lanes] \
  "coefficient buses to the lanes" [list -from [cells steering/*] -to $lanes] \
  "lane accumulator" [list -to [cells *beam_lane/sum_*]] \
  "lane results into the output stage" [list -from [cells *beam_lane/sum_*] -to [cells output_stage/*]] \
  "input ports" [list -from [all_inputs -no_clocks]] \
  "output ports" [list -to [all_outputs]] \
]

# worst slack of a selection, from the end report
proc worst_slack {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format end -digits 3
  set text [sta::redirect_string_end]
  set slacks [lmap {line slack} [regexp -all -inline -line {^\S+.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {set slack}]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
}

puts [format "%-40s %10s %10s %10s %10s" group "setup slow" "setup fast" "hold slow" "hold fast"]
foreach {name selection} $groups {
  set line [format "%-40s" $name]
  foreach delay {max min} {
    foreach corner {slow fast} {
      append line [format " %10s" [worst_slack -path_delay $delay -scenes $corner {*}$selection]]
    }
  }
  puts $line
}
foreach {name selection} $groups {
  puts "\n$name"
  report_checks -path_delay max -scenes slow {*}$selection -format end
}

puts ""
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
