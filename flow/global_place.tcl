set stage_input 2_6_scan_swap
source [file join [file dirname [info script]] open.tcl]

# SYNTHESIS BUFFERS
# The synthesized buffer trees go first. Each timing-driven iteration rebuffers every net, and
# with some 6,900 placement-blind buffers still in, the first of them took 8 of the 12 minutes.
# A buffer on a port net stays, since taking it out would join two ports on one net (the tied
# scan_out and mem_cmd_spare, for one).
set buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set on_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
      set on_port 1
    }
  }
  if {!$on_port} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

# GLOBAL PLACEMENT
# The target density is 0.52. The spec revision adds its logic beside the pending table, the
# memory command arbiter and the fill bypass in the same outline, and the design report holds the
# base's density there to 60% (90th percentile of 10 um bins). The densest bins gain 6 to 7 points
# over the target from the timing repair, the clock tree and hold repair: at 0.60 the table came
# to 62.3% (run R12), and at 0.56 the fill bypass, in the south band beside the line buffer, to
# 62.4% after the clock tree's repair (run P1).
global_placement -density 0.52 -timing_driven
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1

# SPARE GATES
# A metal-only change after tapeout needs gates in reach. A cluster stands at each point of an
# 8 by 5 grid over the core that falls on a row, clear of macros and blockages. Each holds common
# gates and a flop, named spare_<cluster>_<gate>, with every input on the cluster's tie-low cell.
# The gates are dont_touch, so that repair and the ECO stages leave them alone. The flop is left
# free, because the tree builder stops on a dont_touch clock sink. It hangs on clk, so that no
# register is unclocked, and takes its place in a leaf group of the tree. It is not a scan flop and
# joins no chain. Detailed placement legalizes the clusters.
source [file join [file dirname [info script]] spares.tcl]

global_connect
write_db $::env(RESULTS)/3_1_gpl.odb
