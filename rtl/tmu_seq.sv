// Sequencer: broadcast and row-load reads of the operand store, buffer hazards and FIFO credits.
module tmu_seq (
  input  logic                 clk,
  input  logic                 rst,

  // JOB
  input  logic                 job_start,
  input  logic                 job_variant,
  input  logic                 job_pass,
  input  logic [15:0]          job_length,

  // OPERAND-STORE HALVES
  input  logic                 fill_done,       // one more channel complete in its half
  output logic                 release_valid,   // the last read of a half was issued
  output logic                 release_half,

  // CREDITS
  input  logic                 credit_return,   // one FIFO entry left on dma_out_
  input  logic                 credit_take,     // pass 1 reserves for one pair
  output logic                 credit_ok,

  // ADDRESS REGISTER (EDGE 0)
  output logic [1:0][1:0][7:0] rd_ce,           // [half][plane][bank]
  output logic [1:0][7:0]      rd_addr,         // [plane]
  output logic [1:0]           rd_half,         // [plane]
  output logic                 buf_rd_en,
  output logic                 buf_rd_buf,
  output logic [5:0]           buf_rd_addr,

  // BROADCAST, ROW LOAD AND CROSSBAR CONTROL (EDGE 2)
  output logic                 bc_valid,
  output logic                 bc_first,
  output logic                 bc_last,
  output logic                 ld_valid,
  output logic [1:0]           ld_tile,
  output logic                 ld_buf,
  output logic [5:0]           ld_addr,
  output logic [3:0][7:0]      xb_bc_row_sel,
  output logic [7:0][7:0]      xb_bc_elem_sel,
  output logic [7:0]           xb_bc_upper,
  output logic [3:0][7:0]      xb_ld_row_sel,
  output logic [7:0][7:0]      xb_ld_elem_sel,
  output logic [7:0]           xb_ld_upper
);

  localparam int REPEAT = 8 / tmu_pkg::DEPTH;
  localparam int REP_W = (REPEAT > 1) ? $clog2(REPEAT) : 1;
  localparam int CREDIT_W = $clog2(tmu_pkg::FIFO_DEPTH + 1);

  logic variant_q;

  // BROADCAST ENGINE
  logic             bc_active;
  logic [15:0]      bc_left;
  logic             bc_half;
  logic [2:0]       bc_pass;
  logic [4:0]       bc_group;
  logic [3:0]       bc_seg;
  logic [REP_W-1:0] bc_rep;
  logic [1:0]       loaded;        // tile buffers loaded and not yet read
  logic             seg_end;
  logic             group_first;
  logic             group_last;
  logic             buffer_start;
  logic             buffer_end;
  logic             chan_end;
  logic             issue;

  assign seg_end = bc_rep == REP_W'(REPEAT - 1);
  assign group_first = (bc_seg == 4'd0) & (bc_rep == '0);
  assign group_last = seg_end & (bc_seg == 4'd15);
  assign buffer_start = group_first & (bc_group == 5'd0) & (bc_pass[1:0] == 2'd0);
  assign buffer_end = group_last & (bc_group == 5'd31) & (bc_pass[1:0] == 2'd3);
  assign chan_end = buffer_end & bc_pass[2];

  // A buffer is read only once its load is done, and a group ends only
  // with 16 FIFO entries reserved.
  assign issue = bc_active & (~buffer_start | (loaded != 2'd0)) & (~group_last | credit_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_active <= 1'b0;
      bc_left <= '0;
      bc_half <= 1'b0;
      bc_pass <= '0;
      bc_group <= '0;
      bc_seg <= '0;
      bc_rep <= '0;
      variant_q <= 1'b0;
    end else if (job_start) begin
      bc_active <= ~job_pass;
      bc_left <= job_length;
      bc_half <= 1'b0;
      bc_pass <= '0;
      bc_group <= '0;
      bc_seg <= '0;
      bc_rep <= '0;
      variant_q <= job_variant;
    end else if (issue) begin
      bc_rep <= seg_end ? '0 : bc_rep + 1'b1;
      if (seg_end) begin
        bc_seg <= bc_seg + 4'd1;
        if (bc_seg == 4'd15) begin
          bc_group <= bc_group + 5'd1;
          if (bc_group == 5'd31) begin
            bc_pass <= bc_pass + 3'd1;
          end
        end
      end
      if (chan_end) begin
        bc_left <= bc_left - 16'd1;
        bc_half <= ~bc_half;
        if (bc_left == 16'd1) begin
          bc_active <= 1'b0;
        end
      end
    end
  end

  logic released;

  always_ff @(posedge clk) begin
    if (rst) begin
      released <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      released <= issue & buffer_end;
      release_valid <= issue & chan_end;
    end
  end

  always_ff @(posedge clk) begin
    release_half <= bc_half;
  end

  // ROW-LOAD ENGINE
  // One job loads one tile buffer for one channel, 256 words on consecutive
  // cycles; jobs alternate buffer 0 and 1 as the broadcast frees them.
  logic        ld_active;
  logic        ld_running;
  logic [16:0] ld_jobs_left;
  logic        ld_b;
  logic        ld_half;
  logic [7:0]  ld_word;        // {pass in buffer, tile, segment}
  logic [1:0]  free;           // tile buffers free to load
  logic [1:0]  filled;         // operand-store halves complete and not yet loaded
  logic        ld_start;
  logic        ld_go;
  logic        ld_job_end;
  logic [1:0]  ld_done;        // load-done pulse, delayed so reads start 3 cycles after

  assign ld_start = ld_active & ~ld_running & (free != 2'd0) & (ld_b | (filled != 2'd0));
  assign ld_go = ld_running | ld_start;
  assign ld_job_end = ld_go & (ld_word == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_active <= 1'b0;
      ld_running <= 1'b0;
      ld_jobs_left <= '0;
      ld_b <= 1'b0;
      ld_half <= 1'b0;
      ld_word <= '0;
    end else if (job_start) begin
      ld_active <= ~job_pass;
      ld_running <= 1'b0;
      ld_jobs_left <= {job_length, 1'b0};
      ld_b <= 1'b0;
      ld_half <= 1'b0;
      ld_word <= '0;
    end else if (ld_go) begin
      ld_word <= ld_word + 8'd1;
      ld_running <= ~ld_job_end;
      if (ld_job_end) begin
        ld_b <= ~ld_b;
        ld_half <= ld_half ^ ld_b;
        ld_jobs_left <= ld_jobs_left - 17'd1;
        if (ld_jobs_left == 17'd1) begin
          ld_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_done <= '0;
    end else begin
      ld_done <= {ld_done[0], ld_job_end};
    end
  end

  // TOKENS
  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      loaded <= '0;
      free <= 2'd2;
      filled <= '0;
    end else begin
      loaded <= loaded + {1'b0, ld_done[1]} - {1'b0, issue & buffer_start};
      free <= free + {1'b0, released} - {1'b0, ld_start};
      filled <= filled + {1'b0, fill_done} - {1'b0, ld_start & ~ld_b};
    end
  end

  // CREDITS
  // Returns arrive a few cycles after the beats leave, which only delays
  // reservations; the count never exceeds the free FIFO space.
  logic [CREDIT_W-1:0] credits;
  logic                reserve;

  assign reserve = (issue & group_last) | credit_take;
  assign credit_ok = credits >= CREDIT_W'(tmu_pkg::FIFO_RESERVE);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_W'(tmu_pkg::FIFO_DEPTH);
    end else begin
      credits <= credits - (reserve ? CREDIT_W'(tmu_pkg::FIFO_RESERVE) : '0) + CREDIT_W'(credit_return);
    end
  end

  a_credit_range: assert property (@(posedge clk) disable iff (rst) credits <= CREDIT_W'(tmu_pkg::FIFO_DEPTH));
  a_reserve_covered: assert property (@(posedge clk) disable iff (rst) reserve |-> credit_ok);

  // ADDRESSES
  // Outgoing reads four banks at one address; incoming reads a whole 8 x 8
  // block, all eight banks, for the transpose.
  function automatic logic [7:0] block_addr(input logic incoming, input logic [4:0] rows4, input logic [3:0] seg);
    return incoming ? {seg, rows4[4:1]} : {rows4[4:1], seg};
  endfunction

  function automatic logic [2:0] block_rot(input logic incoming, input logic [4:0] rows4, input logic [3:0] seg);
    return incoming ? rows4[3:1] : ({rows4[0], 2'b00} + seg[2:0]);
  endfunction

  function automatic logic [7:0] block_banks(input logic incoming, input logic [2:0] rot);
    logic [15:0] span;
    span = {8'h0F, 8'h0F} << rot;
    return incoming ? 8'hFF : span[15:8];
  endfunction

  logic [4:0] ld_rows4;
  logic [3:0] ld_seg;
  logic [2:0] bc_rot;
  logic [2:0] ld_rot;

  assign ld_rows4 = {ld_b, ld_word[7:6], ld_word[5:4]};
  assign ld_seg = ld_word[3:0];
  assign bc_rot = block_rot(variant_q, bc_group, bc_seg);
  assign ld_rot = block_rot(variant_q, ld_rows4, ld_seg);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ce <= '0;
      buf_rd_en <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        rd_ce[h][0] <= (ld_go && ld_half == 1'(h)) ? block_banks(variant_q, ld_rot) : 8'd0;
        rd_ce[h][1] <= (issue && bc_half == 1'(h)) ? block_banks(variant_q, bc_rot) : 8'd0;
      end
      buf_rd_en <= issue;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr[0] <= block_addr(variant_q, ld_rows4, ld_seg);
    rd_addr[1] <= block_addr(variant_q, bc_group, bc_seg);
    rd_half <= {bc_half, ld_half};
    buf_rd_buf <= bc_pass[2];
    buf_rd_addr <= {bc_pass[1:0], bc_seg};
  end

  // CONTROL TO EDGE 2
  // The valid flags are reset and the fields are not, so each has an array of its own.
  typedef struct packed {
    logic       bc_valid;
    logic       ld_valid;
  } valid_t;

  typedef struct packed {
    logic       bc_first;
    logic       bc_last;
    logic [1:0] ld_tile;
    logic       ld_buf;
    logic [5:0] ld_addr;
  } ctl_t;

  valid_t     valid_d;
  valid_t     valid_q [3];
  ctl_t       ctl_d;
  ctl_t       ctl_q [3];
  logic [2:0] bc_rot_q [2];
  logic       bc_odd_q [2];
  logic [2:0] ld_rot_q [2];
  logic       ld_odd_q [2];

  always_comb begin
    valid_d.bc_valid = issue;
    valid_d.ld_valid = ld_go;
    ctl_d.bc_first = group_first;
    ctl_d.bc_last = group_last;
    ctl_d.ld_tile = ld_word[5:4];
    ctl_d.ld_buf = ld_b;
    ctl_d.ld_addr = {ld_word[7:6], ld_word[3:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) valid_q[i] <= '0;
    end else begin
      valid_q[0] <= valid_d;
      for (int i = 1; i < 3; i++) valid_q[i] <= valid_q[i-1];
    end
  end

  always_ff @(posedge clk) begin
    ctl_q[0] <= ctl_d;
    for (int i = 1; i < 3; i++) ctl_q[i] <= ctl_q[i-1];
  end

  assign bc_valid = valid_q[2].bc_valid;
  assign bc_first = ctl_q[2].bc_first;
  assign bc_last = ctl_q[2].bc_last;
  assign ld_valid = valid_q[2].ld_valid;
  assign ld_tile = ctl_q[2].ld_tile;
  assign ld_buf = ctl_q[2].ld_buf;
  assign ld_addr = ctl_q[2].ld_addr;

  // CROSSBAR SELECTS (EDGE 2)
  // Decoded one stage early so that the crossbar is a single AND-OR level
  // behind registers of small fan-out.
  function automatic logic [3:0][7:0] row_select(input logic incoming, input logic [2:0] rot);
    logic [3:0][7:0] select;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 8; k++) begin
        select[b][k] = ~incoming & (rot + 3'(b) == 3'(k));
      end
    end
    return select;
  endfunction

  function automatic logic [7:0][7:0] elem_select(input logic incoming, input logic [2:0] rot);
    logic [7:0][7:0] select;
    for (int m = 0; m < 8; m++) begin
      for (int k = 0; k < 8; k++) begin
        select[m][k] = incoming & (rot + 3'(m) == 3'(k));
      end
    end
    return select;
  endfunction

  always_ff @(posedge clk) begin
    bc_rot_q[0] <= bc_rot;
    bc_odd_q[0] <= bc_group[0];
    ld_rot_q[0] <= ld_rot;
    ld_odd_q[0] <= ld_word[4];
    bc_rot_q[1] <= bc_rot_q[0];
    bc_odd_q[1] <= bc_odd_q[0];
    ld_rot_q[1] <= ld_rot_q[0];
    ld_odd_q[1] <= ld_odd_q[0];
  end

  always_ff @(posedge clk) begin
    xb_bc_row_sel <= row_select(variant_q, bc_rot_q[1]);
    xb_bc_elem_sel <= elem_select(variant_q, bc_rot_q[1]);
    xb_bc_upper <= {8{bc_odd_q[1]}};
    xb_ld_row_sel <= row_select(variant_q, ld_rot_q[1]);
    xb_ld_elem_sel <= elem_select(variant_q, ld_rot_q[1]);
    xb_ld_upper <= {8{ld_odd_q[1]}};
  end

endmodule
