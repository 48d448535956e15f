set stage_input 5_3_eco
source [file join [file dirname [info script]] open.tcl]

# FILLER CELLS
# Every gap in every row is filled, so that wells and implants run unbroken between the taps.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

write_db $::env(RESULTS)/6_1_fill.odb
