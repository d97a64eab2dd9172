// ============================================================================
// lockup_latch.v   Scan lockup latch, transparent while clock low
// ============================================================================

module lockup_latch (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    sg13g2_dllrq_1 u_cell (
        .GATE_N  (clk),
        .D       (data_in),
        .RESET_B (1'b1),
        .Q       (data_out)
    );

endmodule
