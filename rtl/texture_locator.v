// ============================================================================
// texture_locator.v   Texture locator frame control and registers
// ============================================================================

module texture_locator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    input  wire [31:0] reg_write_data,
    output reg  [31:0] reg_read_data,

    input  wire        locator_window_valid,
    input  wire [89:0] locator_window,
    input  wire [10:0] locator_x,
    input  wire [9:0]  locator_y,
    input  wire        locator_line_end,
    input  wire        locator_frame_start,
    input  wire        locator_frame_end,
    input  wire        locator_frame_early,

    output wire        hist_select,
    output wire        hist_write,
    output wire        hist_read,
    output wire [7:0]  hist_address,
    output wire [63:0] hist_write_data,
    output wire [63:0] hist_write_mask,
    input  wire [63:0] hist_read_data
);

    localparam [1:0] IDLE      = 2'd0;
    localparam [1:0] RUNNING   = 2'd1;
    localparam [1:0] FINISHING = 2'd2;
    localparam [1:0] DONE      = 2'd3;

    reg  [1:0]  state;
    reg         early;
    reg  [12:0] magnitude_low;
    reg  [12:0] magnitude_high;
    reg  [7:0]  score_min;
    reg  [15:0] skipped_frames;

    wire        sample_valid;
    wire [2:0]  sample_bin;
    wire [1:0]  sample_weight;
    wire [10:0] sample_x;
    wire [9:0]  sample_y;
    wire        sample_line_end;
    wire        sample_frame_start;
    wire        sample_frame_end;
    wire        sample_frame_early;
    wire        histogram_busy;
    wire        table_busy;
    wire        candidate_valid;
    wire [7:0]  candidate_x;
    wire [6:0]  candidate_y;
    wire [7:0]  candidate_score;
    wire [4:0]  region_count;
    wire        table_full;
    wire [15:0] candidates;
    wire [31:0] read_box;
    wire [15:0] read_score;

    // ------------------------------------------------------------------------
    // Gradient pipeline
    // ------------------------------------------------------------------------

    locator_gradient u_gradient (
        .clk                (clk),
        .rst_n              (rst_n),
        .magnitude_low      (magnitude_low),
        .magnitude_high     (magnitude_high),
        .window_valid       (locator_window_valid),
        .window             (locator_window),
        .window_x           (locator_x),
        .window_y           (locator_y),
        .line_end           (locator_line_end),
        .frame_start        (locator_frame_start),
        .frame_end          (locator_frame_end),
        .frame_early        (locator_frame_early),
        .sample_valid       (sample_valid),
        .sample_bin         (sample_bin),
        .sample_weight      (sample_weight),
        .sample_x           (sample_x),
        .sample_y           (sample_y),
        .sample_line_end    (sample_line_end),
        .sample_frame_start (sample_frame_start),
        .sample_frame_end   (sample_frame_end),
        .sample_frame_early (sample_frame_early)
    );

    // ------------------------------------------------------------------------
    // Frame control
    // ------------------------------------------------------------------------

    wire running     = state == RUNNING;
    wire frame_clear = sample_frame_start & (state == IDLE);
    wire frame_skip  = sample_frame_start & (state != IDLE);
    wire frame_close = sample_frame_end & running;
    wire clear_done  = reg_write & (reg_address == 8'h00) & reg_write_data[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            early <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (frame_clear) begin
                        state <= RUNNING;
                        early <= 1'b0;
                    end
                end
                RUNNING: begin
                    if (frame_close) begin
                        state <= FINISHING;
                        early <= sample_frame_early;
                    end
                end
                FINISHING: begin
                    if (~histogram_busy & ~table_busy) begin
                        state <= DONE;
                    end
                end
                default: begin
                    if (clear_done) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    locator_histogram u_histogram (
        .clk             (clk),
        .rst_n           (rst_n),
        .score_min       (score_min),
        .frame_clear     (frame_clear),
        .sample_valid    (sample_valid & running),
        .sample_bin      (sample_bin),
        .sample_weight   (sample_weight),
        .sample_x        (sample_x),
        .sample_y        (sample_y),
        .line_end        (sample_line_end & running),
        .line_y          (sample_y),
        .frame_end       (frame_close),
        .busy            (histogram_busy),
        .hist_select     (hist_select),
        .hist_write      (hist_write),
        .hist_read       (hist_read),
        .hist_address    (hist_address),
        .hist_write_data (hist_write_data),
        .hist_write_mask (hist_write_mask),
        .hist_read_data  (hist_read_data),
        .candidate_valid (candidate_valid),
        .candidate_x     (candidate_x),
        .candidate_y     (candidate_y),
        .candidate_score (candidate_score)
    );

    locator_region_table u_regions (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .clear           (frame_clear),
        .candidate_valid (candidate_valid),
        .candidate_x     (candidate_x),
        .candidate_y     (candidate_y),
        .candidate_score (candidate_score),
        .busy            (table_busy),
        .count           (region_count),
        .full            (table_full),
        .candidates      (candidates),
        .read_index      (reg_address[3:0]),
        .read_box        (read_box),
        .read_score      (read_score)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_low  <= 13'h0C8;
            magnitude_high <= 13'h320;
            score_min      <= 8'h18;
            skipped_frames <= 16'd0;
        end else begin
            if (reg_write & (reg_address == 8'h01)) begin
                magnitude_low <= reg_write_data[12:0];
            end
            if (reg_write & (reg_address == 8'h02)) begin
                magnitude_high <= reg_write_data[12:0];
            end
            if (reg_write & (reg_address == 8'h03)) begin
                score_min <= reg_write_data[7:0];
            end

            if (reg_write & (reg_address == 8'h05)) begin
                skipped_frames <= 16'd0;
            end else if (frame_skip & (skipped_frames != 16'hFFFF)) begin
                skipped_frames <= skipped_frames + 16'd1;
            end
        end
    end

    wire [8:0] status = {region_count, table_full, (state == RUNNING) | (state == FINISHING), early, state == DONE};

    always @(*) begin
        case (reg_address[7:4])
            4'h0: begin
                case (reg_address[3:0])
                    4'h0:    reg_read_data = {23'd0, status};
                    4'h1:    reg_read_data = {19'd0, magnitude_low};
                    4'h2:    reg_read_data = {19'd0, magnitude_high};
                    4'h3:    reg_read_data = {24'd0, score_min};
                    4'h4:    reg_read_data = {16'd0, candidates};
                    4'h5:    reg_read_data = {16'd0, skipped_frames};
                    default: reg_read_data = 32'd0;
                endcase
            end
            4'h1:    reg_read_data = read_box;
            4'h2:    reg_read_data = {16'd0, read_score};
            default: reg_read_data = 32'd0;
        endcase
    end

endmodule
