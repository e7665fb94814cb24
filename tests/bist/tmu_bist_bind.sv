// Puts a BIST monitor into every SRAM model, at RTL and in the netlists alike.
bind fakeram_256x64 tmu_bist_monitor u_bist_monitor (
  .clk(clk),
  .ce (ce_in)
);

bind fakeram7_64x256 tmu_bist_monitor u_bist_monitor (
  .clk(clk),
  .ce (ce_in)
);
