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

    localparam CELLS = 17;

    localparam [2:0] STATE_IDLE     = 3'd0;
    localparam [2:0] STATE_START    = 3'd1;
    localparam [2:0] STATE_ITERATE  = 3'd2;
    localparam [2:0] STATE_EVALUATE = 3'd3;
    localparam [2:0] STATE_DONE     = 3'd4;

    reg  [2:0]             state;
    reg  [5:0]             iteration;
    reg  [5:0]             iteration_count;
    reg  [3:0]             evaluation;
    reg  [5:0]             latency_counter;
    reg  [8 * CELLS - 1:0] lambda;
    reg  [8 * CELLS - 9:0] auxiliary;
    reg  [8 * CELLS - 1:0] window;
    reg  [7:0]             gamma;
    reg  [5:0]             locator_length;
    reg  [7:0]             root_power;

    wire [15 * CELLS - 1:0] product;
    wire [14:0]            delta_wide;
    wire [8 * CELLS - 1:0] lambda_next;
    wire [7:0]             delta;
    wire [7:0]             root_power_next;
    wire                   last_iteration;
    wire                   length_change;
    wire [7:0]             window_input;

    genvar i;
    genvar j;

    // Discrepancy, reduced once after the sum
    generate
        for (j = 0; j < CELLS; j = j + 1) begin : term
            gf_multiply_wide u_term (
                .a       (lambda[8 * j +: 8]),
                .b       (window[8 * j +: 8]),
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
        .field   (field),
        .reduced (delta)
    );

    // Locator update
    generate
        for (j = 0; j < CELLS; j = j + 1) begin : update
            wire [7:0] kept;

            gf_multiply u_keep (
                .a       (lambda[8 * j +: 8]),
                .b       (gamma),
                .field   (field),
                .product (kept)
            );

            if (j == 0) begin : lowest
                assign lambda_next[7:0] = kept;
            end else begin : shifted
                wire [7:0] correction;

                gf_multiply_late u_correct (
                    .early   (auxiliary[8 * (j - 1) +: 8]),
                    .late    (delta),
                    .field   (field),
                    .product (correction)
                );

                assign lambda_next[8 * j +: 8] = kept ^ correction;
            end
        end
    endgenerate

    gf_multiply u_root_power (
        .a       (root_power),
        .b       (8'h02),
        .field   (field),
        .product (root_power_next)
    );

    assign last_iteration = (iteration == iteration_count - 6'd1);
    assign length_change = (delta != 8'd0) && ({1'b0, locator_length, 1'b0} <= {2'b00, iteration});
    assign window_input = (iteration + 6'd1 < iteration_count) ? syndrome_head : 8'd0;

    // Sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            iteration <= 6'd0;
            iteration_count <= 6'd0;
            evaluation <= 4'd0;
            latency_counter <= 6'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (block_end) begin
                        state <= STATE_START;
                        latency_counter <= 6'd1;
                    end
                end

                STATE_START: begin
                    iteration <= 6'd0;
                    iteration_count <= iterations;
                    evaluation <= 4'd0;
                    latency_counter <= latency_counter + 6'd1;
                    if (iterations == 6'd0) begin
                        state <= STATE_EVALUATE;
                    end else begin
                        state <= STATE_ITERATE;
                    end
                end

                STATE_ITERATE: begin
                    iteration <= iteration + 6'd1;
                    latency_counter <= latency_counter + 6'd1;
                    if (last_iteration) begin
                        state <= STATE_EVALUATE;
                    end
                end

                STATE_EVALUATE: begin
                    evaluation <= evaluation + 4'd1;
                    if (evaluation == 4'd15) begin
                        state <= STATE_DONE;
                    end
                end

                STATE_DONE: begin
                    if (hand_over) begin
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Datapath
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lambda <= {8 * CELLS{1'b0}};
            auxiliary <= {8 * (CELLS - 1){1'b0}};
            window <= {8 * CELLS{1'b0}};
            gamma <= 8'd0;
            locator_length <= 6'd0;
            root_power <= 8'd0;
        end else if (state == STATE_START) begin
            lambda <= {{8 * (CELLS - 1){1'b0}}, 8'd1};
            auxiliary <= {{8 * (CELLS - 2){1'b0}}, 8'd1};
            window <= {{8 * (CELLS - 1){1'b0}}, (iterations != 6'd0) ? syndrome_head : 8'd0};
            gamma <= 8'd1;
            locator_length <= 6'd0;
            root_power <= first_root ? 8'd2 : 8'd1;
        end else if (state == STATE_ITERATE) begin
            lambda <= lambda_next;
            window <= {window[8 * CELLS - 9:0], window_input};
            root_power <= root_power_next;
            if (length_change) begin
                auxiliary <= lambda[8 * CELLS - 9:0];
                gamma <= delta;
                locator_length <= iteration + 6'd1 - locator_length;
            end else begin
                auxiliary <= {auxiliary[8 * CELLS - 17:0], 8'd0};
            end
        end else if (state == STATE_EVALUATE) begin
            auxiliary <= {auxiliary[8 * CELLS - 17:0], delta};
            window <= {window[8 * CELLS - 9:0], 8'd0};
        end
    end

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
