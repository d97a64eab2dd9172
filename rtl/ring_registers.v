// ============================================================================
// ring_registers.v   Ring interface registers, node 0x00
// ============================================================================

module ring_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    input  wire [31:0] reg_write_data,
    output reg  [31:0] reg_read_data,
    input  wire        request_launched,
    input  wire        request_unanswered,
    output wire        pixel_soft_reset,
    output wire        core_soft_reset
);

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    localparam [7:0]  ADDRESS_CHIP_ID     = 8'h00;
    localparam [7:0]  ADDRESS_SOFT_RESET  = 8'h01;
    localparam [7:0]  ADDRESS_SCRATCH     = 8'h02;
    localparam [7:0]  ADDRESS_REQUESTS    = 8'h03;
    localparam [7:0]  ADDRESS_UNANSWERED  = 8'h04;

    // "CBR" and revision 1
    localparam [31:0] CHIP_ID             = 32'h4342_5201;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg  [1:0]  soft_reset;
    reg  [31:0] scratch;
    reg  [15:0] request_count;
    reg  [15:0] unanswered_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_reset <= 2'b00;
            scratch    <= 32'd0;
        end else if (reg_write) begin
            if (reg_address == ADDRESS_SOFT_RESET) begin
                soft_reset <= reg_write_data[1:0];
            end
            if (reg_address == ADDRESS_SCRATCH) begin
                scratch <= reg_write_data;
            end
        end
    end

    assign pixel_soft_reset = soft_reset[0];
    assign core_soft_reset  = soft_reset[1];

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_count <= 16'd0;
        end else if (reg_write && reg_address == ADDRESS_REQUESTS) begin
            request_count <= 16'd0;
        end else if (request_launched && request_count != 16'hFFFF) begin
            request_count <= request_count + 16'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unanswered_count <= 16'd0;
        end else if (reg_write && reg_address == ADDRESS_UNANSWERED) begin
            unanswered_count <= 16'd0;
        end else if (request_unanswered && unanswered_count != 16'hFFFF) begin
            unanswered_count <= unanswered_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    always @(*) begin
        case (reg_address)
            ADDRESS_CHIP_ID:    reg_read_data = CHIP_ID;
            ADDRESS_SOFT_RESET: reg_read_data = {30'd0, soft_reset};
            ADDRESS_SCRATCH:    reg_read_data = scratch;
            ADDRESS_REQUESTS:   reg_read_data = {16'd0, request_count};
            ADDRESS_UNANSWERED: reg_read_data = {16'd0, unanswered_count};
            default:            reg_read_data = 32'd0;
        endcase
    end

endmodule
