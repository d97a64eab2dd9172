// ============================================================================
// gf_multiply_wide.v   Carry-free 8 x 8 product, not reduced
// ============================================================================

module gf_multiply_wide (
    input  wire [7:0]  a,
    input  wire [7:0]  b,
    output wire [14:0] product
);

    genvar i;
    genvar k;

    // Each bit one balanced XOR tree
    generate
        for (k = 0; k < 15; k = k + 1) begin : product_bit
            wire [7:0] terms;

            for (i = 0; i < 8; i = i + 1) begin : term
                if (k - i >= 0 && k - i < 8) begin : used
                    assign terms[i] = a[i] & b[k - i];
                end else begin : unused
                    assign terms[i] = 1'b0;
                end
            end

            assign product[k] = ^terms;
        end
    endgenerate

endmodule
