# hold on scan paths apart from functional ones, after the repair at global routing
source [file join [file dirname [info script]] scan_hold.tcl]
global_route -start_incremental
set moved [dbf_scan_inputs_ahead]
detailed_placement
global_route -end_incremental
if {$moved > 0} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}
