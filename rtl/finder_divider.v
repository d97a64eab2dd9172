// ============================================================================
// finder_divider.v   Restoring divider, one quotient bit a cycle
// ============================================================================

module finder_divider (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          start,
    input  wire [20:0]   dividend,
    input  wire [15:0]   divisor,
    output wire [20:0]   quotient,
    output reg           done
);

    reg  [20:0]  shifter;
    reg  [15:0]  remainder;
    reg  [15:0]  divisor_held;
    reg  [4:0]   bits_left;
    reg          running;

    wire [16:0]  trial;
    wire [17:0]  difference;
    wire         fits;

    assign trial      = {remainder, shifter[20]};
    assign difference = {1'b0, trial} - {2'b00, divisor_held};
    assign fits       = ~difference[17];
    assign quotient   = shifter;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifter <= 21'd0;
            remainder <= 16'd0;
            divisor_held <= 16'd0;
            bits_left <= 5'd0;
            running <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                shifter <= dividend;
                remainder <= 16'd0;
                divisor_held <= divisor;
                bits_left <= 5'd21;
                running <= 1'b1;
            end else if (running) begin
                remainder <= fits ? difference[15:0] : trial[15:0];
                shifter <= {shifter[19:0], fits};
                bits_left <= bits_left - 5'd1;
                if (bits_left == 5'd1) begin
                    running <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
