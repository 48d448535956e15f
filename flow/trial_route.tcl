set stage_input 3_4_dpl
source [file join [file dirname [info script]] open.tcl]

# TRIAL GLOBAL ROUTE
# A congestion estimate of the placed design before the clock tree, written to the reports only.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS)/trial_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
