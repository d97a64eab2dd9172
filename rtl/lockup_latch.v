// ============================================================================
// lockup_latch.v   Scan lockup latch, transparent while clock high
// ============================================================================

module lockup_latch (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    sg13g2_dlhq_1 u_cell (
        .GATE (clk),
        .D    (data_in),
        .Q    (data_out)
    );

endmodule
