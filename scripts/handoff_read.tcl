set out $::env(HANDOFF_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# VIEWS AS THE CHIP READS THEM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $out/dir_slice.lef
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $out/dir_slice_$corner.lib
}

set master [[ord::get_db] findMaster dir_slice]
if {$master eq "NULL"} {
  puts "Handoff: FAIL the abstract holds no dir_slice"
  exit 1
}
puts "Handoff: abstract [llength [$master getMTerms]] pins, Liberty [llength [get_lib_cells */dir_slice]] cells read"
