# Synthesis with clock-gate inference, run by the stock flow as its SYNTH_SCRIPT
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis, keeping every module
synth -top $::env(DESIGN_NAME) -run :fine -booth

# Fine synthesis and mapping, module by module
synth -top $::env(DESIGN_NAME) -run fine:check -noabc
opt -purge

# Clock gates, one for each enable in each module
# clockgate works on the fine-grained flip-flops. Every gate's test pin is tied low here, and the floorplan gives each
# tie its own cell.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)

# Registers named after their outputs and inferred gates numbered in their module, so both keep the module path
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -enumerate -pattern clock_gate_% t:ICGx1_ASAP7_75t_R n:\$*

# Full and half adders, where a map is given
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args

# Flat netlist with dotted names
# Dots keep the module path readable, and no name holds a slash, which read_saif can't take.
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
