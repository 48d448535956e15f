# CLUSTER CONTENTS
set spare_masters {
  nand2 NAND2x1_ASAP7_75t_L
  nand2b NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  nor2b NOR2x1_ASAP7_75t_L
  inv INVx2_ASAP7_75t_L
  invb INVx2_ASAP7_75t_L
  buf BUFx4_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  oa22 OA22x2_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  flop DFFHQNx1_ASAP7_75t_L
}

# CLUSTERS ON A GRID
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {5 * $dbu}]
set clock_net [[$block findBTerm clk] getNet]
set clusters 0
for {set row_index 0} {$row_index < 5} {incr row_index} {
  for {set column 0} {$column < 8} {incr column} {
    set x [expr {[$core xMin] + ([$core dx] * (2 * $column + 1)) / 16}]
    set y [expr {[$core yMin] + ([$core dy] * (2 * $row_index + 1)) / 10}]
    set site_row ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] + $margin && $x <= [$box xMax] - $margin} {
        set site_row $row
        break
      }
    }
    if {$site_row eq ""} continue

    set prefix [format "spare_%02d" $clusters]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set y_row [[$site_row getBBox] yMin]
    $tie setLocation $x $y_row
    $tie setPlacementStatus PLACED
    set cursor [expr {$x + [[$tie getMaster] getWidth]}]
    foreach {kind master} $spare_masters {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      $inst setLocation $cursor $y_row
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    }
    incr clusters
  }
}

# DONT TOUCH
# global_connect skips dont_touch cells, so their supplies are joined first.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Spare gates: $clusters clusters of [expr {[llength $spare_masters] / 2}] gates and a tie cell"

