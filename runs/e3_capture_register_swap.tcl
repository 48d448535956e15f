set stage_input 5_3_eco
set corners {SS FF}
source $::env(PROJECT_DIR)/flow/open.tcl
foreach corner $corners { read_spef -corner $corner $::env(RESULTS)/5_3_eco_routed.spef }
read_clocked_sdc
puts "start SS WNS [sta::worst_slack -max -scene SS] hold SS [sta::worst_slack -min -scene SS] FF [sta::worst_slack -min -scene FF]"
set swapped 0
for {set i 0} {$i < 80} {incr i} {
  if {[sta::worst_slack -max -scene SS] >= 0} break
  set pe [lindex [find_timing_paths -path_delay max -scenes SS -sort_by_slack -group_path_count 1] 0]
  set ep [get_property $pe endpoint]
  set cell [get_cells -of_objects $ep]
  set inst [sta::sta_to_db_inst $cell]
  set m [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $m -> base]} { puts "endpoint [get_full_name $ep] is $m: stop"; break }
  set before [sta::worst_slack -max -scene SS]
  replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
  set after [sta::worst_slack -max -scene SS]
  puts [format "end swap %s %s: WNS %.1f -> %.1f, hold SS %.1f FF %.1f" [get_full_name $ep] $m $before $after [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF]]
  incr swapped
}
puts "swapped $swapped; SS WNS [sta::worst_slack -max -scene SS]"
report_tns -digits 1
