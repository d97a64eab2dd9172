// ============================================================================
// cardston_core.v   Units, memories, ring and clock control
// ============================================================================

module cardston_core (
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

    // ------------------------------------------------------------------------
    // Clocks, resets and scan outputs
    // ------------------------------------------------------------------------

    wire [3:0]     clk_group;
    wire           pixel_clock;
    wire           ring_clock;
    wire           clk_rst_n;
    wire           core_rst_n;
    wire           pixel_rst_n;
    wire           ring_rst_n;
    wire           result_rst_n;
    wire           pixel_soft_reset;
    wire           core_soft_reset;
    wire [7:0]     chain_out;

    // Zero-length chains until the flow stitches the scan flops in between
    assign chain_out = scan_in;

    clock_control u_clock_control (
        .clk              (clk),
        .pix_clk          (pix_clk),
        .ring_clk         (ring_clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .pixel_soft_reset (pixel_soft_reset),
        .core_soft_reset  (core_soft_reset),
        .chain_out        (chain_out),
        .scan_out         (scan_out),
        .clk_group        (clk_group),
        .pixel_clock      (pixel_clock),
        .ring_clock       (ring_clock),
        .clk_rst_n        (clk_rst_n),
        .core_rst_n       (core_rst_n),
        .pixel_rst_n      (pixel_rst_n),
        .ring_rst_n       (ring_rst_n),
        .result_rst_n     (result_rst_n)
    );

    // ------------------------------------------------------------------------
    // Configuration ring
    // ------------------------------------------------------------------------

    // Link n leaves node n and enters node n + 1. Link 8 returns to the interface.
    wire        link_valid   [0:8];
    wire        link_write   [0:8];
    wire [6:0]  link_node    [0:8];
    wire [7:0]  link_address [0:8];
    wire [31:0] link_data    [0:8];
    wire        link_taken   [0:8];

    config_ring u_ring (
        .clk                 (clk_group[1]),
        .rst_n               (clk_rst_n),
        .ring_clock          (ring_clock),
        .ring_rst_n          (ring_rst_n),
        .ring_en             (ring_en),
        .ring_din            (ring_din),
        .ring_dout           (ring_dout),
        .request_out_valid   (link_valid[0]),
        .request_out_write   (link_write[0]),
        .request_out_node    (link_node[0]),
        .request_out_address (link_address[0]),
        .request_out_data    (link_data[0]),
        .request_out_taken   (link_taken[0]),
        .request_in_valid    (link_valid[8]),
        .request_in_write    (link_write[8]),
        .request_in_address  (link_address[8]),
        .request_in_data     (link_data[8]),
        .request_in_taken    (link_taken[8]),
        .pixel_soft_reset    (pixel_soft_reset),
        .core_soft_reset     (core_soft_reset)
    );

    wire           bist_reg_write;
    wire [7:0]     bist_reg_address;
    wire [31:0]    bist_reg_write_data;
    wire [31:0]    bist_reg_read_data;

    wire           input_reg_write;
    wire [7:0]     input_reg_address;
    wire [31:0]    input_reg_write_data;
    wire [31:0]    input_reg_read_data;

    wire           locator_reg_write;
    wire [7:0]     locator_reg_address;
    wire [31:0]    locator_reg_write_data;
    wire [31:0]    locator_reg_read_data;

    wire           finder_reg_write;
    wire [7:0]     finder_reg_address;
    wire [31:0]    finder_reg_write_data;
    wire [31:0]    finder_reg_read_data;

    wire           sampler_reg_write;
    wire [7:0]     sampler_reg_address;
    wire [31:0]    sampler_reg_write_data;
    wire [31:0]    sampler_reg_read_data;

    wire           reader_reg_write;
    wire [7:0]     reader_reg_address;
    wire [31:0]    reader_reg_write_data;
    wire [31:0]    reader_reg_read_data;

    wire           decoder_reg_write;
    wire [7:0]     decoder_reg_address;
    wire [31:0]    decoder_reg_write_data;
    wire [31:0]    decoder_reg_read_data;

    wire           result_reg_write;
    wire [7:0]     result_reg_address;
    wire [31:0]    result_reg_write_data;
    wire [31:0]    result_reg_read_data;

    ring_node #(
        .NODE (7'h01)
    ) u_node_bist (
        .clk                 (clk_group[0]),
        .rst_n               (clk_rst_n),
        .unit_ready          (1'b1),
        .request_in_valid    (link_valid[0]),
        .request_in_write    (link_write[0]),
        .request_in_node     (link_node[0]),
        .request_in_address  (link_address[0]),
        .request_in_data     (link_data[0]),
        .request_in_taken    (link_taken[0]),
        .request_out_valid   (link_valid[1]),
        .request_out_write   (link_write[1]),
        .request_out_node    (link_node[1]),
        .request_out_address (link_address[1]),
        .request_out_data    (link_data[1]),
        .request_out_taken   (link_taken[1]),
        .reg_write           (bist_reg_write),
        .reg_address         (bist_reg_address),
        .reg_write_data      (bist_reg_write_data),
        .reg_read_data       (bist_reg_read_data)
    );

    ring_node #(
        .NODE (7'h02)
    ) u_node_input (
        .clk                 (clk_group[0]),
        .rst_n               (clk_rst_n),
        .unit_ready          (core_rst_n),
        .request_in_valid    (link_valid[1]),
        .request_in_write    (link_write[1]),
        .request_in_node     (link_node[1]),
        .request_in_address  (link_address[1]),
        .request_in_data     (link_data[1]),
        .request_in_taken    (link_taken[1]),
        .request_out_valid   (link_valid[2]),
        .request_out_write   (link_write[2]),
        .request_out_node    (link_node[2]),
        .request_out_address (link_address[2]),
        .request_out_data    (link_data[2]),
        .request_out_taken   (link_taken[2]),
        .reg_write           (input_reg_write),
        .reg_address         (input_reg_address),
        .reg_write_data      (input_reg_write_data),
        .reg_read_data       (input_reg_read_data)
    );

    ring_node #(
        .NODE (7'h03)
    ) u_node_locator (
        .clk                 (clk_group[0]),
        .rst_n               (clk_rst_n),
        .unit_ready          (core_rst_n),
        .request_in_valid    (link_valid[2]),
        .request_in_write    (link_write[2]),
        .request_in_node     (link_node[2]),
        .request_in_address  (link_address[2]),
        .request_in_data     (link_data[2]),
        .request_in_taken    (link_taken[2]),
        .request_out_valid   (link_valid[3]),
        .request_out_write   (link_write[3]),
        .request_out_node    (link_node[3]),
        .request_out_address (link_address[3]),
        .request_out_data    (link_data[3]),
        .request_out_taken   (link_taken[3]),
        .reg_write           (locator_reg_write),
        .reg_address         (locator_reg_address),
        .reg_write_data      (locator_reg_write_data),
        .reg_read_data       (locator_reg_read_data)
    );

    ring_node #(
        .NODE (7'h04)
    ) u_node_finder (
        .clk                 (clk_group[1]),
        .rst_n               (clk_rst_n),
        .unit_ready          (core_rst_n),
        .request_in_valid    (link_valid[3]),
        .request_in_write    (link_write[3]),
        .request_in_node     (link_node[3]),
        .request_in_address  (link_address[3]),
        .request_in_data     (link_data[3]),
        .request_in_taken    (link_taken[3]),
        .request_out_valid   (link_valid[4]),
        .request_out_write   (link_write[4]),
        .request_out_node    (link_node[4]),
        .request_out_address (link_address[4]),
        .request_out_data    (link_data[4]),
        .request_out_taken   (link_taken[4]),
        .reg_write           (finder_reg_write),
        .reg_address         (finder_reg_address),
        .reg_write_data      (finder_reg_write_data),
        .reg_read_data       (finder_reg_read_data)
    );

    ring_node #(
        .NODE (7'h05)
    ) u_node_sampler (
        .clk                 (clk_group[2]),
        .rst_n               (clk_rst_n),
        .unit_ready          (core_rst_n),
        .request_in_valid    (link_valid[4]),
        .request_in_write    (link_write[4]),
        .request_in_node     (link_node[4]),
        .request_in_address  (link_address[4]),
        .request_in_data     (link_data[4]),
        .request_in_taken    (link_taken[4]),
        .request_out_valid   (link_valid[5]),
        .request_out_write   (link_write[5]),
        .request_out_node    (link_node[5]),
        .request_out_address (link_address[5]),
        .request_out_data    (link_data[5]),
        .request_out_taken   (link_taken[5]),
        .reg_write           (sampler_reg_write),
        .reg_address         (sampler_reg_address),
        .reg_write_data      (sampler_reg_write_data),
        .reg_read_data       (sampler_reg_read_data)
    );

    ring_node #(
        .NODE (7'h06)
    ) u_node_reader (
        .clk                 (clk_group[3]),
        .rst_n               (clk_rst_n),
        .unit_ready          (core_rst_n),
        .request_in_valid    (link_valid[5]),
        .request_in_write    (link_write[5]),
        .request_in_node     (link_node[5]),
        .request_in_address  (link_address[5]),
        .request_in_data     (link_data[5]),
        .request_in_taken    (link_taken[5]),
        .request_out_valid   (link_valid[6]),
        .request_out_write   (link_write[6]),
        .request_out_node    (link_node[6]),
        .request_out_address (link_address[6]),
        .request_out_data    (link_data[6]),
        .request_out_taken   (link_taken[6]),
        .reg_write           (reader_reg_write),
        .reg_address         (reader_reg_address),
        .reg_write_data      (reader_reg_write_data),
        .reg_read_data       (reader_reg_read_data)
    );

    ring_node #(
        .NODE (7'h07)
    ) u_node_decoder (
        .clk                 (clk_group[3]),
        .rst_n               (clk_rst_n),
        .unit_ready          (core_rst_n),
        .request_in_valid    (link_valid[6]),
        .request_in_write    (link_write[6]),
        .request_in_node     (link_node[6]),
        .request_in_address  (link_address[6]),
        .request_in_data     (link_data[6]),
        .request_in_taken    (link_taken[6]),
        .request_out_valid   (link_valid[7]),
        .request_out_write   (link_write[7]),
        .request_out_node    (link_node[7]),
        .request_out_address (link_address[7]),
        .request_out_data    (link_data[7]),
        .request_out_taken   (link_taken[7]),
        .reg_write           (decoder_reg_write),
        .reg_address         (decoder_reg_address),
        .reg_write_data      (decoder_reg_write_data),
        .reg_read_data       (decoder_reg_read_data)
    );

    ring_node #(
        .NODE (7'h08)
    ) u_node_result (
        .clk                 (clk_group[3]),
        .rst_n               (clk_rst_n),
        .unit_ready          (core_rst_n),
        .request_in_valid    (link_valid[7]),
        .request_in_write    (link_write[7]),
        .request_in_node     (link_node[7]),
        .request_in_address  (link_address[7]),
        .request_in_data     (link_data[7]),
        .request_in_taken    (link_taken[7]),
        .request_out_valid   (link_valid[8]),
        .request_out_write   (link_write[8]),
        .request_out_node    (link_node[8]),
        .request_out_address (link_address[8]),
        .request_out_data    (link_data[8]),
        .request_out_taken   (link_taken[8]),
        .reg_write           (result_reg_write),
        .reg_address         (result_reg_address),
        .reg_write_data      (result_reg_write_data),
        .reg_read_data       (result_reg_read_data)
    );

    // ------------------------------------------------------------------------
    // Memory ports
    // ------------------------------------------------------------------------

    wire           lb0_select;
    wire           lb0_write;
    wire           lb0_read;
    wire [8:0]     lb0_address;
    wire [31:0]    lb0_write_data;
    wire [31:0]    lb0_write_mask;
    wire [31:0]    lb0_read_data;
    wire           lb0_bist_enable;
    wire           lb0_bist_select;
    wire           lb0_bist_write;
    wire           lb0_bist_read;
    wire [8:0]     lb0_bist_address;
    wire [31:0]    lb0_bist_write_data;
    wire [31:0]    lb0_bist_write_mask;
    wire           lb0_mismatch;

    wire           lb1_select;
    wire           lb1_write;
    wire           lb1_read;
    wire [8:0]     lb1_address;
    wire [31:0]    lb1_write_data;
    wire [31:0]    lb1_write_mask;
    wire [31:0]    lb1_read_data;
    wire           lb1_bist_enable;
    wire           lb1_bist_select;
    wire           lb1_bist_write;
    wire           lb1_bist_read;
    wire [8:0]     lb1_bist_address;
    wire [31:0]    lb1_bist_write_data;
    wire [31:0]    lb1_bist_write_mask;
    wire           lb1_mismatch;

    wire           hist_select;
    wire           hist_write;
    wire           hist_read;
    wire [7:0]     hist_address;
    wire [63:0]    hist_write_data;
    wire [63:0]    hist_write_mask;
    wire [63:0]    hist_read_data;
    wire           hist_bist_enable;
    wire           hist_bist_select;
    wire           hist_bist_write;
    wire           hist_bist_read;
    wire [7:0]     hist_bist_address;
    wire [63:0]    hist_bist_write_data;
    wire [63:0]    hist_bist_write_mask;
    wire           hist_mismatch;

    wire           tile0_select;
    wire           tile0_write;
    wire           tile0_read;
    wire [8:0]     tile0_address;
    wire [63:0]    tile0_write_data;
    wire [63:0]    tile0_write_mask;
    wire [63:0]    tile0_read_data;
    wire           tile0_bist_enable;
    wire           tile0_bist_select;
    wire           tile0_bist_write;
    wire           tile0_bist_read;
    wire [8:0]     tile0_bist_address;
    wire [63:0]    tile0_bist_write_data;
    wire [63:0]    tile0_bist_write_mask;
    wire           tile0_mismatch;

    wire           tile1_select;
    wire           tile1_write;
    wire           tile1_read;
    wire [8:0]     tile1_address;
    wire [63:0]    tile1_write_data;
    wire [63:0]    tile1_write_mask;
    wire [63:0]    tile1_read_data;
    wire           tile1_bist_enable;
    wire           tile1_bist_select;
    wire           tile1_bist_write;
    wire           tile1_bist_read;
    wire [8:0]     tile1_bist_address;
    wire [63:0]    tile1_bist_write_data;
    wire [63:0]    tile1_bist_write_mask;
    wire           tile1_mismatch;

    wire           tile2_select;
    wire           tile2_write;
    wire           tile2_read;
    wire [8:0]     tile2_address;
    wire [63:0]    tile2_write_data;
    wire [63:0]    tile2_write_mask;
    wire [63:0]    tile2_read_data;
    wire           tile2_bist_enable;
    wire           tile2_bist_select;
    wire           tile2_bist_write;
    wire           tile2_bist_read;
    wire [8:0]     tile2_bist_address;
    wire [63:0]    tile2_bist_write_data;
    wire [63:0]    tile2_bist_write_mask;
    wire           tile2_mismatch;

    wire           tile3_select;
    wire           tile3_write;
    wire           tile3_read;
    wire [8:0]     tile3_address;
    wire [63:0]    tile3_write_data;
    wire [63:0]    tile3_write_mask;
    wire [63:0]    tile3_read_data;
    wire           tile3_bist_enable;
    wire           tile3_bist_select;
    wire           tile3_bist_write;
    wire           tile3_bist_read;
    wire [8:0]     tile3_bist_address;
    wire [63:0]    tile3_bist_write_data;
    wire [63:0]    tile3_bist_write_mask;
    wire           tile3_mismatch;

    wire           col_select;
    wire           col_write;
    wire           col_read;
    wire [7:0]     col_address;
    wire [47:0]    col_write_data;
    wire [47:0]    col_write_mask;
    wire [47:0]    col_read_data;
    wire           col_bist_enable;
    wire           col_bist_select;
    wire           col_bist_write;
    wire           col_bist_read;
    wire [7:0]     col_bist_address;
    wire [47:0]    col_bist_write_data;
    wire [47:0]    col_bist_write_mask;
    wire           col_mismatch;

    wire           grid0_select;
    wire           grid0_write;
    wire           grid0_read;
    wire [8:0]     grid0_address;
    wire [63:0]    grid0_write_data;
    wire [63:0]    grid0_write_mask;
    wire [63:0]    grid0_read_data;
    wire           grid0_bist_enable;
    wire           grid0_bist_select;
    wire           grid0_bist_write;
    wire           grid0_bist_read;
    wire [8:0]     grid0_bist_address;
    wire [63:0]    grid0_bist_write_data;
    wire [63:0]    grid0_bist_write_mask;
    wire           grid0_mismatch;

    wire           grid1_select;
    wire           grid1_write;
    wire           grid1_read;
    wire [8:0]     grid1_address;
    wire [63:0]    grid1_write_data;
    wire [63:0]    grid1_write_mask;
    wire [63:0]    grid1_read_data;
    wire           grid1_bist_enable;
    wire           grid1_bist_select;
    wire           grid1_bist_write;
    wire           grid1_bist_read;
    wire [8:0]     grid1_bist_address;
    wire [63:0]    grid1_bist_write_data;
    wire [63:0]    grid1_bist_write_mask;
    wire           grid1_mismatch;

    wire           cw0_select;
    wire           cw0_write;
    wire           cw0_read;
    wire [7:0]     cw0_address;
    wire [15:0]    cw0_write_data;
    wire [15:0]    cw0_write_mask;
    wire [15:0]    cw0_read_data;
    wire           cw0_bist_enable;
    wire           cw0_bist_select;
    wire           cw0_bist_write;
    wire           cw0_bist_read;
    wire [7:0]     cw0_bist_address;
    wire [15:0]    cw0_bist_write_data;
    wire [15:0]    cw0_bist_write_mask;
    wire           cw0_mismatch;

    wire           cw1_select;
    wire           cw1_write;
    wire           cw1_read;
    wire [7:0]     cw1_address;
    wire [15:0]    cw1_write_data;
    wire [15:0]    cw1_write_mask;
    wire [15:0]    cw1_read_data;
    wire           cw1_bist_enable;
    wire           cw1_bist_select;
    wire           cw1_bist_write;
    wire           cw1_bist_read;
    wire [7:0]     cw1_bist_address;
    wire [15:0]    cw1_bist_write_data;
    wire [15:0]    cw1_bist_write_mask;
    wire           cw1_mismatch;

    // ------------------------------------------------------------------------
    // Memory BIST controller
    // ------------------------------------------------------------------------

    wire [11:0]    bist_run;
    wire           bist_clear;
    wire           command_select;
    wire           command_write;
    wire           command_read;
    wire [8:0]     command_address;
    wire           command_data;
    wire [11:0]    memory_mismatch;

    mbist_controller u_mbist (
        .clk             (clk_group[0]),
        .rst_n           (clk_rst_n),
        .reg_write       (bist_reg_write),
        .reg_address     (bist_reg_address),
        .reg_write_data  (bist_reg_write_data),
        .reg_read_data   (bist_reg_read_data),
        .bist_run        (bist_run),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .mismatch        (memory_mismatch)
    );

    // Memory m at bit m
    assign memory_mismatch = {cw1_mismatch, cw0_mismatch, grid1_mismatch, grid0_mismatch, col_mismatch, tile3_mismatch,
                              tile2_mismatch, tile1_mismatch, tile0_mismatch, hist_mismatch, lb1_mismatch, lb0_mismatch};

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    wire [89:0]    locator_window;
    wire           locator_window_valid;
    wire [10:0]    locator_x;
    wire [9:0]     locator_y;
    wire           locator_line_end;
    wire           locator_frame_start;
    wire           locator_frame_end;
    wire           locator_frame_early;

    wire           window_pixel_valid;
    wire [7:0]     window_pixel;
    wire [6:0]     window_x;
    wire [6:0]     window_y;
    wire           window_frame_start;
    wire           window_frame_end;
    wire           window_armed;

    wire           tile_request;
    wire [4:0]     tile_block_x;
    wire [5:0]     tile_block_y;
    wire           tile_accept;
    wire           tile_data_valid;
    wire [255:0]   tile_data;
    wire           sampler_busy;

    wire           grid_free;
    wire           grid_fill_start;
    wire           grid_write;
    wire [8:0]     grid_write_address;
    wire [63:0]    grid_write_data;
    wire           grid_fill_done;
    wire [6:0]     grid_fill_size;
    wire           grid_fill_transpose;

    wire           codeword_valid;
    wire           codeword_ready;
    wire [7:0]     codeword_data;
    wire           codeword_first;
    wire           codeword_last;
    wire           codeword_symbol_last;
    wire [7:0]     block_length;
    wire [5:0]     block_check_count;
    wire           block_field;
    wire           block_first_root;

    wire           result_valid;
    wire           result_ready;
    wire [7:0]     result_data;
    wire           result_last;

    input_unit u_input (
        .clk                  (clk_group[0]),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .reg_write            (input_reg_write),
        .reg_address          (input_reg_address),
        .reg_write_data       (input_reg_write_data),
        .reg_read_data        (input_reg_read_data),
        .pixel_clock          (pixel_clock),
        .pixel_rst_n          (pixel_rst_n),
        .pix_data             (pix_data),
        .pix_fval             (pix_fval),
        .pix_lval             (pix_lval),
        .lb0_select           (lb0_select),
        .lb0_write            (lb0_write),
        .lb0_read             (lb0_read),
        .lb0_address          (lb0_address),
        .lb0_write_data       (lb0_write_data),
        .lb0_write_mask       (lb0_write_mask),
        .lb0_read_data        (lb0_read_data),
        .lb1_select           (lb1_select),
        .lb1_write            (lb1_write),
        .lb1_read             (lb1_read),
        .lb1_address          (lb1_address),
        .lb1_write_data       (lb1_write_data),
        .lb1_write_mask       (lb1_write_mask),
        .lb1_read_data        (lb1_read_data),
        .locator_window       (locator_window),
        .locator_window_valid (locator_window_valid),
        .locator_x            (locator_x),
        .locator_y            (locator_y),
        .locator_line_end     (locator_line_end),
        .locator_frame_start  (locator_frame_start),
        .locator_frame_end    (locator_frame_end),
        .locator_frame_early  (locator_frame_early),
        .window_pixel_valid   (window_pixel_valid),
        .window_pixel         (window_pixel),
        .window_x             (window_x),
        .window_y             (window_y),
        .window_frame_start   (window_frame_start),
        .window_frame_end     (window_frame_end),
        .window_armed         (window_armed)
    );

    texture_locator u_locator (
        .clk                  (clk_group[0]),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .reg_write            (locator_reg_write),
        .reg_address          (locator_reg_address),
        .reg_write_data       (locator_reg_write_data),
        .reg_read_data        (locator_reg_read_data),
        .locator_window       (locator_window),
        .locator_window_valid (locator_window_valid),
        .locator_x            (locator_x),
        .locator_y            (locator_y),
        .locator_line_end     (locator_line_end),
        .locator_frame_start  (locator_frame_start),
        .locator_frame_end    (locator_frame_end),
        .locator_frame_early  (locator_frame_early),
        .hist_select          (hist_select),
        .hist_write           (hist_write),
        .hist_read            (hist_read),
        .hist_address         (hist_address),
        .hist_write_data      (hist_write_data),
        .hist_write_mask      (hist_write_mask),
        .hist_read_data       (hist_read_data)
    );

    finder u_finder (
        .clk                (clk_group[1]),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .reg_write          (finder_reg_write),
        .reg_address        (finder_reg_address),
        .reg_write_data     (finder_reg_write_data),
        .reg_read_data      (finder_reg_read_data),
        .window_pixel_valid (window_pixel_valid),
        .window_pixel       (window_pixel),
        .window_x           (window_x),
        .window_y           (window_y),
        .window_frame_start (window_frame_start),
        .window_frame_end   (window_frame_end),
        .window_armed       (window_armed),
        .tile_request       (tile_request),
        .tile_block_x       (tile_block_x),
        .tile_block_y       (tile_block_y),
        .tile_accept        (tile_accept),
        .tile_data_valid    (tile_data_valid),
        .tile_data          (tile_data),
        .sampler_busy       (sampler_busy),
        .tile0_select       (tile0_select),
        .tile0_write        (tile0_write),
        .tile0_read         (tile0_read),
        .tile0_address      (tile0_address),
        .tile0_write_data   (tile0_write_data),
        .tile0_write_mask   (tile0_write_mask),
        .tile0_read_data    (tile0_read_data),
        .tile1_select       (tile1_select),
        .tile1_write        (tile1_write),
        .tile1_read         (tile1_read),
        .tile1_address      (tile1_address),
        .tile1_write_data   (tile1_write_data),
        .tile1_write_mask   (tile1_write_mask),
        .tile1_read_data    (tile1_read_data),
        .tile2_select       (tile2_select),
        .tile2_write        (tile2_write),
        .tile2_read         (tile2_read),
        .tile2_address      (tile2_address),
        .tile2_write_data   (tile2_write_data),
        .tile2_write_mask   (tile2_write_mask),
        .tile2_read_data    (tile2_read_data),
        .tile3_select       (tile3_select),
        .tile3_write        (tile3_write),
        .tile3_read         (tile3_read),
        .tile3_address      (tile3_address),
        .tile3_write_data   (tile3_write_data),
        .tile3_write_mask   (tile3_write_mask),
        .tile3_read_data    (tile3_read_data),
        .col_select         (col_select),
        .col_write          (col_write),
        .col_read           (col_read),
        .col_address        (col_address),
        .col_write_data     (col_write_data),
        .col_write_mask     (col_write_mask),
        .col_read_data      (col_read_data)
    );

    perspective_sampler #(
        .LANES (2)
    ) u_sampler (
        .clk                 (clk_group[2]),
        .setup_clk           (clk_group[1]),
        .planner_clk         (clk_group[3]),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .reg_write           (sampler_reg_write),
        .reg_address         (sampler_reg_address),
        .reg_write_data      (sampler_reg_write_data),
        .reg_read_data       (sampler_reg_read_data),
        .tile_request        (tile_request),
        .tile_block_x        (tile_block_x),
        .tile_block_y        (tile_block_y),
        .tile_accept         (tile_accept),
        .tile_data_valid     (tile_data_valid),
        .tile_data           (tile_data),
        .sampler_busy        (sampler_busy),
        .grid_free           (grid_free),
        .grid_fill_start     (grid_fill_start),
        .grid_write          (grid_write),
        .grid_write_address  (grid_write_address),
        .grid_write_data     (grid_write_data),
        .grid_fill_done      (grid_fill_done),
        .grid_fill_size      (grid_fill_size),
        .grid_fill_transpose (grid_fill_transpose)
    );

    codeword_reader u_reader (
        .clk                  (clk_group[3]),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .reg_write            (reader_reg_write),
        .reg_address          (reader_reg_address),
        .reg_write_data       (reader_reg_write_data),
        .reg_read_data        (reader_reg_read_data),
        .grid_free            (grid_free),
        .grid_fill_start      (grid_fill_start),
        .grid_write           (grid_write),
        .grid_write_address   (grid_write_address),
        .grid_write_data      (grid_write_data),
        .grid_fill_done       (grid_fill_done),
        .grid_fill_size       (grid_fill_size),
        .grid_fill_transpose  (grid_fill_transpose),
        .grid0_select         (grid0_select),
        .grid0_write          (grid0_write),
        .grid0_read           (grid0_read),
        .grid0_address        (grid0_address),
        .grid0_write_data     (grid0_write_data),
        .grid0_write_mask     (grid0_write_mask),
        .grid0_read_data      (grid0_read_data),
        .grid1_select         (grid1_select),
        .grid1_write          (grid1_write),
        .grid1_read           (grid1_read),
        .grid1_address        (grid1_address),
        .grid1_write_data     (grid1_write_data),
        .grid1_write_mask     (grid1_write_mask),
        .grid1_read_data      (grid1_read_data),
        .codeword_valid       (codeword_valid),
        .codeword_ready       (codeword_ready),
        .codeword_data        (codeword_data),
        .codeword_first       (codeword_first),
        .codeword_last        (codeword_last),
        .codeword_symbol_last (codeword_symbol_last),
        .block_length         (block_length),
        .block_check_count    (block_check_count),
        .block_field          (block_field),
        .block_first_root     (block_first_root)
    );

    rs_decoder u_decoder (
        .clk                  (clk_group[3]),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .reg_write            (decoder_reg_write),
        .reg_address          (decoder_reg_address),
        .reg_write_data       (decoder_reg_write_data),
        .reg_read_data        (decoder_reg_read_data),
        .codeword_valid       (codeword_valid),
        .codeword_ready       (codeword_ready),
        .codeword_data        (codeword_data),
        .codeword_first       (codeword_first),
        .codeword_last        (codeword_last),
        .codeword_symbol_last (codeword_symbol_last),
        .block_length         (block_length),
        .block_check_count    (block_check_count),
        .block_field          (block_field),
        .block_first_root     (block_first_root),
        .result_valid         (result_valid),
        .result_ready         (result_ready),
        .result_data          (result_data),
        .result_last          (result_last),
        .cw0_select           (cw0_select),
        .cw0_write            (cw0_write),
        .cw0_read             (cw0_read),
        .cw0_address          (cw0_address),
        .cw0_write_data       (cw0_write_data),
        .cw0_write_mask       (cw0_write_mask),
        .cw0_read_data        (cw0_read_data),
        .cw1_select           (cw1_select),
        .cw1_write            (cw1_write),
        .cw1_read             (cw1_read),
        .cw1_address          (cw1_address),
        .cw1_write_data       (cw1_write_data),
        .cw1_write_mask       (cw1_write_mask),
        .cw1_read_data        (cw1_read_data)
    );

    result_port u_result (
        .clk            (clk_group[3]),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .reg_write      (result_reg_write),
        .reg_address    (result_reg_address),
        .reg_write_data (result_reg_write_data),
        .reg_read_data  (result_reg_read_data),
        .result_rst_n   (result_rst_n),
        .result_valid   (result_valid),
        .result_ready   (result_ready),
        .result_data    (result_data),
        .result_last    (result_last),
        .res_clk        (res_clk),
        .res_data       (res_data),
        .res_valid      (res_valid),
        .res_last       (res_last),
        .res_ready      (res_ready)
    );

    // ------------------------------------------------------------------------
    // Memories and collars
    // ------------------------------------------------------------------------

    mbist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (32)
    ) u_lb0_collar (
        .clk             (clk_group[0]),
        .rst_n           (clk_rst_n),
        .bist_run        (bist_run[0]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (lb0_bist_enable),
        .bist_select     (lb0_bist_select),
        .bist_write      (lb0_bist_write),
        .bist_read       (lb0_bist_read),
        .bist_address    (lb0_bist_address),
        .bist_write_data (lb0_bist_write_data),
        .bist_write_mask (lb0_bist_write_mask),
        .read_data       (lb0_read_data),
        .mismatch        (lb0_mismatch)
    );

    sram_512x32 u_lb0 (
        .clk             (clk_group[0]),
        .scan_en         (scan_en),
        .select          (lb0_select),
        .write           (lb0_write),
        .read            (lb0_read),
        .address         (lb0_address),
        .write_data      (lb0_write_data),
        .write_mask      (lb0_write_mask),
        .read_data       (lb0_read_data),
        .bist_enable     (lb0_bist_enable),
        .bist_select     (lb0_bist_select),
        .bist_write      (lb0_bist_write),
        .bist_read       (lb0_bist_read),
        .bist_address    (lb0_bist_address),
        .bist_write_data (lb0_bist_write_data),
        .bist_write_mask (lb0_bist_write_mask)
    );

    mbist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (32)
    ) u_lb1_collar (
        .clk             (clk_group[0]),
        .rst_n           (clk_rst_n),
        .bist_run        (bist_run[1]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (lb1_bist_enable),
        .bist_select     (lb1_bist_select),
        .bist_write      (lb1_bist_write),
        .bist_read       (lb1_bist_read),
        .bist_address    (lb1_bist_address),
        .bist_write_data (lb1_bist_write_data),
        .bist_write_mask (lb1_bist_write_mask),
        .read_data       (lb1_read_data),
        .mismatch        (lb1_mismatch)
    );

    sram_512x32 u_lb1 (
        .clk             (clk_group[0]),
        .scan_en         (scan_en),
        .select          (lb1_select),
        .write           (lb1_write),
        .read            (lb1_read),
        .address         (lb1_address),
        .write_data      (lb1_write_data),
        .write_mask      (lb1_write_mask),
        .read_data       (lb1_read_data),
        .bist_enable     (lb1_bist_enable),
        .bist_select     (lb1_bist_select),
        .bist_write      (lb1_bist_write),
        .bist_read       (lb1_bist_read),
        .bist_address    (lb1_bist_address),
        .bist_write_data (lb1_bist_write_data),
        .bist_write_mask (lb1_bist_write_mask)
    );

    mbist_collar #(
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (64)
    ) u_hist_collar (
        .clk             (clk_group[0]),
        .rst_n           (clk_rst_n),
        .bist_run        (bist_run[2]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (hist_bist_enable),
        .bist_select     (hist_bist_select),
        .bist_write      (hist_bist_write),
        .bist_read       (hist_bist_read),
        .bist_address    (hist_bist_address),
        .bist_write_data (hist_bist_write_data),
        .bist_write_mask (hist_bist_write_mask),
        .read_data       (hist_read_data),
        .mismatch        (hist_mismatch)
    );

    sram_256x64 u_hist (
        .clk             (clk_group[0]),
        .scan_en         (scan_en),
        .select          (hist_select),
        .write           (hist_write),
        .read            (hist_read),
        .address         (hist_address),
        .write_data      (hist_write_data),
        .write_mask      (hist_write_mask),
        .read_data       (hist_read_data),
        .bist_enable     (hist_bist_enable),
        .bist_select     (hist_bist_select),
        .bist_write      (hist_bist_write),
        .bist_read       (hist_bist_read),
        .bist_address    (hist_bist_address),
        .bist_write_data (hist_bist_write_data),
        .bist_write_mask (hist_bist_write_mask)
    );

    mbist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_tile0_collar (
        .clk             (clk_group[1]),
        .rst_n           (clk_rst_n),
        .bist_run        (bist_run[3]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (tile0_bist_enable),
        .bist_select     (tile0_bist_select),
        .bist_write      (tile0_bist_write),
        .bist_read       (tile0_bist_read),
        .bist_address    (tile0_bist_address),
        .bist_write_data (tile0_bist_write_data),
        .bist_write_mask (tile0_bist_write_mask),
        .read_data       (tile0_read_data),
        .mismatch        (tile0_mismatch)
    );

    sram_512x64 u_tile0 (
        .clk             (clk_group[1]),
        .scan_en         (scan_en),
        .select          (tile0_select),
        .write           (tile0_write),
        .read            (tile0_read),
        .address         (tile0_address),
        .write_data      (tile0_write_data),
        .write_mask      (tile0_write_mask),
        .read_data       (tile0_read_data),
        .bist_enable     (tile0_bist_enable),
        .bist_select     (tile0_bist_select),
        .bist_write      (tile0_bist_write),
        .bist_read       (tile0_bist_read),
        .bist_address    (tile0_bist_address),
        .bist_write_data (tile0_bist_write_data),
        .bist_write_mask (tile0_bist_write_mask)
    );

    mbist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_tile1_collar (
        .clk             (clk_group[1]),
        .rst_n           (clk_rst_n),
        .bist_run        (bist_run[4]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (tile1_bist_enable),
        .bist_select     (tile1_bist_select),
        .bist_write      (tile1_bist_write),
        .bist_read       (tile1_bist_read),
        .bist_address    (tile1_bist_address),
        .bist_write_data (tile1_bist_write_data),
        .bist_write_mask (tile1_bist_write_mask),
        .read_data       (tile1_read_data),
        .mismatch        (tile1_mismatch)
    );

    sram_512x64 u_tile1 (
        .clk             (clk_group[1]),
        .scan_en         (scan_en),
        .select          (tile1_select),
        .write           (tile1_write),
        .read            (tile1_read),
        .address         (tile1_address),
        .write_data      (tile1_write_data),
        .write_mask      (tile1_write_mask),
        .read_data       (tile1_read_data),
        .bist_enable     (tile1_bist_enable),
        .bist_select     (tile1_bist_select),
        .bist_write      (tile1_bist_write),
        .bist_read       (tile1_bist_read),
        .bist_address    (tile1_bist_address),
        .bist_write_data (tile1_bist_write_data),
        .bist_write_mask (tile1_bist_write_mask)
    );

    mbist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_tile2_collar (
        .clk             (clk_group[1]),
        .rst_n           (clk_rst_n),
        .bist_run        (bist_run[5]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (tile2_bist_enable),
        .bist_select     (tile2_bist_select),
        .bist_write      (tile2_bist_write),
        .bist_read       (tile2_bist_read),
        .bist_address    (tile2_bist_address),
        .bist_write_data (tile2_bist_write_data),
        .bist_write_mask (tile2_bist_write_mask),
        .read_data       (tile2_read_data),
        .mismatch        (tile2_mismatch)
    );

    sram_512x64 u_tile2 (
        .clk             (clk_group[1]),
        .scan_en         (scan_en),
        .select          (tile2_select),
        .write           (tile2_write),
        .read            (tile2_read),
        .address         (tile2_address),
        .write_data      (tile2_write_data),
        .write_mask      (tile2_write_mask),
        .read_data       (tile2_read_data),
        .bist_enable     (tile2_bist_enable),
        .bist_select     (tile2_bist_select),
        .bist_write      (tile2_bist_write),
        .bist_read       (tile2_bist_read),
        .bist_address    (tile2_bist_address),
        .bist_write_data (tile2_bist_write_data),
        .bist_write_mask (tile2_bist_write_mask)
    );

    mbist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_tile3_collar (
        .clk             (clk_group[1]),
        .rst_n           (clk_rst_n),
        .bist_run        (bist_run[6]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (tile3_bist_enable),
        .bist_select     (tile3_bist_select),
        .bist_write      (tile3_bist_write),
        .bist_read       (tile3_bist_read),
        .bist_address    (tile3_bist_address),
        .bist_write_data (tile3_bist_write_data),
        .bist_write_mask (tile3_bist_write_mask),
        .read_data       (tile3_read_data),
        .mismatch        (tile3_mismatch)
    );

    sram_512x64 u_tile3 (
        .clk             (clk_group[1]),
        .scan_en         (scan_en),
        .select          (tile3_select),
        .write           (tile3_write),
        .read            (tile3_read),
        .address         (tile3_address),
        .write_data      (tile3_write_data),
        .write_mask      (tile3_write_mask),
        .read_data       (tile3_read_data),
        .bist_enable     (tile3_bist_enable),
        .bist_select     (tile3_bist_select),
        .bist_write      (tile3_bist_write),
        .bist_read       (tile3_bist_read),
        .bist_address    (tile3_bist_address),
        .bist_write_data (tile3_bist_write_data),
        .bist_write_mask (tile3_bist_write_mask)
    );

    mbist_collar #(
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (48)
    ) u_col_collar (
        .clk             (clk_group[1]),
        .rst_n           (clk_rst_n),
        .bist_run        (bist_run[7]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (col_bist_enable),
        .bist_select     (col_bist_select),
        .bist_write      (col_bist_write),
        .bist_read       (col_bist_read),
        .bist_address    (col_bist_address),
        .bist_write_data (col_bist_write_data),
        .bist_write_mask (col_bist_write_mask),
        .read_data       (col_read_data),
        .mismatch        (col_mismatch)
    );

    sram_256x48 u_col (
        .clk             (clk_group[1]),
        .scan_en         (scan_en),
        .select          (col_select),
        .write           (col_write),
        .read            (col_read),
        .address         (col_address),
        .write_data      (col_write_data),
        .write_mask      (col_write_mask),
        .read_data       (col_read_data),
        .bist_enable     (col_bist_enable),
        .bist_select     (col_bist_select),
        .bist_write      (col_bist_write),
        .bist_read       (col_bist_read),
        .bist_address    (col_bist_address),
        .bist_write_data (col_bist_write_data),
        .bist_write_mask (col_bist_write_mask)
    );

    mbist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_grid0_collar (
        .clk             (clk_group[3]),
        .rst_n           (clk_rst_n),
        .bist_run        (bist_run[8]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (grid0_bist_enable),
        .bist_select     (grid0_bist_select),
        .bist_write      (grid0_bist_write),
        .bist_read       (grid0_bist_read),
        .bist_address    (grid0_bist_address),
        .bist_write_data (grid0_bist_write_data),
        .bist_write_mask (grid0_bist_write_mask),
        .read_data       (grid0_read_data),
        .mismatch        (grid0_mismatch)
    );

    sram_512x64 u_grid0 (
        .clk             (clk_group[3]),
        .scan_en         (scan_en),
        .select          (grid0_select),
        .write           (grid0_write),
        .read            (grid0_read),
        .address         (grid0_address),
        .write_data      (grid0_write_data),
        .write_mask      (grid0_write_mask),
        .read_data       (grid0_read_data),
        .bist_enable     (grid0_bist_enable),
        .bist_select     (grid0_bist_select),
        .bist_write      (grid0_bist_write),
        .bist_read       (grid0_bist_read),
        .bist_address    (grid0_bist_address),
        .bist_write_data (grid0_bist_write_data),
        .bist_write_mask (grid0_bist_write_mask)
    );

    mbist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_grid1_collar (
        .clk             (clk_group[3]),
        .rst_n           (clk_rst_n),
        .bist_run        (bist_run[9]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (grid1_bist_enable),
        .bist_select     (grid1_bist_select),
        .bist_write      (grid1_bist_write),
        .bist_read       (grid1_bist_read),
        .bist_address    (grid1_bist_address),
        .bist_write_data (grid1_bist_write_data),
        .bist_write_mask (grid1_bist_write_mask),
        .read_data       (grid1_read_data),
        .mismatch        (grid1_mismatch)
    );

    sram_512x64 u_grid1 (
        .clk             (clk_group[3]),
        .scan_en         (scan_en),
        .select          (grid1_select),
        .write           (grid1_write),
        .read            (grid1_read),
        .address         (grid1_address),
        .write_data      (grid1_write_data),
        .write_mask      (grid1_write_mask),
        .read_data       (grid1_read_data),
        .bist_enable     (grid1_bist_enable),
        .bist_select     (grid1_bist_select),
        .bist_write      (grid1_bist_write),
        .bist_read       (grid1_bist_read),
        .bist_address    (grid1_bist_address),
        .bist_write_data (grid1_bist_write_data),
        .bist_write_mask (grid1_bist_write_mask)
    );

    mbist_collar #(
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (16)
    ) u_cw0_collar (
        .clk             (clk_group[3]),
        .rst_n           (clk_rst_n),
        .bist_run        (bist_run[10]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (cw0_bist_enable),
        .bist_select     (cw0_bist_select),
        .bist_write      (cw0_bist_write),
        .bist_read       (cw0_bist_read),
        .bist_address    (cw0_bist_address),
        .bist_write_data (cw0_bist_write_data),
        .bist_write_mask (cw0_bist_write_mask),
        .read_data       (cw0_read_data),
        .mismatch        (cw0_mismatch)
    );

    sram_256x16 u_cw0 (
        .clk             (clk_group[3]),
        .scan_en         (scan_en),
        .select          (cw0_select),
        .write           (cw0_write),
        .read            (cw0_read),
        .address         (cw0_address),
        .write_data      (cw0_write_data),
        .write_mask      (cw0_write_mask),
        .read_data       (cw0_read_data),
        .bist_enable     (cw0_bist_enable),
        .bist_select     (cw0_bist_select),
        .bist_write      (cw0_bist_write),
        .bist_read       (cw0_bist_read),
        .bist_address    (cw0_bist_address),
        .bist_write_data (cw0_bist_write_data),
        .bist_write_mask (cw0_bist_write_mask)
    );

    mbist_collar #(
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (16)
    ) u_cw1_collar (
        .clk             (clk_group[3]),
        .rst_n           (clk_rst_n),
        .bist_run        (bist_run[11]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (cw1_bist_enable),
        .bist_select     (cw1_bist_select),
        .bist_write      (cw1_bist_write),
        .bist_read       (cw1_bist_read),
        .bist_address    (cw1_bist_address),
        .bist_write_data (cw1_bist_write_data),
        .bist_write_mask (cw1_bist_write_mask),
        .read_data       (cw1_read_data),
        .mismatch        (cw1_mismatch)
    );

    sram_256x16 u_cw1 (
        .clk             (clk_group[3]),
        .scan_en         (scan_en),
        .select          (cw1_select),
        .write           (cw1_write),
        .read            (cw1_read),
        .address         (cw1_address),
        .write_data      (cw1_write_data),
        .write_mask      (cw1_write_mask),
        .read_data       (cw1_read_data),
        .bist_enable     (cw1_bist_enable),
        .bist_select     (cw1_bist_select),
        .bist_write      (cw1_bist_write),
        .bist_read       (cw1_bist_read),
        .bist_address    (cw1_bist_address),
        .bist_write_data (cw1_bist_write_data),
        .bist_write_mask (cw1_bist_write_mask)
    );

endmodule
