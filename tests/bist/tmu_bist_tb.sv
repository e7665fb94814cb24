// Runs the memory BIST over APB alone and prints what the registers and the SRAM monitors saw.
`timescale 1ps/1ps
module tmu_bist_tb;

  localparam int N = tmu_pkg::SCAN_CHAINS;
  localparam longint POLL_LIMIT = 40_000;     // clk cycles from the command to BIST_DONE
  localparam int READY_LIMIT = 64;            // pclk cycles for one APB transfer

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_COMMAND    = 12'h00C;
  localparam logic [11:0] ADDR_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_BIST_FAIL0 = 12'h018;
  localparam logic [11:0] ADDR_BIST_FAIL1 = 12'h01C;
  localparam logic [11:0] ADDR_APB_STATUS = 12'h020;

  localparam logic [31:0] ID_VALUE       = 32'h544D_5501;
  localparam logic [31:0] COMMAND_BIST   = 32'h0000_0002;
  localparam int          STATUS_BIST_BUSY = 1;
  localparam int          STATUS_BIST_DONE = 3;
  localparam int          STATUS_BIST_FAIL = 6;

  // REPORTING
  int     errors = 0;
  int     most_enabled = 0;
  longint most_cycle = -1;

  function automatic void error(input string text);
    errors++;
    $display("ERROR at %0t ps: %s", $time, text);
  endfunction

  // CLOCKS
  // clk at 0.851 ns, pclk at 5 ns with a phase that the seed moves
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    forever begin
      #426;
      clk = 1'b1;
      #425;
      clk = 1'b0;
    end
  end

  initial begin
    int phase;
    phase = $urandom_range(100, 4900);
    $display("pclk phase %0d ps", phase);
    #(phase);
    forever begin
      pclk = 1'b1;
      #2500;
      pclk = 1'b0;
      #2500;
    end
  end

  always @(posedge clk) begin
    if (tmu_bist_trace_pkg::enabled > most_enabled) begin
      most_enabled = tmu_bist_trace_pkg::enabled;
      most_cycle = tmu_bist_trace_pkg::cycle - tmu_bist_trace_pkg::start;
    end
    tmu_bist_trace_pkg::enabled = 0;
    tmu_bist_trace_pkg::cycle++;
  end

  // PORTS
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         me_ready;
  logic         dma_in_ready;
  logic         dma_out_valid;
  logic [127:0] dma_out_data;
  logic         dma_out_last;
  logic [N-1:0] scan_out;

  palisade_tmu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .me_valid     (1'b0),
    .me_ready     (me_ready),
    .me_data      (512'd0),
    .me_last      (1'b0),
    .dma_in_valid (1'b0),
    .dma_in_ready (dma_in_ready),
    .dma_in_data  (128'd0),
    .dma_in_last  (1'b0),
    .dma_out_valid(dma_out_valid),
    .dma_out_ready(1'b1),
    .dma_out_data (dma_out_data),
    .dma_out_last (dma_out_last),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ({N{1'b0}}),
    .scan_out     (scan_out)
  );

  // Planted memory faults, none in a clean run
  tmu_bist_faults u_faults (
    .clk(clk)
  );

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slave_error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'd0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < READY_LIMIT);
    rdata = apb_prdata;
    slave_error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      error($sformatf("APB %s %h: no pready within %0d pclk cycles", write ? "write" : "read", address, READY_LIMIT));
      rdata = 'x;
      slave_error = 1'bx;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic slave_error);
    apb_access(1'b0, address, '0, rdata, slave_error);
  endtask

  // The design's assertions hold once the reset has acted, by the eighth clk edge.
  initial begin
    $assertoff;
    repeat (8) @(posedge clk);
    $asserton;
  end

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic        slave_error;
    int          polls;
    bit          busy_seen;
    longint      done_cycle;

    // both resets held low together, longer than their minimum lengths
    repeat (40) @(posedge clk);
    repeat (10) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (6) @(posedge pclk);

    polls = 0;
    do begin
      apb_read(ADDR_APB_STATUS, data, slave_error);
      polls++;
    end while (data !== 32'd0 && polls < 100);
    if (data !== 32'd0) begin
      error($sformatf("APB_STATUS still %h after %0d reads", data, polls));
    end

    apb_read(ADDR_ID, data, slave_error);
    $display("APB ID %h pslverr %b", data, slave_error);
    if (data !== ID_VALUE || slave_error !== 1'b0) begin
      error($sformatf("ID reads %h, pslverr %b", data, slave_error));
    end
    apb_read(ADDR_STATUS, status, slave_error);
    $display("APB STATUS %h pslverr %b before BIST", status, slave_error);
    if (status !== 32'd0 || slave_error !== 1'b0) begin
      error($sformatf("STATUS reads %h before BIST, pslverr %b", status, slave_error));
    end

    // BIST command, with the window open from its setup phase
    @(negedge pclk);
    tmu_bist_trace_pkg::start = tmu_bist_trace_pkg::cycle;
    tmu_bist_trace_pkg::window = 1'b1;
    apb_access(1'b1, ADDR_COMMAND, COMMAND_BIST, data, slave_error);
    $display("APB COMMAND %h pslverr %b", COMMAND_BIST, slave_error);
    if (slave_error !== 1'b0) begin
      error("COMMAND.BIST refused");
    end

    // STATUS polled until BIST_DONE
    polls = 0;
    busy_seen = 1'b0;
    do begin
      apb_read(ADDR_STATUS, status, slave_error);
      polls++;
      busy_seen |= (status[STATUS_BIST_BUSY] === 1'b1);
    end while (status[STATUS_BIST_DONE] !== 1'b1
               && tmu_bist_trace_pkg::cycle - tmu_bist_trace_pkg::start < POLL_LIMIT);
    done_cycle = tmu_bist_trace_pkg::cycle - tmu_bist_trace_pkg::start;
    tmu_bist_trace_pkg::window = 1'b0;
    $display("APB STATUS %h pslverr %b after %0d reads, BIST_BUSY seen %0d", status, slave_error, polls, busy_seen);
    if (status[STATUS_BIST_DONE] !== 1'b1) begin
      error($sformatf("no BIST_DONE within %0d clk cycles", POLL_LIMIT));
    end

    // fail flags
    apb_read(ADDR_BIST_FAIL0, fail0, slave_error);
    $display("APB BIST_FAIL0 %h pslverr %b", fail0, slave_error);
    apb_read(ADDR_BIST_FAIL1, fail1, slave_error);
    $display("APB BIST_FAIL1 %h pslverr %b", fail1, slave_error);
    apb_read(ADDR_STATUS, status, slave_error);
    $display("APB STATUS %h pslverr %b after the flags, BIST_FAIL %b", status, slave_error,
             status[STATUS_BIST_FAIL]);

    $display("BIST cycles %0d", done_cycle);
    $display("BIST most_enabled %0d cycle %0d", most_enabled, most_cycle);
    $display("BIST errors %0d", errors);
    $display("BIST BENCH END");
    if (errors != 0) begin
      $error("%0d bench errors", errors);
    end
    $finish;
  end

  // A hang ends here, far beyond a whole run, and the log then has no BENCH END line.
  initial begin
    #100_000_000;
    $display("ERROR: time limit reached");
    $error("time limit reached");
    $finish;
  end

endmodule
