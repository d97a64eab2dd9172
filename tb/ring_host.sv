// ============================================================================
// ring_host.sv   Host side of the configuration ring
// ============================================================================

module ring_host (
    input  logic ring_clk,
    output logic ring_en,
    output logic ring_din,
    input  logic ring_dout
);

    logic [47:0] response;
    int          frames;
    real         frame_end;
    bit          busy;

    initial begin
        busy = 1'b0;
        ring_en = 1'b0;
        ring_din = 1'b0;
        frames = 0;
        frame_end = 0.0;
        response = 48'd0;
    end

    // ------------------------------------------------------------------------
    // One frame
    // ------------------------------------------------------------------------

    // The host drives on the falling edge. ring_dout changes just after a
    // rising edge, so the bit that the next rising edge would sample is taken
    // at the falling edge, away from the chip's own edge.
    // The gap counts the idle cycles after the frame, the one in which
    // ring_en falls included.
    task automatic shift(input logic [47:0] frame, input int gap = 8);
        logic [47:0] captured;

        busy = 1'b1;
        for (int i = 47; i >= 0; i--) begin
            @(negedge ring_clk);
            ring_en = 1'b1;
            ring_din = frame[i];
            captured[i] = ring_dout;
        end
        @(negedge ring_clk);
        ring_en = 1'b0;
        ring_din = 1'b0;
        frame_end = $realtime;
        repeat (gap - 1) @(negedge ring_clk);
        response = captured;
        frames++;
        busy = 1'b0;
    endtask

endmodule
