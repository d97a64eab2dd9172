// ============================================================================
// miter_check.sv   Common start and output check of the miters
// ============================================================================

module miter_check #(
    parameter integer START_IN_RESET = 0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire outputs_equal,
    input  wire all_registers_equal,
    output wire power_up
);

    // Both copies start in the same state, in reset or out of it, held until
    // the first clock edge
    reg start = 1'b1;

    assign power_up = start;

    always @(posedge clk) begin
        start <= 1'b0;
    end

    always @(*) begin
        if (power_up) begin
            assume (all_registers_equal);
            assume (rst_n == !START_IN_RESET);
        end
        assert (outputs_equal);
    end

endmodule
