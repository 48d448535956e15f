source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ARRAYS TO FLOPS
# Every array is mapped to flops before the coarse passes. Otherwise memory_share widens arrays
# that are read at constant indices (entry_info becomes two 640-bit words), and memory_dff pulls
# pointer registers into read ports, so the flops lose the names that the rtl check pairs on.
yosys proc
memory_collect
memory_map

# COARSE SYNTHESIS
# These are the coarse and fine steps of synth, with -keepdc on every opt and without fsm, so that
# every RTL flop keeps a partner of its own for the rtl check. Otherwise opt_merge joins flops that
# share a next state and a reset (memory.queue_count[0] with cmd_space[0], the line fields of
# protocol.cmd), and fsm recodes registers.snapshot_select, which has no reset, into one-hot.
proc coarse_synthesis {args} {
  yosys proc
  check
  if {[llength $args]} {
    flatten
  }
  opt_expr -keepdc
  opt_clean
  check
  opt -nodffe -nosdff -keepdc
  opt -keepdc
  wreduce -keepdc
  peepopt
  opt_clean
  alumacc
  share
  opt -keepdc
  memory -nomap
  opt_clean
}

# Units above the size threshold keep their hierarchy, so that their cells keep the unit's name.
coarse_synthesis
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
coarse_synthesis flatten

# FINE SYNTHESIS
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc

# CONSTANT FLOPS
# -keepdc also keeps flops without reset whose next state is constant (reserved header bits), so
# they are removed here. opt_dff alone merges no flops. It is repeated because a removed flop can
# make the next one constant.
for {set round 0} {$round < 4} {incr round} {
  opt_dff
  opt_expr
  opt_clean
}
hierarchy -check -top $::env(DESIGN_NAME)
check
chformal -remove
delete t:\$print
renames -wire
opt -purge -keepdc

# CLOCK GATES
# One gate per enable group. SE is tied low here and connected to scan_en during scan insertion.
# Registers loaded at the accept edge keep their enable as a mux instead. A gate is clocked ahead
# of its registers by its own delay and subtree, and the accept decision arrives too late for that.
# clockgate takes whole modules only, so these flops lose their enable before it runs.
select -set accept_loaded pending_table*/c:entry_line* pending_table*/c:entry_ack_count* \
  mesh_ingress*/c:req_queue* mesh_ingress*/c:req_head_entry* {mesh_ingress*/c:wb\[*}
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
