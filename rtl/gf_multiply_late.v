// ============================================================================
// gf_multiply_late.v   GF(256) multiplier for an operand that arrives late
// ============================================================================

module gf_multiply_late (
    input  wire [7:0] early,
    input  wire [7:0] late,
    input  wire       field,
    output wire [7:0] product
);

    // Columns early * x^k are formed while the late operand is still on its
    // way, so the late operand only passes one AND and a 3-level XOR tree.
    wire [63:0] columns;

    genvar i;
    genvar k;

    assign columns[7:0] = early;

    generate
        for (k = 1; k < 8; k = k + 1) begin : column
            wire [7:0] previous;

            assign previous = columns[8 * (k - 1) +: 8];
            assign columns[8 * k +: 8] = {previous[6:0], 1'b0} ^ (previous[7] ? (field ? 8'h2D : 8'h1D) : 8'h00);
        end

        for (i = 0; i < 8; i = i + 1) begin : product_bit
            wire [7:0] row;

            for (k = 0; k < 8; k = k + 1) begin : term
                assign row[k] = columns[8 * k + i];
            end

            assign product[i] = ^(row & late);
        end
    endgenerate

endmodule
