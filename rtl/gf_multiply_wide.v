// ============================================================================
// gf_multiply_wide.v   Carry-free 8 x 8 product, not reduced
// ============================================================================

module gf_multiply_wide (
    input  wire [7:0]  a,
    input  wire [7:0]  b,
    output wire [14:0] product
);

    wire [14:0] partial [0:7];

    genvar i;

    // Rows a b_i x^i, summed as whole words. A generate scope per product
    // bit made Icarus take minutes to elaborate the decoder.
    generate
        for (i = 0; i < 8; i = i + 1) begin : row
            assign partial[i] = {7'd0, a & {8{b[i]}}} << i;
        end
    endgenerate

    // Balanced sum of the rows
    assign product = ((partial[0] ^ partial[1]) ^ (partial[2] ^ partial[3]))
                   ^ ((partial[4] ^ partial[5]) ^ (partial[6] ^ partial[7]));

endmodule
