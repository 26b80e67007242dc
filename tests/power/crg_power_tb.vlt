`verilator_config

// Trace the design only
tracing_off -scope "crg_power_tb.*"
tracing_on -scope "crg_power_tb.bench.dut.*"
