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
    output wire        busy,

    output reg  [4:0]  count,
    output reg         full,
    output reg  [15:0] candidates,

    input  wire [3:0]  read_index,
    output wire [31:0] read_box,
    output wire [15:0] read_score
);

    wire [15:0]  valid;
    wire [15:0]  touch;
    wire [511:0] boxes;
    wire [255:0] scores;
    wire [8:0]   candidate_x_next  = {1'b0, candidate_x} + 9'd1;
    wire [6:0]   candidate_y_prior = candidate_y - 7'd1;

    reg          update;
    reg          merge;
    reg  [15:0]  target;
    reg  [7:0]   cell_x;
    reg  [6:0]   cell_y;
    reg  [7:0]   cell_score;

    // ------------------------------------------------------------------------
    // Stage 1: find the lowest region the cell touches
    // ------------------------------------------------------------------------

    wire [15:0]  lowest = touch & ~(touch - 16'd1);
    wire [15:0]  free   = 16'd1 << count[3:0];

    wire touched = touch != 16'd0;
    wire opens   = ~touched & (count != 5'd16);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update     <= 1'b0;
            merge      <= 1'b0;
            target     <= 16'd0;
            cell_x     <= 8'd0;
            cell_y     <= 7'd0;
            cell_score <= 8'd0;
        end else begin
            update     <= candidate_valid & ~clear & (touched | opens);
            merge      <= touched;
            target     <= touched ? lowest : free;
            cell_x     <= candidate_x;
            cell_y     <= candidate_y;
            cell_score <= candidate_score;
        end
    end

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
            if (opens) begin
                count <= count + 5'd1;
            end else if (~touched) begin
                full <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: one shared update, written into the target region
    // ------------------------------------------------------------------------

    // One-hot select, to keep the select fanout low
    wire [38:0] selected [0:16];

    assign selected[0] = 39'd0;

    genvar region;

    generate
        for (region = 0; region < 16; region = region + 1) begin : select
            assign selected[region+1] = selected[region]
                                      | ({scores[16*region +: 16], boxes[32*region +: 23]} & {39{target[region]}});
        end
    endgenerate

    wire [22:0] target_box   = selected[16][22:0];
    wire [15:0] target_score = selected[16][38:23];
    wire [7:0]  target_x0 = target_box[7:0];
    wire [7:0]  target_x1 = target_box[15:8];
    wire [6:0]  target_y0 = target_box[22:16];
    wire [16:0] score_sum = {1'b0, target_score} + {9'd0, cell_score};

    wire [7:0]  new_x0    = (merge & (target_x0 < cell_x)) ? target_x0 : cell_x;
    wire [7:0]  new_x1    = (merge & (target_x1 > cell_x)) ? target_x1 : cell_x;
    wire [6:0]  new_y0    = merge ? target_y0 : cell_y;
    wire [15:0] new_score = ~merge ? {8'd0, cell_score}
                          : score_sum[16] ? 16'hFFFF
                          : score_sum[15:0];

    assign busy = update;

    // ------------------------------------------------------------------------
    // Regions
    // ------------------------------------------------------------------------

    genvar index;

    generate
        for (index = 0; index < 16; index = index + 1) begin : regions
            reg  [7:0]  x0;
            reg  [7:0]  x1;
            reg  [6:0]  y0;
            reg  [6:0]  y1;
            reg  [15:0] score;
            wire        region_clock;

            assign valid[index] = count > index;

            // Cells come in raster order, so y0 <= y1 <= candidate_y always holds
            assign touch[index] = valid[index]
                                & ({1'b0, x0} <= candidate_x_next)
                                & ({1'b0, candidate_x} <= {1'b0, x1} + 9'd1)
                                & ((y1 == candidate_y) | (y1 == candidate_y_prior));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (update & target[index]),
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
                end else begin
                    x0    <= new_x0;
                    x1    <= new_x1;
                    y0    <= new_y0;
                    y1    <= cell_y;
                    score <= new_score;
                end
            end

            assign boxes[32*index +: 32]  = {2'b10, y1, y0, x1, x0};
            assign scores[16*index +: 16] = score;
        end
    endgenerate

    assign read_box   = valid[read_index] ? boxes[32*read_index +: 32] : 32'd0;
    assign read_score = valid[read_index] ? scores[16*read_index +: 16] : 16'd0;

endmodule
