// ============================================================================
// scan_small.v   Small scan netlist with eight chains in four groups
// ============================================================================

// Flops alternate between the first and the sixth level of their group's
// clock tree, where the kit's zero-delay flop models lose bits in Icarus.
// Chain 1 passes from group 0 to the pixel clock through a lockup latch, and
// chain 6 ends on one. The first stage of the core reset synchronizer is a
// scan flop left out of the chains.

module cardston (clk, rst_n, pix_clk, pix_fval, pix_lval, pix_data, res_clk, res_data, res_valid, res_last,
                 res_ready, ring_clk, ring_en, ring_din, ring_dout, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input pix_clk;
  input pix_fval;
  input pix_lval;
  input [9:0] pix_data;
  output res_clk;
  output [7:0] res_data;
  output res_valid;
  output res_last;
  input res_ready;
  input ring_clk;
  input ring_en;
  input ring_din;
  output ring_dout;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire core_clk;
  wire core_rst_n;
  wire core_test_mode;
  wire core_scan_en;
  wire [7:0] core_scan_in;
  wire [7:0] core_scan_out;
  wire [7:0] chain_out;
  wire [3:0] clk_group;
  wire [3:0] group_enable;
  wire [3:0] group_select;
  wire [1:0] rotation;
  wire [1:0] rotation_next;

  // ------------------------------------------------------------------------
  // Pads
  // ------------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  sg13g2_IOPadIn u_pad_scan_in_4 (.pad(scan_in[4]), .p2c(core_scan_in[4]));
  sg13g2_IOPadIn u_pad_scan_in_5 (.pad(scan_in[5]), .p2c(core_scan_in[5]));
  sg13g2_IOPadIn u_pad_scan_in_6 (.pad(scan_in[6]), .p2c(core_scan_in[6]));
  sg13g2_IOPadIn u_pad_scan_in_7 (.pad(scan_in[7]), .p2c(core_scan_in[7]));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_4 (.pad(scan_out[4]), .c2p(core_scan_out[4]));
  sg13g2_IOPadOut16mA u_pad_scan_out_5 (.pad(scan_out[5]), .c2p(core_scan_out[5]));
  sg13g2_IOPadOut16mA u_pad_scan_out_6 (.pad(scan_out[6]), .c2p(core_scan_out[6]));
  sg13g2_IOPadOut16mA u_pad_scan_out_7 (.pad(scan_out[7]), .c2p(core_scan_out[7]));

  sg13g2_tiehi u_tie_hi (.L_HI(tie_hi));
  sg13g2_tielo u_tie_lo (.L_LO(tie_lo));

  // ------------------------------------------------------------------------
  // Group rotation and gates
  // ------------------------------------------------------------------------

  sg13g2_dfrbpq_1 \u_core.u_clock_control.rotation[0]$_DFF_PN0_  (.CLK(core_clk), .D(rotation_next[0]), .RESET_B(core_rst_n), .Q(rotation[0]));
  sg13g2_dfrbpq_1 \u_core.u_clock_control.rotation[1]$_DFF_PN0_  (.CLK(core_clk), .D(rotation_next[1]), .RESET_B(core_rst_n), .Q(rotation[1]));
  sg13g2_nor2b_1 u_rotation_next_0 (.A(rotation[0]), .B_N(core_scan_en), .Y(rotation_next[0]));
  sg13g2_xor2_1 u_rotation_sum (.A(rotation[0]), .B(rotation[1]), .X(rotation_sum));
  sg13g2_and2_1 u_rotation_next_1 (.A(rotation_sum), .B(core_scan_en), .X(rotation_next[1]));

  sg13g2_and2_1 u_shift_mode (.A(core_test_mode), .B(core_scan_en), .X(shift_mode));
  sg13g2_inv_1 u_shift_mode_n (.A(shift_mode), .Y(shift_mode_n));
  sg13g2_nor2_1 u_select_0 (.A(rotation[1]), .B(rotation[0]), .Y(group_select[0]));
  sg13g2_nor2b_1 u_select_1 (.A(rotation[1]), .B_N(rotation[0]), .Y(group_select[1]));
  sg13g2_nor2b_1 u_select_2 (.A(rotation[0]), .B_N(rotation[1]), .Y(group_select[2]));
  sg13g2_and2_1 u_select_3 (.A(rotation[0]), .B(rotation[1]), .X(group_select[3]));
  sg13g2_or2_1 u_enable_0 (.A(shift_mode_n), .B(group_select[0]), .X(group_enable[0]));
  sg13g2_or2_1 u_enable_1 (.A(shift_mode_n), .B(group_select[1]), .X(group_enable[1]));
  sg13g2_or2_1 u_enable_2 (.A(shift_mode_n), .B(group_select[2]), .X(group_enable[2]));
  sg13g2_or2_1 u_enable_3 (.A(shift_mode_n), .B(group_select[3]), .X(group_enable[3]));

  sg13g2_slgcp_1 \u_core.u_clock_control.g_group[0].u_group_gate.u_cell  (.CLK(core_clk), .GATE(group_enable[0]), .SCE(tie_lo), .GCLK(clk_group[0]));
  sg13g2_slgcp_1 \u_core.u_clock_control.g_group[1].u_group_gate.u_cell  (.CLK(core_clk), .GATE(group_enable[1]), .SCE(tie_lo), .GCLK(clk_group[1]));
  sg13g2_slgcp_1 \u_core.u_clock_control.g_group[2].u_group_gate.u_cell  (.CLK(core_clk), .GATE(group_enable[2]), .SCE(tie_lo), .GCLK(clk_group[2]));
  sg13g2_slgcp_1 \u_core.u_clock_control.g_group[3].u_group_gate.u_cell  (.CLK(core_clk), .GATE(group_enable[3]), .SCE(tie_lo), .GCLK(clk_group[3]));

  // ------------------------------------------------------------------------
  // Clock trees
  // ------------------------------------------------------------------------

  sg13g2_buf_4 clkbuf_0_group_0 (.A(clk_group[0]), .X(clknet_0_group_0));
  sg13g2_buf_1 clkbuf_1_group_0 (.A(clknet_0_group_0), .X(clknet_1_group_0));
  sg13g2_buf_1 clkbuf_2_group_0 (.A(clknet_1_group_0), .X(clknet_2_group_0));
  sg13g2_buf_1 clkbuf_3_group_0 (.A(clknet_2_group_0), .X(clknet_3_group_0));
  sg13g2_buf_1 clkbuf_4_group_0 (.A(clknet_3_group_0), .X(clknet_4_group_0));
  sg13g2_buf_1 clkbuf_5_group_0 (.A(clknet_4_group_0), .X(clknet_5_group_0));
  sg13g2_buf_4 clkbuf_0_group_1 (.A(clk_group[1]), .X(clknet_0_group_1));
  sg13g2_buf_1 clkbuf_1_group_1 (.A(clknet_0_group_1), .X(clknet_1_group_1));
  sg13g2_buf_1 clkbuf_2_group_1 (.A(clknet_1_group_1), .X(clknet_2_group_1));
  sg13g2_buf_1 clkbuf_3_group_1 (.A(clknet_2_group_1), .X(clknet_3_group_1));
  sg13g2_buf_1 clkbuf_4_group_1 (.A(clknet_3_group_1), .X(clknet_4_group_1));
  sg13g2_buf_1 clkbuf_5_group_1 (.A(clknet_4_group_1), .X(clknet_5_group_1));
  sg13g2_buf_4 clkbuf_0_group_2 (.A(clk_group[2]), .X(clknet_0_group_2));
  sg13g2_buf_1 clkbuf_1_group_2 (.A(clknet_0_group_2), .X(clknet_1_group_2));
  sg13g2_buf_1 clkbuf_2_group_2 (.A(clknet_1_group_2), .X(clknet_2_group_2));
  sg13g2_buf_1 clkbuf_3_group_2 (.A(clknet_2_group_2), .X(clknet_3_group_2));
  sg13g2_buf_1 clkbuf_4_group_2 (.A(clknet_3_group_2), .X(clknet_4_group_2));
  sg13g2_buf_1 clkbuf_5_group_2 (.A(clknet_4_group_2), .X(clknet_5_group_2));
  sg13g2_buf_4 clkbuf_0_group_3 (.A(clk_group[3]), .X(clknet_0_group_3));
  sg13g2_buf_1 clkbuf_1_group_3 (.A(clknet_0_group_3), .X(clknet_1_group_3));
  sg13g2_buf_1 clkbuf_2_group_3 (.A(clknet_1_group_3), .X(clknet_2_group_3));
  sg13g2_buf_1 clkbuf_3_group_3 (.A(clknet_2_group_3), .X(clknet_3_group_3));
  sg13g2_buf_1 clkbuf_4_group_3 (.A(clknet_3_group_3), .X(clknet_4_group_3));
  sg13g2_buf_1 clkbuf_5_group_3 (.A(clknet_4_group_3), .X(clknet_5_group_3));

  sg13g2_inv_1 u_pix_clk_inverted (.A(pix_clk), .Y(pix_clk_inverted));
  sg13g2_mux2_2 \u_core.u_clock_control.u_pixel_mux.u_cell  (.A0(pix_clk_inverted), .A1(clknet_0_group_0), .S(core_test_mode), .X(pixel_clock));
  sg13g2_buf_1 clkbuf_0_pixel (.A(pixel_clock), .X(clknet_0_pixel));

  // ------------------------------------------------------------------------
  // Capture data
  // ------------------------------------------------------------------------

  sg13g2_nand2_1 u_capture (.A(\u_core.u_input.line_count[0] ), .B(chain_out[7]), .Y(capture_data));

  // ------------------------------------------------------------------------
  // Chains 0 and 1, group 0
  // ------------------------------------------------------------------------

  sg13g2_sdfrbpq_1 \u_core.u_input.line_count[0]$_DFF_PN0_  (.CLK(clknet_0_group_0), .D(capture_data), .SCD(core_scan_in[0]), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_input.line_count[0] ));
  sg13g2_sdfrbpq_1 \u_core.u_input.line_count[1]$_DFF_PN0_  (.CLK(clknet_5_group_0), .D(capture_data), .SCD(\u_core.u_input.line_count[0] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_input.line_count[1] ));
  sg13g2_sdfrbpq_1 \u_core.u_input.line_count[2]$_DFF_PN0_  (.CLK(clknet_5_group_0), .D(capture_data), .SCD(\u_core.u_input.line_count[1] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_input.line_count[2] ));
  sg13g2_sdfrbpq_1 \u_core.u_input.line_count[3]$_DFF_PN0_  (.CLK(clknet_0_group_0), .D(capture_data), .SCD(\u_core.u_input.line_count[2] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(chain_out[0]));

  sg13g2_sdfrbpq_1 \u_core.u_locator.bin[0]$_DFF_PN0_  (.CLK(clknet_5_group_0), .D(capture_data), .SCD(core_scan_in[1]), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_locator.bin[0] ));
  sg13g2_sdfrbpq_1 \u_core.u_locator.bin[1]$_DFF_PN0_  (.CLK(clknet_0_group_0), .D(capture_data), .SCD(\u_core.u_locator.bin[0] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_locator.bin[1] ));
  sg13g2_sdfrbpq_1 \u_core.u_locator.bin[2]$_DFF_PN0_  (.CLK(clknet_5_group_0), .D(capture_data), .SCD(\u_core.u_locator.bin[1] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_locator.bin[2] ));
  sg13g2_dllrq_1 lockup_1_0 (.D(\u_core.u_locator.bin[2] ), .GATE_N(clknet_5_group_0), .RESET_B(tie_hi), .Q(lockup_1_0_q));
  sg13g2_sdfrbpq_1 \u_core.u_input.u_capture.pixel[0]$_DFF_PN0_  (.CLK(clknet_0_pixel), .D(capture_data), .SCD(lockup_1_0_q), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_input.u_capture.pixel[0] ));
  sg13g2_sdfrbpq_1 \u_core.u_input.u_capture.pixel[1]$_DFF_PN0_  (.CLK(clknet_0_pixel), .D(capture_data), .SCD(\u_core.u_input.u_capture.pixel[0] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(chain_out[1]));

  // ------------------------------------------------------------------------
  // Chains 2 and 3, group 1
  // ------------------------------------------------------------------------

  sg13g2_sdfrbpq_1 \u_core.u_ring.frame[0]$_DFF_PN0_  (.CLK(clknet_5_group_1), .D(capture_data), .SCD(core_scan_in[2]), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_ring.frame[0] ));
  sg13g2_sdfrbpq_1 \u_core.u_ring.frame[1]$_DFF_PN0_  (.CLK(clknet_0_group_1), .D(capture_data), .SCD(\u_core.u_ring.frame[0] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_ring.frame[1] ));
  sg13g2_sdfrbpq_1 \u_core.u_ring.frame[2]$_DFF_PN0_  (.CLK(clknet_5_group_1), .D(capture_data), .SCD(\u_core.u_ring.frame[1] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_ring.frame[2] ));
  sg13g2_sdfrbpq_1 \u_core.u_finder.state[0]$_DFF_PN0_  (.CLK(clknet_0_group_1), .D(capture_data), .SCD(\u_core.u_ring.frame[2] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_finder.state[0] ));
  sg13g2_sdfrbpq_1 \u_core.u_finder.state[1]$_DFF_PN0_  (.CLK(clknet_0_group_1), .D(capture_data), .SCD(\u_core.u_finder.state[0] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(chain_out[2]));

  sg13g2_sdfrbpq_1 \u_core.u_finder.run_length[0]$_DFF_PN0_  (.CLK(clknet_0_group_1), .D(capture_data), .SCD(core_scan_in[3]), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_finder.run_length[0] ));
  sg13g2_sdfrbpq_1 \u_core.u_finder.run_length[1]$_DFF_PN0_  (.CLK(clknet_5_group_1), .D(capture_data), .SCD(\u_core.u_finder.run_length[0] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_finder.run_length[1] ));
  sg13g2_sdfrbpq_1 \u_core.u_finder.run_length[2]$_DFF_PN0_  (.CLK(clknet_0_group_1), .D(capture_data), .SCD(\u_core.u_finder.run_length[1] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_finder.run_length[2] ));
  sg13g2_sdfrbpq_1 \u_core.u_sampler.u_setup.corner[0]$_DFF_PN0_  (.CLK(clknet_5_group_1), .D(capture_data), .SCD(\u_core.u_finder.run_length[2] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_sampler.u_setup.corner[0] ));
  sg13g2_sdfrbpq_1 \u_core.u_sampler.u_setup.corner[1]$_DFF_PN0_  (.CLK(clknet_5_group_1), .D(capture_data), .SCD(\u_core.u_sampler.u_setup.corner[0] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(chain_out[3]));

  sg13g2_sdfrbpq_1 \u_core.u_clock_control.u_core_reset.u_stage_1  (.CLK(clknet_0_group_1), .D(tie_hi), .SCD(tie_lo), .SCE(tie_lo), .RESET_B(core_rst_n), .Q(core_reset_stage_1));

  // ------------------------------------------------------------------------
  // Chains 4 and 5, group 2
  // ------------------------------------------------------------------------

  sg13g2_sdfrbpq_1 \u_core.u_sampler.lane[0].weight[0]$_DFF_PN0_  (.CLK(clknet_0_group_2), .D(capture_data), .SCD(core_scan_in[4]), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_sampler.lane[0].weight[0] ));
  sg13g2_sdfrbpq_1 \u_core.u_sampler.lane[0].weight[1]$_DFF_PN0_  (.CLK(clknet_5_group_2), .D(capture_data), .SCD(\u_core.u_sampler.lane[0].weight[0] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_sampler.lane[0].weight[1] ));
  sg13g2_sdfrbpq_1 \u_core.u_sampler.lane[0].weight[2]$_DFF_PN0_  (.CLK(clknet_0_group_2), .D(capture_data), .SCD(\u_core.u_sampler.lane[0].weight[1] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(chain_out[4]));

  sg13g2_sdfrbpq_1 \u_core.u_sampler.lane[1].weight[0]$_DFF_PN0_  (.CLK(clknet_5_group_2), .D(capture_data), .SCD(core_scan_in[5]), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_sampler.lane[1].weight[0] ));
  sg13g2_sdfrbpq_1 \u_core.u_sampler.lane[1].weight[1]$_DFF_PN0_  (.CLK(clknet_0_group_2), .D(capture_data), .SCD(\u_core.u_sampler.lane[1].weight[0] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_sampler.lane[1].weight[1] ));
  sg13g2_sdfrbpq_1 \u_core.u_sampler.lane[1].weight[2]$_DFF_PN0_  (.CLK(clknet_5_group_2), .D(capture_data), .SCD(\u_core.u_sampler.lane[1].weight[1] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_sampler.lane[1].weight[2] ));
  sg13g2_sdfrbpq_1 \u_core.u_sampler.lane[1].weight[3]$_DFF_PN0_  (.CLK(clknet_5_group_2), .D(capture_data), .SCD(\u_core.u_sampler.lane[1].weight[2] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(chain_out[5]));

  // ------------------------------------------------------------------------
  // Chains 6 and 7, group 3
  // ------------------------------------------------------------------------

  sg13g2_sdfrbpq_1 \u_core.u_decoder.syndrome[0]$_DFF_PN0_  (.CLK(clknet_0_group_3), .D(capture_data), .SCD(core_scan_in[6]), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_decoder.syndrome[0] ));
  sg13g2_sdfrbpq_1 \u_core.u_decoder.syndrome[1]$_DFF_PN0_  (.CLK(clknet_5_group_3), .D(capture_data), .SCD(\u_core.u_decoder.syndrome[0] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_decoder.syndrome[1] ));
  sg13g2_sdfrbpq_1 \u_core.u_decoder.syndrome[2]$_DFF_PN0_  (.CLK(clknet_0_group_3), .D(capture_data), .SCD(\u_core.u_decoder.syndrome[1] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_decoder.syndrome[2] ));
  sg13g2_sdfrbpq_1 \u_core.u_decoder.syndrome[3]$_DFF_PN0_  (.CLK(clknet_5_group_3), .D(capture_data), .SCD(\u_core.u_decoder.syndrome[2] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_decoder.syndrome[3] ));
  sg13g2_sdfrbpq_1 \u_core.u_decoder.syndrome[4]$_DFF_PN0_  (.CLK(clknet_5_group_3), .D(capture_data), .SCD(\u_core.u_decoder.syndrome[3] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_decoder.syndrome[4] ));
  sg13g2_sdfrbpq_1 \u_core.u_decoder.syndrome[5]$_DFF_PN0_  (.CLK(clknet_0_group_3), .D(capture_data), .SCD(\u_core.u_decoder.syndrome[4] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_decoder.syndrome[5] ));
  sg13g2_dllrq_1 lockup_6_6 (.D(\u_core.u_decoder.syndrome[5] ), .GATE_N(clknet_0_group_3), .RESET_B(tie_hi), .Q(chain_out[6]));

  sg13g2_sdfrbpq_1 \u_core.u_result.byte_count[0]$_DFF_PN0_  (.CLK(clknet_5_group_3), .D(capture_data), .SCD(core_scan_in[7]), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_result.byte_count[0] ));
  sg13g2_sdfrbpq_1 \u_core.u_result.byte_count[1]$_DFF_PN0_  (.CLK(clknet_0_group_3), .D(capture_data), .SCD(\u_core.u_result.byte_count[0] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_result.byte_count[1] ));
  sg13g2_sdfrbpq_1 \u_core.u_result.byte_count[2]$_DFF_PN0_  (.CLK(clknet_5_group_3), .D(capture_data), .SCD(\u_core.u_result.byte_count[1] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_result.byte_count[2] ));
  sg13g2_sdfrbpq_1 \u_core.u_result.byte_count[3]$_DFF_PN0_  (.CLK(clknet_5_group_3), .D(capture_data), .SCD(\u_core.u_result.byte_count[2] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(\u_core.u_result.byte_count[3] ));
  sg13g2_sdfrbpq_1 \u_core.u_result.byte_count[4]$_DFF_PN0_  (.CLK(clknet_0_group_3), .D(capture_data), .SCD(\u_core.u_result.byte_count[3] ), .SCE(core_scan_en), .RESET_B(core_rst_n), .Q(chain_out[7]));

  // ------------------------------------------------------------------------
  // Scan outputs
  // ------------------------------------------------------------------------

  sg13g2_and2_1 u_scan_out_0 (.A(chain_out[0]), .B(core_test_mode), .X(core_scan_out[0]));
  sg13g2_and2_1 u_scan_out_1 (.A(chain_out[1]), .B(core_test_mode), .X(core_scan_out[1]));
  sg13g2_and2_1 u_scan_out_2 (.A(chain_out[2]), .B(core_test_mode), .X(core_scan_out[2]));
  sg13g2_and2_1 u_scan_out_3 (.A(chain_out[3]), .B(core_test_mode), .X(core_scan_out[3]));
  sg13g2_and2_1 u_scan_out_4 (.A(chain_out[4]), .B(core_test_mode), .X(core_scan_out[4]));
  sg13g2_and2_1 u_scan_out_5 (.A(chain_out[5]), .B(core_test_mode), .X(core_scan_out[5]));
  sg13g2_and2_1 u_scan_out_6 (.A(chain_out[6]), .B(core_test_mode), .X(core_scan_out[6]));
  sg13g2_and2_1 u_scan_out_7 (.A(chain_out[7]), .B(core_test_mode), .X(core_scan_out[7]));

endmodule
