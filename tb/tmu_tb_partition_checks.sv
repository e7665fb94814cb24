module tmu_tb_tile_checks (
  input logic clk,
  input logic rst,
  input logic fwd_en,
  input logic bc_out_rd_en,
  input logic bc_out_valid,
  input logic ld_out_valid,
  input logic res_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  int failures = 0;

  // RESET HOLDS
  // The forwarding registers run on a clock gated by fwd_en, so they hold only where it is high.
  a_bc_out_rd_en_reset: assert property (@(posedge clk)
    $past(fwd_en, 2) && ($past(rst, 2) || $past(rst, 3)) |-> !bc_out_rd_en)
    else begin
      failures++;
      $error("%m: bc_out_rd_en high in the two cycles after an edge with rst high");
    end

  a_bc_out_valid_reset: assert property (@(posedge clk)
    $past(fwd_en, 2) && ($past(rst, 2) || $past(rst, 3)) |-> !bc_out_valid)
    else begin
      failures++;
      $error("%m: bc_out_valid high in the two cycles after an edge with rst high");
    end

  a_ld_out_valid_reset: assert property (@(posedge clk)
    $past(fwd_en, 2) && ($past(rst, 2) || $past(rst, 3)) |-> !ld_out_valid)
    else begin
      failures++;
      $error("%m: ld_out_valid high in the two cycles after an edge with rst high");
    end

  a_res_valid_reset: assert property (@(posedge clk)
    $past(rst, 2) || $past(rst, 3) |-> !res_valid)
    else begin
      failures++;
      $error("%m: res_valid high in the two cycles after an edge with rst high");
    end

endmodule

module tmu_tb_norm_checks (
  input logic         clk,
  input logic         rst,
  input logic         raw_free,
  input logic         gate_req,
  input logic         out_valid,
  input logic [127:0] out_data,
  input logic         out_last,
  input logic         out_nan,

  // internal, from the RTL alone
  input logic         rst_q,
  input logic         stats_done,
  input logic [2:0]   stats_pair,
  input logic         request,
  input logic [2:0]   request_pair
);

  timeunit 1ns;
  timeprecision 1ps;

  int failures = 0;

  // RESET HOLDS
  a_raw_free_reset: assert property (@(posedge clk)
    $past(rst, 2) || $past(rst, 3) |-> !raw_free)
    else begin
      failures++;
      $error("%m: raw_free high in the two cycles after an edge with rst high");
    end

  a_gate_req_reset: assert property (@(posedge clk)
    $past(rst, 2) || $past(rst, 3) |-> !gate_req)
    else begin
      failures++;
      $error("%m: gate_req high in the two cycles after an edge with rst high");
    end

  a_out_valid_reset: assert property (@(posedge clk)
    $past(rst, 2) || $past(rst, 3) |-> !out_valid)
    else begin
      failures++;
      $error("%m: out_valid high in the two cycles after an edge with rst high");
    end

  // BEAT FIELDS BETWEEN BEATS
  // The fields are not reset and start unknown, so they are compared with ===. A beat
  // that was leaving as rst_q rose loads them with out_valid low, which is allowed.
  a_out_fields_hold: assert property (@(posedge clk)
    !out_valid && !$past(rst, 2) |-> {out_last, out_nan, out_data} === $past({out_last, out_nan, out_data}))
    else begin
      failures++;
      $error("%m: out_last, out_nan or out_data changed without an output beat");
    end

  // GATE REQUEST AFTER STATISTICS
  // One flag a pair slot: set when the statistics unit finishes the pair, cleared by its request.
  logic [7:0] stats_ready = '0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stats_ready <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (stats_done && (stats_pair == 3'(p))) begin
          stats_ready[p] <= 1'b1;
        end else if (request && (request_pair == 3'(p))) begin
          stats_ready[p] <= 1'b0;
        end
      end
    end
  end

  a_gate_after_stats: assert property (@(posedge clk) disable iff (rst_q)
    request |-> stats_ready[request_pair])
    else begin
      failures++;
      $error("%m: gate request for pair %0d before its statistics were done", $sampled(request_pair));
    end

endmodule
