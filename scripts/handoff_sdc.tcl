set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES AT SS
define_corners SS
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner SS [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty -corner SS $platform_dir/lib/NLDM/$macro.lib
}

# CONSTRAINTS OF ONE MODE
# The mode's SDC takes its port budgets from this layout's clock arrival, so the written copy holds
# the resolved reference pins and does not source the arrival script. The SS run's SPEF serves.
read_db $::env(HANDOFF_ODB)
read_spef -corner SS $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_OUT)/$::env(HANDOFF_SDC_FILE)
puts "Handoff: $::env(HANDOFF_MODE) constraints at $::env(CLK_PERIOD_PS) ps written"
