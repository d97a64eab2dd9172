// ============================================================================
// tb_texture_locator.v   Input unit and texture locator bench
// ============================================================================

`timescale 1ps / 1ps

module tb_texture_locator;

    localparam SCRIPT_WORDS = 2097152;

    wire [31:0] reg_read_data;

    wire [89:0] locator_window;
    wire        locator_window_valid;
    wire [10:0] locator_x;
    wire [9:0]  locator_y;
    wire        locator_line_end;
    wire        locator_frame_start;
    wire        locator_frame_end;
    wire        locator_frame_early;
    wire        window_pixel_valid;
    wire [7:0]  window_pixel;
    wire [6:0]  window_x;
    wire [6:0]  window_y;
    wire        window_frame_start;
    wire        window_frame_end;
    wire [31:0] locator_read_data;
    wire        hist_select;
    wire        hist_write;
    wire        hist_read;
    wire [7:0]  hist_address;
    wire [63:0] hist_write_data;
    wire [63:0] hist_write_mask;
    wire [63:0] hist_read_data;
    reg         locator_write;

    integer     index;

    `include "tests/unit/common/sensor_script.vh"
    `include "tests/unit/common/line_buffers.vh"

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    input_unit u_dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .test_mode            (1'b0),
        .reg_write            (reg_write & ~locator_write),
        .reg_address          (reg_address),
        .reg_write_data       (reg_write_data),
        .reg_read_data        (reg_read_data),
        .pixel_clock          (~pix_clk),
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
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .reg_write            (reg_write & locator_write),
        .reg_address          (reg_address),
        .reg_write_data       (reg_write_data),
        .reg_read_data        (locator_read_data),
        .locator_window_valid (locator_window_valid),
        .locator_window       (locator_window),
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

    sram_256x64 u_hist (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (hist_select),
        .write           (hist_write),
        .read            (hist_read),
        .address         (hist_address),
        .write_data      (hist_write_data),
        .write_mask      (hist_write_mask),
        .read_data       (hist_read_data),
        .bist_enable     (1'b0),
        .bist_select     (1'b0),
        .bist_write      (1'b0),
        .bist_read       (1'b0),
        .bist_address    (8'd0),
        .bist_write_data (64'd0),
        .bist_write_mask (64'd0)
    );

    // ------------------------------------------------------------------------
    // Output log
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (~rst_n & (hist_select | locator_window_valid)) begin
            $fwrite(log_file, "%0d X activity in reset\n", cycle);
        end
    end

    // ------------------------------------------------------------------------
    // Script
    // ------------------------------------------------------------------------

    // Bit 24 of the step word picks the texture locator's registers.
    task script_write;
        input [31:0] step_word;
        begin
            locator_write = step_word[24];
            write_register(step_word[23:16], {16'd0, step_word[15:0]});
        end
    endtask

    // Let the FIFO drain and the frame end pass finish first
    task dump_registers;
        begin
            repeat (2000) @(negedge clk);
            $fwrite(log_file, "%0d D", cycle);
            for (index = 0; index < 9; index = index + 1) begin
                reg_address = index;
                #1;
                $fwrite(log_file, " %0d", reg_read_data);
            end
            for (index = 0; index < 48; index = index + 1) begin
                reg_address = index;
                #1;
                $fwrite(log_file, " %0d", locator_read_data);
            end
            $fwrite(log_file, "\n");
        end
    endtask

    initial begin
        locator_write = 1'b0;
        run_script;
    end

endmodule
