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

    wire [7:0] reduced_qr;
    wire [7:0] reduced_data_matrix;

    genvar i;
    genvar k;

    generate
        for (i = 0; i < 8; i = i + 1) begin : reduce_bit
            wire [6:0] mask_qr;
            wire [6:0] mask_data_matrix;

            for (k = 0; k < 7; k = k + 1) begin : column
                assign mask_qr[k] = REDUCE_QR[8 * k + i];
                assign mask_data_matrix[k] = REDUCE_DATA_MATRIX[8 * k + i];
            end

            assign reduced_qr[i] = wide[i] ^ (^(wide[14:8] & mask_qr));
            assign reduced_data_matrix[i] = wide[i] ^ (^(wide[14:8] & mask_data_matrix));
        end
    endgenerate

    assign reduced = field ? reduced_data_matrix : reduced_qr;

endmodule
