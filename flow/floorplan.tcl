set stage_input 1_synth
source [file join [file dirname [info script]] open.tcl]

# NETLIST CLEAN-UP
eliminate_dead_logic

# AREA OF THE NETLIST
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQNx* [$master getName]]} {
    incr flops
  }
}
set plain_flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_growth [expr {$flops * double([$scan_flop getWidth] - [$plain_flop getWidth]) * [$plain_flop getHeight] / $dbu / $dbu}]

# CORE OUTLINE
# The core holds cells, scan growth and macros at 50% utilization in a 3:2 outline, west to east
# the long side. With the planned 50,000 cells at 0.1 um2 and 6,844 um2 of macros this is
# (5,000 + 6,844) / 0.50 = 23,688 um2, so about 190 x 126 um. The way row needs four pairs of
# 16.72 um macros with a 10 um channel each (173.76 um) and 4 um at either end.
set target_utilization 0.50
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
set core_width [expr {max(sqrt(1.5 * $core_area), 173.76 + 2 * 4.0)}]
set row_height 0.270
set site_width 0.054
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / 1.5 / $row_height) * $row_height}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Floorplan: cells %.0f um2, scan growth %.0f um2 (%d flops), macros %.0f um2" $cell_area $scan_growth $flops $macro_area]
puts [format "Floorplan: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

write_db $::env(RESULTS)/2_1_floorplan.odb
