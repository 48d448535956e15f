set stage_input 3_2_scan_stitch
source [file join [file dirname [info script]] open.tcl]

# PORT BUFFERS
# Every switching port gets its own buffer, so that the outside load and driver never reach a register.
buffer_ports -inputs -outputs

# SCAN ENABLE TREE
source [file join [file dirname [info script]] scan_enable.tcl]
build_scan_enable_tree
global_connect
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin 0 -max_utilization 70
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1

global_connect
write_db $::env(RESULTS)/3_3_repair.odb
