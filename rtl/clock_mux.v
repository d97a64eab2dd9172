// ============================================================================
// clock_mux.v   Two-input clock multiplexer
// ============================================================================

module clock_mux (
    input  wire clock_0,
    input  wire clock_1,
    input  wire select,
    output wire clock_out
);

    sg13g2_mux2_2 u_cell (
        .A0 (clock_0),
        .A1 (clock_1),
        .S  (select),
        .X  (clock_out)
    );

endmodule
