// ============================================================================
// reset_synchronizer.v   Asynchronous assert, synchronous release
// ============================================================================

module reset_synchronizer (
    input  wire clk,
    input  wire rst_n,
    output wire synchronized_rst_n
);

    wire first_stage;

    sg13g2_dfrbpq_1 u_stage_1 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (1'b1),
        .Q       (first_stage)
    );

    sg13g2_dfrbpq_1 u_stage_2 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (first_stage),
        .Q       (synchronized_rst_n)
    );

endmodule
