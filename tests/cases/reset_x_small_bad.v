// ============================================================================
// reset_x_small_bad.v   Small netlist with an unreset result flag
// ============================================================================

// The valid flag has its reset pin tied high and holds its own value, so
// res_valid stays X. The last flag is reset through a gate that the valid
// flag also drives, so its reset never acts although its pin is on a reset
// net.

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

  // ------------------------------------------------------------------------
  // Pads
  // ------------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_request_n));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(core_ring_clk));
  sg13g2_IOPadIn u_pad_ring_din (.pad(ring_din), .p2c(core_ring_din));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadOut16mA u_pad_res_clk (.pad(res_clk), .c2p(core_res_clk));
  sg13g2_IOPadOut16mA u_pad_res_valid (.pad(res_valid), .c2p(core_res_valid));
  sg13g2_IOPadOut16mA u_pad_res_last (.pad(res_last), .c2p(core_res_last));
  sg13g2_IOPadOut16mA u_pad_ring_dout (.pad(ring_dout), .c2p(core_ring_dout));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out));
  sg13g2_IOPadOut16mA u_pad_scan_out_4 (.pad(scan_out[4]), .c2p(core_scan_out));
  sg13g2_IOPadOut16mA u_pad_scan_out_5 (.pad(scan_out[5]), .c2p(core_scan_out));
  sg13g2_IOPadOut16mA u_pad_scan_out_6 (.pad(scan_out[6]), .c2p(core_scan_out));
  sg13g2_IOPadOut16mA u_pad_scan_out_7 (.pad(scan_out[7]), .c2p(core_scan_out));

  sg13g2_tiehi u_tie_hi (.L_HI(tie_hi));

  // ------------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------------

  sg13g2_dfrbpq_1 \u_core.u_clock_control.u_core_reset.u_stage_1  (.CLK(core_clk), .D(tie_hi), .RESET_B(core_rst_request_n), .Q(core_reset_first));
  sg13g2_dfrbpq_1 \u_core.u_clock_control.u_core_reset.u_stage_2  (.CLK(core_clk), .D(core_reset_first), .RESET_B(core_rst_request_n), .Q(core_rst_n));
  sg13g2_dfrbpq_1 \u_core.u_clock_control.u_ring_reset.u_stage_1  (.CLK(core_ring_clk), .D(tie_hi), .RESET_B(core_rst_request_n), .Q(ring_reset_first));
  sg13g2_dfrbpq_1 \u_core.u_clock_control.u_ring_reset.u_stage_2  (.CLK(core_ring_clk), .D(ring_reset_first), .RESET_B(core_rst_request_n), .Q(ring_rst_n));

  // ------------------------------------------------------------------------
  // Result clock and flags
  // ------------------------------------------------------------------------

  sg13g2_inv_1 u_divide_next (.A(core_res_clk), .Y(divide_next));
  sg13g2_dfrbpq_1 \u_core.u_clock_control.result_divide$_DFF_PN0_  (.CLK(core_clk), .D(divide_next), .RESET_B(core_rst_n), .Q(core_res_clk));

  sg13g2_buf_1 u_valid_next (.A(core_res_valid), .X(valid_next));
  sg13g2_dfrbpq_1 \u_core.u_result.valid$_DFF_PN0_  (.CLK(core_clk), .D(valid_next), .RESET_B(tie_hi), .Q(core_res_valid));
  sg13g2_nand2_1 u_last_reset (.A(core_res_valid), .B(core_rst_n), .Y(last_reset_n));
  sg13g2_and2_1 u_last_next (.A(core_res_valid), .B(divide_next), .X(last_next));
  sg13g2_dfrbpq_1 \u_core.u_result.last$_DFF_PN0_  (.CLK(core_clk), .D(last_next), .RESET_B(last_reset_n), .Q(core_res_last));

  // ------------------------------------------------------------------------
  // Ring response and scan outputs
  // ------------------------------------------------------------------------

  sg13g2_dfrbpq_1 \u_core.u_ring.response$_DFF_PN0_  (.CLK(core_ring_clk), .D(core_ring_din), .RESET_B(ring_rst_n), .Q(core_ring_dout));
  sg13g2_and2_1 u_scan_out (.A(core_ring_dout), .B(core_test_mode), .X(core_scan_out));

endmodule
