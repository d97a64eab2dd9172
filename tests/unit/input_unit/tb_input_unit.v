// ============================================================================
// tb_input_unit.v   Input unit bench driven by a step script
// ============================================================================

`timescale 1ps / 1ps

module tb_input_unit;

    localparam SCRIPT_WORDS = 262144;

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
        .reg_write            (reg_write),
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

    // ------------------------------------------------------------------------
    // Output log
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (locator_frame_start) begin
            $fwrite(log_file, "%0d S\n", cycle);
        end
        if (locator_window_valid) begin
            $fwrite(log_file, "%0d W %0d %0d", cycle, locator_x, locator_y);
            for (index = 0; index < 9; index = index + 1) begin
                $fwrite(log_file, " %0d", locator_window[10*index +: 10]);
            end
            $fwrite(log_file, "\n");
        end
        if (locator_line_end) begin
            $fwrite(log_file, "%0d L %0d\n", cycle, locator_y);
        end
        if (locator_frame_end) begin
            $fwrite(log_file, "%0d E %0d\n", cycle, locator_frame_early);
        end
        if (window_pixel_valid) begin
            $fwrite(log_file, "%0d P %0d %0d %0d %0d\n", cycle, window_x, window_y, window_pixel, window_frame_start);
        end
        if (window_frame_end) begin
            $fwrite(log_file, "%0d F\n", cycle);
        end
        if (~rst_n & (locator_window_valid | window_pixel_valid | lb0_select | lb1_select)) begin
            $fwrite(log_file, "%0d X activity in reset\n", cycle);
        end
    end

    // ------------------------------------------------------------------------
    // Script
    // ------------------------------------------------------------------------

    task script_write;
        input [31:0] step_word;
        begin
            write_register(step_word[23:16], {16'd0, step_word[15:0]});
        end
    endtask

    // Let the FIFO and the line buffer sequence drain first
    task dump_registers;
        begin
            repeat (64) @(negedge clk);
            $fwrite(log_file, "%0d D", cycle);
            for (index = 0; index < 9; index = index + 1) begin
                reg_address = index;
                #1;
                $fwrite(log_file, " %0d", reg_read_data);
            end
            $fwrite(log_file, "\n");
        end
    endtask

    initial begin
        run_script;
    end

endmodule
