set stage_input 2_3_pins
source [file join [file dirname [info script]] open.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ROWS
# The M1 and M2 rails follow the rows, so the rows are cut before the grid is built. Cut after it,
# the rails crossed every macro and shorted to the ways' M2 obstruction. Rows end 2 um from every
# macro, and pieces narrower than 14 um are removed, so that every row left can hold its taps.
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 14.0

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 follow the platform. M7 ties them to the M8 and M9
# mesh that top's grid lands on, and the block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 (cuts 34 nm apart where the deck wants 45, V6.S.1-2-3)
# and between M8 and M9 break the cut spacing rules,
# so their cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The payload and line buffer macros draw 4.9 and 6.0 mW through M4 bars that only one or two core
# M5 straps crossed. Each gets its own M5 straps every 0.6 um, at least 0.22 um clear of its pin
# edge, and an M7 pair over its middle that meets the M8 straps crossing it. The M7 straps keep the
# core's 0.544 um, since the deck allows M7 at most 0.64 um wide (M7.W.2, found on the 1.0 um
# straps in run R11's sign-off). A halo would cut the core M7 straps beside the payload macro.
foreach {grid cells m5_offset m7_pitch m7_offset} {
  payload fakeregfile_32x46 0.4 6.08 2.3
  lines fakeregfile_128x64 0.57 8.36 3.44
} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cells -halo {0 0 0 0}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.18 -pitch 0.6 -offset $m5_offset -starts_with POWER
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch -offset $m7_offset -starts_with POWER
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
}

# The directory ways' supply pins are M4 bars, joined to the core M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(RESULTS)/2_4_pdn.odb
