// ============================================================================
// gf_multiply.v   GF(256) multiplier for both field polynomials
// ============================================================================

module gf_multiply (
    input  wire [7:0] a,
    input  wire [7:0] b,
    input  wire       field,
    output wire [7:0] product
);

    wire [14:0] wide;

    gf_multiply_wide u_wide (
        .a       (a),
        .b       (b),
        .product (wide)
    );

    gf_reduce u_reduce (
        .wide    (wide),
        .field   (field),
        .reduced (product)
    );

endmodule
