source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
# Units above the size threshold keep their hierarchy, so that their cells keep the unit's name.
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATES
# One gate per enable group. SE is tied low here and connected to scan_en during scan insertion.
# Registers loaded at the accept edge keep their enable as a mux instead. A gate is clocked ahead
# of its registers by its own delay and subtree, and the accept decision arrives too late for that.
# clockgate takes whole modules only, so these flops lose their enable before it runs.
select -set accept_loaded pending_table*/c:entry_line* pending_table*/c:entry_ack_count* \
  pending_table*/c:held_entry* pending_table*/c:held_line* mesh_ingress*/c:req_queue*
tee -o $::env(REPORTS_DIR)/synth_ungated.txt select -count @accept_loaded
dffunmap -ce-only @accept_loaded
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS AND LATCHES
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# LOGIC MAPPING
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
