// ============================================================================
// perspective_sampler.v   Square-to-quadrilateral module sampler
// ============================================================================

module perspective_sampler #(
    parameter LANES = 2
) (
    input  wire          clk,
    input  wire          setup_clk,
    input  wire          planner_clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          reg_write,
    input  wire [7:0]    reg_address,
    input  wire [31:0]   reg_write_data,
    output reg  [31:0]   reg_read_data,

    output wire          tile_request,
    output wire [4:0]    tile_block_x,
    output wire [5:0]    tile_block_y,
    input  wire          tile_accept,
    input  wire          tile_data_valid,
    input  wire [255:0]  tile_data,
    output wire          sampler_busy,

    input  wire          grid_free,
    output reg           grid_fill_start,
    output wire          grid_write,
    output wire [8:0]    grid_write_address,
    output wire [63:0]   grid_write_data,
    output reg           grid_fill_done,
    output wire [6:0]    grid_fill_size,
    output wire          grid_fill_transpose
);

    localparam [6:0] LANE_COUNT = LANES[6:0];

    localparam IDLE    = 2'd0;
    localparam PRELOAD = 2'd1;
    localparam PREPARE = 2'd2;
    localparam RUN     = 2'd3;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg  [21:0] corner0;
    reg  [21:0] corner1;
    reg  [21:0] corner2;
    reg  [21:0] corner3;
    reg  [6:0]  size;
    reg         queued;
    reg         refused;
    reg  [7:0]  symbols_done;
    reg  [15:0] sample_cycles;
    reg  [15:0] cycle_count;
    reg         sampling_busy;

    wire        setup_busy;
    wire        setup_done;

    wire        write_corner0 = reg_write && (reg_address == 8'h00) && !setup_busy;
    wire        write_corner1 = reg_write && (reg_address == 8'h01) && !setup_busy;
    wire        write_corner2 = reg_write && (reg_address == 8'h02) && !setup_busy;
    wire        write_corner3 = reg_write && (reg_address == 8'h03) && !setup_busy;
    wire        write_size = reg_write && (reg_address == 8'h04) && !setup_busy;
    wire        write_control = reg_write && (reg_address == 8'h05);
    wire        start_written = write_control && reg_write_data[0];
    wire        setup_start = start_written && !setup_busy && !queued;
    wire        start_refused = start_written && (setup_busy || queued);
    wire        refused_clear = write_control && reg_write_data[1];

    wire [6:0]  size_written = reg_write_data[6:0];
    wire [21:0] corner_written = {reg_write_data[26:16], reg_write_data[10:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corner0 <= 22'd0;
            corner1 <= 22'd0;
            corner2 <= 22'd0;
            corner3 <= 22'd0;
            size <= 7'd21;
            refused <= 1'b0;
        end else begin
            if (write_corner0) begin
                corner0 <= corner_written;
            end
            if (write_corner1) begin
                corner1 <= corner_written;
            end
            if (write_corner2) begin
                corner2 <= corner_written;
            end
            if (write_corner3) begin
                corner3 <= corner_written;
            end
            if (write_size) begin
                size <= (size_written < 7'd8) ? 7'd8 : (size_written > 7'd64) ? 7'd64 : size_written;
            end
            if (refused_clear) begin
                refused <= 1'b0;
            end else if (start_refused) begin
                refused <= 1'b1;
            end
        end
    end

    wire [2:0]  lanes_field = LANE_COUNT[2:0];

    always @(*) begin
        case (reg_address)
            8'h00:   reg_read_data = {5'd0, corner0[21:11], 5'd0, corner0[10:0]};
            8'h01:   reg_read_data = {5'd0, corner1[21:11], 5'd0, corner1[10:0]};
            8'h02:   reg_read_data = {5'd0, corner2[21:11], 5'd0, corner2[10:0]};
            8'h03:   reg_read_data = {5'd0, corner3[21:11], 5'd0, corner3[10:0]};
            8'h04:   reg_read_data = {25'd0, size};
            8'h06:   reg_read_data = {13'd0, lanes_field, symbols_done, 4'd0, refused, sampling_busy, queued, setup_busy};
            8'h07:   reg_read_data = {16'd0, sample_cycles};
            default: reg_read_data = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Setup
    // ------------------------------------------------------------------------

    wire        setup_clock;
    wire signed [21:0] next_a;
    wire signed [21:0] next_b;
    wire signed [21:0] next_d;
    wire signed [21:0] next_e;
    wire signed [18:0] next_g;
    wire signed [18:0] next_h;
    wire signed [28:0] next_start_x;
    wire signed [28:0] next_start_y;
    wire signed [25:0] next_start_w;
    wire        next_transpose;
    wire        next_x_negative;
    wire        next_y_negative;
    wire [6:0]  next_size;

    // The setup and planner clocks are the core clock from other scan groups,
    // which keeps each group's share of the scan flops within its target.
    clock_gate u_setup_gate (
        .clk         (setup_clk),
        .enable      (setup_busy | setup_start),
        .test_enable (scan_en),
        .gated_clock (setup_clock)
    );

    sampler_setup u_setup (
        .clk         (setup_clock),
        .rst_n       (rst_n),
        .start       (setup_start),
        .x0          (corner0[10:0]),
        .y0          (corner0[21:11]),
        .x1          (corner1[10:0]),
        .y1          (corner1[21:11]),
        .x2          (corner2[10:0]),
        .y2          (corner2[21:11]),
        .x3          (corner3[10:0]),
        .y3          (corner3[21:11]),
        .size        (size),
        .busy        (setup_busy),
        .done        (setup_done),
        .step_a      (next_a),
        .step_b      (next_b),
        .step_d      (next_d),
        .step_e      (next_e),
        .step_g      (next_g),
        .step_h      (next_h),
        .start_x     (next_start_x),
        .start_y     (next_start_y),
        .start_w     (next_start_w),
        .transpose   (next_transpose),
        .x_negative  (next_x_negative),
        .y_negative  (next_y_negative),
        .symbol_size (next_size)
    );

    // ------------------------------------------------------------------------
    // Symbol sequence
    // ------------------------------------------------------------------------

    reg  [1:0]  state;
    wire        grid_last;
    wire        last_write = grid_write && grid_last;
    wire        sampling_start = (state == IDLE) && queued && grid_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            sampling_busy <= 1'b0;
            queued <= 1'b0;
            grid_fill_start <= 1'b0;
            grid_fill_done <= 1'b0;
            symbols_done <= 8'd0;
            sample_cycles <= 16'd0;
        end else begin
            grid_fill_start <= sampling_start;
            grid_fill_done <= last_write;
            if (setup_done) begin
                queued <= 1'b1;
            end else if (sampling_start) begin
                queued <= 1'b0;
            end
            case (state)
                IDLE: begin
                    if (sampling_start) begin
                        state <= PRELOAD;
                        sampling_busy <= 1'b1;
                    end
                end
                PRELOAD: begin
                    state <= PREPARE;
                end
                PREPARE: begin
                    state <= RUN;
                end
                default: begin
                    if (last_write) begin
                        state <= IDLE;
                        sampling_busy <= 1'b0;
                        symbols_done <= symbols_done + 8'd1;
                        sample_cycles <= (cycle_count == 16'hFFFF) ? cycle_count : cycle_count + 16'd1;
                    end
                end
            endcase
        end
    end

    // A symbol in setup or queued will read the window too, so the finder
    // must not rearm the capture until all of them have been sampled.
    assign sampler_busy = setup_busy | queued | sampling_busy;

    // Cycles from the first issue, which is the first cycle of RUN
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 16'd0;
        end else if (state == PRELOAD) begin
            cycle_count <= 16'd0;
        end else if (state == RUN && cycle_count != 16'hFFFF) begin
            cycle_count <= cycle_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline clock
    // ------------------------------------------------------------------------

    // The generator and the position stages run on one gated clock that
    // stops while the planner's skid register is full.
    wire        skid_valid;
    wire        pipe_clock;

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (sampling_busy & !skid_valid),
        .test_enable (scan_en),
        .gated_clock (pipe_clock)
    );

    // ------------------------------------------------------------------------
    // Active coefficients
    // ------------------------------------------------------------------------

    reg  signed [28:0] inner_x;
    reg  signed [28:0] inner_y;
    reg  signed [25:0] inner_w;
    reg  signed [28:0] outer_x;
    reg  signed [28:0] outer_y;
    reg  signed [25:0] outer_w;
    reg  signed [28:0] row_x;
    reg  signed [28:0] row_y;
    reg  signed [25:0] row_w;
    reg  [6:0]  active_size;
    reg         active_transpose;
    reg         active_x_negative;
    reg         active_y_negative;

    wire signed [28:0] wide_a = {{7{next_a[21]}}, next_a};
    wire signed [28:0] wide_b = {{7{next_b[21]}}, next_b};
    wire signed [28:0] wide_d = {{7{next_d[21]}}, next_d};
    wire signed [28:0] wide_e = {{7{next_e[21]}}, next_e};
    wire signed [25:0] wide_g = {{7{next_g[18]}}, next_g};
    wire signed [25:0] wide_h = {{7{next_h[18]}}, next_h};

    wire signed [28:0] select_inner_x = next_transpose ? wide_b : wide_a;
    wire signed [28:0] select_inner_y = next_transpose ? wide_e : wide_d;
    wire signed [25:0] select_inner_w = next_transpose ? wide_h : wide_g;
    wire signed [28:0] select_outer_x = next_transpose ? wide_a : wide_b;
    wire signed [28:0] select_outer_y = next_transpose ? wide_d : wide_e;
    wire signed [25:0] select_outer_w = next_transpose ? wide_g : wide_h;

    wire        row_advance;

    always @(posedge pipe_clock or negedge rst_n) begin
        if (!rst_n) begin
            inner_x <= 29'sd0;
            inner_y <= 29'sd0;
            inner_w <= 26'sd0;
            outer_x <= 29'sd0;
            outer_y <= 29'sd0;
            outer_w <= 26'sd0;
            row_x <= 29'sd0;
            row_y <= 29'sd0;
            row_w <= 26'sd0;
            active_size <= 7'd0;
            active_transpose <= 1'b0;
            active_x_negative <= 1'b0;
            active_y_negative <= 1'b0;
        end else if (state == PRELOAD) begin
            inner_x <= select_inner_x;
            inner_y <= select_inner_y;
            inner_w <= select_inner_w;
            outer_x <= select_outer_x;
            outer_y <= select_outer_y;
            outer_w <= select_outer_w;
            row_x <= next_start_x;
            row_y <= next_start_y;
            row_w <= next_start_w;
            active_size <= next_size;
            active_transpose <= next_transpose;
            active_x_negative <= next_x_negative;
            active_y_negative <= next_y_negative;
        end else if (state == PREPARE || row_advance) begin
            row_x <= row_x + outer_x;
            row_y <= row_y + outer_y;
            row_w <= row_w + outer_w;
        end
    end

    assign grid_fill_size = active_size;
    assign grid_fill_transpose = active_transpose;

    // Three inner steps, needed for the step of three lanes and for the
    // wrap of four
    wire signed [28:0] triple_x;
    wire signed [28:0] triple_y;
    wire signed [25:0] triple_w;

    generate
        if (LANES >= 3) begin : triple_step
            reg signed [28:0] x;
            reg signed [28:0] y;
            reg signed [25:0] w;

            always @(posedge pipe_clock or negedge rst_n) begin
                if (!rst_n) begin
                    x <= 29'sd0;
                    y <= 29'sd0;
                    w <= 26'sd0;
                end else if (state == PRELOAD) begin
                    x <= select_inner_x + (select_inner_x <<< 1);
                    y <= select_inner_y + (select_inner_y <<< 1);
                    w <= select_inner_w + (select_inner_w <<< 1);
                end
            end

            assign triple_x = x;
            assign triple_y = y;
            assign triple_w = w;
        end else begin : no_triple_step
            assign triple_x = 29'sd0;
            assign triple_y = 29'sd0;
            assign triple_w = 26'sd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Generator and position pipeline
    // ------------------------------------------------------------------------

    wire [LANES-1:0]    lane_wraps;
    wire [LANES-1:0]    position_valid;
    wire [11*LANES-1:0] position_x;
    wire [11*LANES-1:0] position_y;
    wire [6*LANES-1:0]  position_row;
    wire [6*LANES-1:0]  position_column;

    // Lane 0 holds the earliest module, so once it wraps every lane has
    // left the row and the next row start can move on.
    assign row_advance = (state == RUN) && lane_wraps[0];

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            reg signed [28:0] x;
            reg signed [28:0] y;
            reg signed [25:0] w;
            reg  [5:0]  row;
            reg  [5:0]  column;
            reg         valid;
            reg         wraps;
            reg  signed [28:0] step_x;
            reg  signed [28:0] step_y;
            reg  signed [25:0] step_w;

            localparam [6:0] LANE_INDEX = lane;

            // The wrap flag and the step of the next cycle are formed a cycle
            // early, so the coordinate adders start from registers. A lane
            // that wraps now cannot wrap in the next cycle, because N is at
            // least 8 and at least twice LANES, so the next wrap is tested
            // on the column two steps ahead without wrapping it first.
            wire [6:0]  column_sum = {1'b0, column} + LANE_COUNT;
            wire [6:0]  column_wrapped = column_sum - active_size;
            wire [6:0]  column_next = wraps ? column_wrapped : column_sum;
            wire [6:0]  column_ahead = {1'b0, column} + {LANE_COUNT[5:0], 1'b0};
            wire [2:0]  wrapped_ahead = column_ahead[2:0] - active_size[2:0];
            wire        wraps_ahead = !wraps && (column_ahead >= active_size);
            wire [6:0]  first_ahead = LANE_INDEX + LANE_COUNT;
            wire [6:0]  first_wrapped = first_ahead - active_size;
            wire        from_row = (state == RUN) && wraps;

            reg  [2:0]  multiple;
            reg  signed [28:0] next_step_x;
            reg  signed [28:0] next_step_y;
            reg  signed [25:0] next_step_w;

            always @(*) begin
                if (state == PREPARE) begin
                    multiple = (first_ahead >= active_size) ? first_wrapped[2:0] : LANE_COUNT[2:0];
                end else begin
                    multiple = wraps_ahead ? wrapped_ahead : LANE_COUNT[2:0];
                end
                case (multiple)
                    3'd1:    {next_step_x, next_step_y, next_step_w} = {inner_x, inner_y, inner_w};
                    3'd2:    {next_step_x, next_step_y, next_step_w} = {inner_x <<< 1, inner_y <<< 1, inner_w <<< 1};
                    3'd3:    {next_step_x, next_step_y, next_step_w} = {triple_x, triple_y, triple_w};
                    3'd4:    {next_step_x, next_step_y, next_step_w} = {inner_x <<< 2, inner_y <<< 2, inner_w <<< 2};
                    default: {next_step_x, next_step_y, next_step_w} = 84'd0;
                endcase
            end

            // The first step of lane 3 needs the triple of the new inner
            // step before its register is loaded.
            reg  signed [28:0] first_step_x;
            reg  signed [28:0] first_step_y;
            reg  signed [25:0] first_step_w;

            always @(*) begin
                case (LANE_INDEX[2:0])
                    3'd1:    {first_step_x, first_step_y, first_step_w} = {select_inner_x, select_inner_y, select_inner_w};
                    3'd2:    {first_step_x, first_step_y, first_step_w} = {select_inner_x <<< 1, select_inner_y <<< 1, select_inner_w <<< 1};
                    3'd3:    {first_step_x, first_step_y, first_step_w} = {select_inner_x + (select_inner_x <<< 1),
                                                                           select_inner_y + (select_inner_y <<< 1),
                                                                           select_inner_w + (select_inner_w <<< 1)};
                    default: {first_step_x, first_step_y, first_step_w} = 84'd0;
                endcase
            end

            always @(posedge pipe_clock or negedge rst_n) begin
                if (!rst_n) begin
                    x <= 29'sd0;
                    y <= 29'sd0;
                    w <= 26'sd0;
                    row <= 6'd0;
                    column <= 6'd0;
                    valid <= 1'b0;
                    wraps <= 1'b0;
                    step_x <= 29'sd0;
                    step_y <= 29'sd0;
                    step_w <= 26'sd0;
                end else if (state == PRELOAD) begin
                    x <= next_start_x;
                    y <= next_start_y;
                    w <= next_start_w;
                    valid <= 1'b0;
                    wraps <= 1'b0;
                    step_x <= first_step_x;
                    step_y <= first_step_y;
                    step_w <= first_step_w;
                end else if (state == PREPARE) begin
                    x <= x + step_x;
                    y <= y + step_y;
                    w <= w + step_w;
                    row <= 6'd0;
                    column <= LANE_INDEX[5:0];
                    valid <= 1'b1;
                    wraps <= (first_ahead >= active_size);
                    step_x <= next_step_x;
                    step_y <= next_step_y;
                    step_w <= next_step_w;
                end else if (from_row) begin
                    x <= row_x + step_x;
                    y <= row_y + step_y;
                    w <= row_w + step_w;
                    row <= row + 6'd1;
                    column <= column_next[5:0];
                    valid <= valid && (row != active_size[5:0] - 6'd1);
                    wraps <= wraps_ahead;
                    step_x <= next_step_x;
                    step_y <= next_step_y;
                    step_w <= next_step_w;
                end else begin
                    x <= x + step_x;
                    y <= y + step_y;
                    w <= w + step_w;
                    column <= column_next[5:0];
                    wraps <= wraps_ahead;
                    step_x <= next_step_x;
                    step_y <= next_step_y;
                    step_w <= next_step_w;
                end
            end

            assign lane_wraps[lane] = wraps;

            sampler_projection u_projection (
                .clk        (pipe_clock),
                .rst_n      (rst_n),
                .in_valid   (valid && (state == RUN)),
                .in_x       (x),
                .in_y       (y),
                .in_w       (w),
                .in_row     (row),
                .in_column  (column),
                .out_valid  (position_valid[lane]),
                .out_x      (position_x[11*lane +: 11]),
                .out_y      (position_y[11*lane +: 11]),
                .out_row    (position_row[6*lane +: 6]),
                .out_column (position_column[6*lane +: 6])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fetch planner
    // ------------------------------------------------------------------------

    wire                issue_target;
    wire                fetch_accepted;
    wire [LANES-1:0]    issue_valid;
    wire [LANES-1:0]    issue_lane_target;
    wire [3*LANES-1:0]  issue_offset_x;
    wire [2*LANES-1:0]  issue_offset_y;
    wire [4*LANES-1:0]  issue_fraction_x;
    wire [4*LANES-1:0]  issue_fraction_y;
    wire [6*LANES-1:0]  issue_row;
    wire [6*LANES-1:0]  issue_column;

    sampler_planner #(
        .LANES (LANES)
    ) u_planner (
        .clk               (planner_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .symbol_start      (state == PRELOAD),
        .size              (active_size),
        .x_negative        (active_x_negative),
        .y_negative        (active_y_negative),
        .position_valid    (position_valid),
        .position_x        (position_x),
        .position_y        (position_y),
        .position_row      (position_row),
        .position_column   (position_column),
        .skid_valid        (skid_valid),
        .tile_request      (tile_request),
        .tile_block_x      (tile_block_x),
        .tile_block_y      (tile_block_y),
        .tile_accept       (tile_accept),
        .issue_target      (issue_target),
        .fetch_accepted    (fetch_accepted),
        .issue_valid       (issue_valid),
        .issue_lane_target (issue_lane_target),
        .issue_offset_x    (issue_offset_x),
        .issue_offset_y    (issue_offset_y),
        .issue_fraction_x  (issue_fraction_x),
        .issue_fraction_y  (issue_fraction_y),
        .issue_row         (issue_row),
        .issue_column      (issue_column)
    );

    // ------------------------------------------------------------------------
    // Region registers
    // ------------------------------------------------------------------------

    reg         load_pending1;
    reg         load_target1;
    reg         load_pending2;
    reg         load_target2;
    reg         load_pending3;
    reg         load_target3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pending1 <= 1'b0;
            load_target1 <= 1'b0;
            load_pending2 <= 1'b0;
            load_target2 <= 1'b0;
            load_pending3 <= 1'b0;
            load_target3 <= 1'b0;
        end else begin
            load_pending1 <= fetch_accepted;
            load_target1 <= issue_target;
            load_pending2 <= load_pending1;
            load_target2 <= load_target1;
            load_pending3 <= load_pending2;
            load_target3 <= load_target2;
        end
    end

    wire        region_clock0;
    wire        region_clock1;
    reg  [255:0] region0;
    reg  [255:0] region1;

    clock_gate u_region_gate0 (
        .clk         (clk),
        .enable      (load_pending3 & tile_data_valid & !load_target3),
        .test_enable (scan_en),
        .gated_clock (region_clock0)
    );

    clock_gate u_region_gate1 (
        .clk         (clk),
        .enable      (load_pending3 & tile_data_valid & load_target3),
        .test_enable (scan_en),
        .gated_clock (region_clock1)
    );

    always @(posedge region_clock0 or negedge rst_n) begin
        if (!rst_n) begin
            region0 <= 256'd0;
        end else begin
            region0 <= tile_data;
        end
    end

    always @(posedge region_clock1 or negedge rst_n) begin
        if (!rst_n) begin
            region1 <= 256'd0;
        end else begin
            region1 <= tile_data;
        end
    end

    // ------------------------------------------------------------------------
    // Interpolators
    // ------------------------------------------------------------------------

    wire [8*LANES-1:0] sample;
    wire [6*LANES-1:0] sample_row;
    wire [6*LANES-1:0] sample_column;
    wire [LANES-1:0]   sample_first;
    wire [LANES-1:0]   sample_complete;
    wire [8*LANES-1:0] sample_byte;
    reg  [5:0]         last_column;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_column <= 6'd0;
        end else begin
            last_column <= active_size[5:0] - 6'd1;
        end
    end

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : interpolators
            sampler_interpolator u_interpolator (
                .clk           (clk),
                .rst_n         (rst_n),
                .in_valid      (issue_valid[lane]),
                .in_target     (issue_lane_target[lane]),
                .in_offset_x   (issue_offset_x[3*lane +: 3]),
                .in_offset_y   (issue_offset_y[2*lane +: 2]),
                .in_fraction_x (issue_fraction_x[4*lane +: 4]),
                .in_fraction_y (issue_fraction_y[4*lane +: 4]),
                .in_row        (issue_row[6*lane +: 6]),
                .in_column     (issue_column[6*lane +: 6]),
                .region0       (region0),
                .region1       (region1),
                .last_column   (last_column),
                .out_sample    (sample[8*lane +: 8]),
                .out_row       (sample_row[6*lane +: 6]),
                .out_column    (sample_column[6*lane +: 6]),
                .out_first     (sample_first[lane]),
                .out_complete  (sample_complete[lane]),
                .out_byte      (sample_byte[8*lane +: 8])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Grid writes
    // ------------------------------------------------------------------------

    sampler_gather #(
        .LANES (LANES)
    ) u_gather (
        .clk                (clk),
        .rst_n              (rst_n),
        .size               (active_size),
        .sample             (sample),
        .sample_row         (sample_row),
        .sample_column      (sample_column),
        .sample_first       (sample_first),
        .sample_complete    (sample_complete),
        .sample_byte        (sample_byte),
        .grid_write         (grid_write),
        .grid_write_address (grid_write_address),
        .grid_write_data    (grid_write_data),
        .grid_last          (grid_last)
    );

endmodule
