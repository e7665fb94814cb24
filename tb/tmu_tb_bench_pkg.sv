package tmu_tb_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import tmu_pkg::*;
  import tmu_model_pkg::*;
  import tmu_tb_pkg::*;

  // The class never touches a DUT-connected signal. Verilator 5.046 mishandles virtual-interface
  // access to members with combinational fanout (the model stops converging), so the interface
  // drives and samples the ports and the class works through its counters and request fields.
  class tmu_tb_bench;

    localparam real PCLK_NS = 5.0;

    virtual tmu_tb_if vif;

    function new(virtual tmu_tb_if bus);
      vif = bus;
      reset_register_model();
    endfunction

    // RANDOM NUMBERS
    logic [63:0] data_state = 64'h2545_F491_4F6C_DD1D;

    function logic [31:0] random32();
      return draw(data_state);
    endfunction

    // uniform over low..high
    function int random_range(input int low, input int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    // a point inside the clk period for asynchronous events, away from the edges
    function real random_phase();
      return vif.period_ns * (0.1 + 0.8 * real'(random_range(0, 999)) / 1000.0);
    endfunction

    function real random_pclk_phase();
      return PCLK_NS * (0.1 + 0.8 * real'(random_range(0, 999)) / 1000.0);
    endfunction

    function void seed_generators(input int value);
      logic [63:0] mix;
      mix = {32'(value), ~32'(value)} ^ 64'hD1B5_4A32_D192_ED03;
      data_state = data_state ^ mix;
      vif.me_pattern.state = xorshift(vif.me_pattern.state ^ (mix << 1));
      vif.in_pattern.state = xorshift(vif.in_pattern.state ^ (mix << 2));
      vif.ready_pattern.state = xorshift(vif.ready_pattern.state ^ (mix << 3));
      for (int step = 0; step < 8; step++) begin
        void'(draw(data_state));
      end
    endfunction

    // REGISTER MODEL
    logic [31:0] ctrl_value = '0;
    logic [31:0] length_value = 32'(LENGTH_RESET);
    logic [31:0] epsilon_value = EPSILON_RESET;
    logic [31:0] gamma_word [64];
    logic [31:0] beta_word [64];

    function void reset_register_model();
      ctrl_value = '0;
      length_value = 32'(LENGTH_RESET);
      epsilon_value = EPSILON_RESET;
      for (int n = 0; n < 64; n++) begin
        gamma_word[n] = {GAMMA_RESET, GAMMA_RESET};
        beta_word[n] = '0;
      end
    endfunction

    function logic [31:0] register_value(input logic [11:0] addr);
      if (addr >= ADDR_BETA) begin
        return beta_word[6'((addr - ADDR_BETA) >> 2)];
      end
      if (addr >= ADDR_GAMMA) begin
        return gamma_word[6'((addr - ADDR_GAMMA) >> 2)];
      end
      case (addr)
        ADDR_ID:      return ID_VALUE;
        ADDR_CTRL:    return ctrl_value;
        ADDR_LENGTH:  return length_value;
        ADDR_EPSILON: return epsilon_value;
        default:      return '0;
      endcase
    endfunction

    // the irq level that CTRL asks for with this STATUS
    function bit irq_wanted(input logic [31:0] status);
      return (status[STATUS_DONE] && (ctrl_value & CTRL_IRQ_DONE) != 0) ||
             (status[STATUS_BIST_DONE] && (ctrl_value & CTRL_IRQ_BIST) != 0) ||
             ((status[STATUS_NAN] || status[STATUS_FRAME_ERR]) && (ctrl_value & CTRL_IRQ_ERR) != 0);
    endfunction

    function void note_write(input logic [11:0] addr, input logic [31:0] data);
      if (addr >= ADDR_BETA) begin
        beta_word[6'((addr - ADDR_BETA) >> 2)] = data;
      end else if (addr >= ADDR_GAMMA) begin
        gamma_word[6'((addr - ADDR_GAMMA) >> 2)] = data;
      end else if (addr == ADDR_CTRL) begin
        ctrl_value = data & CTRL_MASK;
      end else if (addr == ADDR_LENGTH) begin
        length_value = {16'd0, data[15:0]};
      end else if (addr == ADDR_EPSILON) begin
        epsilon_value = data;
      end
    endfunction

    // STREAM PATTERNS
    function void set_flows(input int me_kind, input int in_kind, input int ready_kind, input int percent);
      vif.me_flow = me_kind;
      vif.in_flow = in_kind;
      vif.ready_flow = ready_kind;
      vif.me_percent = percent;
      vif.in_percent = percent;
      vif.ready_percent = percent;
      vif.me_pattern.credit = 0;
      vif.in_pattern.credit = 0;
    endfunction

    // TIME
    task wait_clk(input int edges);
      longint target;
      target = vif.cycle + longint'(edges);
      wait (vif.cycle >= target);
    endtask

    task wait_pclk(input int edges);
      longint target;
      target = vif.pcycle + longint'(edges);
      wait (vif.pcycle >= target);
    endtask

    // APB MASTER
    realtime apb_setup_time = 0.0;
    realtime apb_end_time = 0.0;
    longint  apb_setup_cycle = 0;
    bit      apb_dropped = 1'b0;

    task apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                      input logic [3:0] strb, output logic [31:0] rdata, output bit error);
      vif.apb_request_write = write;
      vif.apb_request_addr = addr;
      vif.apb_request_wdata = wdata;
      vif.apb_request_strb = strb;
      vif.apb_posted++;
      wait (vif.apb_served == vif.apb_posted);
      rdata = vif.apb_response_rdata;
      error = vif.apb_response_error;
      apb_dropped = vif.apb_response_dropped;
      apb_setup_time = vif.apb_response_setup_time;
      apb_setup_cycle = vif.apb_response_setup_cycle;
      apb_end_time = vif.apb_response_end_time;
    endtask

    task apb_write(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] rdata;
      bit error;
      apb_transfer(1'b1, addr, data, 4'hF, rdata, error);
      if (apb_dropped || error) begin
        vif.fail($sformatf("write of %h to %s refused", data, register_name(addr)));
      end else begin
        note_write(addr, data);
      end
    endtask

    task apb_write_refused(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
      logic [31:0] rdata;
      bit error;
      apb_transfer(1'b1, addr, data, strb, rdata, error);
      if (!apb_dropped && !error) begin
        vif.fail($sformatf("write of %h to %s (strobes %b) taken, PSLVERR expected", data, register_name(addr), strb));
      end
    endtask

    task apb_read(input logic [11:0] addr, output logic [31:0] data);
      bit error;
      apb_transfer(1'b0, addr, '0, 4'h0, data, error);
      if (apb_dropped || error) begin
        vif.fail($sformatf("read of %s refused", register_name(addr)));
      end
    endtask

    task apb_check(input logic [11:0] addr, input logic [31:0] expected,
                   input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      apb_read(addr, data);
      if ((data & mask) !== (expected & mask)) begin
        vif.fail($sformatf("%s reads %h, expected %h (mask %h)", register_name(addr), data, expected, mask));
      end
    endtask

    task apb_read_refused(input logic [11:0] addr);
      logic [31:0] data;
      bit error;
      apb_transfer(1'b0, addr, '0, 4'h0, data, error);
      if (!apb_dropped && !error) begin
        vif.fail($sformatf("read of %s taken (%h), PSLVERR expected", register_name(addr), data));
      end
    endtask

    task check_status(input logic [31:0] expected, input logic [31:0] mask);
      apb_check(ADDR_STATUS, expected, mask);
    endtask

    // PASS 0 STIMULUS
    // The model is called lane by lane in loops that the compiler cannot unroll, which keeps
    // the generated code small.
    int          lanes = 8;
    e4m3_plane_t left_plane;
    e4m3_plane_t right_plane;
    fp32_plane_t out_plane;
    int          job_count = 0;

    // m * 2^-9, the value of E4M3 subnormal code m
    function logic [15:0] subnormal_value(input bit sign, input int m);
      int lead;
      lead = m >= 4 ? 2 : m >= 2 ? 1 : 0;
      return bf16_pack(sign, 118 + lead, 7'(m << (7 - lead)));
    endfunction

    function logic [15:0] random_projection(input int kind);
      int pick;
      bit sign;
      sign = random32() % 2 == 1;
      pick = random_range(0, 8191);
      if (kind == DATA_TINY) begin
        return pick < 5734 ? bf16_pack(sign, 0, 7'd0) : subnormal_value(sign, 1 + pick % 7);
      end
      if (kind == DATA_SPECIAL) begin
        if (pick < 3) begin
          return bf16_pack(sign, 255, 7'(random_range(1, 127)));
        end
        if (pick < 40) begin
          return bf16_pack(sign, 255, 7'd0);
        end
        if (pick < 120) begin
          return bf16_pack(sign, random_range(136, 254), 7'(random32()));
        end
        if (pick < 200) begin
          return bf16_pack(sign, random_range(100, 116), 7'(random32()));
        end
      end
      if (pick < 160) begin
        return bf16_pack(sign, 0, 7'd0);
      end
      if (pick < 240) begin
        return bf16_pack(sign, 0, 7'(random_range(1, 127)));
      end
      if (pick < 320) begin
        return bf16_pack(sign, random_range(131, 138), 7'(random32()));
      end
      return bf16_pack(sign, random_range(119, 130), 7'(random32()));
    endfunction

    // A tiny channel's logits are 16 or more, so s is 65535 and every code is the projection's.
    function logic [15:0] random_logit(input int kind);
      int pick;
      bit sign;
      sign = random32() % 2 == 1;
      pick = random_range(0, 8191);
      if (kind == DATA_TINY) begin
        return bf16_pack(1'b0, 131 + pick % 4, 7'(random32()));
      end
      if (kind == DATA_SPECIAL) begin
        if (pick < 3) begin
          return bf16_pack(sign, 255, 7'(random_range(1, 127)));
        end
        if (pick < 40) begin
          return bf16_pack(sign, 255, 7'd0);
        end
      end
      if (pick < 100) begin
        return bf16_pack(sign, 0, 7'd0);
      end
      if (pick < 160) begin
        return bf16_pack(sign, 0, 7'(random_range(1, 127)));
      end
      if (pick < 300) begin
        return bf16_pack(sign, random_range(131, 140), 7'(random32()));
      end
      return bf16_pack(sign, random_range(118, 130), 7'(random32()));
    endfunction

    // A pair that the gate passes nearly whole, giving one of the largest E4M3 codes. The logit
    // saturates the sigmoid just below 1, so the code is that of the projection. Code 0x6F, the
    // NaN pattern with bit 4 clear, and the largest finite code 0x7E come up most.
    function void add_large_pair(inout logic [511:0] beat, input int lane, input int side);
      int pick;
      e4m3_t code;
      pick = random_range(0, 9);
      code = pick < 4 ? 8'h6F : pick < 6 ? 8'h7E : 8'(random_range('h58, 'h7E));
      code[7] = random32() % 2 == 1;
      beat[256 * side + 16 * lane +: 16] = bf16_pack(code[7], int'(code[6:3]) + 120, {code[2:0], 4'd0});
      beat[256 * side + 128 + 16 * lane +: 16] = bf16_pack(1'b0, random_range(131, 134), 7'(random32()));
    endfunction

    // One channel of pass 0: its me_ beats, and its plane from the model in dma_out_ order.
    // A frame fault moves me_last from beat 2047 to beat 1000.
    task add_channel(inout job_t job, input int channel, input int kind, input bit frame_fault);
      logic [511:0] beat;
      logic [127:0] data;
      bit           last;
      int           row;
      int           segment;
      e4m3_t        left_code;
      e4m3_t        right_code;
      int           pass;
      int           group;
      int           k;
      for (int n = 0; n < CHANNEL_BEATS; n++) begin
        for (int m = 0; m < 8; m++) begin
          beat[16 * m +: 16] = random_projection(kind);
          beat[128 + 16 * m +: 16] = random_logit(kind);
          beat[256 + 16 * m +: 16] = random_projection(kind);
          beat[384 + 16 * m +: 16] = random_logit(kind);
          for (int side = 0; side < 2; side++) begin
            if (random_range(0, 99) < 5 && kind != DATA_TINY) begin
              add_large_pair(beat, m, side);
            end
          end
        end
        row = n / 16;
        segment = n % 16;
        for (int m = 0; m < lanes; m++) begin
          left_code = m_gate_lane(beat[16 * m +: 16], beat[128 + 16 * m +: 16]);
          right_code = m_gate_lane(beat[256 + 16 * m +: 16], beat[384 + 16 * m +: 16]);
          if (job.ctrl[0]) begin
            left_plane[8 * segment + m][row] = left_code;
            right_plane[8 * segment + m][row] = right_code;
          end else begin
            left_plane[row][8 * segment + m] = left_code;
            right_plane[row][8 * segment + m] = right_code;
          end
          job.nan |= m_gate_nan(beat[16 * m +: 16], beat[128 + 16 * m +: 16]) ||
                     m_gate_nan(beat[256 + 16 * m +: 16], beat[384 + 16 * m +: 16]);
        end
        last = frame_fault ? n == 1000 : n == CHANNEL_BEATS - 1;
        vif.me_queue.push_back({last, beat});
      end
      job.me_beats += CHANNEL_BEATS;
      job.frame_error |= frame_fault;

      // planes are held with the summed index last, so each result is one dot product of two rows
      for (int index = 0; index < 128 * 128; index++) begin
        out_plane[index / 128][index % 128] = m_dot(left_plane[index / 128], right_plane[index % 128]);
      end
      for (int index = 0; index < PLANE_BEATS; index++) begin
        pass = index / 512;
        group = (index / 16) % 32;
        k = index % 16;
        for (int t = 0; t < 4; t++) begin
          data[32 * t +: 32] = out_plane[16 * pass + 4 * t + k / 4][4 * group + k % 4];
        end
        vif.expected_queue.push_back({index == PLANE_BEATS - 1, data});
        vif.expected_tags.push_back(make_tag(job_count, 0, channel, index));
      end
      job.out_beats += PLANE_BEATS;
    endtask

    task make_pass0_job(output job_t job, input bit incoming, input int channels, input int kind,
                        input int frame_fault_channel = -1);
      job = '0;
      job.ctrl = incoming ? CTRL_INCOMING : '0;
      job.length = channels;
      job_count++;
      for (int c = 0; c < channels; c++) begin
        add_channel(job, c, kind, c == frame_fault_channel);
      end
    endtask

    // PASS 1 STIMULUS
    function e4m3_t random_e4m3();
      int pick;
      pick = random_range(0, 63);
      if (pick == 0) begin
        return 8'h00;
      end
      if (pick == 1) begin
        return {1'b1, 7'(random_range(0, 7))};
      end
      if (pick == 2) begin
        return {random32() % 2 == 1, 7'h7E};
      end
      return {random32() % 2 == 1, 4'(random_range(3, 11)), 3'(random32())};
    endfunction

    function fp32_t random_product();
      e4m3_row_t left;
      e4m3_row_t right;
      for (int k = 0; k < 128; k++) begin
        left[k] = random_e4m3();
        right[k] = random_e4m3();
      end
      return m_dot(left, right);
    endfunction

    function fp32_t random_wide();
      int pick;
      bit sign;
      sign = random32() % 2 == 1;
      pick = random_range(0, 9);
      case (pick)
        0: return {sign, 8'd0, 23'(random32())};
        1: return {sign, 8'(random_range(1, 60)), 23'(random32())};
        2: return {sign, 8'(random_range(150, 160)), 23'(random32())};
        3: return {sign, 8'(random_range(200, 254)), 23'(random32())};
        4: return {sign, 31'd0};
        default: return {sign, 8'(random_range(100, 150)), 23'(random32())};
      endcase
    endfunction

    function bf16_t random_gamma();
      int pick;
      pick = random_range(0, 31);
      if (pick == 0) begin
        return 16'h0000;
      end
      if (pick == 1) begin
        return bf16_pack(random32() % 2 == 1, 0, 7'(random_range(1, 127)));
      end
      if (pick < 5) begin
        return bf16_pack(1'b1, random_range(124, 128), 7'(random32()));
      end
      return bf16_pack(1'b0, random_range(125, 127), 7'(random32()));
    endfunction

    function bf16_t random_beta();
      int pick;
      pick = random_range(0, 31);
      if (pick == 0) begin
        return 16'h0000;
      end
      if (pick == 1) begin
        return bf16_pack(random32() % 2 == 1, 0, 7'(random_range(1, 127)));
      end
      return bf16_pack(random32() % 2 == 1, random_range(118, 126), 7'(random32()));
    endfunction

    // Values whose variance rounds up across a power of two, 128 * S2 - S1^2 lying just below 2^69.
    // The first value is 0 and the others are small, except the third, which is placed by
    // bisection on its FP32 code. Being far above the mean, it moves the spread monotonically.
    // Its FP32 step is often too coarse to land in the rounding window, so draws are repeated.
    function void make_carry_values(output fp32_row_t x);
      logic signed [127:0] sum1;
      logic signed [127:0] sum2;
      logic [127:0] spread;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] middle;
      fp32_t variance;
      for (int attempt = 0; attempt < 200; attempt++) begin
        x[0] = 32'h0000_0000;
        for (int c = 1; c < 128; c++) begin
          x[c] = {1'b0, 8'(random_range(124, 133)), 23'(random32())};
        end
        low = 32'h4500_0000;
        high = 32'h4680_0000;
        while (high - low > 1) begin
          middle = low + (high - low) / 2;
          x[2] = middle;
          m_norm_sums(x, sum1, sum2);
          spread = 128'(128 * sum2 - sum1 * sum1);
          if (spread < (128'd1 << 69)) begin
            low = middle;
          end else begin
            high = middle;
          end
        end
        x[2] = low;
        m_norm_sums(x, sum1, sum2);
        variance = m_fp32_round(1'b0, 128 * sum2 - sum1 * sum1, -50);
        if (variance == {1'b0, 8'(127 + 19), 23'd0}) begin
          vif.note($sformatf("norm: variance carry pair found in %0d draws, x[2] = %h", attempt + 1, x[2]));
          return;
        end
      end
      vif.fail("norm: no pair found whose variance rounds up to 2^19");
    endfunction

    // GATES NEXT TO A ROUNDING STEP
    // Drain step 5 rounds w2 * s to F and step 6 rounds that to BF16, so the output steps up
    // about half an F ulp either side of each BF16 midpoint. For every channel the logit is
    // chosen whose exact product lies closest to such a step, on the side that the channel's
    // place asks for, within 1/64 of an F ulp where one does and else within 1/8. An error of
    // that size in the product then shows in the output, if it points across the step.
    // A low bit of a carry-save product mostly equals the product's own bit, and next to a step
    // an inverted one then points away from it; only about one channel in ten catches such a
    // fault, so each norm job carries six of these pairs.
    localparam int GATE_CANDIDATES = 4096;

    bf16_t       gate_logit [GATE_CANDIDATES];
    longint      gate_sigmoid [GATE_CANDIDATES];
    int          gate_lead [GATE_CANDIDATES];
    bit          gate_table_full = 1'b0;
    int          rounding_near = 0;
    int          rounding_far = 0;

    // every logit from 2^-12 to just below 16, both signs
    function void fill_gate_table();
      int n;
      n = 0;
      for (int sign = 0; sign < 2; sign++) begin
        for (int exponent = 115; exponent < 131; exponent++) begin
          for (int fraction = 0; fraction < 128; fraction++) begin
            gate_logit[n] = bf16_pack(sign == 1, exponent, 7'(fraction));
            gate_sigmoid[n] = longint'(m_sigmoid(gate_logit[n]));
            gate_lead[n] = m_msb(128'(gate_sigmoid[n]));
            n++;
          end
        end
      end
      gate_table_full = 1'b1;
    endfunction

    // drain steps 1 and 2 of every channel, as the model forms them
    function void drain_u(input fp32_row_t x, output f_t u [128]);
      logic signed [127:0] sum1;
      logic signed [127:0] sum2;
      logic signed [127:0] first;
      logic signed [127:0] centred;
      f_t rstd;
      f_t t;
      m_norm_sums(x, sum1, sum2);
      rstd = m_rsqrt(m_norm_ve_sums(sum1, sum2, epsilon_value));
      first = 128'(signed'(m_fp32_to_fixed(x[0])));
      for (int c = 0; c < 128; c++) begin
        centred = 128 * (128'(signed'(m_fp32_to_fixed(x[c]))) - first) - sum1;
        t = m_f_round(centred < 0, centred < 0 ? -centred : centred, -25);
        u[c] = m_f_mul(t, rstd);
      end
    endfunction

    // steps 3 and 4
    function void drain_w2(input fp32_row_t x, input bf16_row_t gamma, input bf16_row_t beta, output f_t w2 [128]);
      f_t u [128];
      drain_u(x, u);
      for (int c = 0; c < 128; c++) begin
        w2[c] = m_f_add(m_f_mul(u[c], m_bf16_to_f(gamma[c])), m_bf16_to_f(beta[c]));
      end
    endfunction

    // drain steps 5 and 6 for an exact product magnitude
    function bf16_t drain_output(input f_t w2, input longint product);
      return m_f_to_bf16(m_f_round(w2.sign, 128'(product), int'(w2.exponent) - 31));
    endfunction

    // Distance from the product to the step beside it (upward 1, downward -1), 0 if more than
    // reach. An upward distance d changes the output at product + d, a downward one at
    // product - d. The steps lie half an F ulp below and above the BF16 midpoint (ulp / 2 + 1
    // above it, since a tie there rounds down).
    function longint step_distance(input f_t w2, input longint product, input int lead, input int direction,
                                   input longint reach);
      longint ulp;
      longint span;
      longint low;
      longint best;
      longint step;
      longint distance;
      ulp = longint'(1) << (lead - 15);
      span = ulp << 8;
      low = product & (span - 1);
      best = 0;
      for (int side = 0; side < 2; side++) begin
        step = span / 2 + (side == 0 ? -(ulp / 2) : ulp / 2 + 1);
        distance = direction > 0 ? step - low : low - step + 1;
        if (distance > 0 && distance <= reach && (best == 0 || distance < best) &&
            drain_output(w2, product + direction * distance) != drain_output(w2, product)) begin
          best = distance;
        end
      end
      return best;
    endfunction

    // Lane m drains channels 4j + m; the direction alternates with j, so every lane gets both.
    // choice[2 * tier + side] holds the best logit of each kind: tier 0 within 1/64 of an F ulp,
    // tier 1 within 1/8; side 0 the channel's own direction, side 1 the other.
    function void place_gates_at_steps(input fp32_row_t x, input bf16_row_t gamma, input bf16_row_t beta,
                                       inout bf16_row_t gate);
      f_t     w2 [128];
      int     choice [4];
      longint closest [4];
      int     direction;
      longint significand;
      longint product;
      int     lead;
      longint ulp;
      longint margin;
      longint offset;
      longint reach;
      longint distance;
      longint relative;
      if (!gate_table_full) begin
        fill_gate_table();
      end
      drain_w2(x, gamma, beta, w2);
      for (int c = 0; c < 128; c++) begin
        if (w2[c].zero) begin
          continue;
        end
        direction = (c / 4) % 2 == 0 ? 1 : -1;
        significand = longint'(w2[c].significand);
        for (int k = 0; k < 4; k++) begin
          choice[k] = -1;
          closest[k] = 0;
        end
        for (int n = 0; n < GATE_CANDIDATES; n++) begin
          product = significand * gate_sigmoid[n];
          lead = gate_lead[n] + 15 + int'((product >> (gate_lead[n] + 16)) != 0);
          ulp = longint'(1) << (lead - 15);

          // most products are far from both steps
          margin = ulp / 2 + (ulp >> 3) + 2;
          offset = (product & ((ulp << 8) - 1)) - (ulp << 7);
          if (offset < -margin || offset > margin) begin
            continue;
          end
          for (int k = 0; k < 4; k++) begin
            reach = k < 2 ? ulp >> 6 : ulp >> 3;
            if (reach == 0) begin
              reach = 1;
            end
            distance = step_distance(w2[c], product, lead, k % 2 == 0 ? direction : -direction, reach);
            relative = distance << (46 - lead);
            if (distance != 0 && (choice[k] < 0 || relative < closest[k])) begin
              choice[k] = n;
              closest[k] = relative;
            end
          end
        end
        if (choice[0] >= 0 || choice[1] >= 0) begin
          rounding_near++;
        end else if (choice[2] >= 0 || choice[3] >= 0) begin
          rounding_far++;
        end
        for (int k = 3; k >= 0; k--) begin
          if (choice[k] >= 0) begin
            gate[c] = gate_logit[choice[k]];
          end
        end
      end
    endfunction

    fp32_row_t held_x;
    bf16_row_t held_gate;

    function void make_pair_values(input int kind, output fp32_row_t x, output bf16_row_t gate);
      longint offset;
      int special;
      fp32_t shared;
      if (kind == PAIR_HELD) begin
        x = held_x;
        gate = held_gate;
        return;
      end
      shared = random_product();
      for (int c = 0; c < 128; c++) begin
        gate[c] = random_logit(DATA_PLAIN);
        case (kind)
          PAIR_ZERO: begin
            x[c] = 32'h0000_0000;
          end
          PAIR_MEAN_4096: begin
            offset = 0;
            for (int step = 0; step < 12; step++) begin
              offset += longint'(random_range(-1024, 1023));
            end
            x[c] = fp32_exact((longint'(4096) <<< 11) + offset, 11);
          end
          PAIR_CONSTANT: begin
            x[c] = shared;
          end
          PAIR_WIDE: begin
            x[c] = random_wide();
          end
          PAIR_NEGATIVE: begin
            offset = 0;
            for (int step = 0; step < 12; step++) begin
              offset += longint'(random_range(-1200, 1200));
            end
            x[c] = fp32_exact(-(longint'(1) <<< 23) + offset, 3);
          end
          default: begin
            x[c] = random_product();
          end
        endcase
      end
      if (kind == PAIR_VAR_CARRY) begin
        make_carry_values(x);
      end
      special = random_range(0, 127);
      if (kind == PAIR_NAN) begin
        x[special] = random32() % 2 == 1 ? 32'h7FC0_0000 : 32'hFF80_0001;
      end
      if (kind == PAIR_INFINITY) begin
        x[special] = random32() % 2 == 1 ? 32'h7F80_0000 : 32'hFF80_0000;
      end
      if (kind == PAIR_NAN_GATE) begin
        gate[special] = 16'hFFC1;
      end
    endfunction

    // One pair of pass 1 from the register model. Frame faults move dma_in_last to beat 30
    // and me_last to beat 1.
    task add_pair(inout job_t job, input int pair, input int kind, input bit frame_fault = 1'b0);
      fp32_row_t    x;
      bf16_row_t    gate;
      bf16_row_t    gamma;
      bf16_row_t    beta;
      bf16_row_t    y;
      bit           nan;
      logic [127:0] in_data;
      logic [511:0] me_beat;
      logic [127:0] out_data;
      make_pair_values(kind, x, gate);
      for (int c = 0; c < 128; c++) begin
        gamma[c] = c % 2 == 1 ? gamma_word[c / 2][31:16] : gamma_word[c / 2][15:0];
        beta[c] = c % 2 == 1 ? beta_word[c / 2][31:16] : beta_word[c / 2][15:0];
      end
      if (kind == PAIR_ROUNDING) begin
        place_gates_at_steps(x, gamma, beta, gate);
      end
      m_norm_pair(x, gate, gamma, beta, epsilon_value, y, nan);
      job.nan |= nan;
      for (int c = 0; c < 128; c++) begin
        job.nan |= bf16_is_nan(gate[c]);
      end

      // flat loops over 128 channels
      for (int c = 0; c < 128; c++) begin
        in_data[32 * (c % 4) +: 32] = x[c];
        if (c % 4 == 3) begin
          vif.in_queue.push_back({frame_fault ? c / 4 == PAIR_IN_BEATS - 2 : c / 4 == PAIR_IN_BEATS - 1, in_data});
        end
      end
      for (int c = 0; c < 128; c++) begin
        me_beat[16 * (c % 32) +: 16] = gate[c];
        if (c % 32 == 31) begin
          vif.me_queue.push_back({frame_fault ? c / 32 == 1 : c / 32 == PAIR_ME_BEATS - 1, me_beat});
        end
      end
      for (int c = 0; c < 128; c++) begin
        out_data[16 * (c % 8) +: 16] = y[c];
        if (c % 8 == 7) begin
          vif.expected_queue.push_back({c / 8 == PAIR_OUT_BEATS - 1, out_data});
          vif.expected_tags.push_back(make_tag(job_count, 1, pair, c / 8));
        end
      end
      job.in_beats += PAIR_IN_BEATS;
      job.me_beats += PAIR_ME_BEATS;
      job.out_beats += PAIR_OUT_BEATS;
      job.frame_error |= frame_fault;
    endtask

    task make_pass1_job(output job_t job, input int kinds [$], input int frame_fault_pair = -1);
      job = '0;
      job.ctrl = CTRL_NORM;
      job.length = kinds.size();
      job_count++;
      for (int p = 0; p < kinds.size(); p++) begin
        add_pair(job, p, kinds[p], p == frame_fault_pair);
      end
    endtask

    task make_random_pass1_job(output job_t job, input int pairs);
      int kinds [$];
      for (int p = 0; p < pairs; p++) begin
        kinds.push_back(random_range(0, 5));
      end
      make_pass1_job(job, kinds);
    endtask

    // JOB CONTROL
    longint me_goal = 0;
    longint in_goal = 0;
    longint out_goal = 0;

    task start_job(input job_t job, input logic [31:0] irq_enables = '0);
      apb_write(ADDR_CTRL, job.ctrl | irq_enables);
      apb_write(ADDR_LENGTH, 32'(job.length));
      me_goal += longint'(job.me_beats);
      in_goal += longint'(job.in_beats);
      out_goal += longint'(job.out_beats);
      vif.me_open = 1'b1;
      vif.in_open = job.ctrl[1];
      apb_write(ADDR_COMMAND, COMMAND_START);
    endtask

    // waits for every result of the jobs started so far
    task wait_results(input longint limit_cycles, input string what);
      longint start;
      start = vif.cycle;
      while (vif.out_checked < out_goal && vif.cycle - start < limit_cycles) begin
        wait_clk(1);
      end
      if (vif.out_checked < out_goal) begin
        vif.fail($sformatf("%s: %0d result beats missing after %0d cycles (me_ taken %0d of %0d, dma_in_ taken %0d of %0d)",
                           what, out_goal - vif.out_checked, limit_cycles, vif.me_taken, me_goal, vif.in_taken,
                           in_goal));
      end
    endtask

    // Waits for DONE, checks the sticky bits and the beat counts, then clears STATUS.
    task finish_job(input job_t job, input string what, input longint limit_cycles = 200000);
      logic [31:0] status;
      int polls;
      wait_results(limit_cycles, what);
      polls = 0;
      do begin
        apb_read(ADDR_STATUS, status);
        polls++;
      end while (!status[STATUS_DONE] && polls < 50);
      if (!status[STATUS_DONE]) begin
        vif.fail($sformatf("%s: STATUS.DONE not set after the last result (STATUS %h)", what, status));
      end
      if (status[STATUS_BUSY]) begin
        vif.fail($sformatf("%s: STATUS.BUSY still set with DONE (STATUS %h)", what, status));
      end
      if (status[STATUS_NAN] !== job.nan) begin
        vif.fail($sformatf("%s: STATUS.NAN %b, expected %b", what, status[STATUS_NAN], job.nan));
      end
      if (status[STATUS_FRAME_ERR] !== job.frame_error) begin
        vif.fail($sformatf("%s: STATUS.FRAME_ERR %b, expected %b", what, status[STATUS_FRAME_ERR], job.frame_error));
      end
      if (vif.me_taken != me_goal) begin
        vif.fail($sformatf("%s: %0d me_ beats taken, expected %0d", what, vif.me_taken, me_goal));
      end
      if (vif.in_taken != in_goal) begin
        vif.fail($sformatf("%s: %0d dma_in_ beats taken, expected %0d", what, vif.in_taken, in_goal));
      end
      check_irq(status, what);
      vif.me_open = 1'b0;
      vif.in_open = 1'b0;
      apb_write(ADDR_STATUS, STATUS_STICKY);
      check_status('0, 32'h0000_003D);
      check_irq('0, {what, ", STATUS cleared"});
      vif.note($sformatf("%s done: %0d result beats checked", what, job.out_beats));
    endtask

    task run_job(input job_t job, input string what, input logic [31:0] irq_enables = '0);
      start_job(job, irq_enables);
      finish_job(job, what);
    endtask

    // RESET CONTROL
    task quiesce_sources(input string what);
      longint start;
      vif.me_hold = 1'b1;
      vif.in_hold = 1'b1;
      start = vif.cycle;
      while ((vif.me_pending || vif.in_pending) && vif.cycle - start < 2000) begin
        wait_clk(1);
      end
      if (vif.me_pending || vif.in_pending) begin
        vif.fail($sformatf("%s: a stream beat stays pending, sources cannot stop", what));
      end
      vif.me_queue.delete();
      vif.in_queue.delete();
    endtask

    // rst_n low from fall_at to rise_at, in absolute ns; returns at once
    task post_main_reset(input realtime fall_at, input realtime rise_at);
      vif.main_fall_at = fall_at;
      vif.main_rise_at = rise_at;
      vif.main_reset_posted++;
      reset_register_model();
    endtask

    task post_apb_reset(input realtime fall_at, input realtime rise_at);
      vif.apb_fall_at = fall_at;
      vif.apb_rise_at = rise_at;
      vif.apb_reset_posted++;
    endtask

    // rst_n for a whole number of clk periods, falling between two edges; returns once it has fallen
    task main_reset(input int low_cycles);
      realtime fall_at;
      int falls;
      falls = vif.main_falls;
      wait_clk(1);
      fall_at = $realtime + random_phase();
      post_main_reset(fall_at, fall_at + real'(low_cycles) * vif.period_ns);
      wait (vif.main_falls > falls);
    endtask

    task wait_resets_released();
      wait (vif.main_reset_served == vif.main_reset_posted && vif.apb_reset_served == vif.apb_reset_posted);
    endtask

    // Ends right after the pclk edge that completes the first read of MAIN_RESET = 0.
    task wait_main_ready(input string what, input realtime release_time = -1.0);
      logic [31:0] data;
      int polls;
      polls = 0;
      do begin
        apb_read(ADDR_APB_STATUS, data);
        polls++;
        if (data[0] && release_time >= 0.0 &&
            apb_setup_time > release_time + 9.0 * vif.period_ns + 4.0 * PCLK_NS) begin
          vif.fail($sformatf("%s: MAIN_RESET still 1 %0.1f ns after rst_n rose", what, apb_setup_time - release_time));
          release_time = -1.0;
        end
      end while (data[0] && polls < 200);
      if (data[0]) begin
        vif.fail($sformatf("%s: APB_STATUS.MAIN_RESET stays 1", what));
      end
      me_goal = vif.me_taken;
      in_goal = vif.in_taken;
      out_goal = vif.out_checked;
    endtask

    // clk registers after a main reset
    task check_reset_values(input string what, input bit every_word = 1'b0);
      check_status('0, 32'h0000_003F);
      apb_check(ADDR_CTRL, '0);
      apb_check(ADDR_LENGTH, 32'(LENGTH_RESET));
      apb_check(ADDR_EPSILON, EPSILON_RESET);
      apb_check(ADDR_ID, ID_VALUE);
      for (int n = 0; n < 64; n++) begin
        if (every_word || n == 0 || n == 63 || n % 21 == 5) begin
          apb_check(ADDR_GAMMA + 12'(4 * n), {GAMMA_RESET, GAMMA_RESET});
          apb_check(ADDR_BETA + 12'(4 * n), '0);
        end
      end
    endtask

    task power_on_reset();
      wait_clk(40);
      wait_pclk(2);
      post_apb_reset($realtime, $realtime + random_pclk_phase());
      wait_clk(1);
      post_main_reset($realtime, $realtime + random_phase());
      wait_resets_released();
      wait_pclk(6);
      wait_main_ready("power-on reset");
    endtask

    // STATUS POLLING
    task wait_status_bit(input int index, input bit level, input int limit_reads, input string what);
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        apb_read(ADDR_STATUS, status);
        polls++;
      end while (status[index] !== level && polls < limit_reads);
      if (status[index] !== level) begin
        vif.fail($sformatf("%s: STATUS bit %0d not %b after %0d reads", what, index, level, limit_reads));
      end
    endtask

    // irq against the model, once a STATUS value read has had time to reach it
    task check_irq(input logic [31:0] status, input string what);
      wait_pclk(5);
      if (vif.irq_level !== irq_wanted(status)) begin
        vif.fail($sformatf("%s: irq %b with STATUS %h and CTRL %h, expected %b", what, vif.irq_level, status,
                           ctrl_value, irq_wanted(status)));
      end
    endtask

    task wait_irq(input bit level, input int limit_pclk, input string what);
      int edges;
      edges = 0;
      while (vif.irq_level !== level && edges < limit_pclk) begin
        wait_pclk(1);
        edges++;
      end
      if (vif.irq_level !== level) begin
        vif.fail($sformatf("%s: irq not %b within %0d pclk cycles", what, level, limit_pclk));
      end
    endtask

    // TEST: WORKLOAD
    task test_workload();
      job_t job;
      longint plane;
      longint steady;
      make_pass0_job(job, 1'b0, 4, DATA_PLAIN);
      vif.note("workload: four outgoing channels, me_ at full rate, dma_out_ready high");
      set_flows(FLOW_FULL, FLOW_FULL, FLOW_FULL, 100);
      vif.me_hold = 1'b0;
      start_job(job);
      wait_results(40000, "workload");
      if (vif.out_last_cycles.size() != 4) begin
        vif.fail($sformatf("workload: %0d channel ends seen, 4 expected", vif.out_last_cycles.size()));
      end else begin
        vif.note($sformatf("workload: channel ends at cycles %0d, %0d, %0d and %0d", vif.out_last_cycles[0],
                           vif.out_last_cycles[1], vif.out_last_cycles[2], vif.out_last_cycles[3]));
        plane = vif.out_last_cycles[2] - vif.out_last_cycles[1];
        steady = vif.out_last_cycles[3] - vif.out_last_cycles[2];
        if (plane > steady) begin
          steady = plane;
        end
        $display("FIGURE plane_cycles %0d", steady);
        if (steady > longint'(PLANE_BEATS)) begin
          vif.fail($sformatf("workload: %0d cycles per plane in steady state, limit %0d", steady, PLANE_BEATS));
        end
      end
      finish_job(job, "workload");
    endtask

    // TEST: INCOMING
    task test_incoming();
      job_t job;
      longint plane;
      make_pass0_job(job, 1'b1, 3, DATA_PLAIN);
      vif.note($sformatf("incoming: three channels, me_ at %0d beats per %0d cycles", DUTY_BEATS, DUTY_WINDOW));
      set_flows(FLOW_DUTY, FLOW_FULL, FLOW_FULL, 100);
      vif.me_hold = 1'b0;
      start_job(job);
      wait_results(60000, "incoming");
      for (int c = 0; c < vif.out_last_cycles.size() && 2 * c + 1 < vif.me_block_cycles.size(); c++) begin
        vif.note($sformatf("incoming: channel %0d me_ beats taken at cycles %0d to %0d, results at %0d to %0d", c,
                           vif.me_block_cycles[2 * c], vif.me_block_cycles[2 * c + 1], vif.out_first_cycles[c],
                           vif.out_last_cycles[c]));
      end
      if (vif.out_last_cycles.size() == 3) begin
        plane = vif.out_last_cycles[2] - vif.out_last_cycles[1];
        $display("incoming plane_cycles %0d", plane);
        if (plane > longint'(PLANE_BEATS)) begin
          vif.fail($sformatf("incoming: %0d cycles per plane at the minimum me_ duty, limit %0d", plane, PLANE_BEATS));
        end
      end else begin
        vif.fail($sformatf("incoming: %0d channel ends seen, 3 expected", vif.out_last_cycles.size()));
      end
      finish_job(job, "incoming");
    endtask

    // TEST: NORM
    task program_norm_parameters();
      for (int n = 0; n < 64; n++) begin
        apb_write(ADDR_GAMMA + 12'(4 * n), {random_gamma(), random_gamma()});
        apb_write(ADDR_BETA + 12'(4 * n), {random_beta(), random_beta()});
      end
    endtask

    task check_epsilon_refusals();
      apb_write_refused(ADDR_EPSILON, 32'h0000_0000);
      apb_write_refused(ADDR_EPSILON, 32'h8000_0000);
      apb_write_refused(ADDR_EPSILON, 32'hBF80_0000);
      apb_write_refused(ADDR_EPSILON, 32'h0000_0001);
      apb_write_refused(ADDR_EPSILON, 32'h007F_FFFF);
      apb_write_refused(ADDR_EPSILON, 32'h7F80_0000);
      apb_write_refused(ADDR_EPSILON, 32'h7FC0_0000);
      apb_write_refused(ADDR_EPSILON, 32'hFF80_0000);
      apb_check(ADDR_EPSILON, epsilon_value);
    endtask

    // W1 CARRY
    // A pair is drawn, and for each channel whose u allows it a gamma is written whose product
    // with u rounds up to the next power of two in drain step 3: the exact product of the 16-bit
    // and 8-bit significands lies within half an F ulp (64) below 2^23. Only one gamma puts a
    // given u there, if any does, so random gammas reach it about once in 100,000 channels.
    // The tally is a member cleared by a method call, for the reason given at the resets test.
    int carry_channels = 0;

    function void clear_carry_channels();
      carry_channels = 0;
    endfunction

    task hold_gamma_carry_pair();
      f_t u [128];
      f_t w1;
      bf16_t gamma;
      longint product;
      int n;
      clear_carry_channels();
      for (int attempt = 0; attempt < 40 && carry_channels == 0; attempt++) begin
        make_pair_values(PAIR_PRODUCTS, held_x, held_gate);
        drain_u(held_x, u);
        for (int c = 0; c < 128; c++) begin
          if (u[c].zero) begin
            continue;
          end
          for (int g = 128; g < 256; g++) begin
            product = longint'(u[c].significand) * longint'(g);
            if (product >= (longint'(1) << 23) - 64 && product < (longint'(1) << 23)) begin
              gamma = bf16_pack(random32() % 2 == 1, 126 + random_range(0, 1), 7'(g));
              w1 = m_f_mul(u[c], m_bf16_to_f(gamma));
              if (w1.significand == 16'h8000) begin
                n = c / 2;
                apb_write(ADDR_GAMMA + 12'(4 * n),
                          c % 2 == 1 ? {gamma, gamma_word[n][15:0]} : {gamma_word[n][31:16], gamma});
                carry_channels++;
                break;
              end
            end
          end
        end
      end
      vif.note($sformatf("norm: %0d channels of the held pair carry in drain step 3", carry_channels));
      if (carry_channels == 0) begin
        vif.fail("norm: no drawn pair lets a gamma carry w1 to a power of two");
      end
    endtask

    localparam int NORM_RANDOM_PAIRS = 360;
    localparam int ROUNDING_PAIRS = 6;
    localparam int PAIR_CYCLES = 32;        // pass 1 at full rate: one pair every 32 cycles
    localparam int RATE_SKIP_PAIRS = 8;     // pairs before the steady state

    // Pass 1 at full rate on all three streams: every pair after the first RATE_SKIP_PAIRS of
    // the job ends PAIR_CYCLES after the one before. ends holds the job's dma_out_last cycles.
    task check_pair_rate(input longint ends [$], input string what);
      longint gap;
      longint worst;
      int slow;
      if (ends.size() < RATE_SKIP_PAIRS + 17) begin
        vif.fail($sformatf("%s: %0d pair ends seen, at least %0d needed for the rate", what, ends.size(),
                           RATE_SKIP_PAIRS + 17));
        return;
      end
      worst = 0;
      slow = 0;
      for (int i = RATE_SKIP_PAIRS; i + 1 < ends.size(); i++) begin
        gap = ends[i + 1] - ends[i];
        if (gap > worst) begin
          worst = gap;
        end
        if (gap != longint'(PAIR_CYCLES)) begin
          slow++;
        end
      end
      vif.note($sformatf("%s: pairs %0d to %0d end in %0d cycles (%0d for %0d pairs at one every %0d), widest gap %0d",
                         what, RATE_SKIP_PAIRS + 1, ends.size(), ends[ends.size() - 1] - ends[RATE_SKIP_PAIRS],
                         longint'(PAIR_CYCLES) * (ends.size() - 1 - RATE_SKIP_PAIRS), ends.size() - 1 - RATE_SKIP_PAIRS,
                         PAIR_CYCLES, worst));
      if (slow != 0) begin
        vif.fail($sformatf("%s: %0d of %0d pair ends after the first %0d are not %0d cycles after the one before (widest gap %0d)",
                           what, slow, ends.size() - 1 - RATE_SKIP_PAIRS, RATE_SKIP_PAIRS, PAIR_CYCLES, worst));
      end
    endtask

    // About a quarter of the channels land within 1/64 of an F ulp. Far fewer means that the
    // search has gone wrong.
    task note_rounding_pairs(input string what);
      vif.note($sformatf("%s: %0d rounding-pair channels within 1/64 of an F ulp of a step, %0d more within 1/8",
                         what, rounding_near, rounding_far));
      if (rounding_near < 16 * ROUNDING_PAIRS) begin
        vif.fail($sformatf("%s: only %0d rounding-pair channels lie within 1/64 of an F ulp of a step", what,
                           rounding_near));
      end
      rounding_near = 0;
      rounding_far = 0;
    endtask

    task test_norm();
      job_t job;
      int kinds [$];
      int first_end;

      // EPSILON of 0 is refused and leaves the reset value
      apb_check(ADDR_EPSILON, EPSILON_RESET);
      apb_write_refused(ADDR_EPSILON, 32'h0000_0000);
      apb_check(ADDR_EPSILON, EPSILON_RESET);

      vif.note("norm: fifteen pairs with reset gamma, beta and epsilon");
      kinds = '{PAIR_PRODUCTS, PAIR_VAR_CARRY, PAIR_ZERO, PAIR_MEAN_4096, PAIR_VAR_CARRY, PAIR_PRODUCTS,
                PAIR_VAR_CARRY, PAIR_CONSTANT, PAIR_VAR_CARRY};
      for (int p = 0; p < ROUNDING_PAIRS; p++) begin
        kinds.push_back(PAIR_ROUNDING);
      end
      make_pass1_job(job, kinds);
      note_rounding_pairs("norm job 1");
      set_flows(FLOW_FULL, FLOW_FULL, FLOW_FULL, 100);
      vif.me_hold = 1'b0;
      vif.in_hold = 1'b0;
      run_job(job, "norm job 1");

      vif.note("norm: gamma, beta and epsilon programmed, eleven pairs");
      program_norm_parameters();
      apb_write(ADDR_EPSILON, 32'h3A83_126F);
      check_epsilon_refusals();
      kinds = '{PAIR_ZERO, PAIR_MEAN_4096, PAIR_PRODUCTS, PAIR_PRODUCTS, PAIR_NEGATIVE, PAIR_PRODUCTS,
                PAIR_CONSTANT, PAIR_WIDE, PAIR_PRODUCTS, PAIR_MEAN_4096, PAIR_PRODUCTS};
      make_pass1_job(job, kinds);
      set_flows(FLOW_RANDOM, FLOW_RANDOM, FLOW_RANDOM, 80);
      run_job(job, "norm job 2");

      vif.note("norm: smallest normal epsilon, six pairs");
      apb_write(ADDR_EPSILON, 32'h0080_0000);
      apb_write_refused(ADDR_EPSILON, 32'h0000_0000);
      apb_check(ADDR_EPSILON, 32'h0080_0000);
      kinds = '{PAIR_ZERO, PAIR_CONSTANT, PAIR_PRODUCTS, PAIR_WIDE, PAIR_MEAN_4096, PAIR_PRODUCTS};
      make_pass1_job(job, kinds);
      set_flows(FLOW_FULL, FLOW_RANDOM, FLOW_FULL, 60);
      run_job(job, "norm job 3");

      vif.note("norm: gammas chosen so that w1 rounds up to a power of two, one pair");
      hold_gamma_carry_pair();
      kinds = '{PAIR_HELD};
      make_pass1_job(job, kinds);
      set_flows(FLOW_FULL, FLOW_FULL, FLOW_FULL, 100);
      run_job(job, "norm w1 carry job");

      // Results that sit next to a rounding boundary are rare, so this job is long.
      vif.note("norm: programmed gamma and beta again, many random pairs");
      apb_write(ADDR_EPSILON, 32'h3A83_126F);
      program_norm_parameters();
      kinds = {};
      for (int p = 0; p < NORM_RANDOM_PAIRS; p++) begin
        kinds.push_back(random_range(0, 9) < 7 ? PAIR_PRODUCTS : random_range(0, 9) < 5 ? PAIR_WIDE : PAIR_NEGATIVE);
      end
      for (int p = 0; p < ROUNDING_PAIRS; p++) begin
        kinds.push_back(PAIR_ROUNDING);
      end
      make_pass1_job(job, kinds);
      note_rounding_pairs("norm job 4");
      set_flows(FLOW_FULL, FLOW_FULL, FLOW_FULL, 100);
      first_end = vif.out_last_cycles.size();
      run_job(job, "norm job 4");
      check_pair_rate(vif.out_last_cycles[first_end:$], "norm job 4");

      vif.note("norm: largest epsilon, one pair");
      apb_write(ADDR_EPSILON, 32'h7F7F_FFFF);
      kinds = '{PAIR_PRODUCTS};
      make_pass1_job(job, kinds);
      set_flows(FLOW_FULL, FLOW_FULL, FLOW_FULL, 100);
      run_job(job, "norm job 5");
    endtask

    // TEST: BACKPRESSURE
    task test_backpressure();
      job_t job;
      job_t next;
      longint start;
      vif.note("backpressure: two incoming channels with long dma_out_ready stalls, me_last misplaced in channel 0");
      make_pass0_job(job, 1'b1, 2, DATA_PLAIN, 0);
      set_flows(FLOW_RANDOM, FLOW_FULL, FLOW_STRETCH, 85);
      vif.me_hold = 1'b0;

      // dma_in_ beats of the next job are offered now and must wait for it
      make_random_pass1_job(next, 7);
      vif.in_hold = 1'b0;
      vif.ready_low_cycles = 0;
      vif.ready_low_longest = 0;
      start = vif.cycle;
      run_job(job, "backpressure pass 0");
      vif.note($sformatf("backpressure: dma_out_ready low in %0d of %0d cycles, longest stretch %0d", vif.ready_low_cycles,
                         vif.cycle - start, vif.ready_low_longest));

      vif.note("backpressure: seven pairs with long dma_out_ready stalls");
      set_flows(FLOW_RANDOM, FLOW_RANDOM, FLOW_STRETCH, 70);
      vif.ready_low_cycles = 0;
      vif.ready_low_longest = 0;
      start = vif.cycle;
      run_job(next, "backpressure pass 1");
      vif.note($sformatf("backpressure: dma_out_ready low in %0d of %0d cycles, longest stretch %0d", vif.ready_low_cycles,
                         vif.cycle - start, vif.ready_low_longest));
    endtask

    // TEST: NAN
    // Sums of under 32 units of 2^-18 (results below 2^-13) give the tile's FP32 normalizer its
    // longest shifts.
    function void note_small_results(input string what);
      int below;
      int zero;
      below = 0;
      zero = 0;
      for (int index = 0; index < 128 * 128; index++) begin
        if (out_plane[index / 128][index % 128][30:0] == 0) begin
          zero++;
        end else if (out_plane[index / 128][index % 128][30:23] < 8'(127 - 13)) begin
          below++;
        end
      end
      vif.note($sformatf("%s: %0d results below 2^-13 and %0d zero", what, below, zero));
      if (below < 1000) begin
        vif.fail($sformatf("%s: only %0d results below 2^-13", what, below));
      end
    endfunction

    task test_nan();
      job_t job;
      int kinds [$];
      vif.note("nan: one outgoing channel with NaN and infinite projections and gates");
      make_pass0_job(job, 1'b0, 1, DATA_SPECIAL);
      if (!job.nan) begin
        vif.fail("nan: the channel drew no NaN");
      end
      set_flows(FLOW_FULL, FLOW_FULL, FLOW_RANDOM, 90);
      vif.me_hold = 1'b0;
      vif.in_hold = 1'b0;
      start_job(job, CTRL_IRQ_ERR);
      wait_irq(1'b1, 8000, "nan pass 0 with IRQ_ERR_EN");
      wait_results(40000, "nan pass 0");

      // NAN is sticky and cleared by writing 1; DONE and NAN are cleared apart, and irq
      // follows NAN
      check_status(32'h0000_0014, 32'h0000_003F);
      apb_write(ADDR_STATUS, 32'h0000_0004);
      check_status(32'h0000_0010, 32'h0000_003F);
      check_irq(32'h0000_0010, "nan pass 0, DONE cleared");
      apb_write(ADDR_STATUS, 32'h0000_0000);
      check_status(32'h0000_0010, 32'h0000_003F);
      apb_write(ADDR_STATUS, 32'h0000_0010);
      check_status(32'h0000_0000, 32'h0000_003F);
      wait_irq(1'b0, 6, "nan pass 0, NAN cleared");
      vif.me_open = 1'b0;
      if (vif.me_taken != me_goal) begin
        vif.fail($sformatf("nan: %0d me_ beats taken, expected %0d", vif.me_taken, me_goal));
      end

      vif.note("nan: one outgoing channel of E4M3 subnormal codes and zeros, sums of a few units or none");
      make_pass0_job(job, 1'b0, 1, DATA_TINY);
      note_small_results("nan");
      run_job(job, "nan subnormal pass 0");

      vif.note("nan: pass 1 with NaN and infinite raw products and a NaN gate logit");
      kinds = '{PAIR_PRODUCTS, PAIR_NAN, PAIR_INFINITY, PAIR_NAN_GATE, PAIR_PRODUCTS};
      make_pass1_job(job, kinds);
      set_flows(FLOW_FULL, FLOW_FULL, FLOW_FULL, 100);
      run_job(job, "nan pass 1", CTRL_IRQ_ERR);

      vif.note("nan: clean pass 1 leaves NAN clear");
      kinds = '{PAIR_PRODUCTS, PAIR_WIDE};
      make_pass1_job(job, kinds);
      run_job(job, "nan clean pass 1", CTRL_IRQ_ERR);

      vif.note("nan: pass 1 with an infinity only");
      kinds = '{PAIR_INFINITY};
      make_pass1_job(job, kinds);
      run_job(job, "nan infinity pass 1");
    endtask

    // TEST: APB
    task test_apb();
      job_t job;
      int kinds [$];
      logic [31:0] data;
      logic [31:0] value;
      int index;
      int edges;

      vif.note("apb: reset values");
      apb_check(ADDR_ID, ID_VALUE);
      apb_check(ADDR_CTRL, '0);
      apb_check(ADDR_LENGTH, 32'(LENGTH_RESET));
      apb_check(ADDR_STATUS, '0, 32'h0000_003F);
      apb_check(ADDR_EPSILON, EPSILON_RESET);
      apb_read(ADDR_BIST_FAIL0, data);
      apb_read(ADDR_BIST_FAIL1, data);
      apb_check(ADDR_APB_STATUS, '0);
      for (int n = 0; n < 64; n++) begin
        apb_check(ADDR_GAMMA + 12'(4 * n), {GAMMA_RESET, GAMMA_RESET});
        apb_check(ADDR_BETA + 12'(4 * n), '0);
      end

      vif.note("apb: writes while idle, unlisted bits");
      apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
      apb_check(ADDR_CTRL, CTRL_MASK);
      apb_write(ADDR_CTRL, 32'h0000_0102);
      apb_check(ADDR_CTRL, 32'h0000_0102);
      apb_write(ADDR_LENGTH, 32'hABCD_0005);
      apb_check(ADDR_LENGTH, 32'h0000_0005);
      apb_write(ADDR_LENGTH, 32'h0000_FFFF);
      apb_check(ADDR_LENGTH, 32'h0000_FFFF);
      apb_write(ADDR_EPSILON, 32'h3F80_0000);
      apb_check(ADDR_EPSILON, 32'h3F80_0000);
      apb_write(ADDR_EPSILON, 32'h0080_0000);
      apb_check(ADDR_EPSILON, 32'h0080_0000);
      apb_write(ADDR_EPSILON, 32'h7F7F_FFFF);
      apb_check(ADDR_EPSILON, 32'h7F7F_FFFF);
      for (int step = 0; step < 12; step++) begin
        index = random_range(0, 63);
        value = {random_gamma(), random_beta()};
        apb_write(ADDR_GAMMA + 12'(4 * index), value);
        apb_check(ADDR_GAMMA + 12'(4 * index), value);
        index = random_range(0, 63);
        value = {random_beta(), random_gamma()};
        apb_write(ADDR_BETA + 12'(4 * index), value);
        apb_check(ADDR_BETA + 12'(4 * index), value);
      end
      apb_write(ADDR_GAMMA + 12'd20, 32'h7F7F_FF7F);
      apb_check(ADDR_GAMMA + 12'd20, 32'h7F7F_FF7F);

      vif.note("apb: transfers that end with PSLVERR");
      apb_read_refused(12'h024);
      apb_read_refused(12'h0FC);
      apb_read_refused(12'h300);
      apb_read_refused(12'hFFC);
      apb_read_refused(12'h006);
      apb_write_refused(12'h024, 32'h1);
      apb_write_refused(12'h3F0, 32'h1);
      apb_write_refused(ADDR_ID, 32'h0);
      apb_write_refused(ADDR_BIST_FAIL0, 32'hFFFF_FFFF);
      apb_write_refused(ADDR_BIST_FAIL1, 32'hFFFF_FFFF);
      apb_write_refused(ADDR_APB_STATUS, 32'h1);
      apb_read_refused(ADDR_COMMAND);
      apb_write_refused(ADDR_CTRL, 32'h0000_0001, 4'b0111);
      apb_write_refused(ADDR_LENGTH, 32'h0000_0009, 4'b0001);
      apb_write_refused(ADDR_GAMMA, 32'h4000_4000, 4'b0000);
      apb_check(ADDR_CTRL, ctrl_value);
      apb_check(ADDR_LENGTH, length_value);
      apb_check(ADDR_GAMMA, gamma_word[0]);
      apb_write_refused(ADDR_LENGTH, 32'h0000_0000);
      apb_write_refused(ADDR_LENGTH, 32'hFFFF_0000);
      apb_check(ADDR_LENGTH, length_value);
      check_epsilon_refusals();
      apb_write_refused(ADDR_GAMMA + 12'd8, 32'h3F80_7F80);
      apb_write_refused(ADDR_GAMMA + 12'd8, 32'hFF80_3F80);
      apb_write_refused(ADDR_BETA + 12'd252, 32'h0000_7FC1);
      apb_write_refused(ADDR_BETA + 12'd252, 32'hFFFF_0000);
      apb_check(ADDR_GAMMA + 12'd8, gamma_word[2]);
      apb_check(ADDR_BETA + 12'd252, beta_word[63]);
      apb_write_refused(ADDR_COMMAND, 32'h0000_0000);
      apb_write_refused(ADDR_COMMAND, 32'h0000_0003);
      check_status('0, 32'h0000_003F);

      // ordinary values again; the extremes above would drive every result of the jobs below to
      // infinity or zero
      apb_write(ADDR_EPSILON, EPSILON_RESET);
      apb_write(ADDR_GAMMA + 12'd20, {GAMMA_RESET, GAMMA_RESET});

      vif.note("apb: writes while a job runs are refused and the job goes on");
      kinds = '{PAIR_PRODUCTS, PAIR_PRODUCTS, PAIR_ZERO, PAIR_PRODUCTS};
      make_pass1_job(job, kinds);
      set_flows(FLOW_FULL, FLOW_FULL, FLOW_FULL, 100);
      vif.in_hold = 1'b0;
      vif.me_hold = 1'b1;
      start_job(job, CTRL_IRQ_DONE);
      check_status(32'h0000_0001, 32'h0000_003F);
      apb_write_refused(ADDR_CTRL, CTRL_INCOMING);
      apb_write_refused(ADDR_CTRL, '0);
      apb_write_refused(ADDR_CTRL, CTRL_NORM | CTRL_IRQ_DONE | CTRL_IRQ_ERR);
      apb_write_refused(ADDR_LENGTH, 32'h0000_0001);
      apb_write_refused(ADDR_EPSILON, 32'h3F80_0000);
      apb_write_refused(ADDR_GAMMA + 12'd4, 32'h4000_4000);
      apb_write_refused(ADDR_BETA + 12'd4, 32'h4000_4000);
      apb_write_refused(ADDR_COMMAND, COMMAND_START);
      apb_write_refused(ADDR_COMMAND, COMMAND_BIST);
      apb_check(ADDR_CTRL, CTRL_NORM | CTRL_IRQ_DONE);
      apb_check(ADDR_LENGTH, 32'd4);
      apb_write(ADDR_STATUS, STATUS_STICKY);
      check_status(32'h0000_0001, 32'h0000_003F);
      if (vif.irq_level) begin
        vif.fail("irq high while the job runs");
      end

      // hold the last result back: DONE waits for it
      vif.me_hold = 1'b0;
      while (out_goal - vif.out_checked > 8) begin
        wait_clk(1);
      end
      vif.ready_flow = FLOW_OFF;
      wait_clk(40);
      check_status(32'h0000_0001, 32'h0000_003F);
      vif.ready_flow = FLOW_FULL;
      wait_results(1000, "apb job");
      wait_irq(1'b1, 8, "DONE with IRQ_DONE_EN");

      // DONE follows the last beat by a clk cycle or so, then irq by two or three pclk edges
      edges = int'(vif.irq_rise_pcycle - vif.out_last_pcycle);
      vif.note($sformatf("apb: irq loaded on pclk edge %0d after the last result", edges));
      if (edges > 4) begin
        vif.fail($sformatf("irq loaded on pclk edge %0d after the last result", edges));
      end
      finish_job(job, "apb job");
      wait_irq(1'b0, 6, "DONE cleared");

      vif.note("apb: irq follows DONE and its enable");
      kinds = '{PAIR_CONSTANT};
      make_pass1_job(job, kinds);
      vif.me_hold = 1'b0;
      start_job(job);
      wait_results(1000, "apb irq job");
      wait_status_bit(STATUS_DONE, 1'b1, 10, "apb irq job");
      wait_pclk(6);
      if (vif.irq_level) begin
        vif.fail("irq high with IRQ_DONE_EN clear");
      end
      apb_write(ADDR_CTRL, CTRL_IRQ_DONE);
      wait_irq(1'b1, 6, "IRQ_DONE_EN set with DONE");
      apb_write(ADDR_CTRL, CTRL_IRQ_BIST | CTRL_IRQ_ERR);
      wait_irq(1'b0, 6, "IRQ_DONE_EN cleared");
      apb_write(ADDR_CTRL, CTRL_IRQ_DONE);
      wait_irq(1'b1, 6, "IRQ_DONE_EN set again");
      apb_write(ADDR_STATUS, 32'h0000_0004);
      wait_irq(1'b0, 6, "DONE cleared by writing 1");
      vif.me_open = 1'b0;
      vif.in_open = 1'b0;

      vif.note("apb: misplaced _last flags set FRAME_ERR, data taken as counted");
      kinds = '{PAIR_PRODUCTS, PAIR_PRODUCTS, PAIR_MEAN_4096};
      make_pass1_job(job, kinds, 1);
      run_job(job, "apb frame job");

      vif.note("apb: irq follows FRAME_ERR and NAN with IRQ_ERR_EN");
      kinds = '{PAIR_PRODUCTS, PAIR_CONSTANT};
      make_pass1_job(job, kinds, 0);
      start_job(job);
      wait_results(1000, "apb frame irq job");
      wait_status_bit(STATUS_DONE, 1'b1, 10, "apb frame irq job");
      apb_write(ADDR_STATUS, 32'h0000_0004);
      apb_write(ADDR_CTRL, CTRL_IRQ_DONE | CTRL_IRQ_BIST);
      check_status(32'h0000_0020, 32'h0000_003F);
      check_irq(32'h0000_0020, "FRAME_ERR with IRQ_ERR_EN clear");
      apb_write(ADDR_CTRL, CTRL_IRQ_ERR);
      wait_irq(1'b1, 6, "IRQ_ERR_EN set with FRAME_ERR");
      apb_check(ADDR_CTRL, CTRL_IRQ_ERR);
      apb_write(ADDR_STATUS, 32'h0000_0020);
      wait_irq(1'b0, 6, "FRAME_ERR cleared by writing 1");
      vif.me_open = 1'b0;
      vif.in_open = 1'b0;

      // NAN raises irq during the job, and a CTRL write meanwhile is refused
      kinds = '{PAIR_NAN, PAIR_PRODUCTS};
      make_pass1_job(job, kinds);
      vif.me_hold = 1'b1;
      start_job(job, CTRL_IRQ_ERR);
      apb_write_refused(ADDR_CTRL, CTRL_NORM);
      apb_check(ADDR_CTRL, CTRL_NORM | CTRL_IRQ_ERR);
      vif.me_hold = 1'b0;
      wait_irq(1'b1, 400, "NAN with IRQ_ERR_EN");
      wait_results(1000, "apb nan irq job");
      wait_status_bit(STATUS_DONE, 1'b1, 10, "apb nan irq job");
      apb_write(ADDR_STATUS, 32'h0000_0004);
      check_status(32'h0000_0010, 32'h0000_003F);
      check_irq(32'h0000_0010, "NAN with IRQ_ERR_EN, DONE cleared");
      apb_write(ADDR_STATUS, 32'h0000_0010);
      wait_irq(1'b0, 6, "NAN cleared by writing 1");
      vif.me_open = 1'b0;
      vif.in_open = 1'b0;

      vif.note("apb: COMMAND.BIST while a job runs");
      kinds = '{PAIR_PRODUCTS, PAIR_PRODUCTS};
      make_pass1_job(job, kinds);
      vif.me_hold = 1'b1;
      start_job(job);
      apb_write_refused(ADDR_COMMAND, COMMAND_BIST);
      check_status(32'h0000_0001, 32'h0000_003F);
      vif.me_hold = 1'b0;
      finish_job(job, "apb job under COMMAND.BIST");

      vif.note("apb: STATUS bits 0, 1 and 6 ignore writes");
      apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
      check_status('0, 32'h0000_007F);
    endtask

    // TEST: BIST
    // Macro paths as the SRAM models print them.
    function string opstore_path(input int macro);
      return $sformatf("tmu_tb.dut.u_opstore.g_half[%0d].g_plane[%0d].g_bank[%0d].u_mem.u_sram", macro / 16,
                       (macro / 8) % 2, macro % 8);
    endfunction

    function string tile_buffer_path(input int tile, input int buffer);
      return $sformatf("tmu_tb.dut.u_tile%0d.u_buf%0d.u_sram", tile, buffer);
    endfunction

    function string norm_buffer_path(input int buffer);
      string block;
      block = "g_second";
      if (buffer == 0) begin
        block = "g_first";
      end
      return $sformatf("tmu_tb.dut.u_norm.g_buffer[%0d].%s.u_buf%0d.u_sram", buffer, block, buffer);
    endfunction

    // counts from the clk edge next to the pclk edge that samples the command's setup phase
    task start_bist(output longint start_cycle);
      apb_write(ADDR_COMMAND, COMMAND_BIST);
      start_cycle = apb_setup_cycle;
    endtask

    // Waits for irq, which rises with BIST_DONE when IRQ_BIST_EN is set.
    task wait_bist(input longint start_cycle, output longint cycles, input string what);
      while (!vif.irq_level && vif.cycle - start_cycle < 40000) begin
        wait_pclk(1);
      end
      cycles = vif.cycle - start_cycle;
      if (!vif.irq_level) begin
        vif.fail($sformatf("%s: no BIST_DONE within %0d cycles", what, cycles));
      end
    endtask

    task test_bist();
      job_t job;
      int kinds [$];
      longint start_cycle;
      longint cycles;
      realtime fall_at;

      vif.note("bist: all 42 macros, streams offered and config written meanwhile");
      apb_write(ADDR_CTRL, CTRL_IRQ_BIST);
      kinds = '{PAIR_PRODUCTS, PAIR_ZERO, PAIR_PRODUCTS};
      make_pass1_job(job, kinds);
      set_flows(FLOW_FULL, FLOW_FULL, FLOW_FULL, 100);
      vif.me_hold = 1'b0;
      vif.in_hold = 1'b0;
      start_bist(start_cycle);
      check_status(32'h0000_0002, 32'h0000_007F);
      apb_write_refused(ADDR_COMMAND, COMMAND_START);
      apb_write_refused(ADDR_COMMAND, COMMAND_BIST);
      apb_write_refused(ADDR_CTRL, CTRL_NORM);
      apb_write_refused(ADDR_LENGTH, 32'd3);
      apb_write_refused(ADDR_EPSILON, 32'h3F80_0000);
      apb_write_refused(ADDR_GAMMA, 32'h0);
      apb_write_refused(ADDR_BETA, 32'h0);
      apb_check(ADDR_CTRL, CTRL_IRQ_BIST);
      apb_check(ADDR_ID, ID_VALUE);
      check_status(32'h0000_0002, 32'h0000_007F);

      // BIST goes on under presetn
      wait_pclk(1);
      fall_at = $realtime + random_pclk_phase();
      post_apb_reset(fall_at, fall_at + 8.0 * PCLK_NS);
      wait_resets_released();
      check_status(32'h0000_0002, 32'h0000_007F);
      wait_bist(start_cycle, cycles, "bist");
      $display("FIGURE bist_cycles %0d", cycles);
      if (cycles >= 20000) begin
        vif.fail($sformatf("bist: %0d cycles, limit 20000", cycles));
      end
      check_status(32'h0000_0008, 32'h0000_007F);
      apb_check(ADDR_BIST_FAIL0, '0);
      apb_check(ADDR_BIST_FAIL1, '0);
      if (vif.me_taken != 0 || vif.in_taken != 0) begin
        vif.fail($sformatf("bist: %0d me_ and %0d dma_in_ beats taken during BIST", vif.me_taken, vif.in_taken));
      end
      apb_write(ADDR_STATUS, 32'h0000_0008);
      wait_irq(1'b0, 6, "BIST_DONE cleared");
      check_status('0, 32'h0000_007F);

      vif.note("bist: a job after BIST takes the beats that waited");
      run_job(job, "job after BIST");
    endtask

    // A cell for a fault of the given kind in a macro of the given size. A transition fault goes
    // where the checkerboard holds 0 (row parity unlike the bit's), so that only an inverted
    // write makes the cell rise. A neighbourhood fault keeps away from the word's ends.
    function void add_fault(input string path, input int kind, input int rows, input int width);
      int row;
      int column;
      row = random_range(0, rows - 1);
      column = random_range(1, width - 2);
      if (kind == tmu_fault_pkg::FAULT_TRANSITION) begin
        row = (row & ~1) | (~column & 1);
      end
      tmu_fault_pkg::add(path, kind, row, column, random32() % 2 == 1);
      vif.note($sformatf("bist_fault: %s fault at row %0d bit %0d of %s",
                         kind == tmu_fault_pkg::FAULT_STUCK ? "stuck-at" :
                         kind == tmu_fault_pkg::FAULT_TRANSITION ? "transition" : "neighbourhood",
                         row, column, path));
    endfunction

    // One BIST run with a fault of each kind in three operand-store macros and in three tile
    // buffers, and the listed kinds in the two norm buffers (-1 for none). The run must flag
    // exactly those macros.
    task fault_bist_run(input int norm_kinds [2], input string what);
      logic [31:0] fail0;
      logic [31:0] fail1;
      longint start_cycle;
      longint cycles;
      int pick;

      tmu_fault_pkg::clear();
      fail0 = '0;
      fail1 = '0;
      for (int kind = 0; kind < 3; kind++) begin
        do begin
          pick = random_range(0, 31);
        end while (fail0[pick]);
        fail0[pick] = 1'b1;
        add_fault(opstore_path(pick), kind, 256, 64);
        do begin
          pick = random_range(0, 7);
        end while (fail1[pick]);
        fail1[pick] = 1'b1;
        add_fault(tile_buffer_path(pick / 2, pick % 2), kind, 64, 256);
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (norm_kinds[buffer] >= 0) begin
          fail1[8 + buffer] = 1'b1;
          add_fault(norm_buffer_path(buffer), norm_kinds[buffer], 64, 256);
        end
      end

      start_bist(start_cycle);
      wait_bist(start_cycle, cycles, what);
      tmu_fault_pkg::clear();
      vif.note($sformatf("%s: BIST done after %0d cycles", what, cycles));
      check_status(32'h0000_0048, 32'h0000_007F);
      apb_check(ADDR_BIST_FAIL0, fail0);
      apb_check(ADDR_BIST_FAIL1, fail1);
      apb_write(ADDR_STATUS, 32'h0000_0008);
      wait_irq(1'b0, 6, {what, ", BIST_DONE cleared"});
    endtask

    task test_bist_fault();
      job_t job;
      int kinds [$];
      int norm_kinds [2];
      int buffer;
      longint start_cycle;

      // the norm buffers are two, so their three kinds take two runs
      apb_write(ADDR_CTRL, CTRL_IRQ_BIST);
      buffer = random_range(0, 1);
      norm_kinds[buffer] = tmu_fault_pkg::FAULT_STUCK;
      norm_kinds[1 - buffer] = tmu_fault_pkg::FAULT_TRANSITION;
      fault_bist_run(norm_kinds, "bist_fault run 1");
      buffer = random_range(0, 1);
      norm_kinds[buffer] = tmu_fault_pkg::FAULT_NEIGHBOUR;
      norm_kinds[1 - buffer] = -1;
      fault_bist_run(norm_kinds, "bist_fault run 2");

      vif.note("bist_fault: a new BIST run clears the flags; rst_n ends it");
      apb_write(ADDR_STATUS, 32'h0000_0008);
      start_bist(start_cycle);
      wait_clk(100);
      check_status(32'h0000_0002, 32'h0000_007F);
      apb_check(ADDR_BIST_FAIL0, '0);
      apb_check(ADDR_BIST_FAIL1, '0);
      main_reset(40);
      wait_resets_released();
      wait_main_ready("reset during BIST");
      check_status('0, 32'h0000_007F);

      kinds = '{PAIR_PRODUCTS, PAIR_PRODUCTS};
      make_pass1_job(job, kinds);
      set_flows(FLOW_FULL, FLOW_FULL, FLOW_FULL, 100);
      vif.me_hold = 1'b0;
      vif.in_hold = 1'b0;
      run_job(job, "job after BIST and reset");
    endtask

    // TEST: RESETS
    // Tallies read after a loop are members cleared by a method call. Verilator 5.046 otherwise
    // folds a constant set before a loop with timing controls into reads after it.
    realtime transfer_ns = 40.0;   // a clk register write, setup edge to completion
    int      sweep_okay = 0;
    int      sweep_refused = 0;
    int      sweep_took = 0;
    bit      seen_reset = 1'b0;

    function void clear_tallies();
      sweep_okay = 0;
      sweep_refused = 0;
      sweep_took = 0;
      seen_reset = 1'b0;
    endfunction

    // rst_n alone during traffic, with the other domain checked meanwhile
    task main_reset_in_traffic(input int low_cycles, input bit pass0, input string what);
      job_t job;
      job_t next;
      int kinds [$];
      logic [31:0] data;

      // in pass 0 channel 0 has me_last misplaced, so irq is high from FRAME_ERR when rst_n falls
      if (pass0) begin
        make_pass0_job(job, 1'b0, 2, DATA_PLAIN, 0);
        set_flows(FLOW_FULL, FLOW_FULL, FLOW_FULL, 100);
      end else begin
        make_random_pass1_job(job, 12);
        set_flows(FLOW_RANDOM, FLOW_RANDOM, FLOW_RANDOM, 75);
      end
      vif.me_hold = 1'b0;
      vif.in_hold = 1'b0;
      start_job(job, CTRL_IRQ_ERR);
      while (vif.out_checked < out_goal - longint'(job.out_beats) + (pass0 ? 700 : 40)) begin
        wait_clk(1);
      end
      if (pass0) begin
        wait_irq(1'b1, 40, {what, ", irq from FRAME_ERR"});
      end
      wait_clk(random_range(0, 15));
      quiesce_sources(what);
      main_reset(low_cycles);
      vif.note($sformatf("%s: rst_n low for %0d cycles", what, low_cycles));

      // the next job's first beats wait at the ports through the reset
      kinds = '{PAIR_PRODUCTS, PAIR_MEAN_4096, PAIR_PRODUCTS};
      make_pass1_job(next, kinds);
      wait (vif.main_low_edges >= 8);
      set_flows(FLOW_FULL, FLOW_FULL, FLOW_FULL, 100);
      vif.me_hold = 1'b0;
      vif.in_hold = 1'b0;

      // APB side keeps working: MAIN_RESET rises and clk registers refuse
      if (low_cycles > 100) begin
        clear_tallies();
        for (int poll = 0; poll < 12 && !seen_reset; poll++) begin
          apb_read(ADDR_APB_STATUS, data);
          seen_reset = data[0];
        end
        if (!seen_reset) begin
          vif.fail($sformatf("%s: APB_STATUS.MAIN_RESET not set under rst_n", what));
        end
        apb_read_refused(ADDR_CTRL);
        apb_write_refused(ADDR_LENGTH, 32'd7);
        apb_read_refused(ADDR_STATUS);
        apb_check(ADDR_APB_STATUS, 32'h1);
      end
      wait_resets_released();
      wait_main_ready(what, vif.main_rise_time);

      // first access once MAIN_RESET reads 0
      apb_check(ADDR_CTRL, '0);
      check_reset_values(what);
      check_irq('0, {what, ", irq after rst_n"});
      run_job(next, {what, ", next job"});
    endtask

    // presetn alone while a job runs and irq is high, from DONE or from a misplaced _last
    task apb_reset_in_traffic(input int low_pclk, input logic [31:0] irq_enable, input string what);
      job_t job;
      int kinds [$];
      logic [31:0] data;
      bit error;
      bit frame_fault;
      realtime fall_at;

      frame_fault = irq_enable == CTRL_IRQ_ERR;
      kinds = '{PAIR_CONSTANT};
      make_pass1_job(job, kinds, frame_fault ? 0 : -1);
      set_flows(FLOW_FULL, FLOW_FULL, FLOW_FULL, 100);
      vif.me_hold = 1'b0;
      vif.in_hold = 1'b0;
      start_job(job, irq_enable);
      wait_results(2000, what);
      wait_irq(1'b1, 40, {what, ", irq"});

      // DONE and FRAME_ERR stay set into the next job, so irq stays high until presetn
      make_random_pass1_job(job, 10);
      job.frame_error = frame_fault;
      apb_write(ADDR_CTRL, job.ctrl | irq_enable);
      apb_write(ADDR_LENGTH, 32'(job.length));
      me_goal += longint'(job.me_beats);
      in_goal += longint'(job.in_beats);
      out_goal += longint'(job.out_beats);
      apb_write(ADDR_COMMAND, COMMAND_START);
      set_flows(FLOW_RANDOM, FLOW_RANDOM, FLOW_FULL, 70);
      wait_clk(30);

      // presetn falls in the access phase of a STATUS read
      wait_pclk(1);
      fall_at = $realtime + 1.5 * PCLK_NS + random_pclk_phase();
      post_apb_reset(fall_at, fall_at + real'(low_pclk) * PCLK_NS);
      apb_transfer(1'b0, ADDR_STATUS, '0, 4'h0, data, error);
      vif.note($sformatf("%s: presetn low for %0d pclk cycles", what, low_pclk));
      wait_resets_released();

      // the job goes on under presetn; the first transfer is set up on release edge 5
      apb_check(ADDR_CTRL, job.ctrl | irq_enable);
      wait_irq(1'b1, 6, {what, ", irq after presetn"});
      finish_job(job, what);
      apb_write(ADDR_CTRL, '0);
    endtask

    // both resets at their minimum lengths; order 0 main first, 1 APB first, 2 main alone, 3 APB alone
    task minimum_resets(input int order, input string what);
      realtime start;
      realtime gap;
      realtime main_fall;
      realtime apb_fall;
      logic [31:0] data;
      job_t job;
      int kinds [$];
      wait_clk(1);
      start = $realtime + random_phase();
      gap = real'(random_range(0, 40)) * 0.37;
      main_fall = order == 1 ? start + gap : start;
      apb_fall = order == 0 ? start + gap : start;
      if (order != 3) begin
        post_main_reset(main_fall, main_fall + 32.0 * vif.period_ns);
      end
      if (order != 2) begin
        post_apb_reset(apb_fall, apb_fall + 8.0 * PCLK_NS);
      end
      wait_resets_released();

      // first transfer set up on edge 5 after the presetn release
      if (order == 3) begin
        apb_check(ADDR_CTRL, ctrl_value);
      end else if (order != 2) begin
        apb_read(ADDR_APB_STATUS, data);
      end
      wait_main_ready(what);
      apb_check(ADDR_LENGTH, length_value);
      if (order != 3) begin
        check_reset_values(what);
      end
      kinds = '{PAIR_PRODUCTS, PAIR_ZERO};
      make_pass1_job(job, kinds);
      set_flows(FLOW_FULL, FLOW_FULL, FLOW_FULL, 100);
      vif.me_hold = 1'b0;
      vif.in_hold = 1'b0;
      run_job(job, {what, ", job"}, CTRL_IRQ_ERR);
    endtask

    // rst_n swept over a clk register transfer, one clk cycle at a time
    task sweep_main_reset();
      logic [11:0] addr;
      logic [31:0] value;
      logic [31:0] data;
      bit error;
      bit write;
      int first;
      int last;
      realtime fall_time;

      first = -10;
      last = int'((transfer_ns + 4.0 * PCLK_NS) / vif.period_ns) + 2;
      clear_tallies();
      vif.note($sformatf("resets: rst_n swept from %0d to %0d clk cycles around a register transfer", first, last));
      for (int offset = first; offset <= last; offset++) begin
        write = offset % 2 == 0;
        addr = ADDR_GAMMA + 12'(4 * random_range(0, 63));
        if (offset % 5 == 0) begin
          addr = ADDR_LENGTH;
        end
        if (offset % 7 == 0) begin
          addr = ADDR_EPSILON;
        end
        value = addr == ADDR_LENGTH ? 32'(random_range(1, 65535)) :
                addr == ADDR_EPSILON ? 32'h3F00_0000 | 32'(random_range(0, 65535)) : {random_gamma(), random_beta()};
        if (!write) begin
          apb_write(addr, value);
        end

        // the transfer is posted one pclk edge after this one, so its setup is sampled two edges on
        wait_pclk(1);
        fall_time = $realtime + 2.0 * PCLK_NS + real'(offset) * vif.period_ns + random_phase();
        post_main_reset(fall_time, fall_time + 32.0 * vif.period_ns);
        wait_pclk(1);
        apb_transfer(write, addr, value, 4'hF, data, error);
        wait_resets_released();

        if (apb_dropped) begin
          vif.fail($sformatf("rst_n sweep %0d: APB transfer dropped", offset));
        end
        if (error) begin
          sweep_refused++;
        end else begin
          sweep_okay++;
        end
        if (apb_end_time < fall_time && error) begin
          vif.fail($sformatf("rst_n sweep %0d: transfer ended before rst_n fell but was refused", offset));
        end
        if (apb_setup_time > fall_time + 8.0 * vif.period_ns + 4.0 * PCLK_NS &&
            apb_setup_time < fall_time + 32.0 * vif.period_ns && !error) begin
          vif.fail($sformatf("rst_n sweep %0d: transfer set up %0.2f ns into the reset completed normally", offset,
                             apb_setup_time - fall_time));
        end
        if (!write && !error && data !== value) begin
          vif.fail($sformatf("rst_n sweep %0d: read of %s returned %h, expected %h", offset, register_name(addr), data,
                             value));
        end
        wait_main_ready($sformatf("rst_n sweep %0d", offset));
        apb_check(addr, register_value(addr));
      end
      vif.note($sformatf("resets: rst_n sweep done, %0d transfers completed and %0d refused", sweep_okay,
                         sweep_refused));
    endtask

    // presetn swept over a clk register write; afterwards every register is read back
    task sweep_apb_reset();
      logic [11:0] addr;
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] data;
      bit error;
      int last;
      int pick;
      realtime fall_at;

      last = int'(transfer_ns / PCLK_NS) + 4;
      clear_tallies();
      vif.note($sformatf("resets: presetn swept over %0d pclk cycles of a register write", last + 2));
      for (int offset = -1; offset <= last; offset++) begin
        for (int half = 0; half < 2; half++) begin
          pick = random_range(0, 9);
          case (pick)
            0: addr = ADDR_CTRL;
            1: addr = ADDR_LENGTH;
            2: addr = ADDR_EPSILON;
            3, 4, 5: addr = ADDR_BETA + 12'(4 * random_range(0, 63));
            default: addr = ADDR_GAMMA + 12'(4 * random_range(0, 63));
          endcase
          case (pick)
            0: value = 32'(random_range(0, 3)) | 32'(random_range(0, 7)) << 8;
            1: value = 32'(random_range(1, 65535));
            2: value = 32'h3000_0000 | 32'(random_range(0, 1 << 24));
            default: value = {random_gamma(), random_beta()};
          endcase
          old_value = register_value(addr);
          wait_pclk(1);
          fall_at = $realtime + 2.0 * PCLK_NS + real'(offset) * PCLK_NS + PCLK_NS * (half == 0 ? 0.1 : 0.55) +
                    PCLK_NS * 0.35 * real'(random_range(0, 99)) / 100.0;
          post_apb_reset(fall_at, fall_at + real'(8 + random_range(0, 2)) * PCLK_NS);
          wait_pclk(1);
          apb_transfer(1'b1, addr, value, 4'hF, data, error);
          if (!apb_dropped && !error) begin
            note_write(addr, value);
          end
          wait_resets_released();

          // the read back is set up on release edge 5
          apb_read(addr, data);
          if (data === value) begin
            note_write(addr, value);
            sweep_took++;
          end else if (data !== old_value) begin
            vif.fail($sformatf("presetn sweep %0d: %s reads %h, neither old %h nor new %h", offset, register_name(addr),
                           data, old_value, value));
            note_write(addr, data);
          end else begin
            note_write(addr, old_value);
          end
        end
      end
      vif.note($sformatf("resets: presetn sweep done, %0d writes took effect; reading back every register",
                         sweep_took));
      apb_check(ADDR_ID, ID_VALUE);
      apb_check(ADDR_CTRL, ctrl_value);
      apb_check(ADDR_LENGTH, length_value);
      apb_check(ADDR_EPSILON, epsilon_value);
      check_status('0, 32'h0000_007F);
      apb_check(ADDR_APB_STATUS, '0);
      for (int n = 0; n < 64; n++) begin
        apb_check(ADDR_GAMMA + 12'(4 * n), gamma_word[n]);
        apb_check(ADDR_BETA + 12'(4 * n), beta_word[n]);
      end
    endtask

    task test_resets();
      realtime start;
      logic [31:0] data;

      start = $realtime;
      apb_write(ADDR_GAMMA + 12'd4, 32'h3F00_3F00);
      transfer_ns = apb_end_time - apb_setup_time;
      vif.note($sformatf("resets: a clk register write takes %0.1f ns", transfer_ns));

      main_reset_in_traffic(200, 1'b0, "rst_n in pass-1 traffic");
      main_reset_in_traffic(32, 1'b0, "rst_n of minimum length in pass-1 traffic");
      main_reset_in_traffic(60, 1'b1, "rst_n in pass-0 traffic");
      apb_reset_in_traffic(20, CTRL_IRQ_DONE, "presetn in traffic");
      apb_reset_in_traffic(8, CTRL_IRQ_ERR, "presetn of minimum length in traffic, irq from FRAME_ERR");
      minimum_resets(0, "both resets, rst_n first");
      minimum_resets(1, "both resets, presetn first");
      minimum_resets(2, "rst_n alone, minimum length");
      minimum_resets(3, "presetn alone, minimum length");
      sweep_main_reset();
      sweep_apb_reset();
      if (vif.quiet_edges_seen == 0 || vif.apb_quiet_seen == 0) begin
        vif.fail("resets: no edge was checked inside a reset");
      end
    endtask

    // MAIN
    task run(input string test_name);
      power_on_reset();
      case (test_name)
        "workload":     test_workload();
        "incoming":     test_incoming();
        "norm":         test_norm();
        "backpressure": test_backpressure();
        "resets":       test_resets();
        "apb":          test_apb();
        "bist":         test_bist();
        "bist_fault":   test_bist_fault();
        "nan":          test_nan();
        default:        vif.fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
