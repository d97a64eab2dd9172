// ============================================================================
// rs_xor_sum.v   Sum of byte terms in GF(256)
// ============================================================================

module rs_xor_sum #(
    parameter TERMS = 17
) (
    input  wire [8 * TERMS - 1:0] terms,
    output wire [7:0]             sum
);

    genvar i;
    genvar j;

    // One reduction operator per bit, so synthesis builds balanced trees
    generate
        for (i = 0; i < 8; i = i + 1) begin : sum_bit
            wire [TERMS - 1:0] bits;

            for (j = 0; j < TERMS; j = j + 1) begin : term
                assign bits[j] = terms[8 * j + i];
            end

            assign sum[i] = ^bits;
        end
    endgenerate

endmodule
