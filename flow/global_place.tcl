set stage_input 2_6_scan_swap
source [file join [file dirname [info script]] open.tcl]

# GLOBAL PLACEMENT
global_placement -density 0.60 -timing_driven
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1

global_connect
write_db $::env(RESULTS)/3_1_gpl.odb
