`verilator_config

// the power readers match ports only, so the top and the engines are traced one level deep
tracing_off -scope "*"
tracing_on -scope "weta_dbf_tb.dut" -levels 1
tracing_on -scope "weta_dbf_tb.dut.u_engine*" -levels 1
