set stage_input 2_5_tap
source [file join [file dirname [info script]] open.tcl]

# QUICK PLACEMENT
# A legal placement without timing, scan or repair, only so that the spec revision's CI run can
# measure its die on a database of its own. Nothing of the flow reads it.
global_placement -density 0.60
detailed_placement
check_placement -verbose

write_db $::env(RESULTS)/ci_place.odb
