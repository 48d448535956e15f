set stage_input 4_2_cts_repair
set corners {SS FF}
source [file join [file dirname [info script]] open.tcl]

# LAYER ADJUSTMENTS
# The first detailed-route pass of run R3 left 42,178 markers, two thirds of them on M2 (end-of-line
# keep-outs, shorts and spacing beside cell pins), with M2 52% used and M5 and M7 15% and 1.5%.
# Global route therefore keeps more of M2 and M3 free for pin access and gives the upper layers
# more. The placer keeps the flow's single adjustment. In run R7 three quarters of the M3 spacing
# markers left were signal wires beside the M3 pads of the M2 to M5 supply vias, while M7 carried
# 3% of its tracks, so M3 gives up a further tenth.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15

# CONSTANT NETS
# Units keep their hierarchy through synthesis, so a constant that enters a unit through a port
# is left driving gates. In run R11 two such nets, fill_alloc_header[69] and [70] (an AND2 and an
# AO21 with a tie-low input), drove 48 line buffer registers each at 528 ps of slew against 320,
# and repair_design leaves a net with a constant value alone. The flow times scan_en free and sets
# no case analysis, so a constant here comes from tie cells only. Each load of such a net with
# more than a few loads gets a tie cell of its own beside it, which is the same logic.
proc tie_constant_loads {min_loads} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tied_nets 0
  set ties 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < $min_loads || [llength [$net getBTerms]]} {
      continue
    }
    set value [sta::pin_sim_logic_value [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    if {$value ne "0" && $value ne "1"} {
      continue
    }
    set master [$db findMaster [expr {$value eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
    set port [expr {$value eq "1" ? "H" : "L"}]
    foreach iterm $loads {
      set inst [odb::dbInst_create $block $master "tie_const_$ties"]
      set tie_net [odb::dbNet_create $block "tie_const_net_$ties"]
      [$inst findITerm $port] connect $tie_net
      $iterm disconnect
      $iterm connect $tie_net
      $inst setLocation {*}[[$iterm getInst] getLocation]
      $inst setPlacementStatus PLACED
      incr ties
    }
    puts "Constant nets: [$net getName] = $value, [llength $loads] loads tied"
    incr tied_nets
  }
  puts "Constant nets: $tied_nets nets, $ties tie cells"
}
# The tie cells start on their loads and are legalized before the route. The netlist changes
# before any parasitics are estimated, which repair_design would otherwise refuse (EST-0104).
tie_constant_loads 8
detailed_placement -max_displacement {200 100}

# GLOBAL ROUTE
# No overflow is allowed, so the stage stops on congestion instead of passing it on.
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt
estimate_parasitics -global_routing
read_clocked_sdc
report_corners
report_clock_skew -digits 1
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/5_1_setup_paths_routed.txt


# ELECTRICAL REPAIR
# Slew and capacitance carry margins: in run R11 the SE pins of split clock gates were at 288 ps
# on this estimate and reached 384 ps on the extracted route.
repair_design -slew_margin 25 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {200 100}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_repair.rpt

# TIMING REPAIR
# Setup is repaired with margin for the step to the extracted route: in run R11 the worst slack
# went from -1.0 ps on this estimate to -18.2 ps on the routed database.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -max_utilization 70
repair_hold
global_route -start_incremental
detailed_placement -max_displacement {200 100}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_timing.rpt
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules. The check runs anyway, so that a rule added to
# the LEF would show here.
check_antennas -report_file $::env(REPORTS)/5_1_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_corners
report_clock_skew -digits 1
report_design_area
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/5_1_setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/5_1_hold_paths.txt

global_connect
write_db $::env(RESULTS)/5_1_grt.odb
