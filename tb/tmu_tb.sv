module tmu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tmu_pkg::*;
  import tmu_tb_bench_pkg::*;

  localparam real PCLK_NS = 5.0;

  tmu_tb_if bus ();

  logic [SCAN_CHAINS-1:0] scan_out;

  palisade_tmu dut (
    .clk           (bus.clk),
    .rst_n         (bus.rst_n),
    .pclk          (bus.pclk),
    .presetn       (bus.presetn),
    .me_valid      (bus.me_valid),
    .me_ready      (bus.me_ready),
    .me_data       (bus.me_data),
    .me_last       (bus.me_last),
    .dma_in_valid  (bus.dma_in_valid),
    .dma_in_ready  (bus.dma_in_ready),
    .dma_in_data   (bus.dma_in_data),
    .dma_in_last   (bus.dma_in_last),
    .dma_out_valid (bus.dma_out_valid),
    .dma_out_ready (bus.dma_out_ready),
    .dma_out_data  (bus.dma_out_data),
    .dma_out_last  (bus.dma_out_last),
    .apb_psel      (bus.apb_psel),
    .apb_penable   (bus.apb_penable),
    .apb_pwrite    (bus.apb_pwrite),
    .apb_paddr     (bus.apb_paddr),
    .apb_pwdata    (bus.apb_pwdata),
    .apb_pstrb     (bus.apb_pstrb),
    .apb_prdata    (bus.apb_prdata),
    .apb_pready    (bus.apb_pready),
    .apb_pslverr   (bus.apb_pslverr),
    .irq           (bus.irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // PARTITION CHECKS
  // These reach inside dut, so they are compiled only with TMU_PARTITION_CHECKS, which tb/files.f
  // and tests/mutants/run.sh define. Sign-off's builds leave it out, because its bench may not reach
  // inside the design and its netlists and mutated RTL lack these names.
`ifdef TMU_PARTITION_CHECKS
  tmu_tb_tile_checks u_tile0_checks (
    .clk         (bus.clk),
    .rst         (dut.u_tile0.rst),
    .fwd_en      (dut.u_tile0.fwd_en),
    .bc_out_rd_en(dut.u_tile0.bc_out_rd_en),
    .bc_out_valid(dut.u_tile0.bc_out_valid),
    .ld_out_valid(dut.u_tile0.ld_out_valid),
    .res_valid   (dut.u_tile0.res_valid)
  );

  tmu_tb_tile_checks u_tile1_checks (
    .clk         (bus.clk),
    .rst         (dut.u_tile1.rst),
    .fwd_en      (dut.u_tile1.fwd_en),
    .bc_out_rd_en(dut.u_tile1.bc_out_rd_en),
    .bc_out_valid(dut.u_tile1.bc_out_valid),
    .ld_out_valid(dut.u_tile1.ld_out_valid),
    .res_valid   (dut.u_tile1.res_valid)
  );

  tmu_tb_tile_checks u_tile2_checks (
    .clk         (bus.clk),
    .rst         (dut.u_tile2.rst),
    .fwd_en      (dut.u_tile2.fwd_en),
    .bc_out_rd_en(dut.u_tile2.bc_out_rd_en),
    .bc_out_valid(dut.u_tile2.bc_out_valid),
    .ld_out_valid(dut.u_tile2.ld_out_valid),
    .res_valid   (dut.u_tile2.res_valid)
  );

  tmu_tb_tile_checks u_tile3_checks (
    .clk         (bus.clk),
    .rst         (dut.u_tile3.rst),
    .fwd_en      (dut.u_tile3.fwd_en),
    .bc_out_rd_en(dut.u_tile3.bc_out_rd_en),
    .bc_out_valid(dut.u_tile3.bc_out_valid),
    .ld_out_valid(dut.u_tile3.ld_out_valid),
    .res_valid   (dut.u_tile3.res_valid)
  );

  tmu_tb_norm_checks u_norm_checks (
    .clk         (bus.clk),
    .rst         (dut.u_norm.rst),
    .raw_free    (dut.u_norm.raw_free),
    .gate_req    (dut.u_norm.gate_req),
    .out_valid   (dut.u_norm.out_valid),
    .out_data    (dut.u_norm.out_data),
    .out_last    (dut.u_norm.out_last),
    .out_nan     (dut.u_norm.out_nan),
    .rst_q       (dut.u_norm.rst_q),
    .stats_done  (dut.u_norm.stats_done),
    .stats_pair  (dut.u_norm.stats_pair),
    .request     (dut.u_norm.request),
    .request_pair(dut.u_norm.request_pair)
  );

  localparam string PARTITION_CHECKS = "partition checks compiled";

  function automatic int partition_failures();
    return u_tile0_checks.failures + u_tile1_checks.failures + u_tile2_checks.failures +
           u_tile3_checks.failures + u_norm_checks.failures;
  endfunction
`else
  localparam string PARTITION_CHECKS = "partition checks not compiled (TMU_PARTITION_CHECKS undefined)";

  function automatic int partition_failures();
    return 0;
  endfunction
`endif

  // PLUSARGS
  function automatic real plusarg_period();
    real value;
    value = 0.851;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  function automatic int plusarg_seed();
    int value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    return value;
  endfunction

  function automatic string plusarg_test();
    string value;
    value = "workload";
    void'($value$plusargs("test=%s", value));
    return value;
  endfunction

  // CLOCKS
  initial begin : main_clock
    int high_ps;
    int low_ps;
    bus.period_ns = plusarg_period();
    high_ps = int'(bus.period_ns * 500.0);
    low_ps = int'(bus.period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      bus.cycle++;
      bus.clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      bus.clk = 1'b0;
    end
  end

  // The pclk phase moves with the seed, so runs see different crossings.
  initial begin : apb_clock
    int offset_ps;
    offset_ps = 113 + (plusarg_seed() * 1777) % 4750;
    #(real'(offset_ps) / 1000.0);
    forever begin
      bus.pcycle++;
      bus.pclk = 1'b1;
      #(PCLK_NS / 2.0);
      bus.pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // ASSERTION WINDOW
  // The design's assertions hold once its reset has acted, by the seventh clk
  // edge after rst_n falls; rst_n is low from time 0 and stays low 32 cycles.
  initial begin : assertion_window
    $assertoff;
    repeat (8) @(posedge bus.clk);
    $asserton;
  end

  // WATCHDOG
  initial begin : watchdog
    string name;
    real limit_us;
    name = plusarg_test();
    case (name)
      "workload": limit_us = 60.0;
      "incoming": limit_us = 80.0;
      "resets":   limit_us = 150.0;
      default:    limit_us = 60.0;
    endcase
    #(limit_us * 1000.0);
    $display("ERROR watchdog: test %s still running after %0.0f us", name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  tmu_tb_bench bench;

  initial begin : main
    string name;
    name = plusarg_test();
    bench = new(bus);
    bench.seed_generators(plusarg_seed());
    bus.note($sformatf("test %s, seed %0d, clk period %0.3f ns", name, plusarg_seed(), plusarg_period()));
    bus.note(PARTITION_CHECKS);
    bench.run(name);
    repeat (10) @(posedge bus.pclk);
    if (partition_failures() != 0) begin
      bus.fail($sformatf("%0d partition check failures", partition_failures()));
    end
    if (bus.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", bus.errors);
    end
    $finish;
  end

endmodule
