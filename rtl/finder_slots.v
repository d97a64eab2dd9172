// ============================================================================
// finder_slots.v   Clustering of confirmed QR pattern centres
// ============================================================================

module finder_slots (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          clear,

    input  wire          hit_valid,
    input  wire [7:0]    hit_centre,
    input  wire [6:0]    hit_row,
    input  wire [8:0]    hit_total,
    input  wire [6:0]    hit_module,
    input  wire          token_valid,
    input  wire          token_row_first,
    input  wire [6:0]    token_row,

    output wire [3:0]    slot_valid,
    output wire [23:0]   slot_count,
    output wire [55:0]   slot_sum_x,
    output wire [51:0]   slot_sum_y,
    output wire [59:0]   slot_sum_total,
    output wire          busy
);

    // ------------------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------------------

    reg  [3:0]   valid;
    reg  [31:0]  anchor_x;
    reg  [27:0]  anchor_y;
    reg  [27:0]  slot_modules;
    reg  [23:0]  count;
    reg  [55:0]  sum_x;
    reg  [51:0]  sum_y;
    reg  [59:0]  sum_total;

    assign slot_valid     = valid;
    assign slot_count     = count;
    assign slot_sum_x     = sum_x;
    assign slot_sum_y     = sum_y;
    assign slot_sum_total = sum_total;

    // ------------------------------------------------------------------------
    // Match stage
    // ------------------------------------------------------------------------

    wire [7:0]   hit_module_2;

    assign hit_module_2 = {hit_module, 1'b0};

    reg  [3:0]   hit_matches;
    reg  [3:0]   evictions;
    reg  [8:0]   distance_x;
    reg  [8:0]   offset_x;
    reg  [7:0]   distance_y;
    reg  [7:0]   age;
    reg  [6:0]   slot_module;
    reg  [5:0]   slot_count_k;
    integer      k;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            distance_x = {1'b0, hit_centre} - {1'b0, anchor_x[8*k +: 8]};
            offset_x = distance_x[8] ? (9'd0 - distance_x) : distance_x;
            distance_y = {1'b0, hit_row} - {1'b0, anchor_y[7*k +: 7]};
            hit_matches[k] = valid[k] & (offset_x <= {2'b00, hit_module}) &
                         (distance_y[7] | ({1'b0, distance_y[6:0]} <= hit_module_2));

            slot_module = slot_modules[7*k +: 7];
            slot_count_k = count[6*k +: 6];
            age = {1'b0, token_row} - {1'b0, anchor_y[7*k +: 7]};
            evictions[k] = token_valid & token_row_first & valid[k] & ~age[7] &
                           (((slot_count_k < 6'd3) & (age[6:0] > slot_module)) |
                            (({1'b0, slot_count_k} < {1'b0, slot_module[6:1]}) &
                             ({1'b0, age[6:0]} > {slot_module, 1'b0})));
        end
    end

    wire [3:0]   earliest_match;
    wire [3:0]   earliest_free;

    assign earliest_match[0] = hit_matches[0];
    assign earliest_match[1] = hit_matches[1] & ~hit_matches[0];
    assign earliest_match[2] = hit_matches[2] & ~|hit_matches[1:0];
    assign earliest_match[3] = hit_matches[3] & ~|hit_matches[2:0];

    assign earliest_free[0] = ~valid[0];
    assign earliest_free[1] = ~valid[1] & valid[0];
    assign earliest_free[2] = ~valid[2] & &valid[1:0];
    assign earliest_free[3] = ~valid[3] & &valid[2:0];

    reg          update_valid;
    reg  [3:0]   update_match;
    reg  [3:0]   update_create;
    reg  [3:0]   update_evict;
    reg  [7:0]   update_centre;
    reg  [6:0]   update_row;
    reg  [8:0]   update_total;
    reg  [6:0]   update_module;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_match <= 4'd0;
            update_create <= 4'd0;
            update_evict <= 4'd0;
            update_centre <= 8'd0;
            update_row <= 7'd0;
            update_total <= 9'd0;
            update_module <= 7'd0;
        end else begin
            update_valid <= hit_valid | token_valid;
            update_match <= hit_valid ? earliest_match : 4'd0;
            update_create <= (hit_valid && hit_matches == 4'd0) ? earliest_free : 4'd0;
            update_evict <= evictions;
            if (hit_valid) begin
                update_centre <= hit_centre;
                update_row <= hit_row;
                update_total <= hit_total;
                update_module <= hit_module;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Update stage
    // ------------------------------------------------------------------------

    integer j;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 4'd0;
            anchor_x <= 32'd0;
            anchor_y <= 28'd0;
            slot_modules <= 28'd0;
            count <= 24'd0;
            sum_x <= 56'd0;
            sum_y <= 52'd0;
            sum_total <= 60'd0;
        end else if (clear) begin
            valid <= 4'd0;
        end else begin
            for (j = 0; j < 4; j = j + 1) begin
                if (update_evict[j] && !update_match[j]) begin
                    valid[j] <= 1'b0;
                end
                if (update_match[j] && count[6*j +: 6] != 6'd63) begin
                    count[6*j +: 6] <= count[6*j +: 6] + 6'd1;
                    sum_x[14*j +: 14] <= sum_x[14*j +: 14] + {6'd0, update_centre};
                    sum_y[13*j +: 13] <= sum_y[13*j +: 13] + {6'd0, update_row};
                    sum_total[15*j +: 15] <= sum_total[15*j +: 15] + {6'd0, update_total};
                end
                if (update_create[j]) begin
                    valid[j] <= 1'b1;
                    anchor_x[8*j +: 8] <= update_centre;
                    anchor_y[7*j +: 7] <= update_row;
                    slot_modules[7*j +: 7] <= update_module;
                    count[6*j +: 6] <= 6'd1;
                    sum_x[14*j +: 14] <= {6'd0, update_centre};
                    sum_y[13*j +: 13] <= {6'd0, update_row};
                    sum_total[15*j +: 15] <= {6'd0, update_total};
                end
            end
        end
    end

    assign busy = update_valid;

endmodule
