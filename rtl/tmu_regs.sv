// Register file in the clk domain, served by the APB front end through a four-phase handshake.
module tmu_regs
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        req,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_err,
  output logic        main_reset,
  output logic        irq_level,
  output logic        cfg_variant,
  output logic        cfg_pass,
  output logic [15:0] cfg_length,
  output logic [31:0] cfg_epsilon,
  output logic        job_start,
  input  logic        job_done,
  input  logic        nan_event,
  input  logic        frame_event,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic [41:0] bist_fail,
  output logic        busy,
  output logic        bist_busy,
  output logic        norm_cfg_wr,
  output logic        norm_cfg_rd,
  output logic [6:0]  norm_cfg_addr,
  output logic [31:0] norm_cfg_wdata,
  input  logic [31:0] norm_cfg_rdata
);

  // Edge, counted from the one that raises norm_cfg_rd, on which cfg_rdata is
  // taken: the top stage out, norm's input register, two edges inside norm
  // and the top stage back put the word here after the fifth.
  localparam logic [2:0] NORM_READ_EDGES = 3'd6;

  logic        req_synced;
  logic        req_seen;
  logic        launch;
  logic        access_busy;

  logic        command_valid;
  logic        command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic [3:0]  command_strb;

  logic        aligned;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_length;
  logic        hit_command;
  logic        hit_status;
  logic        hit_epsilon;
  logic        hit_fail0;
  logic        hit_fail1;
  logic        hit_gamma;
  logic        hit_beta;
  logic        mapped;
  logic        strobe_full;
  logic        length_zero;
  logic        epsilon_bad;
  logic        half_special;
  logic        command_bad;
  logic        refused;

  logic        decode_valid;
  logic        decode_write;
  logic        decode_refused;
  logic        decode_idle_only;
  logic [31:0] decode_wdata;
  logic [6:0]  decode_norm_addr;
  logic        sel_id;
  logic        sel_ctrl;
  logic        sel_length;
  logic        sel_command;
  logic        sel_status;
  logic        sel_epsilon;
  logic        sel_fail0;
  logic        sel_fail1;
  logic        sel_norm;

  logic        engine_busy;
  logic        error;
  logic        accept_write;
  logic        write_ctrl;
  logic        write_length;
  logic        write_epsilon;
  logic        write_status;
  logic        write_start;
  logic        write_bist;
  logic        write_norm;
  logic        read_norm;
  logic [5:2]  status_clear;
  logic [31:0] read_value;

  logic        norm_reading;
  logic [2:0]  norm_count;
  logic        finish;
  logic [31:0] finish_rdata;
  logic        ack_q;

  logic        irq_done_en;
  logic        irq_bist_en;
  logic        irq_err_en;
  logic        status_done;
  logic        status_bist_done;
  logic        status_nan;
  logic        status_frame;
  logic        fail_any;

  // HANDSHAKE IN
  tmu_sync u_req_sync (
    .clk(clk),
    .d  (req),
    .q  (req_synced)
  );

  // req_seen resets high, so a request left over from before the reset is
  // not taken for a new one.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen <= 1'b1;
    end else if (!access_busy) begin
      req_seen <= req_synced;
    end
  end

  assign access_busy = command_valid | decode_valid | norm_reading;
  assign launch = req_synced & ~req_seen & ~access_busy;

  // CAPTURE
  // The request fields have been stable for two edges at least when the
  // synchronized request rises, so they are taken here once.
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      command_write <= req_write;
      command_addr <= req_addr;
      command_wdata <= req_wdata;
      command_strb <= req_strb;
    end
  end

  // DECODE
  assign aligned = (command_addr[1:0] == 2'b00);
  assign hit_id = (command_addr == ADDR_ID);
  assign hit_ctrl = (command_addr == ADDR_CTRL);
  assign hit_length = (command_addr == ADDR_LENGTH);
  assign hit_command = (command_addr == ADDR_COMMAND);
  assign hit_status = (command_addr == ADDR_STATUS);
  assign hit_epsilon = (command_addr == ADDR_EPSILON);
  assign hit_fail0 = (command_addr == ADDR_BIST_FAIL0);
  assign hit_fail1 = (command_addr == ADDR_BIST_FAIL1);
  assign hit_gamma = (command_addr[11:8] == ADDR_GAMMA[11:8]) & aligned;
  assign hit_beta = (command_addr[11:8] == ADDR_BETA[11:8]) & aligned;
  assign mapped = hit_id | hit_ctrl | hit_length | hit_command | hit_status | hit_epsilon
                | hit_fail0 | hit_fail1 | hit_gamma | hit_beta;

  // value checks
  assign strobe_full = (command_strb == 4'b1111);
  assign length_zero = (command_wdata[15:0] == 16'd0);
  assign epsilon_bad = command_wdata[31] | (command_wdata[30:23] == 8'h00) | (command_wdata[30:23] == 8'hFF);
  assign half_special = (command_wdata[30:23] == 8'hFF) | (command_wdata[14:7] == 8'hFF);
  assign command_bad = (command_wdata[1:0] == 2'b00) | (command_wdata[1:0] == 2'b11);

  assign refused = ~mapped
                 | (command_write & ~strobe_full)
                 | (command_write & (hit_id | hit_fail0 | hit_fail1))
                 | (~command_write & hit_command)
                 | (command_write & hit_length & length_zero)
                 | (command_write & hit_epsilon & epsilon_bad)
                 | (command_write & (hit_gamma | hit_beta) & half_special)
                 | (command_write & hit_command & command_bad);

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      decode_write <= command_write;
      decode_refused <= refused;
      decode_idle_only <= command_write & (hit_ctrl | hit_length | hit_command | hit_epsilon | hit_gamma | hit_beta);
      decode_wdata <= command_wdata;
      decode_norm_addr <= {hit_beta, command_addr[7:2]};
      sel_id <= hit_id;
      sel_ctrl <= hit_ctrl;
      sel_length <= hit_length;
      sel_command <= hit_command;
      sel_status <= hit_status;
      sel_epsilon <= hit_epsilon;
      sel_fail0 <= hit_fail0;
      sel_fail1 <= hit_fail1;
      sel_norm <= hit_gamma | hit_beta;
    end
  end

  // EXECUTE
  assign engine_busy = busy | bist_busy;
  assign error = decode_refused | (decode_idle_only & engine_busy);
  assign accept_write = decode_valid & decode_write & ~error;

  assign write_ctrl = accept_write & sel_ctrl;
  assign write_length = accept_write & sel_length;
  assign write_epsilon = accept_write & sel_epsilon;
  assign write_status = accept_write & sel_status;
  assign write_start = accept_write & sel_command & decode_wdata[0];
  assign write_bist = accept_write & sel_command & decode_wdata[1];
  assign write_norm = accept_write & sel_norm;
  assign read_norm = decode_valid & ~decode_write & ~error & sel_norm;

  // STATUS write one to clear
  assign status_clear = decode_wdata[5:2] & {4{write_status}};

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_variant <= 1'b0;
      cfg_pass <= 1'b0;
      irq_done_en <= 1'b0;
      irq_bist_en <= 1'b0;
      irq_err_en <= 1'b0;
      cfg_length <= LENGTH_RESET;
      cfg_epsilon <= EPSILON_RESET;
    end else begin
      if (write_ctrl) begin
        cfg_variant <= decode_wdata[0];
        cfg_pass <= decode_wdata[1];
        irq_done_en <= decode_wdata[8];
        irq_bist_en <= decode_wdata[9];
        irq_err_en <= decode_wdata[10];
      end
      if (write_length) begin
        cfg_length <= decode_wdata[15:0];
      end
      if (write_epsilon) begin
        cfg_epsilon <= decode_wdata;
      end
    end
  end

  // job and BIST control
  always_ff @(posedge clk) begin
    if (rst) begin
      job_start <= 1'b0;
      bist_start <= 1'b0;
      busy <= 1'b0;
      bist_busy <= 1'b0;
    end else begin
      job_start <= write_start;
      bist_start <= write_bist;
      busy <= write_start | (busy & ~job_done);
      bist_busy <= write_bist | (bist_busy & ~bist_done);
    end
  end

  // sticky bits, set wins over clear
  always_ff @(posedge clk) begin
    if (rst) begin
      status_done <= 1'b0;
      status_bist_done <= 1'b0;
      status_nan <= 1'b0;
      status_frame <= 1'b0;
      fail_any <= 1'b0;
    end else begin
      status_done <= job_done | (status_done & ~status_clear[2]);
      status_bist_done <= bist_done | (status_bist_done & ~status_clear[3]);
      status_nan <= nan_event | (status_nan & ~status_clear[4]);
      status_frame <= frame_event | (status_frame & ~status_clear[5]);
      fail_any <= |bist_fail;
    end
  end

  // gamma and beta in norm
  always_ff @(posedge clk) begin
    if (rst) begin
      norm_cfg_wr <= 1'b0;
      norm_cfg_addr <= 7'd0;
      norm_cfg_wdata <= 32'd0;
    end else begin
      norm_cfg_wr <= write_norm;
      if (write_norm || read_norm) begin
        norm_cfg_addr <= decode_norm_addr;
        norm_cfg_wdata <= decode_wdata;
      end
    end
  end

  // The read strobe is held for two cycles at one address, so the sample
  // finds the word whether norm holds cfg_rdata after a read or not.
  always_ff @(posedge clk) begin
    if (rst) begin
      norm_reading <= 1'b0;
      norm_count <= 3'd0;
      norm_cfg_rd <= 1'b0;
    end else if (read_norm) begin
      norm_reading <= 1'b1;
      norm_count <= 3'd1;
      norm_cfg_rd <= 1'b1;
    end else if (norm_reading) begin
      norm_reading <= (norm_count != NORM_READ_EDGES);
      norm_count <= norm_count + 3'd1;
      norm_cfg_rd <= (norm_count == 3'd1);
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (sel_id) begin
      read_value = ID_VALUE;
    end
    if (sel_ctrl) begin
      read_value = {21'd0, irq_err_en, irq_bist_en, irq_done_en, 6'd0, cfg_pass, cfg_variant};
    end
    if (sel_length) begin
      read_value = {16'd0, cfg_length};
    end
    if (sel_status) begin
      read_value = {25'd0, fail_any, status_frame, status_nan, status_bist_done, status_done, bist_busy, busy};
    end
    if (sel_epsilon) begin
      read_value = cfg_epsilon;
    end
    if (sel_fail0) begin
      read_value = bist_fail[31:0];
    end
    if (sel_fail1) begin
      read_value = {22'd0, bist_fail[41:32]};
    end
  end

  // HANDSHAKE OUT
  assign finish = (decode_valid & ~read_norm) | (norm_reading & (norm_count == NORM_READ_EDGES));

  always_comb begin
    if (norm_reading) begin
      finish_rdata = norm_cfg_rdata;
    end else if (error || decode_write) begin
      finish_rdata = 32'd0;
    end else begin
      finish_rdata = read_value;
    end
  end

  // The response is not reset: the pclk side may take it under an
  // acknowledge that it saw just before the main reset cleared it.
  always_ff @(posedge clk) begin
    if (finish) begin
      ack_rdata <= finish_rdata;
      ack_err <= error & ~norm_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
    end else if (!req_synced) begin
      ack_q <= 1'b0;
    end else if (finish) begin
      ack_q <= 1'b1;
    end
  end

  assign ack = ack_q;

  // RESET STATE AND INTERRUPT
  always_ff @(posedge clk) begin
    main_reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= (status_done & irq_done_en) | (status_bist_done & irq_bist_en)
                 | ((status_nan | status_frame) & irq_err_en);
    end
  end

endmodule
