`verilator_config
tracing_off -scope "power_top" -levels 1
tracing_off -scope "power_top.tb" -levels 1
