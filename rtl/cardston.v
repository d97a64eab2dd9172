// ============================================================================
// cardston.v   Cardston-BCR chip top with pad ring
// ============================================================================

module cardston (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       pix_clk,
    input  wire       pix_fval,
    input  wire       pix_lval,
    input  wire [9:0] pix_data,
    output wire       res_clk,
    output wire [7:0] res_data,
    output wire       res_valid,
    output wire       res_last,
    input  wire       res_ready,
    input  wire       ring_clk,
    input  wire       ring_en,
    input  wire       ring_din,
    output wire       ring_dout,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [7:0] scan_in,
    output wire [7:0] scan_out
);

    wire       core_clk;
    wire       core_rst_n;
    wire       core_pix_clk;
    wire       core_pix_fval;
    wire       core_pix_lval;
    wire [9:0] core_pix_data;
    wire       core_res_clk;
    wire [7:0] core_res_data;
    wire       core_res_valid;
    wire       core_res_last;
    wire       core_res_ready;
    wire       core_ring_clk;
    wire       core_ring_en;
    wire       core_ring_din;
    wire       core_ring_dout;
    wire       core_test_mode;
    wire       core_scan_en;
    wire [7:0] core_scan_in;
    wire [7:0] core_scan_out;

    wire       pad_rst_n;
    wire       pad_pix_fval;
    wire       pad_pix_lval;
    wire [9:0] pad_pix_data;
    wire       pad_res_ready;
    wire [7:0] pad_scan_in;

    // Pads are listed along each edge in placement order. Supply pads
    // connect by global connection in the flow and carry no signal pins here.

    // ------------------------------------------------------------------------
    // West edge
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_pix_clk (
        .pad (pix_clk),
        .p2c (core_pix_clk)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west_0 ();

    sg13g2_IOPadIn u_pad_pix_fval (
        .pad (pix_fval),
        .p2c (pad_pix_fval)
    );

    sg13g2_IOPadIn u_pad_pix_lval (
        .pad (pix_lval),
        .p2c (pad_pix_lval)
    );

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west_0 ();

    sg13g2_IOPadIn u_pad_pix_data_0 (
        .pad (pix_data[0]),
        .p2c (pad_pix_data[0])
    );

    sg13g2_IOPadIn u_pad_pix_data_1 (
        .pad (pix_data[1]),
        .p2c (pad_pix_data[1])
    );

    sg13g2_IOPadIn u_pad_pix_data_2 (
        .pad (pix_data[2]),
        .p2c (pad_pix_data[2])
    );

    sg13g2_IOPadIn u_pad_pix_data_3 (
        .pad (pix_data[3]),
        .p2c (pad_pix_data[3])
    );

    sg13g2_IOPadIn u_pad_pix_data_4 (
        .pad (pix_data[4]),
        .p2c (pad_pix_data[4])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west_1 ();

    sg13g2_IOPadIn u_pad_pix_data_5 (
        .pad (pix_data[5]),
        .p2c (pad_pix_data[5])
    );

    sg13g2_IOPadIn u_pad_pix_data_6 (
        .pad (pix_data[6]),
        .p2c (pad_pix_data[6])
    );

    sg13g2_IOPadIn u_pad_pix_data_7 (
        .pad (pix_data[7]),
        .p2c (pad_pix_data[7])
    );

    sg13g2_IOPadIn u_pad_pix_data_8 (
        .pad (pix_data[8]),
        .p2c (pad_pix_data[8])
    );

    sg13g2_IOPadIn u_pad_pix_data_9 (
        .pad (pix_data[9]),
        .p2c (pad_pix_data[9])
    );

    // ------------------------------------------------------------------------
    // East edge
    // ------------------------------------------------------------------------

    sg13g2_IOPadOut16mA u_pad_res_clk (
        .pad (res_clk),
        .c2p (core_res_clk)
    );

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_east_0 ();

    sg13g2_IOPadOut16mA u_pad_res_data_0 (
        .pad (res_data[0]),
        .c2p (core_res_data[0])
    );

    sg13g2_IOPadOut16mA u_pad_res_data_1 (
        .pad (res_data[1]),
        .c2p (core_res_data[1])
    );

    sg13g2_IOPadOut16mA u_pad_res_data_2 (
        .pad (res_data[2]),
        .c2p (core_res_data[2])
    );

    sg13g2_IOPadOut16mA u_pad_res_data_3 (
        .pad (res_data[3]),
        .c2p (core_res_data[3])
    );

    sg13g2_IOPadOut16mA u_pad_res_data_4 (
        .pad (res_data[4]),
        .c2p (core_res_data[4])
    );

    sg13g2_IOPadOut16mA u_pad_res_data_5 (
        .pad (res_data[5]),
        .c2p (core_res_data[5])
    );

    sg13g2_IOPadOut16mA u_pad_res_data_6 (
        .pad (res_data[6]),
        .c2p (core_res_data[6])
    );

    sg13g2_IOPadOut16mA u_pad_res_data_7 (
        .pad (res_data[7]),
        .c2p (core_res_data[7])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_east_0 ();

    sg13g2_IOPadOut16mA u_pad_res_valid (
        .pad (res_valid),
        .c2p (core_res_valid)
    );

    sg13g2_IOPadOut16mA u_pad_res_last (
        .pad (res_last),
        .c2p (core_res_last)
    );

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_east_1 ();

    sg13g2_IOPadIn u_pad_res_ready (
        .pad (res_ready),
        .p2c (pad_res_ready)
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

    // ------------------------------------------------------------------------
    // South edge
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (core_test_mode)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (core_scan_en)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south_0 ();

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (pad_rst_n)
    );

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south_0 ();

    sg13g2_IOPadIn u_pad_clk (
        .pad (clk),
        .p2c (core_clk)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south_1 ();

    sg13g2_IOPadIn u_pad_ring_clk (
        .pad (ring_clk),
        .p2c (core_ring_clk)
    );

    sg13g2_IOPadIn u_pad_ring_en (
        .pad (ring_en),
        .p2c (core_ring_en)
    );

    sg13g2_IOPadIn u_pad_ring_din (
        .pad (ring_din),
        .p2c (core_ring_din)
    );

    sg13g2_IOPadOut16mA u_pad_ring_dout (
        .pad (ring_dout),
        .c2p (core_ring_dout)
    );

    // ------------------------------------------------------------------------
    // North edge
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_scan_in_0 (
        .pad (scan_in[0]),
        .p2c (pad_scan_in[0])
    );

    sg13g2_IOPadIn u_pad_scan_in_1 (
        .pad (scan_in[1]),
        .p2c (pad_scan_in[1])
    );

    sg13g2_IOPadIn u_pad_scan_in_2 (
        .pad (scan_in[2]),
        .p2c (pad_scan_in[2])
    );

    sg13g2_IOPadIn u_pad_scan_in_3 (
        .pad (scan_in[3]),
        .p2c (pad_scan_in[3])
    );

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north_0 ();

    sg13g2_IOPadIn u_pad_scan_in_4 (
        .pad (scan_in[4]),
        .p2c (pad_scan_in[4])
    );

    sg13g2_IOPadIn u_pad_scan_in_5 (
        .pad (scan_in[5]),
        .p2c (pad_scan_in[5])
    );

    sg13g2_IOPadIn u_pad_scan_in_6 (
        .pad (scan_in[6]),
        .p2c (pad_scan_in[6])
    );

    sg13g2_IOPadIn u_pad_scan_in_7 (
        .pad (scan_in[7]),
        .p2c (pad_scan_in[7])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north_0 ();

    sg13g2_IOPadOut16mA u_pad_scan_out_0 (
        .pad (scan_out[0]),
        .c2p (core_scan_out[0])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out_1 (
        .pad (scan_out[1]),
        .c2p (core_scan_out[1])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out_2 (
        .pad (scan_out[2]),
        .c2p (core_scan_out[2])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out_3 (
        .pad (scan_out[3]),
        .c2p (core_scan_out[3])
    );

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north_1 ();

    sg13g2_IOPadOut16mA u_pad_scan_out_4 (
        .pad (scan_out[4]),
        .c2p (core_scan_out[4])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out_5 (
        .pad (scan_out[5]),
        .c2p (core_scan_out[5])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out_6 (
        .pad (scan_out[6]),
        .c2p (core_scan_out[6])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out_7 (
        .pad (scan_out[7]),
        .c2p (core_scan_out[7])
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

    // ------------------------------------------------------------------------
    // Test-mode input delay
    // ------------------------------------------------------------------------

    // Inputs that feed registers beside their pads
    test_input_delay #(
        .WIDTH (22)
    ) u_test_delay (
        .data_in   ({pad_scan_in, pad_pix_data, pad_pix_lval, pad_pix_fval,
                     pad_res_ready, pad_rst_n}),
        .test_mode (core_test_mode),
        .data_out  ({core_scan_in, core_pix_data, core_pix_lval, core_pix_fval,
                     core_res_ready, core_rst_n})
    );

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------

    cardston_core u_core (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .pix_clk   (core_pix_clk),
        .pix_fval  (core_pix_fval),
        .pix_lval  (core_pix_lval),
        .pix_data  (core_pix_data),
        .res_clk   (core_res_clk),
        .res_data  (core_res_data),
        .res_valid (core_res_valid),
        .res_last  (core_res_last),
        .res_ready (core_res_ready),
        .ring_clk  (core_ring_clk),
        .ring_en   (core_ring_en),
        .ring_din  (core_ring_din),
        .ring_dout (core_ring_dout),
        .test_mode (core_test_mode),
        .scan_en   (core_scan_en),
        .scan_in   (core_scan_in),
        .scan_out  (core_scan_out)
    );

endmodule
