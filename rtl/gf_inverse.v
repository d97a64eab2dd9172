// ============================================================================
// gf_inverse.v   GF(256) inverse for both field polynomials
// ============================================================================

module gf_inverse (
    input  wire [7:0] a,
    input  wire       field,
    output wire [7:0] inverse
);

    // Entry x holds 1/x, and entry 0 holds 0. Built by walking alpha^k
    // forward and alpha^-k backward together, so no table is typed in.
    function [2047:0] inverse_table;
        input [7:0] polynomial;
        reg   [7:0] forward;
        reg   [7:0] backward;
        integer     step;
        begin
            inverse_table = 2048'd0;
            forward = 8'd1;
            backward = 8'd1;
            for (step = 0; step < 255; step = step + 1) begin
                inverse_table[8 * forward +: 8] = backward;
                forward = {forward[6:0], 1'b0} ^ (forward[7] ? polynomial : 8'd0);
                backward = backward[0] ? (((backward ^ polynomial) >> 1) | 8'h80) : (backward >> 1);
            end
        end
    endfunction

    localparam [2047:0] TABLE_QR          = inverse_table(8'h1D);
    localparam [2047:0] TABLE_DATA_MATRIX = inverse_table(8'h2D);

    assign inverse = field ? TABLE_DATA_MATRIX[8 * a +: 8] : TABLE_QR[8 * a +: 8];

endmodule
