// ============================================================================
// rs_berlekamp_massey.v   Inversionless Berlekamp-Massey locator and evaluator
// ============================================================================

module rs_berlekamp_massey (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         field,
    input  wire         first_root,
    input  wire [5:0]   iterations,
    input  wire         block_end,
    input  wire [7:0]   syndrome_head,
    input  wire         hand_over,
    output wire         syndrome_shift,
    output wire [135:0] locator,
    output wire [127:0] evaluator,
    output wire [5:0]   length,
    output wire [7:0]   scale,
    output wire         locator_done,
    output wire [5:0]   latency,
    output wire         done
);

    localparam CELLS  = 17;
    localparam GROUPS = 6;

    localparam [2:0] STATE_IDLE       = 3'd0;
    localparam [2:0] STATE_ACCUMULATE = 3'd1;
    localparam [2:0] STATE_START      = 3'd2;
    localparam [2:0] STATE_ITERATE    = 3'd3;
    localparam [2:0] STATE_EVALUATE   = 3'd4;
    localparam [2:0] STATE_DONE       = 3'd5;

    reg  [2:0]              state;
    reg  [2:0]              state_next;
    reg  [GROUPS - 1:0]     starting;
    reg  [GROUPS - 1:0]     iterating;
    reg  [GROUPS - 1:0]     evaluating;
    reg  [5:0]              iteration;
    reg  [5:0]              iteration_count;
    reg  [3:0]              evaluation;
    reg  [5:0]              latency_counter;
    reg  [8 * CELLS - 1:0]  lambda;
    reg  [8 * CELLS - 9:0]  auxiliary;
    reg  [8 * CELLS - 1:0]  window;
    reg  [7:0]              delta;
    reg  [8 * GROUPS - 1:0] delta_copy;
    reg  [8 * GROUPS - 1:0] gamma;
    reg  [GROUPS:0]         field_copy;
    reg  [5:0]              locator_length;
    reg  [7:0]              root_power;

    wire [8 * CELLS - 1:0]  lambda_next;
    wire [8 * CELLS - 1:0]  window_next;
    wire [15 * CELLS - 1:0] product;
    wire [14:0]             delta_wide;
    wire [7:0]              delta_next;
    wire [GROUPS - 1:0]     length_change;
    wire [7:0]              root_power_next;
    wire                    last_iteration;
    wire                    length_allowed;
    wire [7:0]              window_input;
    wire [7:0]              start_delta;

    genvar i;
    genvar j;
    genvar g;

    assign last_iteration = (iteration == iteration_count - 6'd1);
    assign length_allowed = ({1'b0, locator_length, 1'b0} <= {2'b00, iteration});
    assign window_input = (iteration + 6'd1 < iteration_count) ? syndrome_head : 8'd0;
    assign window_next = {window[8 * CELLS - 9:0], window_input};
    assign start_delta = (iterations != 6'd0) ? syndrome_head : 8'd0;

    // ------------------------------------------------------------------------
    // Locator update
    // ------------------------------------------------------------------------

    // Both products of a cell are summed unreduced and reduced once.
    generate
        for (j = 0; j < CELLS; j = j + 1) begin : update
            wire [14:0] kept;
            wire [14:0] sum;

            gf_multiply_wide u_keep (
                .a       (lambda[8 * j +: 8]),
                .b       (gamma[8 * (j / 3) +: 8]),
                .product (kept)
            );

            if (j == 0) begin : lowest
                assign sum = kept;
            end else begin : shifted
                wire [14:0] correction;

                gf_multiply_wide u_correct (
                    .a       (auxiliary[8 * (j - 1) +: 8]),
                    .b       (delta_copy[8 * (j / 3) +: 8]),
                    .product (correction)
                );

                assign sum = kept ^ correction;
            end

            gf_reduce u_reduce (
                .wide    (sum),
                .field   (field_copy[j / 3]),
                .reduced (lambda_next[8 * j +: 8])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Next discrepancy
    // ------------------------------------------------------------------------

    // The discrepancy of the next iteration is formed from the updated
    // locator and the shifted window in the same cycle, so that delta and
    // the selects it drives come straight from registers.
    generate
        for (j = 0; j < CELLS; j = j + 1) begin : term
            gf_multiply_wide u_term (
                .a       (lambda_next[8 * j +: 8]),
                .b       (window_next[8 * j +: 8]),
                .product (product[15 * j +: 15])
            );
        end

        for (i = 0; i < 15; i = i + 1) begin : sum_bit
            wire [CELLS - 1:0] bits;

            for (j = 0; j < CELLS; j = j + 1) begin : term
                assign bits[j] = product[15 * j + i];
            end

            assign delta_wide[i] = ^bits;
        end
    endgenerate

    gf_reduce u_delta (
        .wide    (delta_wide),
        .field   (field_copy[GROUPS]),
        .reduced (delta_next)
    );

    gf_multiply u_root_power (
        .a       (root_power),
        .b       (8'h02),
        .field   (field_copy[GROUPS]),
        .product (root_power_next)
    );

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
                if (iterations == 6'd0) begin
                    state_next = STATE_EVALUATE;
                end else begin
                    state_next = STATE_ITERATE;
                end
            end

            STATE_ITERATE: begin
                if (last_iteration) begin
                    state_next = STATE_EVALUATE;
                end
            end

            STATE_EVALUATE: begin
                if (evaluation == 4'd15) begin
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
            iteration <= 6'd0;
            iteration_count <= 6'd0;
            evaluation <= 4'd0;
            latency_counter <= 6'd0;
        end else begin
            state <= state_next;
            if (state == STATE_IDLE) begin
                latency_counter <= 6'd1;
            end else if ((state == STATE_ACCUMULATE) || (state == STATE_START) || (state == STATE_ITERATE)) begin
                latency_counter <= latency_counter + 6'd1;
            end
            if (state == STATE_START) begin
                iteration <= 6'd0;
                iteration_count <= iterations;
                evaluation <= 4'd0;
            end else if (state == STATE_ITERATE) begin
                iteration <= iteration + 6'd1;
            end else if (state == STATE_EVALUATE) begin
                evaluation <= evaluation + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delta <= 8'd0;
            locator_length <= 6'd0;
            root_power <= 8'd0;
            field_copy[GROUPS] <= 1'b0;
        end else if (state == STATE_START) begin
            delta <= start_delta;
            locator_length <= 6'd0;
            root_power <= first_root ? 8'd2 : 8'd1;
            field_copy[GROUPS] <= field;
        end else if (state == STATE_ITERATE) begin
            delta <= delta_next;
            root_power <= root_power_next;
            if (length_change[0]) begin
                locator_length <= iteration + 6'd1 - locator_length;
            end
        end else if (state == STATE_EVALUATE) begin
            delta <= delta_next;
        end
    end

    // Every group of three cells has its own copies of gamma, delta, the
    // field and the decoded state, so that no operand or select net carries
    // more than about 72 loads. The keep attribute stops synthesis from
    // merging the equal registers. After the last iteration gamma is 1 and
    // the delta copies are 0, so the locator holds and delta_next gives the
    // evaluator terms.
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : copy
            localparam FIRST = 3 * g;
            localparam LAST  = (3 * g + 2 < CELLS - 1) ? 3 * g + 2 : CELLS - 1;

            assign length_change[g] = (delta_copy[8 * g +: 8] != 8'd0) && length_allowed;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    starting[g] <= 1'b0;
                    iterating[g] <= 1'b0;
                    evaluating[g] <= 1'b0;
                end else begin
                    starting[g] <= (state_next == STATE_START);
                    iterating[g] <= (state_next == STATE_ITERATE);
                    evaluating[g] <= (state_next == STATE_EVALUATE);
                end
            end

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    gamma[8 * g +: 8] <= 8'd0;
                    delta_copy[8 * g +: 8] <= 8'd0;
                    field_copy[g] <= 1'b0;
                end else if (starting[g]) begin
                    gamma[8 * g +: 8] <= 8'd1;
                    delta_copy[8 * g +: 8] <= start_delta;
                    field_copy[g] <= field;
                end else if (iterating[g]) begin
                    if (last_iteration) begin
                        gamma[8 * g +: 8] <= 8'd1;
                        delta_copy[8 * g +: 8] <= 8'd0;
                    end else begin
                        delta_copy[8 * g +: 8] <= delta_next;
                        if (length_change[g]) begin
                            gamma[8 * g +: 8] <= delta_copy[8 * g +: 8];
                        end
                    end
                end
            end

            for (j = FIRST; j <= LAST; j = j + 1) begin : locator_cell
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        lambda[8 * j +: 8] <= 8'd0;
                        window[8 * j +: 8] <= 8'd0;
                    end else if (starting[g]) begin
                        lambda[8 * j +: 8] <= (j == 0) ? 8'd1 : 8'd0;
                        window[8 * j +: 8] <= (j == 0) ? start_delta : 8'd0;
                    end else if (iterating[g]) begin
                        lambda[8 * j +: 8] <= lambda_next[8 * j +: 8];
                        window[8 * j +: 8] <= window_next[8 * j +: 8];
                    end else if (evaluating[g]) begin
                        window[8 * j +: 8] <= window_next[8 * j +: 8];
                    end
                end

                // Auxiliary cell j - 1 goes with locator cell j
                if (j > 0) begin : shifted
                    always @(posedge clk or negedge rst_n) begin
                        if (!rst_n) begin
                            auxiliary[8 * (j - 1) +: 8] <= 8'd0;
                        end else if (starting[g]) begin
                            auxiliary[8 * (j - 1) +: 8] <= (j == 1) ? 8'd1 : 8'd0;
                        end else if (iterating[g]) begin
                            if (length_change[g]) begin
                                auxiliary[8 * (j - 1) +: 8] <= lambda[8 * (j - 1) +: 8];
                            end else if (j == 1) begin
                                auxiliary[7:0] <= 8'd0;
                            end else begin
                                auxiliary[8 * (j - 1) +: 8] <= auxiliary[8 * (j - 2) +: 8];
                            end
                        end else if (evaluating[g]) begin
                            if (j == 1) begin
                                auxiliary[7:0] <= delta;
                            end else begin
                                auxiliary[8 * (j - 1) +: 8] <= auxiliary[8 * (j - 2) +: 8];
                            end
                        end
                    end
                end
            end
        end
    endgenerate

    // Evaluator coefficient k sits in auxiliary cell 15 - k
    generate
        for (j = 0; j < 16; j = j + 1) begin : reverse
            assign evaluator[8 * j +: 8] = auxiliary[8 * (15 - j) +: 8];
        end
    endgenerate

    assign syndrome_shift = (state == STATE_START) || (state == STATE_ITERATE);
    assign locator = lambda;
    assign length = locator_length;
    assign scale = root_power;
    assign locator_done = ((state == STATE_START) && (iterations == 6'd0)) || ((state == STATE_ITERATE) && last_iteration);
    assign latency = latency_counter + 6'd1;
    assign done = (state == STATE_DONE);

endmodule
