source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

# HARDENED BLOCKS
# The front end copies every parameter of a partition's RTL onto its
# instance, but the partition's timing view has none.
foreach block [env_var_or_empty SYNTH_BLOCKS] {
  set cells [tee -q -s result.string dump t:$block]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$block
  }
}
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# REGISTER NAMES
# Flops are named after the register bit they drive, so that equivalence and
# scan reports match the RTL names.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# CLOCK GATING
# Enabled register groups of at least CLOCK_GATE_MIN_FLOPS flops get an ICG.
# The test enable is tied low here and joined to scan_enable after floorplan.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS AND LATCHES
# Map flops from the first Vt only, so every register is LVT.
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
set flop_liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0]
dfflibmap -liberty $flop_liberty {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC MAPPING
# ABC takes SLVT wherever it is faster, which gave half the cells. Logic is
# mapped to LVT here and placement swaps the critical cells to SLVT.
foreach cell [env_var_or_empty SYNTH_ABC_DONT_USE] {
  lappend abc_args -dont_use $cell
}
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
