# usage: DBF_ODB=... DBF_SDC=... DBF_SLOW_LIBS=... DBF_FAST_LIBS=... [DBF_SPEF_SLOW=... DBF_SPEF_FAST=...]
#   openroad -exit -no_init scripts/report_clock.tcl

source [file join [file dirname [info script]] .. flow clock_lead.tcl]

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
set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
set width [tcl::mathfunc::max 40 {*}[lmap macro $macros {string length $macro}]]
set failures 0

proc worst_slack {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format end -digits 3
  set text [sta::redirect_string_end]
  set slacks [lmap {line slack} [regexp -all -inline -line {^\S+.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {set slack}]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
}

# macro clock lead
# the specification asks 0.8 ns at the slow corner and 0.4 ns at the fast one;
# DBF_LEAD_FAST sets another bound at the fast corner (0.45 ns for dbf8)
set wanted [list slow 0.8 fast [expr {[info exists ::env(DBF_LEAD_FAST)] ? $::env(DBF_LEAD_FAST) : 0.4}]]
puts [format "%-*s %6s %9s %9s %7s %5s" $width macro corner "A_CLK ns" "first ns" "lead ns" regs]
dict for {macro corners} [macro_leads $macros {slow fast}] {
  foreach corner {slow fast} {
    lassign [dict get $corners $corner] macro_time earliest lead count
    set verdict [expr {$lead >= [dict get $wanted $corner] ? "" : " FAIL"}]
    if {$verdict ne ""} {
      incr failures
    }
    puts [format "%-*s %6s %9.3f %9.3f %7.3f %5d%s" $width $macro $corner $macro_time $earliest $lead $count $verdict]
  }
}

# hold at the macro pins
puts ""
puts [format "%-*s %14s %14s" $width macro "hold slow ns" "hold fast ns"]
foreach macro $macros {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "A_CLK"} {
      lappend pins $pin
    }
  }
  set line [format "%-*s" $width $macro]
  foreach corner {slow fast} {
    append line [format " %14s" [worst_slack -path_delay min -scenes $corner -to $pins]]
  }
  puts $line
}

# registers on port paths
# their spread about the mean arrival is what the port budgets see; scan_en,
# test_mode and rst_n reach every register and are left out
set clock_pins {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {scan_en test_mode rst_n}} {
    continue
  }
  lappend clock_pins {*}[registers_on [get_nets -quiet [get_full_name $port]] loads]
}
foreach port [all_outputs] {
  lappend clock_pins {*}[registers_on [get_nets -quiet [get_full_name $port]] driver]
}
set clock_pins [lsort -unique $clock_pins]
puts ""
foreach corner {slow fast} {
  set times [lmap pin $clock_pins {clock_arrival $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [expr {max([tcl::mathfunc::max {*}$times] - $mean, $mean - [tcl::mathfunc::min {*}$times])}]
  puts [format "port registers at %s: %d, mean arrival %.3f ns, furthest %.3f ns from it" $corner [llength $times] $mean $spread]
}

# clock gates and their branches
# a gate near the root of its branch carries a small share of the registers' latency
puts ""
set register_pins [all_registers -clock_pins]
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
foreach corner {slow fast} {
  set times [lmap pin $register_pins {clock_arrival $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set shares [lsort -real [lmap gate $gates {expr {[clock_arrival [get_pins [get_full_name $gate]/CLK] $corner] / $mean}}]]
  puts [format "clock gates at %s: %d, arrival at the gate over the mean register arrival (%.3f ns) from %.2f to %.2f, median %.2f" \
    $corner [llength $shares] $mean [lindex $shares 0] [lindex $shares end] [lindex $shares [expr {[llength $shares] / 2}]]]
}

report_clock_skew
if {$failures} {
  puts "report_clock: $failures macro leads short"
  exit 1
}
puts "report_clock: every macro lead met"
