// ============================================================================
// reset_source.sv   Synchronized unit reset for multiclock proofs
// ============================================================================

module reset_source #(
    parameter integer LENGTH = 2
) (
    input  wire clk,
    input  wire power_up,
    input  wire request_n,
    output wire rst_n
);

    reset_synchronizer u_synchronizer (
        .clk                (clk),
        .rst_n              (request_n),
        .synchronized_rst_n (rst_n)
    );

    // Set by the first reset and kept
    reg reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    // Rising clock edges of the reset so far. The synchronizer releases the
    // reset on the second edge after the request, which is counted here.
    reg [3:0] edges = 4'd0;

    always @(posedge clk or posedge rst_n) begin
        if (rst_n) begin
            edges <= 4'd0;
        end else if (edges != LENGTH) begin
            edges <= edges + 4'd1;
        end
    end

    // The proof starts out of reset, and the first reset can come after the
    // first clock edge
    always @(*) begin
        if (power_up) begin
            assume (request_n && u_synchronizer.first_stage && rst_n);
        end
        if (!rst_n && (edges + 2 < LENGTH)) begin
            assume (!request_n);
        end
    end

endmodule
