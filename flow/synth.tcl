# crg synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate and flatten
# FSM recoding and the merging of address flops into memory read ports stay off. Both leave
# flops that no RTL register names, and a merged address flop is a second copy of its register.
set synth_args [concat $::env(SYNTH_ARGS) -nofsm -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine:check {*}$synth_args
chformal -remove
delete t:\$print

# Gate register enables
# SE is tied low here and moved to scan_en in the scan stage, so that gated flops shift.
clockgate -pos ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Name flops after their registers
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
