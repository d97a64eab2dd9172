// ============================================================================
// ring_node.v   One register stage of the configuration ring
// ============================================================================

module ring_node #(
    parameter [6:0] NODE = 7'h01
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        unit_ready,
    input  wire        request_in_valid,
    input  wire        request_in_write,
    input  wire [6:0]  request_in_node,
    input  wire [7:0]  request_in_address,
    input  wire [31:0] request_in_data,
    input  wire        request_in_taken,
    output reg         request_out_valid,
    output reg         request_out_write,
    output reg  [6:0]  request_out_node,
    output reg  [7:0]  request_out_address,
    output reg  [31:0] request_out_data,
    output reg         request_out_taken,
    output wire        reg_write,
    output wire [7:0]  reg_address,
    output wire [31:0] reg_write_data,
    input  wire [31:0] reg_read_data
);

    wire match;

    // A unit held in reset does not take the request.
    assign match = request_in_valid & unit_ready & (request_in_node == NODE);

    assign reg_write      = match & request_in_write;
    assign reg_address    = request_in_address;
    assign reg_write_data = request_in_data;

    // Valid and taken
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_out_valid <= 1'b0;
            request_out_taken <= 1'b0;
        end else begin
            request_out_valid <= request_in_valid;
            request_out_taken <= request_in_valid & (request_in_taken | match);
        end
    end

    // Payload
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_out_write   <= 1'b0;
            request_out_node    <= 7'd0;
            request_out_address <= 8'd0;
            request_out_data    <= 32'd0;
        end else if (request_in_valid) begin
            request_out_write   <= request_in_write;
            request_out_node    <= request_in_node;
            request_out_address <= request_in_address;
            if (match & ~request_in_write) begin
                request_out_data <= reg_read_data;
            end else begin
                request_out_data <= request_in_data;
            end
        end
    end

endmodule
