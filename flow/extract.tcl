# EXTRACTION
# The kit's rules hold one process corner, which serves both timing corners. Each corner reads
# the SPEF on its own, since a single read leaves the fast corner's hold a few picoseconds off.
define_process_corner -ext_model_index 0 X

proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
