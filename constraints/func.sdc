# crg functional mode

source /opt/signoff/sdc.tcl

# Core clock family
create_clock -name clk_core -period 888.889 [get_ports clk_core]

# The cluster gates open on every second and fourth clk_core edge, so the divided clocks are
# generated on the gate outputs and every crossing in the family is timed at its true edges.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins -hierarchical *u_gate_div2*/GCLK]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins -hierarchical *u_gate_div4*/GCLK]

set_clock_uncertainty -setup 26.667 [get_clocks clk_core]
set_clock_uncertainty -setup 53.334 [get_clocks clk_div2]
set_clock_uncertainty -setup 106.667 [get_clocks clk_div4]

# Fronthaul clock
create_clock -name clk_fh -period 2560 [get_ports clk_fh]
set_clock_uncertainty -setup 76.8 [get_clocks clk_fh]

# Bus clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]

# Hold uncertainty
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
# The flow reads this file again after clock tree synthesis with ::clock_tree_built set, so the
# port budgets below count from the tree's mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Hold the cluster gates' test enable and the scan enable low, because this mode has no scan.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk_core clk_fh hclk}]
set_load 5 [all_outputs]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAMs to 10%, because their Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# West streams on clk_fh
set fronthaul [at_mean_arrival clk_fh]
set fronthaul_inputs [get_ports {desc_tdata* desc_tvalid desc_tlast sect_tdata* sect_tvalid sect_tlast sect_tuser*}]
set_input_delay {*}$fronthaul -max 1150 $fronthaul_inputs
set_input_delay {*}$fronthaul -min 0 $fronthaul_inputs
set_output_delay {*}$fronthaul -max 1150 [get_ports {desc_tready sect_tready}]
set_output_delay {*}$fronthaul -min 0 [get_ports {desc_tready sect_tready}]

# East stream on clk_core
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 400 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]
set_output_delay {*}$core -max 400 [get_ports {out_tdata* out_tvalid out_tlast out_tuser*}]
set_output_delay {*}$core -min 0 [get_ports {out_tdata* out_tvalid out_tlast out_tuser*}]

# Radio timer strobes on clk_core
set_input_delay {*}$core -max 490 [get_ports {tmr_symbol tmr_subframe}]
set_input_delay {*}$core -min 0 [get_ports {tmr_symbol tmr_subframe}]

# AHB-Lite and interrupt on hclk
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$bus -max 2000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 2000 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$bus -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]

# Scan ports
# The chains end on functional flops, so scan_out toggles in this mode although nothing samples
# it. The shift budget of 3 ns does not fit a clk_core period, so the scan ports get the 400 ps
# budget of the east interface here and every path through them stays bounded. The stitching
# stage puts the two clk_fh chains on scan ports 29 and 30 and the hclk chain on port 31, so
# those ports count from their own clocks and no chain end is a crossing.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 29} {incr bit} {
    lappend core_scan_inputs "scan_in\[$bit\]"
    lappend core_scan_outputs "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 400 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

set_input_delay {*}$fronthaul -max 400 [get_ports {scan_in[29] scan_in[30]}]
set_input_delay {*}$fronthaul -min 0 [get_ports {scan_in[29] scan_in[30]}]
set_output_delay {*}$fronthaul -max 400 [get_ports {scan_out[29] scan_out[30]}]
set_output_delay {*}$fronthaul -min 0 [get_ports {scan_out[29] scan_out[30]}]

set_input_delay {*}$bus -max 400 [get_ports {scan_in[31]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$bus -max 400 [get_ports {scan_out[31]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[31]}]

# Resets
# The reset ports are asynchronous. They reach the reset synchronizers, and the raw levels also
# gate the stream ready and valid outputs and the logic behind them. Bound each path to one period
# of the clock that samples it, and drop the hold and removal checks, which have no meaning for
# an asynchronous input.
set reset_ports [get_ports {rst_core_n rst_fh_n hresetn}]
set_max_delay 888.889 -from $reset_ports -to [get_clocks {clk_core clk_div2 clk_div4}]
set_max_delay 2560 -from $reset_ports -to [get_clocks clk_fh]
set_max_delay 4000 -from $reset_ports -to [get_clocks hclk]
set_false_path -hold -from $reset_ports

# Clock-domain crossings
# clk_fh and hclk are asynchronous to the core family. Every crossing goes through Gray pointers
# and two-flop synchronizers or a request and acknowledge handshake on held data. Bound each one
# to one clk_core period, the shortest period on either side, and drop hold across it.
set core_family [get_clocks {clk_core clk_div2 clk_div4}]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_fh] -to $core_family
set_false_path -hold -from [get_clocks clk_fh] -to $core_family
set_max_delay 888.889 -ignore_clock_latency -from $core_family -to [get_clocks clk_fh]
set_false_path -hold -from $core_family -to [get_clocks clk_fh]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks hclk] -to $core_family
set_false_path -hold -from [get_clocks hclk] -to $core_family
set_max_delay 888.889 -ignore_clock_latency -from $core_family -to [get_clocks hclk]
set_false_path -hold -from $core_family -to [get_clocks hclk]
