// Clock count and BIST window that the bench shares with the SRAM monitors.
package tmu_bist_trace_pkg;

  longint cycle = 0;          // clk edges since time 0
  longint start = -1;         // cycle of the COMMAND.BIST setup phase
  bit     window = 1'b0;      // open from the BIST command until BIST_DONE is read
  int     enabled = 0;        // SRAMs enabled in the current cycle

endpackage
