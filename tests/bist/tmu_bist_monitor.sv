// Records when one SRAM is enabled while the bench's BIST window is open.
module tmu_bist_monitor (
  input logic clk,
  input logic ce
);

  string  name;
  longint first = -1;
  longint last = -1;
  longint accesses = 0;
  longint unknown = 0;

  initial begin
    name = $sformatf("%m");
  end

  // An unknown enable counts as an access, since the macro may take it as one.
  always @(negedge clk) begin
    if (tmu_bist_trace_pkg::window && ce !== 1'b0) begin
      if (first < 0) begin
        first = tmu_bist_trace_pkg::cycle - tmu_bist_trace_pkg::start;
      end
      last = tmu_bist_trace_pkg::cycle - tmu_bist_trace_pkg::start;
      accesses++;
      if (ce !== 1'b1) begin
        unknown++;
      end
      tmu_bist_trace_pkg::enabled++;
    end
  end

  final begin
    $display("MACRO %s first %0d last %0d accesses %0d unknown %0d", name, first, last, accesses, unknown);
  end

endmodule
