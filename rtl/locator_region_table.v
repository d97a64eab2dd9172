// ============================================================================
// locator_region_table.v   Sixteen candidate regions with cell merging
// ============================================================================

module locator_region_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        clear,
    input  wire        candidate_valid,
    input  wire [7:0]  candidate_x,
    input  wire [6:0]  candidate_y,
    input  wire [7:0]  candidate_score,

    output reg  [4:0]  count,
    output reg         full,
    output reg  [15:0] candidates,

    input  wire [3:0]  read_index,
    output wire [31:0] read_box,
    output wire [15:0] read_score
);

    wire [15:0]  valid;
    wire [15:0]  touch;
    wire [15:0]  first_touch;
    wire [15:0]  opened;
    wire [511:0] boxes;
    wire [255:0] scores;
    wire [8:0]   candidate_x_next = {1'b0, candidate_x} + 9'd1;
    wire [6:0]   candidate_y_prior = candidate_y - 7'd1;

    // Lowest touching region takes the cell
    assign first_touch = touch & ~(touch - 16'd1);

    genvar index;

    generate
        for (index = 0; index < 16; index = index + 1) begin : regions
            reg  [7:0]  x0;
            reg  [7:0]  x1;
            reg  [6:0]  y0;
            reg  [6:0]  y1;
            reg  [15:0] score;
            wire        region_clock;
            wire [16:0] score_sum = {1'b0, score} + {9'd0, candidate_score};

            assign valid[index] = count > index;

            // Cells come in raster order, so y0 <= y1 <= candidate_y always holds
            assign touch[index] = valid[index]
                                & ({1'b0, x0} <= candidate_x_next)
                                & ({1'b0, candidate_x} <= {1'b0, x1} + 9'd1)
                                & ((y1 == candidate_y) | (y1 == candidate_y_prior));

            assign opened[index] = (touch == 16'd0) & (count == index);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (candidate_valid & (first_touch[index] | opened[index])),
                .test_enable (scan_en),
                .gated_clock (region_clock)
            );

            always @(posedge region_clock or negedge rst_n) begin
                if (!rst_n) begin
                    x0    <= 8'd0;
                    x1    <= 8'd0;
                    y0    <= 7'd0;
                    y1    <= 7'd0;
                    score <= 16'd0;
                end else if (first_touch[index]) begin
                    if (candidate_x < x0) begin
                        x0 <= candidate_x;
                    end
                    if (candidate_x > x1) begin
                        x1 <= candidate_x;
                    end
                    y1    <= candidate_y;
                    score <= score_sum[16] ? 16'hFFFF : score_sum[15:0];
                end else begin
                    x0    <= candidate_x;
                    x1    <= candidate_x;
                    y0    <= candidate_y;
                    y1    <= candidate_y;
                    score <= {8'd0, candidate_score};
                end
            end

            assign boxes[32*index +: 32] = valid[index] ? {2'b10, y1, y0, x1, x0} : 32'd0;
            assign scores[16*index +: 16] = valid[index] ? score : 16'd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Count, full flag and candidate counter
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count      <= 5'd0;
            full       <= 1'b0;
            candidates <= 16'd0;
        end else if (clear) begin
            count      <= 5'd0;
            full       <= 1'b0;
            candidates <= 16'd0;
        end else if (candidate_valid) begin
            if (candidates != 16'hFFFF) begin
                candidates <= candidates + 16'd1;
            end
            if (touch == 16'd0) begin
                if (count == 5'd16) begin
                    full <= 1'b1;
                end else begin
                    count <= count + 5'd1;
                end
            end
        end
    end

    assign read_box   = boxes[32*read_index +: 32];
    assign read_score = scores[16*read_index +: 16];

endmodule
