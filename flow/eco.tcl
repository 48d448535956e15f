set stage_input 5_2_drt
set corners {SS FF}
source [file join [file dirname [info script]] open.tcl]

# EXTRACTED TIMING OF THE ROUTE
# The ECO runs inside the route stage (flow/route_eco.tcl), in the router's own session. This
# stage reads the result back from a new extraction and passes the database on unchanged.
# Extraction drops the router's patches, so the database is written before it.
write_db $::env(RESULTS)/5_3_eco.odb
source [file join [file dirname [info script]] extract.tcl]
read_extracted $::env(RESULTS)/5_3_eco.spef
read_clocked_sdc
puts "ECO: after"
report_corners
report_check_types -max_slew -max_capacitance -violators
report_design_area
