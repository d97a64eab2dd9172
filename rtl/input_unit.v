// ============================================================================
// input_unit.v   Pixel input, FIFO read side and registers
// ============================================================================

module input_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    input  wire [31:0] reg_write_data,
    output reg  [31:0] reg_read_data,

    input  wire        pixel_clock,
    input  wire        pixel_rst_n,
    input  wire [9:0]  pix_data,
    input  wire        pix_fval,
    input  wire        pix_lval,

    output wire        lb0_select,
    output wire        lb0_write,
    output wire        lb0_read,
    output wire [8:0]  lb0_address,
    output wire [31:0] lb0_write_data,
    output wire [31:0] lb0_write_mask,
    input  wire [31:0] lb0_read_data,

    output wire        lb1_select,
    output wire        lb1_write,
    output wire        lb1_read,
    output wire [8:0]  lb1_address,
    output wire [31:0] lb1_write_data,
    output wire [31:0] lb1_write_mask,
    input  wire [31:0] lb1_read_data,

    output wire [89:0] locator_window,
    output reg         locator_window_valid,
    output reg  [10:0] locator_x,
    output reg  [9:0]  locator_y,
    output reg         locator_line_end,
    output reg         locator_frame_start,
    output reg         locator_frame_end,
    output reg         locator_frame_early,

    output reg         window_pixel_valid,
    output reg  [7:0]  window_pixel,
    output reg  [6:0]  window_x,
    output reg  [6:0]  window_y,
    output reg         window_frame_start,
    output reg         window_frame_end,
    input  wire        window_armed
);

    localparam [10:0] LINE_LIMIT      = 11'd1280;
    localparam [10:0] COLUMN_CEILING  = 11'd1281;
    localparam [9:0]  LINE_CEILING    = 10'd1023;

    wire        write_reset_n;
    wire        write_running;
    wire        push;
    wire [13:0] write_entry;
    wire        fifo_full;
    wire        read_running;
    wire        pop;
    wire [13:0] read_entry;
    wire        fifo_empty;
    reg         control_mode;
    reg  [9:0]  expected_lines;

    // ------------------------------------------------------------------------
    // Pixel domain and FIFO
    // ------------------------------------------------------------------------

    pixel_capture u_capture (
        .pixel_clock   (pixel_clock),
        .write_reset_n (write_reset_n),
        .write_running (write_running),
        .pix_data      (pix_data),
        .pix_fval      (pix_fval),
        .pix_lval      (pix_lval),
        .fifo_full     (fifo_full),
        .push          (push),
        .entry         (write_entry)
    );

    pixel_fifo u_fifo (
        .pixel_clock   (pixel_clock),
        .pixel_rst_n   (pixel_rst_n),
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .write_reset_n (write_reset_n),
        .write_running (write_running),
        .push          (push),
        .write_entry   (write_entry),
        .full          (fifo_full),
        .read_running  (read_running),
        .pop           (pop),
        .read_entry    (read_entry),
        .empty         (fifo_empty)
    );

    // ------------------------------------------------------------------------
    // FIFO read
    // ------------------------------------------------------------------------

    reg         entry_valid;
    reg  [13:0] entry;
    reg         restart_gap;
    reg         processed;

    wire entry_marker  = entry[13];
    wire entry_frame   = entry[12];
    wire entry_line    = entry[11];
    wire entry_lost    = entry[10];
    wire [9:0] entry_pixel = entry[9:0];

    reg         frame_open;
    reg         line_open;
    reg         frame_mode;
    reg         sending;
    reg  [9:0]  frame_expected;
    reg  [10:0] column;
    reg  [9:0]  line_count;
    reg  [9:0]  row;

    // A frame-first pixel while a frame is open ends that frame, waits two
    // cycles and then starts the new one, so end and start never share a cycle.
    wire restart     = entry_valid & ~entry_marker & entry_frame & frame_open;
    wire handle      = entry_valid & read_running & ~restart_gap;
    wire handle_end  = handle & restart;
    wire consume     = handle & ~restart;
    wire abort       = ~read_running & frame_open & ~processed;

    assign pop = read_running & ~fifo_empty & ~entry_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry       <= 14'd0;
            restart_gap <= 1'b0;
            processed   <= 1'b0;
        end else begin
            processed   <= consume | handle_end;
            restart_gap <= handle_end;

            if (pop) begin
                entry_valid <= 1'b1;
                entry       <= read_entry;
            end else if (consume | ~read_running) begin
                entry_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry decode
    // ------------------------------------------------------------------------

    wire pixel_entry  = consume & ~entry_marker;
    wire frame_begin  = pixel_entry & entry_frame;
    wire in_frame     = frame_begin | (pixel_entry & frame_open);
    wire line_begin   = entry_line | entry_frame;
    wire line_close   = consume & entry_marker & entry_line & frame_open & line_open;
    wire frame_close  = consume & entry_marker & entry_frame & frame_open;
    wire frame_stop   = frame_close | handle_end | abort;
    wire stop_early   = handle_end | abort | (line_count < frame_expected);

    wire        pixel_mode   = frame_begin ? control_mode : frame_mode;
    wire        pixel_send   = frame_begin ? window_armed : sending;
    wire [10:0] pixel_column = line_begin ? 11'd0 : column;
    wire [9:0]  pixel_row    = entry_frame ? 10'd0
                             : entry_line ? ((line_count == LINE_CEILING) ? LINE_CEILING - 10'd1 : line_count)
                             : row;
    wire        pixel_stored = in_frame & (pixel_column < LINE_LIMIT);
    wire        location     = in_frame & (pixel_mode == 1'b0);
    wire        line_long    = in_frame & (pixel_column == LINE_LIMIT);

    // ------------------------------------------------------------------------
    // Frame and line state
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open     <= 1'b0;
            line_open      <= 1'b0;
            frame_mode     <= 1'b0;
            sending        <= 1'b0;
            frame_expected <= 10'd0;
            column         <= 11'd0;
            line_count     <= 10'd0;
            row            <= 10'd0;
        end else begin
            if (frame_begin) begin
                frame_open     <= 1'b1;
                frame_mode     <= control_mode;
                sending        <= control_mode & window_armed;
                frame_expected <= expected_lines;
            end else if (frame_stop) begin
                frame_open <= 1'b0;
                sending    <= 1'b0;
            end

            if (frame_stop | line_close) begin
                line_open <= 1'b0;
            end else if (in_frame) begin
                line_open <= 1'b1;
            end

            if (in_frame) begin
                column <= (pixel_column >= COLUMN_CEILING) ? COLUMN_CEILING : pixel_column + 11'd1;
                row    <= pixel_row;
            end

            if (frame_begin) begin
                line_count <= 10'd1;
            end else if (in_frame & entry_line & (line_count != LINE_CEILING)) begin
                line_count <= line_count + 10'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line buffers and window
    // ------------------------------------------------------------------------

    wire lb_pixel    = location & pixel_stored;
    wire lb_line_end = line_close & (frame_mode == 1'b0);

    input_line_buffer u_line_buffer (
        .clk            (clk),
        .rst_n          (rst_n),
        .pixel_valid    (lb_pixel),
        .line_first     (line_begin),
        .pixel          (entry_pixel),
        .line_end       (lb_line_end),
        .window         (locator_window),
        .lb0_select     (lb0_select),
        .lb0_write      (lb0_write),
        .lb0_read       (lb0_read),
        .lb0_address    (lb0_address),
        .lb0_write_data (lb0_write_data),
        .lb0_write_mask (lb0_write_mask),
        .lb0_read_data  (lb0_read_data),
        .lb1_select     (lb1_select),
        .lb1_write      (lb1_write),
        .lb1_read       (lb1_read),
        .lb1_address    (lb1_address),
        .lb1_write_data (lb1_write_data),
        .lb1_write_mask (lb1_write_mask),
        .lb1_read_data  (lb1_read_data)
    );

    // ------------------------------------------------------------------------
    // Locator and finder streams
    // ------------------------------------------------------------------------

    wire locator_frame = frame_open & (frame_mode == 1'b0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locator_window_valid <= 1'b0;
            locator_x            <= 11'd0;
            locator_y            <= 10'd0;
            locator_line_end     <= 1'b0;
            locator_frame_start  <= 1'b0;
            locator_frame_end    <= 1'b0;
            locator_frame_early  <= 1'b0;
            window_pixel_valid   <= 1'b0;
            window_pixel         <= 8'd0;
            window_x             <= 7'd0;
            window_y             <= 7'd0;
            window_frame_start   <= 1'b0;
            window_frame_end     <= 1'b0;
        end else begin
            locator_window_valid <= lb_pixel & (pixel_column >= 11'd2) & (pixel_row >= 10'd2);
            locator_line_end     <= lb_line_end & (row >= 10'd2);
            locator_frame_start  <= frame_begin & (control_mode == 1'b0);
            locator_frame_end    <= frame_stop & locator_frame;
            locator_frame_early  <= stop_early;

            if (lb_pixel) begin
                locator_x <= pixel_column - 11'd1;
                locator_y <= pixel_row - 10'd1;
            end else if (lb_line_end) begin
                locator_y <= row - 10'd1;
            end

            window_pixel_valid <= in_frame & pixel_send & (pixel_mode == 1'b1)
                                & (pixel_column < 11'd128) & (pixel_row < 10'd128);
            window_frame_start <= frame_begin & control_mode & window_armed;
            window_frame_end   <= frame_stop & sending;

            if (in_frame) begin
                window_pixel <= entry_pixel[9:2];
                window_x     <= pixel_column[6:0];
                window_y     <= pixel_row[6:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg  [15:0] frame_count;
    reg  [15:0] early_frames;
    reg  [15:0] long_lines;
    reg  [15:0] fifo_overflows;
    reg  [15:0] dropped_windows;
    reg  [7:0]  max_interval;
    reg  [7:0]  interval;
    reg         interval_armed;

    wire write_control   = reg_write & (reg_address == 8'h00);
    wire write_expected  = reg_write & (reg_address == 8'h01);
    wire clear_frames    = reg_write & (reg_address == 8'h03);
    wire clear_early     = reg_write & (reg_address == 8'h04);
    wire clear_long      = reg_write & (reg_address == 8'h05);
    wire clear_overflows = reg_write & (reg_address == 8'h06);
    wire clear_dropped   = reg_write & (reg_address == 8'h07);
    wire clear_interval  = reg_write & (reg_address == 8'h08);

    wire pop_pixel   = pop & ~read_entry[13];
    wire pop_counted = pop_pixel & ~read_entry[12] & ~read_entry[11] & interval_armed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_mode   <= 1'b0;
            expected_lines <= 10'd960;
        end else begin
            if (write_control) begin
                control_mode <= reg_write_data[0];
            end
            if (write_expected) begin
                expected_lines <= reg_write_data[9:0];
            end
        end
    end

    // Saturating event counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count     <= 16'd0;
            early_frames    <= 16'd0;
            long_lines      <= 16'd0;
            fifo_overflows  <= 16'd0;
            dropped_windows <= 16'd0;
        end else begin
            if (clear_frames) begin
                frame_count <= 16'd0;
            end else if (frame_stop & (frame_count != 16'hFFFF)) begin
                frame_count <= frame_count + 16'd1;
            end

            if (clear_early) begin
                early_frames <= 16'd0;
            end else if (frame_stop & stop_early & (early_frames != 16'hFFFF)) begin
                early_frames <= early_frames + 16'd1;
            end

            if (clear_long) begin
                long_lines <= 16'd0;
            end else if (line_long & (long_lines != 16'hFFFF)) begin
                long_lines <= long_lines + 16'd1;
            end

            if (clear_overflows) begin
                fifo_overflows <= 16'd0;
            end else if (consume & entry_lost & (fifo_overflows != 16'hFFFF)) begin
                fifo_overflows <= fifo_overflows + 16'd1;
            end

            if (clear_dropped) begin
                dropped_windows <= 16'd0;
            end else if (frame_begin & control_mode & ~window_armed & (dropped_windows != 16'hFFFF)) begin
                dropped_windows <= dropped_windows + 16'd1;
            end
        end
    end

    // Pixel interval, cycles from one pixel read to the next of the same line
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interval       <= 8'd0;
            interval_armed <= 1'b0;
            max_interval   <= 8'd0;
        end else begin
            if (pop_pixel) begin
                interval <= 8'd1;
            end else if (interval != 8'hFF) begin
                interval <= interval + 8'd1;
            end

            if (~read_running | (pop & read_entry[13])) begin
                interval_armed <= 1'b0;
            end else if (pop_pixel) begin
                interval_armed <= 1'b1;
            end

            if (clear_interval) begin
                max_interval <= 8'd0;
            end else if (pop_counted & (interval > max_interval)) begin
                max_interval <= interval;
            end
        end
    end

    // Read mux
    always @(*) begin
        case (reg_address)
            8'h00:   reg_read_data = {31'd0, control_mode};
            8'h01:   reg_read_data = {22'd0, expected_lines};
            8'h02:   reg_read_data = {28'd0, read_running, sending, frame_open, frame_mode};
            8'h03:   reg_read_data = {16'd0, frame_count};
            8'h04:   reg_read_data = {16'd0, early_frames};
            8'h05:   reg_read_data = {16'd0, long_lines};
            8'h06:   reg_read_data = {16'd0, fifo_overflows};
            8'h07:   reg_read_data = {16'd0, dropped_windows};
            8'h08:   reg_read_data = {24'd0, max_interval};
            default: reg_read_data = 32'd0;
        endcase
    end

endmodule
