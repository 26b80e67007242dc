// Testbench top with the core gate monitor

`timescale 1ns/1ps

module crg_c10_tb;

    crg_tb bench ();

endmodule

// Watch every clk_div2 and clk_div4 register that clk_core_gated registers read
bind crg crg_gate_monitor u_gate_monitor (
    .clk_core      (clk_core),
    .reset_core    (reset_core),
    .gate_open     (u_clock_reset.u_gate_core.u_icg.enable_latched),
    .div2_enable   (u_clock_reset.enable_div2),
    .div4_enable   (u_clock_reset.enable_div4),
    .select_valid  (u_mapper.u_sequencer.select_valid),
    .issued_groups (u_mapper.u_sequencer.issued_groups),
    .claimed_beats (u_mapper.u_sequencer.claimed_beats),
    .job_write     (u_mapper.u_window_read.job_write),
    .job_queue     ({u_mapper.u_window_read.job_queue[3], u_mapper.u_window_read.job_queue[2],
                     u_mapper.u_window_read.job_queue[1], u_mapper.u_window_read.job_queue[0]}),
    .job_sections  ({u_mapper.u_window_read.job_sections[3], u_mapper.u_window_read.job_sections[2],
                     u_mapper.u_window_read.job_sections[1], u_mapper.u_window_read.job_sections[0]}),
    .skip_toggle   (u_scheduler.skip_toggle),
    .sym_start     (u_mapper.u_strobe.sym_start)
);
