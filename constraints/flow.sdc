# The flow times functional mode with scan_en free, so the scan paths get hold repair.
set ::flow_scan_en_free 1
# ORFS reads a copy of this file from its results folder, so the project folder comes from the environment.
if {[info exists ::env(PROJECT_DIR)]} {
  source $::env(PROJECT_DIR)/constraints/func.sdc
} else {
  source [file join [file dirname [info script]] func.sdc]
}

# SCAN ENABLE
# scan_en changes only between shift and capture, with the tester clock slow. It is given the
# whole core cycle so that its fanout tree is buffered, and it needs no hold repair.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]   ;# static while the clocks run
