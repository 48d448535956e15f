set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES OF ONE CORNER
# With several corners loaded, the fast view gets the slow clock-to-output, so each corner is
# written by an OpenROAD run of its own. The macros have a typical view only, which serves every corner.
define_corners $corner
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}

# DESIGN
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "Handoff: FAIL $::env(HANDOFF_ODB) is not routed"
  exit 1
}

# PARASITICS
# The kit's extraction rules hold one process corner, so every corner's SPEF has the same RC.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/dir_slice_$corner.spef
read_spef -corner $corner $out/dir_slice_$corner.spef

# TIMING MODEL
# The model's SDC leaves out set_driving_cell, which write_timing_model would count into every
# input arc on top of the driver that the chip's own timing applies.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set library dir_slice_[string tolower $corner]
write_timing_model -scene $corner -library_name $library -cell_name dir_slice $out/dir_slice_$corner.lib
puts "Handoff: $corner views written"
