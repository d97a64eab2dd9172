// ============================================================================
// mbist_collar.v   BIST port driver and comparator beside one SRAM
// ============================================================================

module mbist_collar #(
    parameter ADDRESS_WIDTH = 9,
    parameter DATA_WIDTH    = 32
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     bist_run,
    input  wire                     command_select,
    input  wire                     command_write,
    input  wire                     command_read,
    input  wire [8:0]               command_address,
    input  wire                     command_data,
    output reg                      bist_enable,
    output reg                      bist_select,
    output reg                      bist_write,
    output reg                      bist_read,
    output reg  [ADDRESS_WIDTH-1:0] bist_address,
    output wire [DATA_WIDTH-1:0]    bist_write_data,
    output wire [DATA_WIDTH-1:0]    bist_write_mask,
    input  wire [DATA_WIDTH-1:0]    read_data,
    output reg                      mismatch
);

    // ------------------------------------------------------------------------
    // Command registers
    // ------------------------------------------------------------------------

    reg  data;
    wire in_range;
    wire access;

    // Broadcast addresses above a smaller memory are skipped.
    assign in_range = (command_address >> ADDRESS_WIDTH) == 9'd0;
    assign access   = bist_run & command_select & in_range;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable <= 1'b0;
            bist_select <= 1'b0;
            bist_write  <= 1'b0;
            bist_read   <= 1'b0;
        end else begin
            bist_enable <= bist_run;
            bist_select <= access;
            bist_write  <= access & command_write;
            bist_read   <= access & command_read;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_address <= {ADDRESS_WIDTH{1'b0}};
            data         <= 1'b0;
        end else if (access) begin
            bist_address <= command_address[ADDRESS_WIDTH-1:0];
            data         <= command_data;
        end
    end

    assign bist_write_data = {DATA_WIDTH{data}};
    assign bist_write_mask = {DATA_WIDTH{1'b1}};

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    reg  check;
    reg  expected;
    wire word_mismatch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check    <= 1'b0;
            expected <= 1'b0;
        end else begin
            check <= bist_read;
            if (bist_read) begin
                expected <= data;
            end
        end
    end

    // Backgrounds are solid, so a word either matches all ones or all zeros.
    assign word_mismatch = expected ? ~&read_data : |read_data;

    // The macro's read data arrives late in the cycle, so only the one-bit
    // result is registered here and the controller keeps the fail state.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch <= 1'b0;
        end else begin
            mismatch <= check & word_mismatch;
        end
    end

endmodule
