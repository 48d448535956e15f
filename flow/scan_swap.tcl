set stage_input 2_5_tap
source [file join [file dirname [info script]] open.tcl]
source $::env(PROJECT_DIR)/scripts/scan.tcl

# SCAN FLOPS
# Every plain flop becomes an SDFHx1 of its own threshold flavour. Both cells have QN only, so D,
# CLK and QN keep their nets, and SE takes scan_en at once, so that global placement sees the
# scan_en tree. SI stays open until the chains are stitched after global placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx\d+_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    if {[is_flop $inst]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped to SDFHx1"
foreach line $kept {
  puts "Scan: not scanned $line"
}

# CLOCK GATE TEST ENABLES
# Synthesis tied each ICG's SE low. They now follow scan_en, so that gated registers shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set tie_net [$enable getNet]
  $enable disconnect
  $enable connect $scan_enable
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[$tie_net getFirstOutput] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }
}
puts "Scan: $gates clock gates take scan_en"

global_connect

write_db $::env(RESULTS)/2_6_scan_swap.odb
