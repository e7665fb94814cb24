package tmu_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // STATUS BITS
  localparam int STATUS_BUSY      = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_DONE      = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_NAN       = 4;
  localparam int STATUS_FRAME_ERR = 5;
  localparam int STATUS_BIST_FAIL = 6;

  localparam logic [31:0] STATUS_STICKY = 32'h0000_003C;

  // CTRL AND COMMAND
  localparam logic [31:0] CTRL_INCOMING = 32'h0000_0001;
  localparam logic [31:0] CTRL_NORM     = 32'h0000_0002;
  localparam logic [31:0] CTRL_IRQ_DONE = 32'h0000_0100;
  localparam logic [31:0] CTRL_IRQ_BIST = 32'h0000_0200;
  localparam logic [31:0] CTRL_IRQ_ERR  = 32'h0000_0400;
  localparam logic [31:0] CTRL_MASK     = 32'h0000_0703;

  localparam logic [31:0] COMMAND_START = 32'h0000_0001;
  localparam logic [31:0] COMMAND_BIST  = 32'h0000_0002;

  // STREAM SOURCE AND SINK PATTERNS
  localparam int FLOW_FULL    = 0;   // valid (or ready) every cycle
  localparam int FLOW_DUTY    = 1;   // evenly spread, DUTY_BEATS per DUTY_WINDOW cycles
  localparam int FLOW_RANDOM  = 2;   // each cycle with a set chance
  localparam int FLOW_STRETCH = 3;   // long random stretches on and off
  localparam int FLOW_OFF     = 4;

  localparam int DUTY_BEATS  = 2048;
  localparam int DUTY_WINDOW = 3832;

  // BEATS
  localparam int CHANNEL_BEATS = 2048;
  localparam int PLANE_BEATS   = 4096;
  localparam int PAIR_IN_BEATS = 32;
  localparam int PAIR_ME_BEATS = 4;
  localparam int PAIR_OUT_BEATS = 16;

  // PASS 0 DATA KINDS
  localparam int DATA_PLAIN   = 0;
  localparam int DATA_SPECIAL = 1;   // NaN, infinities, zeros, subnormals and overflow
  localparam int DATA_TINY    = 2;   // zeros and E4M3 subnormal codes only

  // PASS 1 PAIR KINDS
  localparam int PAIR_PRODUCTS  = 0;   // raw products of random operands
  localparam int PAIR_ZERO      = 1;
  localparam int PAIR_MEAN_4096 = 2;   // mean 4096, standard deviation about 1
  localparam int PAIR_CONSTANT  = 3;
  localparam int PAIR_WIDE      = 4;   // magnitudes from subnormal to saturation
  localparam int PAIR_NEGATIVE  = 5;   // large negative mean, small spread
  localparam int PAIR_NAN       = 6;
  localparam int PAIR_INFINITY  = 7;
  localparam int PAIR_NAN_GATE  = 8;
  localparam int PAIR_VAR_CARRY = 9;   // variance rounds up to a power of two
  localparam int PAIR_ROUNDING  = 10;  // each logit puts the output next to a BF16 rounding step
  localparam int PAIR_HELD      = 11;  // values set by the bench before the job

  // one job as the bench sees it
  typedef struct packed {
    logic [31:0] ctrl;
    int          length;
    int          me_beats;
    int          in_beats;
    int          out_beats;
    bit          nan;
    bit          frame_error;
  } job_t;

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic logic [31:0] draw(inout logic [63:0] state);
    state = xorshift(state);
    return state[63:32];
  endfunction

  // state of a stream pattern; open says whether it lets a beat (or ready) through this cycle
  typedef struct packed {
    logic [63:0] state;
    int          credit;
    int          stretch;
    bit          level;
    bit          open;
  } flow_t;

  // one cycle of a pattern
  function automatic flow_t flow_tick(input int flow, input int percent, input flow_t now);
    flow_t next;
    next = now;
    case (flow)
      FLOW_FULL: begin
        next.open = 1'b1;
      end
      FLOW_DUTY: begin
        next.credit = now.credit + DUTY_BEATS;
        if (next.credit > DUTY_WINDOW + DUTY_BEATS - 1) begin
          next.credit = DUTY_WINDOW + DUTY_BEATS - 1;
        end
        next.open = next.credit >= DUTY_WINDOW;
      end
      FLOW_RANDOM: begin
        next.state = xorshift(now.state);
        next.open = next.state[63:32] % 100 < 32'(percent);
      end
      FLOW_STRETCH: begin
        if (now.stretch <= 0) begin
          next.state = xorshift(now.state);
          next.level = !now.level;
          next.stretch = 10 + int'(next.state[63:32] % 291);
        end
        next.stretch = next.stretch - 1;
        next.open = next.level;
      end
      default: begin
        next.open = 1'b0;
      end
    endcase
    return next;
  endfunction

  // RESULT TAGS
  function automatic longint make_tag(input int job, input int pass, input int unit, input int beat);
    return {8'(job), 8'(pass), 16'(unit), 32'(beat)};
  endfunction

  function automatic string describe_mismatch(input longint tag, input logic [128:0] got,
                                              input logic [128:0] wanted);
    int job;
    int pass;
    int unit;
    int beat;
    string text;
    job = int'(tag[63:56]);
    pass = int'(tag[55:48]);
    unit = int'(tag[47:32]);
    beat = int'(tag[31:0]);
    if (pass == 0) begin
      text = $sformatf("job %0d channel %0d beat %0d (pass %0d group %0d k %0d)", job, unit, beat, beat / 512,
                       (beat / 16) % 32, beat % 16);
      for (int t = 0; t < 4; t++) begin
        if (got[32 * t +: 32] !== wanted[32 * t +: 32]) begin
          text = {text, $sformatf(" out[%0d][%0d] got %08h expected %08h;", 16 * (beat / 512) + 4 * t + (beat % 16) / 4,
                                  4 * ((beat / 16) % 32) + beat % 4, got[32 * t +: 32], wanted[32 * t +: 32])};
        end
      end
    end else begin
      text = $sformatf("job %0d pair %0d beat %0d", job, unit, beat);
      for (int m = 0; m < 8; m++) begin
        if (got[16 * m +: 16] !== wanted[16 * m +: 16]) begin
          text = {text, $sformatf(" channel %0d got %04h expected %04h;", 8 * beat + m, got[16 * m +: 16],
                                  wanted[16 * m +: 16])};
        end
      end
    end
    if (got[128] !== wanted[128]) begin
      text = {text, $sformatf(" dma_out_last got %b expected %b", got[128], wanted[128])};
    end
    return text;
  endfunction

  // value * 2^-frac as FP32; exact for values of at most 24 significant bits
  function automatic logic [31:0] fp32_exact(input longint value, input int frac);
    logic [63:0] magnitude;
    logic [63:0] aligned;
    int lead;
    if (value == 0) begin
      return 32'h0000_0000;
    end
    magnitude = value < 0 ? 64'(-value) : 64'(value);
    lead = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (magnitude[bit_index]) begin
        lead = bit_index;
      end
    end
    aligned = lead >= 23 ? magnitude >> (lead - 23) : magnitude << (23 - lead);
    return {value < 0, 8'(lead - frac + 127), aligned[22:0]};
  endfunction

  function automatic bit bf16_is_nan(input logic [15:0] value);
    return value[14:7] == 8'hFF && value[6:0] != 0;
  endfunction

  function automatic logic [15:0] bf16_pack(input bit sign, input int exponent, input logic [6:0] fraction);
    return {sign, 8'(exponent), fraction};
  endfunction

  function automatic string register_name(input logic [11:0] addr);
    string name;
    case (addr)
      12'h000: name = "ID";
      12'h004: name = "CTRL";
      12'h008: name = "LENGTH";
      12'h00C: name = "COMMAND";
      12'h010: name = "STATUS";
      12'h014: name = "EPSILON";
      12'h018: name = "BIST_FAIL0";
      12'h01C: name = "BIST_FAIL1";
      12'h020: name = "APB_STATUS";
      default: name = $sformatf("0x%03h", addr);
    endcase
    if (addr >= 12'h100 && addr < 12'h200 && addr[1:0] == 2'b00) begin
      name = $sformatf("GAMMA[%0d]", (addr - 12'h100) / 4);
    end
    if (addr >= 12'h200 && addr < 12'h300 && addr[1:0] == 2'b00) begin
      name = $sformatf("BETA[%0d]", (addr - 12'h200) / 4);
    end
    return name;
  endfunction

endpackage
