// ============================================================================
// gf_multiply_power.v   Product with a fixed power of alpha
// ============================================================================

module gf_multiply_power #(
    parameter EXPONENT = 1
) (
    input  wire [7:0] a,
    input  wire       field,
    output wire [7:0] product
);

    function [7:0] alpha_power;
        input integer     exponent;
        input       [7:0] polynomial;
        integer           step;
        begin
            alpha_power = 8'd1;
            for (step = 0; step < exponent; step = step + 1) begin
                alpha_power = {alpha_power[6:0], 1'b0} ^ (alpha_power[7] ? polynomial : 8'd0);
            end
        end
    endfunction

    localparam [7:0] STEP_QR          = alpha_power(EXPONENT, 8'h1D);
    localparam [7:0] STEP_DATA_MATRIX = alpha_power(EXPONENT, 8'h2D);

    wire [7:0] product_qr;
    wire [7:0] product_data_matrix;

    // One fixed XOR network per field, cheaper than a muxed constant
    gf_multiply u_qr (
        .a       (a),
        .b       (STEP_QR),
        .field   (1'b0),
        .product (product_qr)
    );

    gf_multiply u_data_matrix (
        .a       (a),
        .b       (STEP_DATA_MATRIX),
        .field   (1'b1),
        .product (product_data_matrix)
    );

    assign product = field ? product_data_matrix : product_qr;

endmodule
