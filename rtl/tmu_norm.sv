// Norm partition: pair buffers, exact sums, statistics and the drain lanes of pass 1.
module tmu_norm (
  input  logic         clk,
  input  logic         rst,

  // RAW PRODUCTS
  input  logic         raw_valid,
  input  logic [127:0] raw_data,
  input  logic         raw_end,
  output logic         raw_free,

  // GATE LOGITS AND RESULTS
  output logic         gate_req,
  input  logic         gate_valid,
  input  logic [63:0]  gate_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic         out_nan,

  // CONFIGURATION
  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [6:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic [31:0]  cfg_epsilon,

  // BIST
  input  logic         bist_sel,
  input  logic [1:0]   bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_inv,
  input  logic         bist_checker,
  input  logic         bist_cmp,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [tmu_pkg::NORM_SCAN_CHAINS-1:0] scan_in,
  output logic [tmu_pkg::NORM_SCAN_CHAINS-1:0] scan_out
);

  // A pair buffer word holds 8 FP32 values as they arrive, channel 8v + m of
  // pair slot p at bits 32m of address 16p + v. The 45-bit fixed value does not
  // fit in 32 bits, and the drain lanes convert again with the same unit.
  //
  // A buffer drains from its first pair on, once that pair's statistics are
  // ready, while its later pairs still fill. Writes and reads each come at
  // most every other edge; a write that meets a read waits one edge.

  // lane stage k is drain token stage LANE_ENTRY + k
  localparam int LANE_ENTRY = 3;
  localparam int TOKEN_LINEAR = LANE_ENTRY + 2;
  localparam int TOKEN_RSTD = LANE_ENTRY + 5;
  localparam int TOKEN_GAMMA = LANE_ENTRY + 7;
  localparam int TOKEN_BETA = LANE_ENTRY + 9;
  localparam int TOKEN_OUT = LANE_ENTRY + 18;

  // BOUNDARY REGISTERS
  logic         rst_q;
  logic         raw_valid_q;
  logic [127:0] raw_data_q;
  logic         raw_end_q;
  logic         gate_valid_q;
  logic [63:0]  gate_data_q;
  logic         cfg_wr_q;
  logic         cfg_rd_q;
  logic [6:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic [31:0]  cfg_epsilon_q;
  logic         bist_sel_q;
  logic [1:0]   bist_ce_q;
  logic         bist_we_q;
  logic [5:0]   bist_addr_q;
  logic         bist_inv_q;
  logic         bist_checker_q;
  logic         bist_cmp_q;
  logic         bist_clear_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      raw_valid_q <= 1'b0;
      gate_valid_q <= 1'b0;
      cfg_wr_q <= 1'b0;
      cfg_rd_q <= 1'b0;
      bist_sel_q <= 1'b0;
      bist_ce_q <= '0;
      bist_we_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      raw_valid_q <= raw_valid;
      gate_valid_q <= gate_valid;
      cfg_wr_q <= cfg_wr;
      cfg_rd_q <= cfg_rd;
      bist_sel_q <= bist_sel;
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
      bist_cmp_q <= bist_cmp;
      bist_clear_q <= bist_clear;
    end
    raw_data_q <= raw_data;
    raw_end_q <= raw_end;
    gate_data_q <= gate_data;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    cfg_epsilon_q <= cfg_epsilon;
    bist_addr_q <= bist_addr;
    bist_inv_q <= bist_inv;
    bist_checker_q <= bist_checker;
  end

  assign scan_out = '0;

  // BUFFER STATE
  logic [1:0]   closed;
  logic [1:0]   last_slot [2];
  logic [1:0]   job_end;

  // FILL
  logic [4:0]   fill_beat;
  logic [1:0]   fill_slot;
  logic         fill_buffer;
  logic         fill_pair_end;
  logic         fill_close;
  logic [1:0]   write_next;
  logic [1:0]   write_req_q;
  logic [1:0]   write_q;
  logic [5:0]   write_address_q;
  logic [127:0] low_data_q;
  logic [255:0] write_data_q;
  logic [1:0]   read_next;

  assign fill_pair_end = raw_valid_q && (fill_beat == 5'd31);
  assign fill_close = fill_pair_end && ((fill_slot == 2'd3) || raw_end_q);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fill_beat <= '0;
      fill_slot <= '0;
      fill_buffer <= 1'b0;
    end else begin
      if (raw_valid_q) begin
        fill_beat <= fill_beat + 5'd1;
      end
      if (fill_close) begin
        fill_slot <= '0;
        fill_buffer <= raw_end_q ? 1'b0 : ~fill_buffer;
      end else if (fill_pair_end) begin
        fill_slot <= fill_slot + 2'd1;
      end
    end
  end

  // two beats make one word: the even beat waits in low_data_q, and the word
  // holds until the next odd beat, past a write that waits one edge
  always_ff @(posedge clk) begin
    if (raw_valid_q) begin
      if (fill_beat[0]) begin
        write_data_q <= {raw_data_q, low_data_q};
        write_address_q <= {fill_slot, fill_beat[4:1]};
      end else begin
        low_data_q <= raw_data_q;
      end
    end
  end

  // SUMS AND STATISTICS
  logic         sums_done;
  logic [2:0]   sums_pair;
  logic [51:0]  sums_linear;
  logic [94:0]  sums_square;
  logic         sums_nan;
  logic         stats_done;
  logic [2:0]   stats_pair;
  logic [51:0]  stats_linear;
  logic         stats_nan;
  logic         stats_rstd_zero;
  logic [9:0]   stats_rstd_exponent;
  logic [15:0]  stats_rstd_significand;

  tmu_norm_sums u_sums (
    .clk      (clk),
    .rst      (rst_q),
    .valid    (raw_valid_q),
    .first    (fill_beat == 5'd0),
    .last     (fill_beat == 5'd31),
    .pair     ({fill_buffer, fill_slot}),
    .data     (raw_data_q),
    .done     (sums_done),
    .done_pair(sums_pair),
    .linear   (sums_linear),
    .square   (sums_square),
    .nan      (sums_nan)
  );

  tmu_norm_stats u_stats (
    .clk             (clk),
    .rst             (rst_q),
    .start           (sums_done),
    .start_pair      (sums_pair),
    .linear          (sums_linear),
    .square          (sums_square),
    .start_nan       (sums_nan),
    .epsilon         (cfg_epsilon_q),
    .done            (stats_done),
    .done_pair       (stats_pair),
    .done_linear     (stats_linear),
    .done_nan        (stats_nan),
    .rstd_zero       (stats_rstd_zero),
    .rstd_exponent   (stats_rstd_exponent),
    .rstd_significand(stats_rstd_significand)
  );

  // PAIR SLOTS: 4 PAIRS x 2 BUFFERS
  logic [51:0]  slot_linear [8];
  logic         slot_nan [8];
  logic         slot_rstd_zero [8];
  logic [9:0]   slot_rstd_exponent [8];
  logic [15:0]  slot_rstd_significand [8];
  logic [7:0]   ready;

  always_ff @(posedge clk) begin
    if (stats_done) begin
      slot_linear[stats_pair] <= stats_linear;
      slot_nan[stats_pair] <= stats_nan;
      slot_rstd_zero[stats_pair] <= stats_rstd_zero;
      slot_rstd_exponent[stats_pair] <= stats_rstd_exponent;
      slot_rstd_significand[stats_pair] <= stats_rstd_significand;
    end
  end

  // GATE REQUESTS, IN PAIR ORDER AS EACH PAIR'S STATISTICS ARE READY
  // A pair's statistics follow its last beat, so its buffer is closed by then
  // if the pair is the buffer's last.
  logic         request_buffer;
  logic [1:0]   request_slot;
  logic [2:0]   request_pair;
  logic         request;
  logic         request_last;

  assign request_pair = {request_buffer, request_slot};
  assign request = ready[request_pair];
  assign request_last = closed[request_buffer] && (request_slot == last_slot[request_buffer]);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ready <= '0;
      request_buffer <= 1'b0;
      request_slot <= '0;
      gate_req <= 1'b0;
    end else begin
      gate_req <= request;
      for (int p = 0; p < 8; p++) begin
        if (stats_done && (stats_pair == 3'(p))) begin
          ready[p] <= 1'b1;
        end else if (request && (request_pair == 3'(p))) begin
          ready[p] <= 1'b0;
        end
      end
      if (request) begin
        if (request_last) begin
          request_buffer <= job_end[request_buffer] ? 1'b0 : ~request_buffer;
          request_slot <= '0;
        end else begin
          request_slot <= request_slot + 2'd1;
        end
      end
    end
  end

  // DRAIN
  logic [4:0]   drain_row;
  logic [1:0]   drain_slot;
  logic         drain_buffer;
  logic         drain_pair_end;
  logic         drain_release;
  logic [1:0]   read_q;
  logic [5:0]   read_address_q;

  assign drain_pair_end = gate_valid_q && (drain_row == 5'd31);
  assign drain_release = drain_pair_end && closed[drain_buffer] && (drain_slot == last_slot[drain_buffer]);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      drain_row <= '0;
      drain_slot <= '0;
      drain_buffer <= 1'b0;
      read_q <= '0;
      raw_free <= 1'b0;
    end else begin
      read_q <= read_next;
      raw_free <= drain_release;
      if (gate_valid_q) begin
        drain_row <= drain_row + 5'd1;
      end
      if (drain_release) begin
        drain_slot <= '0;
        drain_buffer <= job_end[drain_buffer] ? 1'b0 : ~drain_buffer;
      end else if (drain_pair_end) begin
        drain_slot <= drain_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gate_valid_q) begin
      read_address_q <= {drain_slot, drain_row[4:1]};
    end
  end

  // BUFFER CLOSE AND RELEASE
  always_ff @(posedge clk) begin
    if (rst_q) begin
      closed <= '0;
      job_end <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill_close && (fill_buffer == 1'(b))) begin
          closed[b] <= 1'b1;
          job_end[b] <= raw_end_q;
        end else if (drain_release && (drain_buffer == 1'(b))) begin
          closed[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (fill_close && (fill_buffer == 1'(b))) begin
        last_slot[b] <= fill_slot;
      end
    end
  end

  // BUFFER ACCESS
  // A word is complete on an odd beat and is written on the next edge, or on
  // the one after if the drain reads that buffer then.
  for (genvar b = 0; b < 2; b++) begin : g_access
    assign write_next[b] = raw_valid_q && fill_beat[0] && (fill_buffer == 1'(b));
    assign read_next[b] = gate_valid_q && !drain_row[0] && (drain_buffer == 1'(b));
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_req_q <= '0;
      write_q <= '0;
    end else begin
      write_req_q <= write_next;
      write_q <= (write_next & ~read_next) | (write_req_q & read_q);
    end
  end

  // PAIR BUFFERS
  logic [255:0] read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [5:0] address;

    assign address = write_q[b] ? write_address_q : read_address_q;

    if (b == 0) begin : g_first
      tmu_mem_64x256 u_buf0 (
        .clk         (clk),
        .rst         (rst_q),
        .ce          (write_q[0] | read_q[0]),
        .we          (write_q[0]),
        .addr        (address),
        .wdata       (write_data_q),
        .rdata       (read_data[0]),
        .bist_sel    (bist_sel_q),
        .bist_ce     (bist_ce_q[0]),
        .bist_we     (bist_we_q),
        .bist_addr   (bist_addr_q),
        .bist_inv    (bist_inv_q),
        .bist_checker(bist_checker_q),
        .bist_cmp    (bist_cmp_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[0])
      );
    end else begin : g_second
      tmu_mem_64x256 u_buf1 (
        .clk         (clk),
        .rst         (rst_q),
        .ce          (write_q[1] | read_q[1]),
        .we          (write_q[1]),
        .addr        (address),
        .wdata       (write_data_q),
        .rdata       (read_data[1]),
        .bist_sel    (bist_sel_q),
        .bist_ce     (bist_ce_q[1]),
        .bist_we     (bist_we_q),
        .bist_addr   (bist_addr_q),
        .bist_inv    (bist_inv_q),
        .bist_checker(bist_checker_q),
        .bist_cmp    (bist_cmp_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[1])
      );
    end
  end

  // DRAIN TOKENS
  // Token stage k holds the gate cycle k edges after its boundary register.
  // Read data is captured at stage 3, where the lanes start.
  logic         token_valid [TOKEN_OUT+1];
  logic [4:0]   token_row [TOKEN_OUT+1];
  logic [2:0]   token_pair [TOKEN_OUT+1];
  logic [63:0]  logit_q [LANE_ENTRY+1];
  logic [255:0] word_q;

  assign token_valid[0] = gate_valid_q;
  assign token_row[0] = drain_row;
  assign token_pair[0] = {drain_buffer, drain_slot};
  assign logit_q[0] = gate_data_q;

  for (genvar k = 1; k <= TOKEN_OUT; k++) begin : g_token
    always_ff @(posedge clk) begin
      if (rst_q) begin
        token_valid[k] <= 1'b0;
      end else begin
        token_valid[k] <= token_valid[k-1];
      end
      token_row[k] <= token_row[k-1];
      token_pair[k] <= token_pair[k-1];
    end
  end

  for (genvar k = 1; k <= LANE_ENTRY; k++) begin : g_logit
    always_ff @(posedge clk) begin
      logit_q[k] <= logit_q[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid[2] && !token_row[2][0]) begin
      word_q <= read_data[token_pair[2][2]];
    end
  end

  // LANES
  // Pair constants and parameters are selected one stage ahead of their use
  // and registered, so the slot and channel muxes stay out of the lane stages.
  logic [51:0]  linear_q;
  logic         rstd_zero_q;
  logic [9:0]   rstd_exponent_q;
  logic [15:0]  rstd_significand_q;

  always_ff @(posedge clk) begin
    linear_q <= slot_linear[token_pair[TOKEN_LINEAR-1]];
    rstd_zero_q <= slot_rstd_zero[token_pair[TOKEN_RSTD-1]];
    rstd_exponent_q <= slot_rstd_exponent[token_pair[TOKEN_RSTD-1]];
    rstd_significand_q <= slot_rstd_significand[token_pair[TOKEN_RSTD-1]];
  end

  logic [15:0]  gamma [4];
  logic [15:0]  beta [4];
  logic [15:0]  lane_result [4];
  logic [3:0]   lane_nan;

  tmu_norm_params u_params (
    .clk      (clk),
    .rst      (rst_q),
    .cfg_wr   (cfg_wr_q),
    .cfg_rd   (cfg_rd_q),
    .cfg_addr (cfg_addr_q),
    .cfg_wdata(cfg_wdata_q),
    .cfg_rdata(cfg_rdata),
    .gamma_row(token_row[TOKEN_GAMMA-1]),
    .beta_row (token_row[TOKEN_BETA-1]),
    .gamma    (gamma),
    .beta     (beta)
  );

  for (genvar m = 0; m < 4; m++) begin : g_lane
    tmu_norm_lane u_lane (
      .clk             (clk),
      .value           (word_q[128 * token_row[LANE_ENTRY][0] + 32 * m +: 32]),
      .logit           (logit_q[LANE_ENTRY][16*m +: 16]),
      .pair_nan        (slot_nan[token_pair[LANE_ENTRY]]),
      .linear          (linear_q),
      .rstd_zero       (rstd_zero_q),
      .rstd_exponent   (rstd_exponent_q),
      .rstd_significand(rstd_significand_q),
      .gamma           (gamma[m]),
      .beta            (beta[m]),
      .result          (lane_result[m]),
      .nan             (lane_nan[m])
    );
  end

  // OUTPUT BEAT: EVEN ROW IN THE LOW HALF, ODD ROW IN THE HIGH HALF
  logic [63:0]  low_half_q;
  logic         low_nan_q;

  always_ff @(posedge clk) begin
    if (token_valid[TOKEN_OUT] && !token_row[TOKEN_OUT][0]) begin
      low_half_q <= {lane_result[3], lane_result[2], lane_result[1], lane_result[0]};
      low_nan_q <= lane_nan != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= token_valid[TOKEN_OUT] && token_row[TOKEN_OUT][0];
    end
    if (token_valid[TOKEN_OUT] && token_row[TOKEN_OUT][0]) begin
      out_data <= {lane_result[3], lane_result[2], lane_result[1], lane_result[0], low_half_q};
      out_last <= token_row[TOKEN_OUT] == 5'd31;
      out_nan <= low_nan_q || (lane_nan != 4'd0);
    end
  end

  // CHECKS
  logic [3:0]   outstanding;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(gate_req) - 4'(drain_pair_end);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_check
    a_single_port: assert property (@(posedge clk) disable iff (rst || rst_q) !(write_q[b] && read_q[b]));
    // a write waits at most one edge and is never overtaken by the next word
    a_write_waits_once: assert property (@(posedge clk) disable iff (rst || rst_q)
      (write_req_q[b] && read_q[b]) |=> write_q[b]);
  end

  // the word register holds until the write that waits is made
  a_write_not_overtaken: assert property (@(posedge clk) disable iff (rst || rst_q)
    !((write_req_q & read_q) != 2'd0 && write_next != 2'd0));

  a_fill_free: assert property (@(posedge clk) disable iff (rst || rst_q) raw_valid_q |-> !closed[fill_buffer]);

  a_gate_requested: assert property (@(posedge clk) disable iff (rst || rst_q) gate_valid_q |-> (outstanding != 4'd0));

endmodule
