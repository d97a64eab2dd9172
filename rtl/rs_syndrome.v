// ============================================================================
// rs_syndrome.v   Syndrome accumulators r(alpha^0) to r(alpha^32)
// ============================================================================

module rs_syndrome (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       field,
    input  wire       first_root,
    input  wire       load,
    input  wire       accumulate,
    input  wire [7:0] symbol,
    input  wire       shift,
    output wire [7:0] head
);

    localparam CELLS  = 33;
    localparam GROUPS = 9;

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

    reg  [8 * CELLS - 1:0] accumulator;
    reg  [7:0]             symbol_held;
    reg  [GROUPS - 1:0]    load_held;
    reg  [GROUPS - 1:0]    accumulate_held;
    reg  [GROUPS - 1:0]    field_held;
    wire [8 * CELLS - 1:0] scaled;

    genvar g;
    genvar m;

    // Input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_held <= 8'd0;
        end else begin
            symbol_held <= symbol;
        end
    end

    // The controls are registered once per group of four accumulators, so
    // that no select net reaches all 264 bits. The keep attribute stops
    // synthesis from merging the equal registers.
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : control
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    load_held[g] <= 1'b0;
                    accumulate_held[g] <= 1'b0;
                    field_held[g] <= 1'b0;
                end else begin
                    load_held[g] <= load;
                    accumulate_held[g] <= accumulate;
                    field_held[g] <= field;
                end
            end
        end
    endgenerate

    generate
        for (m = 0; m < CELLS; m = m + 1) begin : accumulator_cell
            localparam [7:0] STEP_QR          = alpha_power(m, 8'h1D);
            localparam [7:0] STEP_DATA_MATRIX = alpha_power(m, 8'h2D);

            wire [7:0] scaled_qr;
            wire [7:0] scaled_data_matrix;
            wire [7:0] above;

            // One fixed XOR network per field, cheaper than a muxed constant
            gf_multiply u_scale_qr (
                .a       (accumulator[8 * m +: 8]),
                .b       (STEP_QR),
                .field   (1'b0),
                .product (scaled_qr)
            );

            gf_multiply u_scale_data_matrix (
                .a       (accumulator[8 * m +: 8]),
                .b       (STEP_DATA_MATRIX),
                .field   (1'b1),
                .product (scaled_data_matrix)
            );

            assign scaled[8 * m +: 8] = field_held[m / 4] ? scaled_data_matrix : scaled_qr;

            if (m == CELLS - 1) begin : top
                assign above = 8'd0;
            end else begin : inner
                assign above = accumulator[8 * (m + 1) +: 8];
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    accumulator[8 * m +: 8] <= 8'd0;
                end else if (load_held[m / 4]) begin
                    accumulator[8 * m +: 8] <= symbol_held;
                end else if (accumulate_held[m / 4]) begin
                    accumulator[8 * m +: 8] <= scaled[8 * m +: 8] ^ symbol_held;
                end else if (shift) begin
                    accumulator[8 * m +: 8] <= above;
                end
            end
        end
    endgenerate

    // Chain head is S_b, the next syndrome the locator takes
    assign head = first_root ? accumulator[15:8] : accumulator[7:0];

endmodule
