# crg scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
# The tester drives all three clock ports with the 100 MHz shift clock. The cluster gates are
# bypassed by test_mode, so the divided clocks do not exist in this mode.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fh -period 10000 [get_ports clk_fh]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# Force the scan configuration, so every gate passes its clock and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Resets
# The reset ports stay asynchronous in shift. Bound them to one shift period and drop their
# hold and removal checks.
set reset_ports [get_ports {rst_core_n rst_fh_n hresetn}]
set_max_delay 10000 -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock-domain crossings
# Each chain stays within one clock, and with scan_en high no flop samples its D pin, so the
# paths between clk_core and the other two clocks carry no data while the chains shift. Bound
# each one to a shift period, as the functional crossings are bound to theirs, and drop hold
# across it. clk_fh and hclk share no path.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fh] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fh] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fh]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fh]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# Functional ports
# These ports carry no data while the chains shift. They get the scan ports' 3 ns budget
# against their own clocks, so that every path of this mode stays timed.
set fronthaul [at_mean_arrival clk_fh]
set fronthaul_inputs [get_ports {desc_tdata* desc_tvalid desc_tlast sect_tdata* sect_tvalid sect_tlast sect_tuser*}]
set_input_delay {*}$fronthaul -max 3000 $fronthaul_inputs
set_input_delay {*}$fronthaul -min 0 $fronthaul_inputs
set_output_delay {*}$fronthaul -max 3000 [get_ports {desc_tready sect_tready}]
set_output_delay {*}$fronthaul -min 0 [get_ports {desc_tready sect_tready}]

set core [at_mean_arrival clk_core]
set core_inputs [get_ports {out_tready tmr_symbol tmr_subframe}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 [get_ports {out_tdata* out_tvalid out_tlast out_tuser*}]
set_output_delay {*}$core -min 0 [get_ports {out_tdata* out_tvalid out_tlast out_tuser*}]

set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$bus -max 3000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 3000 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$bus -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]

# Scan ports
# The stitching stage puts the two clk_fh chains on scan ports 29 and 30 and the hclk chain on
# port 31, so those ports count from their own clocks and the rest from clk_core.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 29} {incr bit} {
    lappend core_scan_inputs "scan_in\[$bit\]"
    lappend core_scan_outputs "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 3000 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 3000 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

set_input_delay {*}$fronthaul -max 3000 [get_ports {scan_in[29] scan_in[30]}]
set_input_delay {*}$fronthaul -min 0 [get_ports {scan_in[29] scan_in[30]}]
set_output_delay {*}$fronthaul -max 3000 [get_ports {scan_out[29] scan_out[30]}]
set_output_delay {*}$fronthaul -min 0 [get_ports {scan_out[29] scan_out[30]}]

set_input_delay {*}$bus -max 3000 [get_ports {scan_in[31]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$bus -max 3000 [get_ports {scan_out[31]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[31]}]
