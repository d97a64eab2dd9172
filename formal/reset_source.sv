// ============================================================================
// reset_source.sv   Synchronized unit reset for multiclock proofs
// ============================================================================

module reset_source #(
    parameter integer LENGTH = 2
) (
    input  wire clk,
    input  wire request_n,
    output wire rst_n
);

    (* gclk *) wire global_clock;

    wire synchronized_rst_n;

    reset_synchronizer u_synchronizer (
        .clk                (clk),
        .rst_n              (request_n),
        .synchronized_rst_n (synchronized_rst_n)
    );

    // The release reaches the unit one step after the synchronizer's edge,
    // as the clock-to-output delay does. Released in the step of the edge,
    // it would let the unit's registers load data at that very edge.
    reg       power_up     = 1'b1;
    reg       released     = 1'b0;
    reg       clock_before = 1'b0;
    reg       rst_n_before = 1'b0;
    reg [3:0] edges        = 4'd0;

    assign rst_n = synchronized_rst_n && released;

    always @(posedge global_clock) begin
        power_up     <= 1'b0;
        released     <= synchronized_rst_n;
        clock_before <= clk;
        rst_n_before <= rst_n;
        if (rst_n) begin
            edges <= 4'd0;
        end else if (clk && !clock_before && (edges != LENGTH)) begin
            edges <= edges + 4'd1;
        end
    end

    always @(*) begin
        if (power_up) begin
            assume (!request_n);
        end
        if (rst_n && !rst_n_before) begin
            assume (edges >= LENGTH);
        end
    end

endmodule
