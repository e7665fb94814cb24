+define+TMU_PARTITION_CHECKS
tb/sim/ICGx1_ASAP7_75t_R.v
tb/tmu_fault_pkg.sv
model/fakeram_256x64.v
model/fakeram7_64x256.v
-f tests/top/files.f
model/tmu_model_pkg.sv
tb/tmu_tb_pkg.sv
tb/tmu_tb_if.sv
tb/tmu_tb_bench_pkg.sv
tb/tmu_tb_partition_checks.sv
tb/tmu_tb.sv
