tests/bist/tmu_bist_trace_pkg.sv
tests/bist/tmu_bist_monitor.sv
tests/bist/tmu_bist_bind.sv
tests/bist/tmu_bist_tb.sv
