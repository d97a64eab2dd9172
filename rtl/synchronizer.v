// ============================================================================
// synchronizer.v   Two-stage synchronizer for one bit
// ============================================================================

module synchronizer (
    input  wire clk,
    input  wire rst_n,
    input  wire data_in,
    output wire data_out
);

    wire first_stage;

    sg13g2_dfrbpq_1 u_stage_1 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (data_in),
        .Q       (first_stage)
    );

    sg13g2_dfrbpq_1 u_stage_2 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (first_stage),
        .Q       (data_out)
    );

endmodule
