// ============================================================================
// rs_syndrome.v   Syndrome accumulators r(alpha^0) to r(alpha^32)
// ============================================================================

module rs_syndrome (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         field,
    input  wire         first_root,
    input  wire         load,
    input  wire         accumulate,
    input  wire [7:0]   symbol,
    output wire [255:0] syndromes
);

    localparam CELLS  = 33;
    localparam GROUPS = 9;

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
            gf_multiply_power #(
                .EXPONENT (m)
            ) u_scale (
                .a       (accumulator[8 * m +: 8]),
                .field   (field_held[m / 4]),
                .product (scaled[8 * m +: 8])
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    accumulator[8 * m +: 8] <= 8'd0;
                end else if (load_held[m / 4]) begin
                    accumulator[8 * m +: 8] <= symbol_held;
                end else if (accumulate_held[m / 4]) begin
                    accumulator[8 * m +: 8] <= scaled[8 * m +: 8] ^ symbol_held;
                end
            end
        end
    endgenerate

    // S_k = r(alpha^(b + k))
    assign syndromes = first_root ? accumulator[263:8] : accumulator[255:0];

endmodule
