# EXTRACTION OF A SAVED DATABASE
# Run as a process of its own by the route stage's ECO, since extraction drops the router's
# patches from the database that it runs on, and the ECO goes on routing that database.
# Reads ODB and writes SPEF, both named in the environment.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_db $::env(EXTRACT_ODB)
source [file join [file dirname [info script]] extract.tcl]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
