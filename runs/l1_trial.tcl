# Study: every BUFx4 leaf buffer of clk set to BUFx5 on a tree-stage database, timing before and after
# (SS, placement parasitics, no legalization, no repair).
set stage_input $::env(STUDY_INPUT)
source flow/open.tcl
estimate_parasitics -placement
read_clocked_sdc
estimate_parasitics -placement
read_clocked_sdc
proc summary {label} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  report_clock_skew -digits 1
  report_checks -path_delay max -group_path_count 1 -format end -digits 1
}
summary before
set from [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set to [[ord::get_db] findMaster BUFx5_ASAP7_75t_SL]
set n 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_group_clk_* [$inst getName]] && [$inst getMaster] eq $from} {
    $inst swapMaster $to
    incr n
  }
}
puts "swapped $n leaf buffers BUFx4 to BUFx5"
estimate_parasitics -placement
summary after
report_checks -path_delay max -digits 1 -fields {cap slew} -format full_clock_expanded
