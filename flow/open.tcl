# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# DESIGN
read_db $::env(RESULTS)/$stage_input.odb
read_sdc $::env(PROJECT_DIR)/constraints/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7; M8 and M9 carry only the top power grid.
# The synthesized database has no tracks yet, so the floorplan sets these after making them.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}
if {[llength [$block getTrackGrids]]} {
  set_layers
}
