set stage_input 2_4_pdn
source [file join [file dirname [info script]] open.tcl]

# ROWS
# Rows were cut around the macros before the grid. Rows under every blockage are cut here, since
# the taps would land where no cell may go. The placement check counts a cell inside a partial
# blockage as outside every row (DPL-0004), so the line buffer's corner blockage holds no cells.
set min_row_width 14.0
set dbu [$block getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span yMin] >= [$box yMax] || [$span yMax] <= [$box yMin]} continue
    if {[$span xMin] >= [$box xMax] || [$span xMax] <= [$box xMin]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set west_sites [expr {([$box xMin] - $origin_x) / $site_width}]
    set east_x [expr {$origin_x + (([$box xMax] - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {([$span xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites * $site_width >= $min_row_width * $dbu} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites * $site_width >= $min_row_width * $dbu} {
      odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width $min_row_width
global_connect

write_db $::env(RESULTS)/2_5_tap.odb
