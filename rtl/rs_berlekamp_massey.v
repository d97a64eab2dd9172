// ============================================================================
// rs_berlekamp_massey.v   Reformulated inversionless Berlekamp-Massey array
// ============================================================================

module rs_berlekamp_massey (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         field,
    input  wire         first_root,
    input  wire [5:0]   iterations,
    input  wire         block_end,
    input  wire [255:0] syndromes,
    input  wire         hand_over,
    output wire [135:0] locator,
    output wire [127:0] evaluator,
    output wire [5:0]   length,
    output wire [7:0]   scale,
    output wire         locator_done,
    output wire [5:0]   latency,
    output wire         done
);

    localparam CELLS      = 49;
    localparam GROUP_SIZE = 7;
    localparam GROUPS     = (CELLS + GROUP_SIZE - 1) / GROUP_SIZE;

    localparam [2:0] STATE_IDLE       = 3'd0;
    localparam [2:0] STATE_ACCUMULATE = 3'd1;
    localparam [2:0] STATE_START      = 3'd2;
    localparam [2:0] STATE_ITERATE    = 3'd3;
    localparam [2:0] STATE_DONE       = 3'd4;

    reg  [2:0]              state;
    reg  [2:0]              state_next;
    reg  [5:0]              check_count;
    reg  [5:0]              remaining;
    reg  [5:0]              latency_counter;
    reg  [6:0]              count;
    reg  [7:0]              root_power;
    reg                     field_held;
    reg  [GROUPS - 1:0]     starting;
    reg  [GROUPS - 1:0]     iterating;
    reg  [GROUPS - 1:0]     field_copy;
    reg  [GROUPS - 1:0]     count_nonnegative;
    reg  [8 * GROUPS - 1:0] discrepancy;
    reg  [8 * GROUPS - 1:0] gamma;

    wire [8 * CELLS + 7:0]  delta;
    wire [8 * CELLS - 1:0]  delta_next;
    wire [8 * CELLS - 1:0]  start_value;
    wire [8 * CELLS - 1:0]  syndrome_value;
    wire [GROUPS - 1:0]     swap;
    wire                    last_iteration;
    wire [6:0]              count_next;
    wire [7:0]              root_power_next;
    wire [6:0]              twice_length;

    genvar i;
    genvar g;

    assign last_iteration = (remaining == 6'd1);
    assign syndrome_value = {{8 * (CELLS - 32){1'b0}}, syndromes};

    // delta_49 is zero
    assign delta[8 * CELLS +: 8] = 8'd0;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    always @(*) begin
        state_next = state;
        case (state)
            STATE_IDLE: begin
                if (block_end) begin
                    state_next = STATE_ACCUMULATE;
                end
            end

            STATE_ACCUMULATE: begin
                state_next = STATE_START;
            end

            STATE_START: begin
                if (check_count == 6'd0) begin
                    state_next = STATE_DONE;
                end else begin
                    state_next = STATE_ITERATE;
                end
            end

            STATE_ITERATE: begin
                if (last_iteration) begin
                    state_next = STATE_DONE;
                end
            end

            STATE_DONE: begin
                if (hand_over) begin
                    state_next = STATE_IDLE;
                end
            end

            default: begin
                state_next = STATE_IDLE;
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            check_count <= 6'd0;
            remaining <= 6'd0;
            latency_counter <= 6'd0;
        end else begin
            state <= state_next;
            if (state == STATE_IDLE) begin
                latency_counter <= 6'd1;
            end else if ((state == STATE_ACCUMULATE) || (state == STATE_START) || (state == STATE_ITERATE)) begin
                latency_counter <= latency_counter + 6'd1;
            end
            if (state == STATE_ACCUMULATE) begin
                check_count <= iterations;
            end
            if (state == STATE_START) begin
                remaining <= check_count;
            end else if (state == STATE_ITERATE) begin
                remaining <= remaining - 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Count k and the scale h
    // ------------------------------------------------------------------------

    // -k - 1 is the complement of k
    assign count_next = swap[0] ? ~count : count + 7'd1;

    gf_multiply_power #(
        .EXPONENT (1)
    ) u_root_power (
        .a       (root_power),
        .field   (field_held),
        .product (root_power_next)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 7'd0;
            root_power <= 8'd0;
            field_held <= 1'b0;
        end else if (state == STATE_START) begin
            count <= 7'd0;
            root_power <= first_root ? 8'd2 : 8'd1;
            field_held <= field;
        end else if (state == STATE_ITERATE) begin
            count <= count_next;
            root_power <= root_power_next;
        end
    end

    // ------------------------------------------------------------------------
    // Start values
    // ------------------------------------------------------------------------

    // S_i below c, and the 1 at c + 16
    generate
        for (i = 0; i < CELLS; i = i + 1) begin : start
            localparam [6:0] INDEX = i;

            wire [7:0] syndrome_part;
            wire       one_here;

            assign syndrome_part = (INDEX < {1'b0, check_count}) ? syndrome_value[8 * i +: 8] : 8'd0;
            assign one_here = ({1'b0, check_count} + 7'd16 == INDEX);
            assign start_value[8 * i +: 8] = {syndrome_part[7:1], syndrome_part[0] | one_here};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Group registers
    // ------------------------------------------------------------------------

    // Each group of seven elements has its own copies of delta_0, gamma, the
    // field, the sign of k and the state strobes, so that no operand bit has
    // more than 56 loads, which placement buffers. The keep attribute stops
    // synthesis from merging the equal registers. delta_0 of the array is
    // the copy of group 0.
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            assign swap[g] = (discrepancy[8 * g +: 8] != 8'd0) && count_nonnegative[g];

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    starting[g] <= 1'b0;
                    iterating[g] <= 1'b0;
                end else begin
                    starting[g] <= (state_next == STATE_START);
                    iterating[g] <= (state_next == STATE_ITERATE);
                end
            end

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    discrepancy[8 * g +: 8] <= 8'd0;
                    gamma[8 * g +: 8] <= 8'd0;
                    field_copy[g] <= 1'b0;
                    count_nonnegative[g] <= 1'b0;
                end else if (starting[g]) begin
                    discrepancy[8 * g +: 8] <= start_value[7:0];
                    gamma[8 * g +: 8] <= 8'd1;
                    field_copy[g] <= field;
                    count_nonnegative[g] <= 1'b1;
                end else if (iterating[g]) begin
                    discrepancy[8 * g +: 8] <= delta_next[7:0];
                    count_nonnegative[g] <= !count_next[6];
                    if (swap[g]) begin
                        gamma[8 * g +: 8] <= discrepancy[8 * g +: 8];
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Processing elements
    // ------------------------------------------------------------------------

    // Both products are summed unreduced and reduced once
    generate
        for (i = 0; i < CELLS; i = i + 1) begin : element
            localparam G = i / GROUP_SIZE;

            reg  [7:0]  theta;
            wire [7:0]  above;
            wire [14:0] scaled;
            wire [14:0] correction;

            assign above = delta[8 * (i + 1) +: 8];

            gf_multiply_wide u_scaled (
                .a       (above),
                .b       (gamma[8 * G +: 8]),
                .product (scaled)
            );

            gf_multiply_wide u_correction (
                .a       (theta),
                .b       (discrepancy[8 * G +: 8]),
                .product (correction)
            );

            gf_reduce u_reduce (
                .wide    (scaled ^ correction),
                .field   (field_copy[G]),
                .reduced (delta_next[8 * i +: 8])
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    theta <= 8'd0;
                end else if (starting[G]) begin
                    theta <= start_value[8 * i +: 8];
                end else if (iterating[G] && swap[G]) begin
                    theta <= above;
                end
            end

            if (i == 0) begin : head
                assign delta[7:0] = discrepancy[7:0];
            end else begin : body
                reg [7:0] value;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        value <= 8'd0;
                    end else if (starting[G]) begin
                        value <= start_value[8 * i +: 8];
                    end else if (iterating[G]) begin
                        value <= delta_next[8 * i +: 8];
                    end
                end

                assign delta[8 * i +: 8] = value;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    // L = (c - k) / 2, and c - k is even
    assign twice_length = {1'b0, check_count} - count;

    assign locator = delta[8 * 16 +: 136];
    assign evaluator = delta[0 +: 128];
    assign length = twice_length[6:1];
    assign scale = root_power;
    assign locator_done = ((state == STATE_START) && (check_count == 6'd0)) || ((state == STATE_ITERATE) && last_iteration);
    assign latency = latency_counter + 6'd1;
    assign done = (state == STATE_DONE);

endmodule
