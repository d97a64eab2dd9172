// ============================================================================
// rs_xor_sum.v   Sum of byte terms in GF(256)
// ============================================================================

module rs_xor_sum #(
    parameter TERMS = 17
) (
    input  wire [8 * TERMS - 1:0] terms,
    output reg  [7:0]             sum
);

    integer j;

    always @(*) begin
        sum = 8'd0;
        for (j = 0; j < TERMS; j = j + 1) begin
            sum = sum ^ terms[8 * j +: 8];
        end
    end

endmodule
