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

    localparam GROUPS = DATA_WIDTH / 4;

    reg                check;
    reg                expected;
    reg  [GROUPS-1:0]  some_one;
    reg  [GROUPS-1:0]  some_zero;
    reg                check_late;
    reg                expected_late;
    integer            group;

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

    // The macro's read data arrives late in the cycle, so each group of four
    // bits passes one gate before its register. Both reductions are kept
    // because choosing by the expected value would add a gate level.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            some_one  <= {GROUPS{1'b0}};
            some_zero <= {GROUPS{1'b0}};
        end else begin
            for (group = 0; group < GROUPS; group = group + 1) begin
                some_one[group]  <= |read_data[4 * group +: 4];
                some_zero[group] <= ~&read_data[4 * group +: 4];
            end
        end
    end

    // Backgrounds are solid, so a word either matches all ones or all zeros.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_late    <= 1'b0;
            expected_late <= 1'b0;
            mismatch      <= 1'b0;
        end else begin
            check_late    <= check;
            expected_late <= expected;
            mismatch      <= check_late & (expected_late ? |some_zero : |some_one);
        end
    end

endmodule
