`verilator_config
// only the design under test is traced; the bench's own variables are not needed for power
tracing_off -scope "rce_tb.*"
tracing_on -scope "rce_tb.dut.*"
