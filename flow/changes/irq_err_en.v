// Stream-error interrupt enable (CTRL bit 10) on the top's spare cells, written against the release 1.1 top netlist.
module irq_err_en (
  input net2321,            // not rst, the register file's reset term
  input _038953_,           // write_ctrl
  input _038954_,           // not write_ctrl
  input _026801_,           // decode_wdata[10]
  input _011303_,           // not status_nan
  input _011304_,           // not status_frame
  input _038980_,           // irq_level's next state in 1.1
  input _038034_,           // error, decode_write or norm_reading
  input _011296_,           // not decode_valid
  input _025879_,           // sel_ctrl
  input _011290_,           // not sel_norm
  input _025941_,           // sel_fail0, sel_fail1, sel_epsilon or sel_status
  input _025878_,           // sel_length
  input _038047_,           // ack_rdata[10]'s next state in 1.1
  input clknet_leaf_31_clk,
  input net167,             // scan enable at irq_bist_en
  input _011309_            // scan input of irq_bist_en
);

  wire eco_irq_err_en_n;
  wire eco_irq_err_en;
  wire eco_irq_err_en_next;
  wire eco_irq_err_en_d;
  wire eco_stream_error;
  wire eco_error_enable;
  wire eco_irq_level_d_n;
  wire eco_irq_level_d;
  wire eco_ctrl_last;
  wire eco_read_ok;
  wire eco_ctrl_read;
  wire eco_read_n;
  wire eco_bit_n;
  wire eco_bit_set;
  wire eco_ack_rdata_10_d;

  // REGISTER
  // Placed in the chain just ahead of irq_bist_en, so it shifts with its neighbours.
  (* register = "u_regs.irq_err_en" *)
  SDFHx1_ASAP7_75t_L irq_err_en_reg (.CLK(clknet_leaf_31_clk), .D(eco_irq_err_en_d), .SE(net167), .SI(_011309_),
    .QN(eco_irq_err_en_n));
  SDFHx1_ASAP7_75t_R \u_regs.irq_bist_en$_SDFFE_PP0P_ (.SI(eco_irq_err_en_n));
  INVx1_ASAP7_75t_L irq_err_en_buf (.A(eco_irq_err_en_n), .Y(eco_irq_err_en));
  AO22x1_ASAP7_75t_L irq_err_en_mux (.A1(_038953_), .A2(_026801_), .B1(_038954_), .B2(eco_irq_err_en),
    .Y(eco_irq_err_en_next));
  AND2x2_ASAP7_75t_L irq_err_en_reset (.A(net2321), .B(eco_irq_err_en_next), .Y(eco_irq_err_en_d));

  // INTERRUPT LEVEL
  NAND2x1_ASAP7_75t_L stream_error (.A(_011303_), .B(_011304_), .Y(eco_stream_error));
  AND2x2_ASAP7_75t_L error_enable (.A(eco_irq_err_en), .B(net2321), .Y(eco_error_enable));
  AOI21x1_ASAP7_75t_L irq_level_or (.A1(eco_stream_error), .A2(eco_error_enable), .B(_038980_), .Y(eco_irq_level_d_n));
  INVx1_ASAP7_75t_L irq_level_inv (.A(eco_irq_level_d_n), .Y(eco_irq_level_d));
  SDFHx1_ASAP7_75t_R \u_regs.irq_level$_SDFF_PP0_ (.D(eco_irq_level_d));

  // READ DATA BIT 10
  // Set when a CTRL read is the last selector taken and the response takes read_value.
  NOR2x1_ASAP7_75t_L ctrl_last (.A(_025941_), .B(_025878_), .Y(eco_ctrl_last));
  NOR2x1_ASAP7_75t_L read_ok (.A(_038034_), .B(_011296_), .Y(eco_read_ok));
  AND2x2_ASAP7_75t_L ctrl_read (.A(_025879_), .B(_011290_), .Y(eco_ctrl_read));
  NAND2x1_ASAP7_75t_L read_nand (.A(eco_read_ok), .B(eco_ctrl_read), .Y(eco_read_n));
  NAND2x1_ASAP7_75t_L bit_nand (.A(eco_ctrl_last), .B(eco_irq_err_en), .Y(eco_bit_n));
  NOR2x1_ASAP7_75t_L bit_set (.A(eco_read_n), .B(eco_bit_n), .Y(eco_bit_set));
  OR2x2_ASAP7_75t_L ack_rdata_10_or (.A(_038047_), .B(eco_bit_set), .Y(eco_ack_rdata_10_d));
  SDFHx1_ASAP7_75t_R \u_regs.ack_rdata[10]$_DFFE_PP_ (.D(eco_ack_rdata_10_d));

endmodule
