// ============================================================================
// tb_texture_locator.v   Input unit and texture locator bench
// ============================================================================

`timescale 1ps / 1ps

module tb_texture_locator;

    reg         clk;
    reg         pix_clk;
    reg         rst_n = 1'b0;
    reg         pixel_rst_n;
    reg  [9:0]  pix_data;
    reg         pix_fval;
    reg         pix_lval;
    reg         window_armed;
    reg         reg_write;
    reg  [7:0]  reg_address;
    reg  [31:0] reg_write_data;
    wire [31:0] reg_read_data;

    wire        lb0_select;
    wire        lb0_write;
    wire        lb0_read;
    wire [8:0]  lb0_address;
    wire [31:0] lb0_write_data;
    wire [31:0] lb0_write_mask;
    wire [31:0] lb0_read_data;
    wire        lb1_select;
    wire        lb1_write;
    wire        lb1_read;
    wire [8:0]  lb1_address;
    wire [31:0] lb1_write_data;
    wire [31:0] lb1_write_mask;
    wire [31:0] lb1_read_data;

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

    integer     core_period;
    integer     pixel_period;
    integer     log_file;
    integer     step;
    integer     cycle;
    integer     index;
    reg  [31:0] script [0:2097151];
    reg  [31:0] word;
    reg         core_reset_request;
    reg         core_reset_seen;
    integer     power_on = 0;
    reg  [1023:0] script_name;
    reg  [1023:0] log_name;

    // ------------------------------------------------------------------------
    // Design and line buffers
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

    sram_512x32 u_lb0 (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (lb0_select),
        .write           (lb0_write),
        .read            (lb0_read),
        .address         (lb0_address),
        .write_data      (lb0_write_data),
        .write_mask      (lb0_write_mask),
        .read_data       (lb0_read_data),
        .bist_enable     (1'b0),
        .bist_select     (1'b0),
        .bist_write      (1'b0),
        .bist_read       (1'b0),
        .bist_address    (9'd0),
        .bist_write_data (32'd0),
        .bist_write_mask (32'd0)
    );

    sram_512x32 u_lb1 (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (lb1_select),
        .write           (lb1_write),
        .read            (lb1_read),
        .address         (lb1_address),
        .write_data      (lb1_write_data),
        .write_mask      (lb1_write_mask),
        .read_data       (lb1_read_data),
        .bist_enable     (1'b0),
        .bist_select     (1'b0),
        .bist_write      (1'b0),
        .bist_read       (1'b0),
        .bist_address    (9'd0),
        .bist_write_data (32'd0),
        .bist_write_mask (32'd0)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever begin
            #(core_period / 2) clk = ~clk;
        end
    end

    initial begin
        pix_clk = 1'b0;
        #(pixel_period / 3);
        forever begin
            #(pixel_period / 2) pix_clk = ~pix_clk;
        end
    end

    // Core reset pulse of exactly one clk cycle, released on a clk edge
    always @(posedge clk) begin
        if (power_on < 4) begin
            power_on <= power_on + 1;
            rst_n    <= 1'b0;
        end else if (core_reset_request & ~core_reset_seen) begin
            rst_n           <= 1'b0;
            core_reset_seen <= 1'b1;
        end else begin
            rst_n <= 1'b1;
            if (~core_reset_request) begin
                core_reset_seen <= 1'b0;
            end
        end
    end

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

    task register_write;
        input        locator;
        input [7:0]  address;
        input [31:0] data;
        begin
            @(negedge clk);
            locator_write  = locator;
            reg_address    = address;
            reg_write_data = data;
            reg_write      = 1'b1;
            @(negedge clk);
            reg_write      = 1'b0;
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
        if (!$value$plusargs("script=%s", script_name)) begin
            $display("FAIL no script");
            $finish;
        end
        if (!$value$plusargs("log=%s", log_name)) begin
            $display("FAIL no log");
            $finish;
        end
        if (!$value$plusargs("core_period=%d", core_period)) begin
            core_period = 8696;
        end
        if (!$value$plusargs("pixel_period=%d", pixel_period)) begin
            pixel_period = 20000;
        end
        $readmemh(script_name, script);
        log_file = $fopen(log_name, "w");

        cycle              = 0;
        pixel_rst_n        = 1'b0;
        core_reset_request = 1'b0;
        core_reset_seen    = 1'b0;
        pix_data           = 10'd0;
        pix_fval           = 1'b0;
        pix_lval           = 1'b0;
        window_armed       = 1'b0;
        reg_write          = 1'b0;
        locator_write      = 1'b0;
        reg_address        = 8'd0;
        reg_write_data     = 32'd0;

        repeat (4) @(posedge pix_clk);
        pixel_rst_n = 1'b1;

        step = 0;
        word = script[0];
        while (word[31:28] != 4'hF) begin
            case (word[31:28])
                4'h0: begin
                    @(posedge pix_clk);
                    pix_data           <= word[9:0];
                    pix_lval           <= word[10];
                    pix_fval           <= word[11];
                    window_armed       <= word[12];
                    core_reset_request <= word[14];
                    @(negedge pix_clk);
                    pixel_rst_n        <= ~word[13];
                end
                4'h1: begin
                    register_write(word[24], word[23:16], {16'd0, word[15:0]});
                end
                4'h2: begin
                    dump_registers;
                end
                4'h3: begin
                    core_period = word[23:0];
                end
                4'h4: begin
                    repeat (word[23:0]) @(posedge clk);
                end
                default: begin
                    $display("FAIL bad script word %h at %0d", word, step);
                    $finish;
                end
            endcase
            step = step + 1;
            word = script[step];
        end

        repeat (50) @(posedge clk);
        $fwrite(log_file, "%0d END\n", cycle);
        $fclose(log_file);
        $finish;
    end

endmodule
