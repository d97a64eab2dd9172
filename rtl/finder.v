// ============================================================================
// finder.v   Tile store, finder patterns and window ownership
// ============================================================================

module finder (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire           reg_write,
    input  wire [7:0]     reg_address,
    input  wire [31:0]    reg_write_data,
    output reg  [31:0]    reg_read_data,

    // window pixels
    input  wire           window_pixel_valid,
    input  wire [7:0]     window_pixel,
    input  wire [6:0]     window_x,
    input  wire [6:0]     window_y,
    input  wire           window_frame_start,
    input  wire           window_frame_end,
    output reg            window_armed,

    // sampler
    input  wire           tile_request,
    input  wire [4:0]     tile_block_x,
    input  wire [5:0]     tile_block_y,
    output wire           tile_accept,
    output wire           tile_data_valid,
    output wire [255:0]   tile_data,
    input  wire           sampler_busy,

    // TILE0 to TILE3
    output wire           tile0_select,
    output wire           tile0_write,
    output wire           tile0_read,
    output wire [8:0]     tile0_address,
    output wire [63:0]    tile0_write_data,
    output wire [63:0]    tile0_write_mask,
    input  wire [63:0]    tile0_read_data,
    output wire           tile1_select,
    output wire           tile1_write,
    output wire           tile1_read,
    output wire [8:0]     tile1_address,
    output wire [63:0]    tile1_write_data,
    output wire [63:0]    tile1_write_mask,
    input  wire [63:0]    tile1_read_data,
    output wire           tile2_select,
    output wire           tile2_write,
    output wire           tile2_read,
    output wire [8:0]     tile2_address,
    output wire [63:0]    tile2_write_data,
    output wire [63:0]    tile2_write_mask,
    input  wire [63:0]    tile2_read_data,
    output wire           tile3_select,
    output wire           tile3_write,
    output wire           tile3_read,
    output wire [8:0]     tile3_address,
    output wire [63:0]    tile3_write_data,
    output wire [63:0]    tile3_write_mask,
    input  wire [63:0]    tile3_read_data,

    // COL
    output wire           col_select,
    output wire           col_write,
    output wire           col_read,
    output wire [7:0]     col_address,
    output wire [47:0]    col_write_data,
    output wire [47:0]    col_write_mask,
    input  wire [47:0]    col_read_data
);

    localparam IDLE    = 2'd0;
    localparam CAPTURE = 2'd1;
    localparam FINISH  = 2'd2;
    localparam STORED  = 2'd3;

    localparam CONTROL = 8'h00;
    localparam STATUS  = 8'h01;
    localparam WINDOW  = 8'h02;
    localparam RESULT  = 8'h03;
    localparam CORNER0 = 8'h04;
    localparam CORNER1 = 8'h05;
    localparam CORNER2 = 8'h06;
    localparam CORNER3 = 8'h07;

    reg  [1:0]   state;
    reg          armed;
    reg          results_valid;
    reg          short_frame;
    reg          last_seen;
    reg          geometry_started;
    reg  [6:0]   last_column;
    reg  [6:0]   last_row;

    wire         geometry_done;
    wire         pipeline_busy;

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------

    wire         control_write;
    wire         arm_write;
    wire         release_write;
    wire         window_write;

    assign control_write = reg_write & (reg_address == CONTROL);
    assign arm_write     = control_write & reg_write_data[0];
    assign release_write = control_write & reg_write_data[1] & (state == STORED);
    assign window_write  = reg_write & (reg_address == WINDOW) &
                           (state != CAPTURE) & (state != FINISH);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_column <= 7'd127;
            last_row <= 7'd127;
        end else if (window_write) begin
            last_column <= (reg_write_data[6:0] < 7'd7) ? 7'd7 : reg_write_data[6:0];
            last_row <= (reg_write_data[14:8] < 7'd7) ? 7'd7 : reg_write_data[14:8];
        end
    end

    // ------------------------------------------------------------------------
    // Window ownership
    // ------------------------------------------------------------------------

    wire         capture_start;
    wire         capture_end;
    wire         pixel_take;

    assign capture_start = window_armed & window_pixel_valid & window_frame_start;
    assign capture_end   = (state == CAPTURE) & window_frame_end;
    assign pixel_take    = window_pixel_valid & ((state == CAPTURE) | capture_start) &
                           (window_x <= last_column) & (window_y <= last_row);

    // Once raised, window_armed holds until a frame starts, because the
    // input unit may already have decided to send that frame.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_armed <= 1'b0;
        end else if (window_armed) begin
            window_armed <= ~capture_start;
        end else begin
            window_armed <= armed & (state == IDLE) & ~sampler_busy;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            armed <= 1'b0;
            results_valid <= 1'b0;
            short_frame <= 1'b0;
            last_seen <= 1'b0;
            geometry_started <= 1'b0;
        end else begin
            if (arm_write || (capture_end && !last_seen)) begin
                armed <= 1'b1;
            end else if (capture_start) begin
                armed <= 1'b0;
            end

            if (capture_end && !last_seen) begin
                short_frame <= 1'b1;
            end else if (control_write) begin
                short_frame <= 1'b0;
            end

            if (capture_start) begin
                last_seen <= 1'b0;
            end else if (pixel_take && window_x == last_column && window_y == last_row) begin
                last_seen <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (capture_start) begin
                        state <= CAPTURE;
                        results_valid <= 1'b0;
                    end
                end
                CAPTURE: begin
                    if (capture_end) begin
                        state <= last_seen ? FINISH : IDLE;
                        geometry_started <= 1'b0;
                    end
                end
                FINISH: begin
                    if (!geometry_started && !pipeline_busy) begin
                        geometry_started <= 1'b1;
                    end
                    if (geometry_done) begin
                        state <= STORED;
                        results_valid <= 1'b1;
                    end
                end
                default: begin
                    if (release_write) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    wire         geometry_start;

    assign geometry_start = (state == FINISH) & ~geometry_started & ~pipeline_busy;

    // ------------------------------------------------------------------------
    // Input stages
    // ------------------------------------------------------------------------

    reg          s1_valid;
    reg  [7:0]   s1_pixel;
    reg  [6:0]   s1_x;
    reg  [6:0]   s1_y;
    reg          s1_row_first;
    reg          s1_row_last;
    reg          s1_column_first;
    reg          s1_column_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_pixel <= 8'd0;
            s1_x <= 7'd0;
            s1_y <= 7'd0;
            s1_row_first <= 1'b0;
            s1_row_last <= 1'b0;
            s1_column_first <= 1'b0;
            s1_column_last <= 1'b0;
        end else begin
            s1_valid <= pixel_take;
            if (pixel_take) begin
                s1_pixel <= window_pixel;
                s1_x <= window_x;
                s1_y <= window_y;
                s1_row_first <= window_x == 7'd0;
                s1_row_last <= window_x == last_column;
                s1_column_first <= window_y == 7'd0;
                s1_column_last <= window_y == last_row;
            end
        end
    end

    reg          s2_valid;
    reg  [7:0]   s2_pixel;
    reg  [6:0]   s2_x;
    reg  [6:0]   s2_y;
    reg          s2_row_first;
    reg          s2_row_last;
    reg          s2_column_first;
    reg          s2_column_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_pixel <= 8'd0;
            s2_x <= 7'd0;
            s2_y <= 7'd0;
            s2_row_first <= 1'b0;
            s2_row_last <= 1'b0;
            s2_column_first <= 1'b0;
            s2_column_last <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            if (s1_valid) begin
                s2_pixel <= s1_pixel;
                s2_x <= s1_x;
                s2_y <= s1_y;
                s2_row_first <= s1_row_first;
                s2_row_last <= s1_row_last;
                s2_column_first <= s1_column_first;
                s2_column_last <= s1_column_last;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    tile_store_port u_tile_store_port (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .next_write       (s1_valid),
        .write_valid      (s2_valid),
        .write_x          (s2_x),
        .write_y          (s2_y),
        .write_pixel      (s2_pixel),
        .tile_request     (tile_request),
        .tile_block_x     (tile_block_x),
        .tile_block_y     (tile_block_y),
        .tile_accept      (tile_accept),
        .tile_data_valid  (tile_data_valid),
        .tile_data        (tile_data),
        .tile0_select     (tile0_select),
        .tile0_write      (tile0_write),
        .tile0_read       (tile0_read),
        .tile0_address    (tile0_address),
        .tile0_write_data (tile0_write_data),
        .tile0_write_mask (tile0_write_mask),
        .tile0_read_data  (tile0_read_data),
        .tile1_select     (tile1_select),
        .tile1_write      (tile1_write),
        .tile1_read       (tile1_read),
        .tile1_address    (tile1_address),
        .tile1_write_data (tile1_write_data),
        .tile1_write_mask (tile1_write_mask),
        .tile1_read_data  (tile1_read_data),
        .tile2_select     (tile2_select),
        .tile2_write      (tile2_write),
        .tile2_read       (tile2_read),
        .tile2_address    (tile2_address),
        .tile2_write_data (tile2_write_data),
        .tile2_write_mask (tile2_write_mask),
        .tile2_read_data  (tile2_read_data),
        .tile3_select     (tile3_select),
        .tile3_write      (tile3_write),
        .tile3_read       (tile3_read),
        .tile3_address    (tile3_address),
        .tile3_write_data (tile3_write_data),
        .tile3_write_mask (tile3_write_mask),
        .tile3_read_data  (tile3_read_data)
    );

    wire         hit_valid;
    wire [7:0]   hit_centre;
    wire [6:0]   hit_row;
    wire [8:0]   hit_total;
    wire [6:0]   hit_module;
    wire         token_valid;
    wire         token_row_first;
    wire [6:0]   token_row;
    wire [6:0]   row_edge_length;
    wire [6:0]   row_edge_line;
    wire [6:0]   row_edge_end;
    wire [5:0]   row_edge_count;
    wire [6:0]   column_edge_length;
    wire [6:0]   column_edge_line;
    wire [6:0]   column_edge_end;
    wire         runs_busy;

    finder_runs u_runs (
        .clk                (clk),
        .rst_n              (rst_n),
        .clear              (capture_start),
        .read_valid         (s1_valid),
        .read_x             (s1_x),
        .pixel_valid        (s2_valid),
        .pixel              (s2_pixel),
        .pixel_x            (s2_x),
        .pixel_y            (s2_y),
        .row_first          (s2_row_first),
        .row_last           (s2_row_last),
        .column_first       (s2_column_first),
        .column_last        (s2_column_last),
        .col_select         (col_select),
        .col_write          (col_write),
        .col_read           (col_read),
        .col_address        (col_address),
        .col_write_data     (col_write_data),
        .col_write_mask     (col_write_mask),
        .col_read_data      (col_read_data),
        .hit_valid          (hit_valid),
        .hit_centre         (hit_centre),
        .hit_row            (hit_row),
        .hit_total          (hit_total),
        .hit_module         (hit_module),
        .token_valid        (token_valid),
        .token_row_first    (token_row_first),
        .token_row          (token_row),
        .row_edge_length    (row_edge_length),
        .row_edge_line      (row_edge_line),
        .row_edge_end       (row_edge_end),
        .row_edge_count     (row_edge_count),
        .column_edge_length (column_edge_length),
        .column_edge_line   (column_edge_line),
        .column_edge_end    (column_edge_end),
        .busy               (runs_busy)
    );

    wire [5:0]   slot_valid;
    wire [35:0]  slot_count;
    wire [83:0]  slot_sum_x;
    wire [77:0]  slot_sum_y;
    wire [89:0]  slot_sum_total;
    wire         slots_busy;

    finder_slots u_slots (
        .clk             (clk),
        .rst_n           (rst_n),
        .clear           (capture_start),
        .hit_valid       (hit_valid),
        .hit_centre      (hit_centre),
        .hit_row         (hit_row),
        .hit_total       (hit_total),
        .hit_module      (hit_module),
        .token_valid     (token_valid),
        .token_row_first (token_row_first),
        .token_row       (token_row),
        .slot_valid      (slot_valid),
        .slot_count      (slot_count),
        .slot_sum_x      (slot_sum_x),
        .slot_sum_y      (slot_sum_y),
        .slot_sum_total  (slot_sum_total),
        .busy            (slots_busy)
    );

    assign pipeline_busy = s1_valid | s2_valid | runs_busy | slots_busy;

    wire [1:0]   symbology;
    wire [2:0]   pattern_count;
    wire [5:0]   module_count;
    wire [55:0]  corner_x;
    wire [55:0]  corner_y;

    finder_geometry u_geometry (
        .clk                (clk),
        .rst_n              (rst_n),
        .start              (geometry_start),
        .slot_valid         (slot_valid),
        .slot_count         (slot_count),
        .slot_sum_x         (slot_sum_x),
        .slot_sum_y         (slot_sum_y),
        .slot_sum_total     (slot_sum_total),
        .row_edge_length    (row_edge_length),
        .row_edge_line      (row_edge_line),
        .row_edge_end       (row_edge_end),
        .row_edge_count     (row_edge_count),
        .column_edge_length (column_edge_length),
        .column_edge_line   (column_edge_line),
        .column_edge_end    (column_edge_end),
        .done               (geometry_done),
        .symbology          (symbology),
        .pattern_count      (pattern_count),
        .module_count       (module_count),
        .corner_x           (corner_x),
        .corner_y           (corner_y)
    );

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

    wire [6:0]   status;

    assign status = {short_frame, results_valid, state == STORED, state == FINISH,
                     state == CAPTURE, window_armed, armed};

    function [31:0] corner_word;
        input [13:0] x;
        input [13:0] y;
        begin
            corner_word = {{2{y[13]}}, y, {2{x[13]}}, x};
        end
    endfunction

    always @(*) begin
        case (reg_address)
            STATUS:  reg_read_data = {25'd0, status};
            WINDOW:  reg_read_data = {17'd0, last_row, 1'b0, last_column};
            RESULT:  reg_read_data = {18'd0, module_count, 1'b0, pattern_count, 2'b00, symbology};
            CORNER0: reg_read_data = corner_word(corner_x[13:0], corner_y[13:0]);
            CORNER1: reg_read_data = corner_word(corner_x[27:14], corner_y[27:14]);
            CORNER2: reg_read_data = corner_word(corner_x[41:28], corner_y[41:28]);
            CORNER3: reg_read_data = corner_word(corner_x[55:42], corner_y[55:42]);
            default: reg_read_data = 32'd0;
        endcase
    end

endmodule
