`verilator_config
// Only the bench's own signals are dumped, the block's ports among them
tracing_off -file "*rtl/*"
tracing_off -file "*sg13g2*"
tracing_off -file "*RM_IHPSG13*"
