// ============================================================================
// gf_multiply.v   GF(256) multiplier for both field polynomials
// ============================================================================

module gf_multiply (
    input  wire [7:0] a,
    input  wire [7:0] b,
    input  wire       field,
    output wire [7:0] product
);

    // x^8 to x^14 reduced by 0x11D (QR) and 0x12D (Data Matrix), x^8 lowest
    localparam [55:0] REDUCE_QR          = 56'h13_87_CD_E8_74_3A_1D;
    localparam [55:0] REDUCE_DATA_MATRIX = 56'h72_39_8A_45_B4_5A_2D;

    reg [14:0] full;
    reg [7:0]  reduced_qr;
    reg [7:0]  reduced_data_matrix;
    integer    i;
    integer    j;
    integer    k;

    // Carry-free product
    always @(*) begin
        full = 15'd0;
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < 8; j = j + 1) begin
                full[i + j] = full[i + j] ^ (a[i] & b[j]);
            end
        end
    end

    // Reduction
    always @(*) begin
        reduced_qr = full[7:0];
        reduced_data_matrix = full[7:0];
        for (k = 0; k < 7; k = k + 1) begin
            reduced_qr = reduced_qr ^ ({8{full[8 + k]}} & REDUCE_QR[8 * k +: 8]);
            reduced_data_matrix = reduced_data_matrix ^ ({8{full[8 + k]}} & REDUCE_DATA_MATRIX[8 * k +: 8]);
        end
    end

    assign product = field ? reduced_data_matrix : reduced_qr;

endmodule
