// ============================================================================
// gf_reduce.v   Reduction of a carry-free product by the field polynomial
// ============================================================================

module gf_reduce (
    input  wire [14:0] wide,
    input  wire        field,
    output wire [7:0]  reduced
);

    // x^8 to x^14 reduced by 0x11D (QR) and 0x12D (Data Matrix), x^8 lowest
    localparam [55:0] REDUCE_QR          = 56'h13_87_CD_E8_74_3A_1D;
    localparam [55:0] REDUCE_DATA_MATRIX = 56'h72_39_8A_45_B4_5A_2D;

    wire [7:0] fold_qr [0:6];
    wire [7:0] fold_data_matrix [0:6];
    wire [7:0] reduced_qr;
    wire [7:0] reduced_data_matrix;

    genvar k;

    // Residue of each high bit
    generate
        for (k = 0; k < 7; k = k + 1) begin : fold
            assign fold_qr[k] = wide[8 + k] ? REDUCE_QR[8 * k +: 8] : 8'd0;
            assign fold_data_matrix[k] = wide[8 + k] ? REDUCE_DATA_MATRIX[8 * k +: 8] : 8'd0;
        end
    endgenerate

    // Balanced sums
    assign reduced_qr = ((wide[7:0] ^ fold_qr[0]) ^ (fold_qr[1] ^ fold_qr[2]))
                      ^ ((fold_qr[3] ^ fold_qr[4]) ^ (fold_qr[5] ^ fold_qr[6]));
    assign reduced_data_matrix = ((wide[7:0] ^ fold_data_matrix[0]) ^ (fold_data_matrix[1] ^ fold_data_matrix[2]))
                               ^ ((fold_data_matrix[3] ^ fold_data_matrix[4]) ^ (fold_data_matrix[5] ^ fold_data_matrix[6]));

    assign reduced = field ? reduced_data_matrix : reduced_qr;

endmodule
