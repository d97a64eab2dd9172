// ============================================================================
// rs_chien_forney.v   Chien search, Forney error values, error list
// ============================================================================

module rs_chien_forney (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         load,
    input  wire         field,
    input  wire [135:0] locator,
    input  wire [127:0] evaluator,
    input  wire [7:0]   scale,
    input  wire [7:0]   block_length,
    output wire [127:0] error_positions,
    output wire [127:0] error_values,
    output wire [4:0]   error_count,
    output wire         done
);

    localparam LOCATOR_CELLS   = 17;
    localparam EVALUATOR_CELLS = 16;

    reg                             searching;
    reg                             search_field;
    reg  [7:0]                      position;
    reg  [7:0]                      point_scale;
    reg  [7:0]                      point;
    reg  [8 * LOCATOR_CELLS - 1:0]  locator_terms;
    reg  [8 * EVALUATOR_CELLS - 1:0] evaluator_terms;

    wire [8 * LOCATOR_CELLS - 1:0]  locator_stepped;
    wire [8 * EVALUATOR_CELLS - 1:0] evaluator_stepped;
    wire [8 * 8 - 1:0]              odd_terms;
    wire [7:0]                      locator_value;
    wire [7:0]                      odd_value;
    wire [7:0]                      evaluator_value;
    wire [7:0]                      point_next;
    wire [7:0]                      denominator;

    reg                             sum_valid;
    reg                             sum_root;
    reg                             sum_last;
    reg  [7:0]                      sum_position;
    reg  [7:0]                      sum_denominator;
    reg  [7:0]                      sum_evaluator;

    wire [7:0]                      reciprocal;

    reg                             inverse_valid;
    reg                             inverse_root;
    reg                             inverse_last;
    reg  [7:0]                      inverse_position;
    reg  [7:0]                      inverse_reciprocal;
    reg  [7:0]                      inverse_evaluator;

    wire [7:0]                      value;

    reg  [127:0]                    list_positions;
    reg  [127:0]                    list_values;
    reg  [4:0]                      list_count;
    reg                             search_done;

    genvar j;

    // Step constants alpha^-j
    generate
        for (j = 0; j < LOCATOR_CELLS; j = j + 1) begin : locator_step
            gf_multiply_power #(
                .EXPONENT ((255 - j) % 255)
            ) u_step (
                .a       (locator_terms[8 * j +: 8]),
                .field   (search_field),
                .product (locator_stepped[8 * j +: 8])
            );
        end

        for (j = 0; j < EVALUATOR_CELLS; j = j + 1) begin : evaluator_step
            gf_multiply_power #(
                .EXPONENT ((255 - j) % 255)
            ) u_step (
                .a       (evaluator_terms[8 * j +: 8]),
                .field   (search_field),
                .product (evaluator_stepped[8 * j +: 8])
            );
        end

        for (j = 0; j < 8; j = j + 1) begin : odd
            assign odd_terms[8 * j +: 8] = locator_terms[8 * (2 * j + 1) +: 8];
        end
    endgenerate

    // Sums at the current position
    rs_xor_sum #(
        .TERMS (LOCATOR_CELLS)
    ) u_locator_sum (
        .terms (locator_terms),
        .sum   (locator_value)
    );

    rs_xor_sum #(
        .TERMS (8)
    ) u_odd_sum (
        .terms (odd_terms),
        .sum   (odd_value)
    );

    rs_xor_sum #(
        .TERMS (EVALUATOR_CELLS)
    ) u_evaluator_sum (
        .terms (evaluator_terms),
        .sum   (evaluator_value)
    );

    gf_multiply u_point_step (
        .a       (point),
        .b       (point_scale),
        .field   (search_field),
        .product (point_next)
    );

    gf_multiply_late u_denominator (
        .early   (point),
        .late    (odd_value),
        .field   (search_field),
        .product (denominator)
    );

    // Search registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            searching <= 1'b0;
            search_field <= 1'b0;
            position <= 8'd0;
            point_scale <= 8'd0;
            point <= 8'd0;
            locator_terms <= {8 * LOCATOR_CELLS{1'b0}};
            evaluator_terms <= {8 * EVALUATOR_CELLS{1'b0}};
        end else if (load) begin
            searching <= 1'b1;
            search_field <= field;
            position <= block_length - 8'd1;
            point_scale <= scale;
            point <= 8'd1;
            locator_terms <= locator;
            evaluator_terms <= evaluator;
        end else if (searching) begin
            searching <= (position != 8'd0);
            position <= position - 8'd1;
            point <= point_next;
            locator_terms <= locator_stepped;
            evaluator_terms <= evaluator_stepped;
        end
    end

    // Reciprocal stage
    gf_inverse u_reciprocal (
        .a       (sum_denominator),
        .field   (search_field),
        .inverse (reciprocal)
    );

    // Value stage
    gf_multiply u_value (
        .a       (inverse_evaluator),
        .b       (inverse_reciprocal),
        .field   (search_field),
        .product (value)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_root <= 1'b0;
            sum_last <= 1'b0;
            sum_position <= 8'd0;
            sum_denominator <= 8'd0;
            sum_evaluator <= 8'd0;
            inverse_valid <= 1'b0;
            inverse_root <= 1'b0;
            inverse_last <= 1'b0;
            inverse_position <= 8'd0;
            inverse_reciprocal <= 8'd0;
            inverse_evaluator <= 8'd0;
        end else begin
            sum_valid <= searching;
            sum_root <= searching && (locator_value == 8'd0);
            sum_last <= searching && (position == 8'd0);
            sum_position <= position;
            sum_denominator <= denominator;
            sum_evaluator <= evaluator_value;
            inverse_valid <= sum_valid;
            inverse_root <= sum_root;
            inverse_last <= sum_last;
            inverse_position <= sum_position;
            inverse_reciprocal <= reciprocal;
            inverse_evaluator <= sum_evaluator;
        end
    end

    // Error list
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_count <= 5'd0;
            search_done <= 1'b0;
        end else begin
            search_done <= inverse_valid && inverse_last;
            if (load) begin
                list_count <= 5'd0;
            end else if (inverse_valid && inverse_root) begin
                list_count <= list_count + 5'd1;
            end
        end
    end

    // One constant slot for each entry. A computed part-select on the left
    // side is written back by Yosys as an out-of-range select, which the
    // mutant runs then simulate as lost entries.
    genvar entry;

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    list_positions[8 * entry +: 8] <= 8'd0;
                    list_values[8 * entry +: 8] <= 8'd0;
                end else if (!load && inverse_valid && inverse_root && list_count[3:0] == entry) begin
                    list_positions[8 * entry +: 8] <= inverse_position;
                    list_values[8 * entry +: 8] <= value;
                end
            end
        end
    endgenerate

    assign error_positions = list_positions;
    assign error_values = list_values;
    assign error_count = list_count;
    assign done = search_done;

endmodule
