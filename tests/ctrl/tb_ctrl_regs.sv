// Testbench of the APB front end and the register file across the two clocks.
module tb_ctrl_regs;

  timeunit 1ps;
  timeprecision 1ps;

  import tmu_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int   pclk_phase;

  initial begin
    forever begin
      #426 clk = 1'b1;
      #425 clk = 1'b0;
    end
  end

  initial begin
    pclk_phase = $urandom_range(4999, 0);
    repeat (pclk_phase) #1;
    forever begin
      #2500 pclk = ~pclk;
    end
  end

  // DEVICES
  logic        rst_n;
  logic        presetn;
  logic        rst_top;
  logic [4:0]  rst_part;
  logic        prst;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_err;
  logic        main_reset;
  logic        irq_level;

  logic        cfg_variant;
  logic        cfg_pass;
  logic [15:0] cfg_length;
  logic [31:0] cfg_epsilon;
  logic        job_start;
  logic        job_done;
  logic        nan_event;
  logic        frame_event;
  logic        bist_start;
  logic        bist_done;
  logic [41:0] bist_fail;
  logic        busy;
  logic        bist_busy;
  logic        norm_cfg_wr;
  logic        norm_cfg_rd;
  logic [6:0]  norm_cfg_addr;
  logic [31:0] norm_cfg_wdata;
  logic [31:0] norm_cfg_rdata;

  tmu_reset u_rst (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (pclk),
    .presetn  (presetn),
    .test_mode(1'b0),
    .rst_top  (rst_top),
    .rst_part (rst_part),
    .prst     (prst)
  );

  tmu_apb u_apb (
    .pclk       (pclk),
    .prst       (prst),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq        (irq),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_strb   (req_strb),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_err    (ack_err),
    .main_reset (main_reset),
    .irq_level  (irq_level)
  );

  tmu_regs u_regs (
    .clk           (clk),
    .rst           (rst_top),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_strb      (req_strb),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err),
    .main_reset    (main_reset),
    .irq_level     (irq_level),
    .cfg_variant   (cfg_variant),
    .cfg_pass      (cfg_pass),
    .cfg_length    (cfg_length),
    .cfg_epsilon   (cfg_epsilon),
    .job_start     (job_start),
    .job_done      (job_done),
    .nan_event     (nan_event),
    .frame_event   (frame_event),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .busy          (busy),
    .bist_busy     (bist_busy),
    .norm_cfg_wr   (norm_cfg_wr),
    .norm_cfg_rd   (norm_cfg_rd),
    .norm_cfg_addr (norm_cfg_addr),
    .norm_cfg_wdata(norm_cfg_wdata),
    .norm_cfg_rdata(norm_cfg_rdata)
  );

  tb_ctrl_norm_cfg u_norm (
    .clk      (clk),
    .rst_top  (rst_top),
    .rst_norm (rst_part[4]),
    .cfg_wr   (norm_cfg_wr),
    .cfg_rd   (norm_cfg_rd),
    .cfg_addr (norm_cfg_addr),
    .cfg_wdata(norm_cfg_wdata),
    .cfg_rdata(norm_cfg_rdata)
  );

  // CHECKING
  int errors = 0;
  int checks = 0;
  bit passed = 1'b0;
  bit break_expect;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, what);
    end
  endtask

  // front end quiet in reset
  always @(pclk) begin
    if (prst === 1'b1) begin
      check(apb_pready === 1'b0 && apb_pslverr === 1'b0 && apb_prdata === 32'd0 && irq === 1'b0,
            "APB outputs not quiet while prst");
    end
  end

  // start pulses: one cycle, only while idle
  bit   armed = 1'b0;
  logic busy_before;
  logic job_start_before;
  logic bist_start_before;
  int   job_starts = 0;
  int   bist_starts = 0;

  always @(posedge clk) begin
    if (armed && rst_top === 1'b0) begin
      if (job_start) begin
        job_starts++;
        check(!job_start_before && !busy_before, "job_start longer than a cycle or while busy");
      end
      if (bist_start) begin
        bist_starts++;
        check(!bist_start_before && !busy_before, "bist_start longer than a cycle or while busy");
      end
    end
    busy_before <= busy | bist_busy;
    job_start_before <= job_start;
    bist_start_before <= bist_start;
  end

  // APB MASTER
  bit back_to_back = 1'b0;
  int last_waits;
  int most_waits = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    apb_pstrb = 4'd0;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, output logic [31:0] rdata, output bit error);
    int waits;
    if (!back_to_back) begin
      @(posedge pclk);
      #200;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? strb : 4'd0;
    @(posedge pclk);
    #200;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 64) begin
      waits++;
      @(posedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    last_waits = waits;
    if (waits > most_waits) begin
      most_waits = waits;
    end
    #200;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    check(waits < 64, $sformatf("transfer to 0x%03h never completed", addr));
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input bit expect_error,
                           input logic [3:0] strb = 4'b1111);
    logic [31:0] rdata;
    bit          error;
    apb_transfer(1'b1, addr, data, strb, rdata, error);
    check(error == expect_error, $sformatf("write 0x%08h to 0x%03h strobe %b: PSLVERR %0d, expected %0d",
                                           data, addr, strb, error, expect_error));
    check(rdata == 32'd0, $sformatf("write to 0x%03h returned data 0x%08h", addr, rdata));
    check(last_waits <= 16, $sformatf("write to 0x%03h took %0d wait cycles", addr, last_waits));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, output bit error);
    apb_transfer(1'b0, addr, 32'd0, 4'd0, data, error);
    check(last_waits <= 16, $sformatf("read of 0x%03h took %0d wait cycles", addr, last_waits));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input bit expect_error = 1'b0);
    logic [31:0] data;
    bit          error;
    read_reg(addr, data, error);
    if (expect_error) begin
      expected = 32'd0;
    end
    check(error == expect_error && data === expected,
          $sformatf("read of 0x%03h: 0x%08h PSLVERR %0d, expected 0x%08h PSLVERR %0d",
                    addr, data, error, expected, expect_error));
  endtask

  // DATAPATH PULSES
  task automatic pulse_job_done();
    @(negedge clk);
    job_done = 1'b1;
    @(negedge clk);
    job_done = 1'b0;
  endtask

  task automatic pulse_bist_done();
    @(negedge clk);
    bist_done = 1'b1;
    @(negedge clk);
    bist_done = 1'b0;
  endtask

  task automatic pulse_nan();
    @(negedge clk);
    nan_event = 1'b1;
    @(negedge clk);
    nan_event = 1'b0;
  endtask

  task automatic pulse_frame();
    @(negedge clk);
    frame_event = 1'b1;
    @(negedge clk);
    frame_event = 1'b0;
  endtask

  // Raise an event in the very cycle that a STATUS write is applied.
  bit set_during_clear = 1'b0;
  bit raised_under_clear = 1'b0;

  always @(negedge clk) begin
    if (raised_under_clear) begin
      nan_event = 1'b0;
      job_done = 1'b0;
      raised_under_clear = 1'b0;
    end else if (set_during_clear && u_regs.write_status) begin
      nan_event = 1'b1;
      job_done = 1'b1;
      set_during_clear = 1'b0;
      raised_under_clear = 1'b1;
    end
  end

  // pclk edges from each change of irq_level to the same change of irq
  int irq_latency [0:4];
  logic irq_target;
  int irq_edges;

  initial begin
    foreach (irq_latency[n]) begin
      irq_latency[n] = 0;
    end
    forever begin
      @(irq_level);
      irq_target = irq_level;
      irq_edges = 0;
      while (irq !== irq_target && irq_level === irq_target && irq_edges < 4) begin
        @(posedge pclk);
        irq_edges++;
        #1;
      end
      if (armed && irq_level === irq_target && prst === 1'b0) begin
        check(irq === irq_target && irq_edges >= 2, $sformatf("irq followed irq_level after %0d pclk edges", irq_edges));
        irq_latency[irq_edges]++;
      end
    end
  end

  // irq against CTRL and STATUS: a change of the level that they ask for must reach irq on
  // the third or fourth pclk edge after it, and not before. Either reset restarts the
  // comparison, since it clears irq_level in the same edge as STATUS.
  logic    irq_wanted;
  logic    irq_old;
  logic    irq_new = 1'b0;
  bit      irq_old_known = 1'b0;
  bit      irq_counted = 1'b0;
  int      irq_age = 0;              // pclk edges after the latest change
  realtime irq_change_time = 0;
  int      irq_changes [3:4];

  assign irq_wanted = (u_regs.status_done & u_regs.irq_done_en) | (u_regs.status_bist_done & u_regs.irq_bist_en)
                    | ((u_regs.status_nan | u_regs.status_frame) & u_regs.irq_err_en);

  initial begin
    irq_changes[3] = 0;
    irq_changes[4] = 0;
  end

  always @(irq_wanted) begin
    irq_old = irq_new;
    irq_old_known = irq_age >= 4;
    irq_new = irq_wanted;
    irq_age = 0;
    irq_counted = 1'b0;
    irq_change_time = $realtime;
  end

  always @(posedge pclk) begin
    if ($realtime > irq_change_time) begin
      irq_age++;
    end
    #1;
    if (!armed || prst !== 1'b0 || rst_top !== 1'b0) begin
      irq_old_known = 1'b0;
      irq_age = 0;
    end else begin
      if (irq_age >= 1 && irq_age <= 2 && irq_old_known) begin
        check(irq === irq_old, $sformatf("irq %b on pclk edge %0d after CTRL and STATUS asked for %b", irq, irq_age,
                                         irq_new));
      end
      if (irq_age >= 3 && irq_age <= 4 && irq_old_known && !irq_counted && irq === irq_new) begin
        irq_changes[irq_age]++;
        irq_counted = 1'b1;
      end
      if (irq_age >= 4) begin
        check(irq === irq_new, $sformatf("irq %b, CTRL and STATUS ask for %b since %0d pclk edges", irq, irq_new,
                                         irq_age));
      end
    end
  end

  task automatic expect_irq(input logic level);
    int edges;
    edges = 0;
    while (irq !== level && edges < 20) begin
      @(posedge pclk);
      edges++;
      #1;
    end
    check(irq === level, $sformatf("irq not %0d", level));
  endtask

  // transfers that waited for the last acknowledge to fall
  int holds = 0;

  always @(posedge pclk) begin
    if (int'(u_apb.state) == 1) begin
      holds++;
    end
  end

  // TESTS
  logic [31:0] data;
  bit          error;
  logic [31:0] shadow [0:127];
  int          starts;
  int          outcome_error;
  int          outcome_data;

  task automatic wait_main_domain();
    int polls;
    polls = 0;
    do begin
      read_reg(ADDR_APB_STATUS, data, error);
      polls++;
    end while (data[0] !== 1'b0 && polls < 50);
    check(data[0] === 1'b0, "MAIN_RESET stays 1");
  endtask

  task automatic check_reset_values();
    expect_read(ADDR_CTRL, 32'd0);
    expect_read(ADDR_LENGTH, 32'd128);
    expect_read(ADDR_EPSILON, EPSILON_RESET);
    expect_read(ADDR_STATUS, 32'd0);
    expect_read(ADDR_GAMMA, 32'h3F80_3F80);
    expect_read(ADDR_GAMMA + 12'd252, 32'h3F80_3F80);
    expect_read(ADDR_BETA, 32'd0);
    expect_read(ADDR_BETA + 12'd252, 32'd0);
  endtask

  initial begin
    break_expect = $test$plusargs("break_expect");
    rst_n = 1'b0;
    presetn = 1'b0;
    job_done = 1'b0;
    nan_event = 1'b0;
    frame_event = 1'b0;
    bist_done = 1'b0;
    bist_fail = '0;

    $display("-- reset");
    repeat (40) @(posedge clk);
    $display("pclk phase %0d ps", pclk_phase);
    #300 rst_n = 1'b1;
    #1100 presetn = 1'b1;
    repeat (5) @(posedge pclk);
    wait_main_domain();
    armed = 1'b1;
    check_reset_values();

    $display("-- ID");
    expect_read(ADDR_ID, break_expect ? 32'h544D_5502 : 32'h544D_5501);
    write_reg(ADDR_ID, 32'h1234_5678, 1'b1);
    expect_read(ADDR_ID, ID_VALUE);

    $display("-- CTRL");
    write_reg(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_CTRL, 32'h0000_0703);
    check(cfg_variant === 1'b1 && cfg_pass === 1'b1, "CTRL fields not at the outputs");
    write_reg(ADDR_CTRL, 32'h0000_0102, 1'b0);
    expect_read(ADDR_CTRL, 32'h0000_0102);
    check(cfg_variant === 1'b0 && cfg_pass === 1'b1, "CTRL fields not at the outputs");
    write_reg(ADDR_CTRL, 32'h0000_0001, 1'b1, 4'b0001);
    write_reg(ADDR_CTRL, 32'h0000_0001, 1'b1, 4'b0000);
    write_reg(ADDR_CTRL, 32'h0000_0001, 1'b1, 4'b0111);
    expect_read(ADDR_CTRL, 32'h0000_0102);
    write_reg(ADDR_CTRL, 32'h0000_0000, 1'b0);

    $display("-- LENGTH");
    write_reg(ADDR_LENGTH, 32'hABCD_0040, 1'b0);
    expect_read(ADDR_LENGTH, 32'h0000_0040);
    check(cfg_length === 16'h0040, "cfg_length");
    write_reg(ADDR_LENGTH, 32'h0000_0000, 1'b1);
    write_reg(ADDR_LENGTH, 32'hFFFF_0000, 1'b1);
    write_reg(ADDR_LENGTH, 32'h0000_0011, 1'b1, 4'b1110);
    expect_read(ADDR_LENGTH, 32'h0000_0040);
    write_reg(ADDR_LENGTH, 32'h0000_FFFF, 1'b0);
    expect_read(ADDR_LENGTH, 32'h0000_FFFF);
    write_reg(ADDR_LENGTH, 32'h0000_0001, 1'b0);
    expect_read(ADDR_LENGTH, 32'h0000_0001);

    $display("-- EPSILON");
    write_reg(ADDR_EPSILON, 32'h3F80_0000, 1'b0);
    expect_read(ADDR_EPSILON, 32'h3F80_0000);
    write_reg(ADDR_EPSILON, 32'h0000_0000, 1'b1);
    write_reg(ADDR_EPSILON, 32'h8000_0000, 1'b1);
    write_reg(ADDR_EPSILON, 32'hBF80_0000, 1'b1);
    write_reg(ADDR_EPSILON, 32'h0000_0001, 1'b1);
    write_reg(ADDR_EPSILON, 32'h007F_FFFF, 1'b1);
    write_reg(ADDR_EPSILON, 32'h7F80_0000, 1'b1);
    write_reg(ADDR_EPSILON, 32'h7FC0_0000, 1'b1);
    write_reg(ADDR_EPSILON, 32'hFF80_0001, 1'b1);
    expect_read(ADDR_EPSILON, 32'h3F80_0000);
    write_reg(ADDR_EPSILON, 32'h0080_0000, 1'b0);
    expect_read(ADDR_EPSILON, 32'h0080_0000);
    write_reg(ADDR_EPSILON, 32'h7F7F_FFFF, 1'b0);
    expect_read(ADDR_EPSILON, 32'h7F7F_FFFF);
    check(cfg_epsilon === 32'h7F7F_FFFF, "cfg_epsilon");

    $display("-- COMMAND refusals");
    expect_read(ADDR_COMMAND, 32'd0, 1'b1);
    write_reg(ADDR_COMMAND, 32'h0000_0000, 1'b1);
    write_reg(ADDR_COMMAND, 32'h0000_0003, 1'b1);
    write_reg(ADDR_COMMAND, 32'hFFFF_FFFC, 1'b1);
    write_reg(ADDR_COMMAND, 32'h0000_0001, 1'b1, 4'b0001);
    check(job_starts == 0 && bist_starts == 0 && !busy && !bist_busy, "refused COMMAND started something");

    $display("-- BIST_FAIL0 and BIST_FAIL1");
    bist_fail = 42'h2A5_DEAD_BEEF;
    expect_read(ADDR_BIST_FAIL0, 32'hDEAD_BEEF);
    expect_read(ADDR_BIST_FAIL1, 32'h0000_02A5);
    expect_read(ADDR_STATUS, 32'h0000_0040);
    write_reg(ADDR_BIST_FAIL0, 32'd0, 1'b1);
    write_reg(ADDR_BIST_FAIL1, 32'd0, 1'b1);
    bist_fail = 42'h200_0000_0000;
    expect_read(ADDR_STATUS, 32'h0000_0040);
    bist_fail = '0;
    expect_read(ADDR_BIST_FAIL0, 32'd0);
    expect_read(ADDR_BIST_FAIL1, 32'd0);
    expect_read(ADDR_STATUS, 32'd0);

    $display("-- addresses outside the map");
    expect_read(12'h002, 32'd0, 1'b1);
    expect_read(12'h024, 32'd0, 1'b1);
    expect_read(12'h0FC, 32'd0, 1'b1);
    expect_read(12'h101, 32'd0, 1'b1);
    expect_read(12'h202, 32'd0, 1'b1);
    expect_read(12'h300, 32'd0, 1'b1);
    expect_read(12'hFFC, 32'd0, 1'b1);
    write_reg(12'h024, 32'h1, 1'b1);
    write_reg(12'h105, 32'h3F80_3F80, 1'b1);
    write_reg(12'h400, 32'h1, 1'b1);

    $display("-- APB_STATUS");
    expect_read(ADDR_APB_STATUS, 32'd0);
    write_reg(ADDR_APB_STATUS, 32'h1, 1'b1);
    check(last_waits == 0, "APB_STATUS write not answered at once");

    $display("-- GAMMA and BETA, every word");
    for (int n = 0; n < 128; n++) begin
      shadow[n] = {1'b0, 7'($urandom_range(126, 0)), 8'($urandom), 1'b1, 7'($urandom_range(126, 0)), 8'($urandom)};
      write_reg((n < 64 ? ADDR_GAMMA : ADDR_BETA) + 12'(4 * (n % 64)), shadow[n], 1'b0);
    end
    for (int n = 0; n < 128; n++) begin
      expect_read((n < 64 ? ADDR_GAMMA : ADDR_BETA) + 12'(4 * (n % 64)), shadow[n]);
      check(u_norm.words[n] === shadow[n], $sformatf("norm word %0d holds 0x%08h", n, u_norm.words[n]));
    end
    write_reg(ADDR_GAMMA + 12'd12, 32'h3F80_7F80, 1'b1);
    write_reg(ADDR_GAMMA + 12'd12, 32'h7F80_3F80, 1'b1);
    write_reg(ADDR_BETA + 12'd12, 32'hFFC1_0000, 1'b1);
    write_reg(ADDR_BETA + 12'd12, 32'h0000_7FFF, 1'b1);
    write_reg(ADDR_BETA + 12'd12, 32'h0000_0000, 1'b1, 4'b1100);
    expect_read(ADDR_GAMMA + 12'd12, shadow[3]);
    expect_read(ADDR_BETA + 12'd12, shadow[67]);
    write_reg(ADDR_BETA + 12'd12, 32'hFF7F_7F7F, 1'b0);
    expect_read(ADDR_BETA + 12'd12, 32'hFF7F_7F7F);
    check(u_norm.words[67] === 32'hFF7F_7F7F, "BETA[3] not in norm");
    shadow[67] = 32'hFF7F_7F7F;

    $display("-- back-to-back transfers");
    back_to_back = 1'b1;
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_LENGTH, 32'h0000_0001);
    write_reg(ADDR_LENGTH, 32'h0000_0080, 1'b0);
    expect_read(ADDR_APB_STATUS, 32'd0);
    expect_read(ADDR_LENGTH, 32'h0000_0080);
    back_to_back = 1'b0;

    $display("-- job: busy refusals, DONE, irq");
    write_reg(ADDR_CTRL, 32'h0000_0501, 1'b0);
    starts = job_starts;
    write_reg(ADDR_COMMAND, 32'h0000_0001, 1'b0);
    check(job_starts == starts + 1 && busy === 1'b1, "START did not start a job");
    expect_read(ADDR_STATUS, 32'h0000_0001);
    write_reg(ADDR_CTRL, 32'h0000_0000, 1'b1);
    write_reg(ADDR_LENGTH, 32'h0000_0005, 1'b1);
    write_reg(ADDR_EPSILON, 32'h3F80_0000, 1'b1);
    write_reg(ADDR_GAMMA, 32'h0, 1'b1);
    write_reg(ADDR_BETA + 12'd4, 32'h0, 1'b1);
    write_reg(ADDR_COMMAND, 32'h0000_0001, 1'b1);
    write_reg(ADDR_COMMAND, 32'h0000_0002, 1'b1);
    write_reg(ADDR_STATUS, 32'h0000_003F, 1'b0);
    expect_read(ADDR_CTRL, 32'h0000_0501);
    expect_read(ADDR_LENGTH, 32'h0000_0080);
    expect_read(ADDR_GAMMA, shadow[0]);
    expect_read(ADDR_BETA + 12'd4, shadow[65]);
    check(job_starts == starts + 1 && bist_starts == 0, "a refused COMMAND started something");
    check(cfg_variant === 1'b1 && busy === 1'b1, "job state lost");
    check(irq === 1'b0, "irq before DONE");
    pulse_job_done();
    expect_irq(1'b1);
    expect_read(ADDR_STATUS, 32'h0000_0004);
    write_reg(ADDR_STATUS, 32'h0000_003B, 1'b0);
    expect_read(ADDR_STATUS, 32'h0000_0004);
    write_reg(ADDR_STATUS, 32'h0000_0004, 1'b0);
    expect_irq(1'b0);
    expect_read(ADDR_STATUS, 32'h0000_0000);

    $display("-- BIST: busy refusals, BIST_DONE, irq");
    write_reg(ADDR_CTRL, 32'h0000_0200, 1'b0);
    starts = bist_starts;
    write_reg(ADDR_COMMAND, 32'h0000_0002, 1'b0);
    check(bist_starts == starts + 1 && bist_busy === 1'b1, "BIST did not start");
    expect_read(ADDR_STATUS, 32'h0000_0002);
    write_reg(ADDR_COMMAND, 32'h0000_0001, 1'b1);
    write_reg(ADDR_COMMAND, 32'h0000_0002, 1'b1);
    write_reg(ADDR_CTRL, 32'h0000_0300, 1'b1);
    write_reg(ADDR_CTRL, 32'h0000_0600, 1'b1);
    expect_read(ADDR_CTRL, 32'h0000_0200);
    write_reg(ADDR_GAMMA + 12'd8, 32'h0, 1'b1);
    check(bist_starts == starts + 1 && job_starts == 1, "a refused COMMAND started something");
    pulse_job_done();
    expect_read(ADDR_STATUS, 32'h0000_0006);
    write_reg(ADDR_STATUS, 32'h0000_0004, 1'b0);
    check(irq === 1'b0, "irq with IRQ_DONE_EN low");
    bist_fail = 42'h000_0000_1000;
    pulse_bist_done();
    expect_irq(1'b1);
    expect_read(ADDR_STATUS, 32'h0000_0048);
    write_reg(ADDR_STATUS, 32'h0000_0008, 1'b0);
    expect_irq(1'b0);
    bist_fail = '0;
    expect_read(ADDR_STATUS, 32'h0000_0000);

    $display("-- NAN and FRAME_ERR");
    write_reg(ADDR_CTRL, 32'h0000_0300, 1'b0);
    pulse_nan();
    expect_read(ADDR_STATUS, 32'h0000_0010);
    pulse_frame();
    expect_read(ADDR_STATUS, 32'h0000_0030);
    check(irq === 1'b0, "irq with NAN and FRAME_ERR, IRQ_ERR_EN clear");
    write_reg(ADDR_STATUS, 32'h0000_0010, 1'b0);
    expect_read(ADDR_STATUS, 32'h0000_0020);
    write_reg(ADDR_STATUS, 32'h0000_0020, 1'b1, 4'b0001);
    expect_read(ADDR_STATUS, 32'h0000_0020);
    write_reg(ADDR_STATUS, 32'h0000_0020, 1'b0);
    expect_read(ADDR_STATUS, 32'h0000_0000);

    $display("-- NAN and FRAME_ERR with IRQ_ERR_EN");
    write_reg(ADDR_CTRL, 32'h0000_0400, 1'b0);
    expect_read(ADDR_CTRL, 32'h0000_0400);
    pulse_frame();
    expect_irq(1'b1);
    expect_read(ADDR_STATUS, 32'h0000_0020);
    write_reg(ADDR_STATUS, 32'h0000_0020, 1'b0);
    expect_irq(1'b0);
    pulse_nan();
    expect_irq(1'b1);
    pulse_frame();
    write_reg(ADDR_STATUS, 32'h0000_0010, 1'b0);
    expect_read(ADDR_STATUS, 32'h0000_0020);
    check(irq === 1'b1, "irq fell although FRAME_ERR is still set");
    write_reg(ADDR_CTRL, 32'h0000_0300, 1'b0);
    expect_irq(1'b0);
    write_reg(ADDR_CTRL, 32'h0000_0400, 1'b0);
    expect_irq(1'b1);
    write_reg(ADDR_STATUS, 32'h0000_0020, 1'b0);
    expect_irq(1'b0);
    pulse_job_done();
    pulse_bist_done();
    expect_read(ADDR_STATUS, 32'h0000_000C);
    check(irq === 1'b0, "irq from DONE or BIST_DONE with IRQ_ERR_EN alone");
    write_reg(ADDR_STATUS, 32'h0000_000C, 1'b0);

    // FRAME_ERR set at six clk phases across the pclk period, so that irq rises on
    // both the third and the fourth pclk edge
    for (int delay = 0; delay < 6; delay++) begin
      @(posedge pclk);
      repeat (delay) @(negedge clk);
      pulse_frame();
      expect_irq(1'b1);
      write_reg(ADDR_STATUS, 32'h0000_0020, 1'b0);
      expect_irq(1'b0);
    end

    $display("-- set wins over a clear in the same cycle");
    write_reg(ADDR_CTRL, 32'h0000_0100, 1'b0);
    pulse_nan();
    pulse_job_done();
    expect_irq(1'b1);
    expect_read(ADDR_STATUS, 32'h0000_0014);
    set_during_clear = 1'b1;
    write_reg(ADDR_STATUS, 32'h0000_0014, 1'b0);
    check(!set_during_clear, "the set was not raised under the clear");
    expect_read(ADDR_STATUS, 32'h0000_0014);
    check(irq === 1'b1, "irq fell although DONE was set again");
    write_reg(ADDR_STATUS, 32'h0000_0014, 1'b0);
    expect_irq(1'b0);
    expect_read(ADDR_STATUS, 32'h0000_0000);

    $display("-- main reset with IRQ_ERR_EN and NAN set");
    write_reg(ADDR_CTRL, 32'h0000_0700, 1'b0);
    pulse_nan();
    expect_irq(1'b1);

    $display("-- main reset during a norm read: PSLVERR");
    fork
      begin
        read_reg(ADDR_GAMMA + 12'd20, data, error);
      end
      begin
        @(posedge req);
        #137 rst_n = 1'b0;
      end
    join
    check(error === 1'b1 && data === 32'd0, "read in flight at the main reset did not end with PSLVERR");

    $display("-- under the main reset: at once with PSLVERR, APB_STATUS reads 1");
    expect_read(ADDR_APB_STATUS, 32'h0000_0001);
    expect_read(ADDR_ID, 32'd0, 1'b1);
    check(last_waits == 0, "access under main reset not answered at once");
    write_reg(ADDR_LENGTH, 32'h0000_0007, 1'b1);
    check(last_waits == 0, "access under main reset not answered at once");
    repeat (20) @(posedge clk);
    #211 rst_n = 1'b1;
    wait_main_domain();
    back_to_back = 1'b1;
    expect_read(ADDR_CTRL, 32'd0);
    back_to_back = 1'b0;
    check(irq === 1'b0, "irq after the main reset");
    check_reset_values();
    write_reg(ADDR_CTRL, 32'h0000_0400, 1'b0);
    expect_read(ADDR_CTRL, 32'h0000_0400);
    check(job_starts == 1 && bist_starts == 1, "start pulses around the main reset");

    $display("-- main reset at varying points of a transfer: either outcome must be whole");
    outcome_error = 0;
    outcome_data = 0;
    for (int delay = 0; delay < 24; delay++) begin
      fork
        begin
          read_reg(ADDR_GAMMA + 12'd28, data, error);
        end
        begin
          @(posedge req);
          repeat (delay) #773;
          rst_n = 1'b0;
        end
      join
      check((error === 1'b1 && data === 32'd0) || (error === 1'b0 && data === 32'h3F80_3F80),
            $sformatf("main reset %0d ps into a read: 0x%08h PSLVERR %0d", delay * 773, data, error));
      if (error) begin
        outcome_error++;
      end else begin
        outcome_data++;
      end
      wait (rst_n === 1'b0);
      repeat (32) @(posedge clk);
      #300 rst_n = 1'b1;
      wait_main_domain();
    end
    $display("main reset sweep: %0d reads ended with PSLVERR, %0d with data", outcome_error, outcome_data);
    check(outcome_error > 0 && outcome_data > 0, "the sweep did not reach both outcomes");
    expect_read(ADDR_LENGTH, 32'd128);

    $display("-- presetn during a write: dropped, quiet, then a transfer from edge 5");
    write_reg(ADDR_CTRL, 32'h0000_0100, 1'b0);
    pulse_job_done();
    expect_irq(1'b1);
    fork
      write_reg(ADDR_LENGTH, 32'h0000_0033, 1'b0);
      begin
        @(posedge req);
        #300 presetn = 1'b0;
      end
    join_any
    disable fork;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (2) @(posedge pclk);
    #1;
    check(prst === 1'b1 && apb_pready === 1'b0 && irq === 1'b0, "front end not in reset by pclk edge 2");
    repeat (8) @(posedge pclk);
    #1500 presetn = 1'b1;
    check(irq === 1'b0, "irq while prst");
    repeat (4) @(posedge pclk);
    #200;
    back_to_back = 1'b1;
    expect_read(ADDR_ID, ID_VALUE);
    back_to_back = 1'b0;
    read_reg(ADDR_LENGTH, data, error);
    check(!error && (data === 32'd128 || data === 32'h33), "LENGTH after presetn in a write");
    check(irq === 1'b1, "irq not back after presetn");
    check(busy === 1'b0 && bist_busy === 1'b0, "clk domain disturbed by presetn");

    $display("-- presetn while the acknowledge is still high");
    fork
      read_reg(ADDR_GAMMA + 12'd40, data, error);
      begin
        @(posedge ack);
        #100 presetn = 1'b0;
      end
    join_any
    disable fork;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (8) @(posedge pclk);
    #700 presetn = 1'b1;
    repeat (4) @(posedge pclk);
    #200;
    back_to_back = 1'b1;
    expect_read(ADDR_GAMMA + 12'd40, 32'h3F80_3F80);
    back_to_back = 1'b0;
    expect_read(ADDR_STATUS, 32'h0000_0004);

    $display("-- presetn with IRQ_ERR_EN and FRAME_ERR set: CTRL kept, irq back");
    write_reg(ADDR_STATUS, 32'h0000_003C, 1'b0);
    write_reg(ADDR_CTRL, 32'h0000_0400, 1'b0);
    pulse_frame();
    expect_irq(1'b1);
    @(posedge pclk);
    #300 presetn = 1'b0;
    repeat (8) @(posedge pclk);
    #700 presetn = 1'b1;
    repeat (4) @(posedge pclk);
    #200;
    back_to_back = 1'b1;
    expect_read(ADDR_CTRL, 32'h0000_0400);
    back_to_back = 1'b0;
    expect_irq(1'b1);
    write_reg(ADDR_STATUS, 32'h0000_0020, 1'b0);
    expect_irq(1'b0);

    $display("-- both resets together");
    rst_n = 1'b0;
    #3100 presetn = 1'b0;
    repeat (40) @(posedge clk);
    presetn = 1'b1;
    #2000 rst_n = 1'b1;
    repeat (5) @(posedge pclk);
    wait_main_domain();
    check_reset_values();
    check(irq === 1'b0, "irq after both resets");

    $display("irq latency in pclk edges: 2 x%0d, 3 x%0d, 4 x%0d", irq_latency[2], irq_latency[3], irq_latency[4]);
    $display("irq after a change of CTRL and STATUS: edge 3 x%0d, edge 4 x%0d", irq_changes[3], irq_changes[4]);
    check(irq_changes[3] > 0 && irq_changes[4] > 0, "irq was not timed on both the third and the fourth edge");
    $display("%0d pclk cycles held for a falling acknowledge, at most %0d wait cycles in a transfer", holds, most_waits);
    check(holds > 0, "no transfer waited for the acknowledge to fall");
    $display("%0d checks, %0d errors, %0d job starts, %0d BIST starts", checks, errors, job_starts, bist_starts);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    passed = 1'b1;
    $finish;
  end

  // a hung handshake ends the run
  initial begin
    #2ms;
    $display("BENCH FAIL");
    $fatal(1, "timeout");
  end

  final begin
    if (passed) begin
      $display("BENCH PASS");
    end
  end

endmodule
