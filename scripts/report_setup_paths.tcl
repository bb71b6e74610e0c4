# usage: DBF_ODB=... DBF_SDC=... DBF_SLOW_LIBS=... DBF_FAST_LIBS=... DBF_SIGNOFF=... DBF_JSON=...
#   [DBF_SPEF=... | DBF_PARASITICS=... DBF_ESTIMATE=placement] [DBF_CLOCK_TREE=1]
#   openroad -exit -no_init scripts/report_setup_paths.tcl
# DBF_SIGNOFF is sign-off's timing folder of one mode at the slow corner, whose
# ten worst setup endpoints are timed here and written to DBF_JSON

define_corners slow fast
foreach lib $::env(DBF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(DBF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DBF_ODB)

# parasitics
if {[info exists ::env(DBF_SPEF)]} {
  read_spef -corner slow $::env(DBF_SPEF)
} else {
  source $::env(DBF_PARASITICS)
  estimate_parasitics -$::env(DBF_ESTIMATE)
}

# constraints as the flow reads them at this stage
set ::env(DBF_SCAN_FREE) 1
if {[info exists ::env(DBF_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(DBF_SDC)
if {[info exists ::env(DBF_CLOCK_TREE)]} {
  set_propagated_clock [all_clocks]
}
if {![info exists ::env(DBF_SPEF)]} {
  estimate_parasitics -$::env(DBF_ESTIMATE)
}

# sign-off's worst setup endpoints
set signoff {}
set file [open [file join $::env(DBF_SIGNOFF) sta.tsv]]
while {[gets $file line] >= 0} {
  lassign [split $line \t] kind delay role port slack pin from
  if {$kind eq "slack" && $delay eq "max" && $role eq "setup" && ![dict exists $signoff $pin]} {
    dict set signoff $pin $slack
  }
}
close $file
set worst [lrange [lsort -real -stride 2 -index 1 $signoff] 0 19]
if {[llength $worst] != 20} {
  utl::error FLW 940 "fewer than ten setup endpoints in $::env(DBF_SIGNOFF)/sta.tsv"
}

# or the endpoints of a list, one pin a line, to compare two blocks
if {[info exists ::env(DBF_ENDPOINTS)]} {
  set file [open $::env(DBF_ENDPOINTS)]
  set worst {}
  foreach pin [split [string trim [read $file]] "\n"] {
    lappend worst $pin [expr {[dict exists $signoff $pin] ? [dict get $signoff $pin] : "null"}]
  }
  close $file
}

# the worst path to each, as the timer reports it
set propagated [expr {[info exists ::env(DBF_CLOCK_TREE)] ? "true" : "false"}]
set output [open $::env(DBF_JSON) w]
puts $output "\["
set separator ""
foreach {pin slack} $worst {
  set found [get_pins -quiet $pin]
  if {![llength $found]} {
    utl::error FLW 941 "$pin not found in $::env(DBF_ODB)"
  }
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -to $found -format json
  set report [sta::redirect_string_end]
  if {![regexp {"slack": ([-0-9.e+]+)} $report]} {
    utl::error FLW 942 "no setup path to $pin"
  }
  puts $output "$separator{\"signoff_slack\": $slack, \"propagated\": $propagated, \"report\": $report}"
  set separator ","
}
puts $output "\]"
close $output
