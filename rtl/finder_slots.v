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

    output wire [5:0]    slot_valid,
    output wire [35:0]   slot_count,
    output wire [83:0]   slot_sum_x,
    output wire [77:0]   slot_sum_y,
    output wire [89:0]   slot_sum_total,
    output wire          busy
);

    localparam SLOTS = 6;

    // ------------------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------------------

    reg  [5:0]   valid;
    reg  [47:0]  anchor_x;
    reg  [41:0]  anchor_y;
    reg  [41:0]  slot_modules;
    reg  [35:0]  count;
    reg  [83:0]  sum_x;
    reg  [77:0]  sum_y;
    reg  [89:0]  sum_total;

    assign slot_valid     = valid;
    assign slot_count     = count;
    assign slot_sum_x     = sum_x;
    assign slot_sum_y     = sum_y;
    assign slot_sum_total = sum_total;

    // ------------------------------------------------------------------------
    // Rank by hits
    // ------------------------------------------------------------------------

    // A slot leads when fewer than three valid slots are ahead of it, a slot
    // being ahead with more hits, or as many and a lower index.
    reg  [5:0]   leading;
    reg  [2:0]   ahead;
    integer      i;
    integer      m;

    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            ahead = 3'd0;
            for (m = 0; m < SLOTS; m = m + 1) begin
                if (m < i && valid[m] && count[6*m +: 6] >= count[6*i +: 6]) begin
                    ahead = ahead + 3'd1;
                end
                if (m > i && valid[m] && count[6*m +: 6] > count[6*i +: 6]) begin
                    ahead = ahead + 3'd1;
                end
            end
            leading[i] = valid[i] & (ahead < 3'd3);
        end
    end

    // ------------------------------------------------------------------------
    // Match stage
    // ------------------------------------------------------------------------

    wire [7:0]   hit_module_2;

    assign hit_module_2 = {hit_module, 1'b0};

    reg  [5:0]   hit_matches;
    reg  [5:0]   restarts;
    reg  [5:0]   evictions;
    reg  [5:0]   closed;
    reg  [8:0]   distance_x;
    reg  [8:0]   offset_x;
    reg  [7:0]   distance_y;
    reg  [7:0]   module_step;
    reg  [7:0]   module_gap;
    reg  [7:0]   age;
    reg  [6:0]   slot_module;
    reg  [5:0]   slot_count_k;
    integer      k;

    always @(*) begin
        for (k = 0; k < SLOTS; k = k + 1) begin
            slot_module = slot_modules[7*k +: 7];
            slot_count_k = count[6*k +: 6];

            distance_x = {1'b0, hit_centre} - {1'b0, anchor_x[8*k +: 8]};
            offset_x = distance_x[8] ? (9'd0 - distance_x) : distance_x;
            distance_y = {1'b0, hit_row} - {1'b0, anchor_y[7*k +: 7]};
            module_step = {1'b0, hit_module} - {1'b0, slot_module};
            module_gap = module_step[7] ? (8'd0 - module_step) : module_step;
            hit_matches[k] = valid[k] & (offset_x <= {2'b00, hit_module}) &
                             (distance_y[7] | ({1'b0, distance_y[6:0]} <= hit_module_2)) &
                             (module_gap <= {3'b000, slot_module[6:2]});
            restarts[k] = (slot_count_k == 6'd1) & ~distance_y[7] & (distance_y[6:0] > 7'd2);

            age = {1'b0, token_row} - {1'b0, anchor_y[7*k +: 7]};
            evictions[k] = token_valid & token_row_first & valid[k] & ~age[7] &
                           (((slot_count_k < 6'd3) & (age[6:0] > slot_module)) |
                            (({1'b0, slot_count_k} < {1'b0, slot_module[6:1]}) &
                             ({1'b0, age[6:0]} > {slot_module, 1'b0})));
            closed[k] = ~age[7] & (({1'b0, age[6:0]} > {slot_module, 1'b0}) |
                                   ({1'b0, age[6:0]} > ({2'b00, slot_count_k} + 8'd1)));
        end
    end

    // A spare candidate is a closed slot that does not lead. behind_any marks
    // a candidate that has another candidate behind it, one with fewer hits
    // or as many and a higher index.
    reg  [5:0]   behind_any;
    reg  [5:0]   spare_candidate;
    integer      b;
    integer      q;

    always @(*) begin
        spare_candidate = valid & ~leading & closed;
        for (b = 0; b < SLOTS; b = b + 1) begin
            behind_any[b] = 1'b0;
            for (q = 0; q < SLOTS; q = q + 1) begin
                if (q != b && spare_candidate[q] &&
                    (count[6*q +: 6] < count[6*b +: 6] ||
                     (count[6*q +: 6] == count[6*b +: 6] && q > b))) begin
                    behind_any[b] = 1'b1;
                end
            end
        end
    end

    function [5:0] earliest;
        input [5:0] bits;
        integer     n;
        reg         seen;
        begin
            seen = 1'b0;
            for (n = 0; n < 6; n = n + 1) begin
                earliest[n] = bits[n] & ~seen;
                seen = seen | bits[n];
            end
        end
    endfunction

    wire [5:0]   earliest_match;
    wire [5:0]   earliest_free;
    wire [5:0]   earliest_spare;
    wire [5:0]   earliest_open;

    // When no slot is free, the closed slot outside the three leading ones
    // that is ranked last, with no other such slot behind it, is replaced.
    assign earliest_match = earliest(hit_matches);
    assign earliest_free  = earliest(~valid);
    assign earliest_spare = spare_candidate & ~behind_any;
    assign earliest_open  = (valid != 6'b111111) ? earliest_free : earliest_spare;

    reg          update_valid;
    reg  [5:0]   update_match;
    reg  [5:0]   update_create;
    reg  [5:0]   update_evict;
    reg  [7:0]   update_centre;
    reg  [6:0]   update_row;
    reg  [8:0]   update_total;
    reg  [6:0]   update_module;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_match <= 6'd0;
            update_create <= 6'd0;
            update_evict <= 6'd0;
            update_centre <= 8'd0;
            update_row <= 7'd0;
            update_total <= 9'd0;
            update_module <= 7'd0;
        end else begin
            update_valid <= hit_valid | token_valid;
            update_match <= hit_valid ? (earliest_match & ~restarts) : 6'd0;
            update_create <= !hit_valid ? 6'd0 :
                             (hit_matches != 6'd0) ? (earliest_match & restarts) : earliest_open;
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

    // One adder set serves the slot that takes the hit.
    reg  [5:0]   joined_count;
    reg  [13:0]  joined_sum_x;
    reg  [12:0]  joined_sum_y;
    reg  [14:0]  joined_sum_total;
    integer      j;

    always @(*) begin
        joined_count = 6'd0;
        joined_sum_x = 14'd0;
        joined_sum_y = 13'd0;
        joined_sum_total = 15'd0;
        for (j = 0; j < SLOTS; j = j + 1) begin
            joined_count = joined_count | (count[6*j +: 6] & {6{update_match[j]}});
            joined_sum_x = joined_sum_x | (sum_x[14*j +: 14] & {14{update_match[j]}});
            joined_sum_y = joined_sum_y | (sum_y[13*j +: 13] & {13{update_match[j]}});
            joined_sum_total = joined_sum_total | (sum_total[15*j +: 15] & {15{update_match[j]}});
        end
    end

    wire         joined_full;
    wire [5:0]   next_count;
    wire [13:0]  next_sum_x;
    wire [12:0]  next_sum_y;
    wire [14:0]  next_sum_total;

    assign joined_full    = joined_count == 6'd63;
    assign next_count     = joined_count + 6'd1;
    assign next_sum_x     = joined_sum_x + {6'd0, update_centre};
    assign next_sum_y     = joined_sum_y + {6'd0, update_row};
    assign next_sum_total = joined_sum_total + {6'd0, update_total};

    integer u;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 6'd0;
            anchor_x <= 48'd0;
            anchor_y <= 42'd0;
            slot_modules <= 42'd0;
            count <= 36'd0;
            sum_x <= 84'd0;
            sum_y <= 78'd0;
            sum_total <= 90'd0;
        end else if (clear) begin
            valid <= 6'd0;
        end else begin
            for (u = 0; u < SLOTS; u = u + 1) begin
                if (update_evict[u] && !update_match[u]) begin
                    valid[u] <= 1'b0;
                end
                if (update_match[u] && !joined_full) begin
                    count[6*u +: 6] <= next_count;
                    sum_x[14*u +: 14] <= next_sum_x;
                    sum_y[13*u +: 13] <= next_sum_y;
                    sum_total[15*u +: 15] <= next_sum_total;
                end
                if (update_create[u]) begin
                    valid[u] <= 1'b1;
                    anchor_x[8*u +: 8] <= update_centre;
                    anchor_y[7*u +: 7] <= update_row;
                    slot_modules[7*u +: 7] <= update_module;
                    count[6*u +: 6] <= 6'd1;
                    sum_x[14*u +: 14] <= {6'd0, update_centre};
                    sum_y[13*u +: 13] <= {6'd0, update_row};
                    sum_total[15*u +: 15] <= {6'd0, update_total};
                end
            end
        end
    end

    assign busy = update_valid;

endmodule
