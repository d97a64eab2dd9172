// ============================================================================
// kit_cells.v   Zero-delay models of kit cells for unit benches
// ============================================================================

// The kit's own models take their delayed inputs from timing checks, which
// neither Icarus nor Verilator drives, so unit benches use these instead.

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_mux2_2 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_dlygate4sd3_1 (
    output wire X,
    input  wire A
);

    assign X = A;

endmodule

module sg13g2_dlhq_1 (
    output reg  Q,
    input  wire D,
    input  wire GATE
);

    always @(*) begin
        if (GATE) begin
            Q = D;
        end
    end

endmodule

module sg13g2_dfrbpq_1 (
    output reg  Q,
    input  wire CLK,
    input  wire D,
    input  wire RESET_B
);

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B) begin
            Q <= 1'b0;
        end else begin
            Q <= D;
        end
    end

endmodule

// Pad pins follow the Liberty directions, not the inout pins of the kit's own
// pad models, so that the top simulates without tristate resolution.
module sg13g2_IOPadIn (
    input  wire pad,
    output wire p2c
);

    assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
    output wire pad,
    input  wire c2p
);

    assign pad = c2p;

endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
