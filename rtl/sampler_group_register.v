// ============================================================================
// sampler_group_register.v   Register of one position group
// ============================================================================

module sampler_group_register #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             load,
    input  wire [WIDTH-1:0] data,
    output reg  [WIDTH-1:0] value
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= {WIDTH{1'b0}};
        end else if (load) begin
            value <= data;
        end
    end

endmodule
