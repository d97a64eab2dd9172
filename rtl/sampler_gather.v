// ============================================================================
// sampler_gather.v   Grid word assembly and write port
// ============================================================================

module sampler_gather #(
    parameter LANES = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [6:0]         size,
    input  wire [8*LANES-1:0] sample,
    input  wire [6*LANES-1:0] sample_row,
    input  wire [6*LANES-1:0] sample_column,
    input  wire [LANES-1:0]   sample_first,
    input  wire [LANES-1:0]   sample_complete,
    input  wire [8*LANES-1:0] sample_byte,
    output reg                grid_write,
    output reg  [8:0]         grid_write_address,
    output reg  [63:0]        grid_write_data,
    output reg                grid_last
);

    // ------------------------------------------------------------------------
    // Merge the samples of this cycle
    // ------------------------------------------------------------------------

    reg  [63:0] gather_data;
    reg  [8:0]  gather_address;

    // The size is held for the whole symbol, so the last word address
    // is registered. The word start, byte and completion flags of a valid
    // sample come registered with it, and are zero for an empty lane.
    reg  [8:0]  last_address;
    wire [5:0]  last_index;

    assign last_index = size[5:0] - 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_address <= 9'd0;
        end else begin
            last_address <= {last_index, last_index[5:3]};
        end
    end

    reg  [63:0] word;
    reg  [8:0]  address;
    reg         first_valid;
    reg  [63:0] first_data;
    reg  [8:0]  first_address;
    reg         second_valid;
    reg  [63:0] second_data;
    reg  [8:0]  second_address;
    integer     lane;
    integer     position;

    always @(*) begin
        word = gather_data;
        address = gather_address;
        first_valid = 1'b0;
        first_data = 64'd0;
        first_address = 9'd0;
        second_valid = 1'b0;
        second_data = 64'd0;
        second_address = 9'd0;

        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (sample_first[lane]) begin
                word = 64'd0;
                address = {sample_row[6*lane +: 6], sample_column[6*lane+3 +: 3]};
            end

            for (position = 0; position < 8; position = position + 1) begin
                if (sample_byte[8*lane + position]) begin
                    word[8*position +: 8] = sample[8*lane +: 8];
                end
            end

            if (sample_complete[lane] && first_valid) begin
                second_valid = 1'b1;
                second_data = word;
                second_address = address;
            end
            if (sample_complete[lane] && !first_valid) begin
                first_valid = 1'b1;
                first_data = word;
                first_address = address;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_data <= 64'd0;
            gather_address <= 9'd0;
        end else begin
            gather_data <= word;
            gather_address <= address;
        end
    end

    // ------------------------------------------------------------------------
    // Write port and one-word buffer
    // ------------------------------------------------------------------------

    // A second word completed in the same cycle waits here for one cycle.
    // The next cycle never completes a word, because the following word
    // ends at least eight modules later.
    reg         buffer_valid;
    reg  [63:0] buffer_data;
    reg  [8:0]  buffer_address;

    wire        write_next;
    wire [63:0] data_next;
    wire [8:0]  address_next;

    assign write_next = buffer_valid | first_valid;
    assign data_next = buffer_valid ? buffer_data : first_data;
    assign address_next = buffer_valid ? buffer_address : first_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
            buffer_data <= 64'd0;
            buffer_address <= 9'd0;
            grid_write <= 1'b0;
            grid_write_address <= 9'd0;
            grid_write_data <= 64'd0;
            grid_last <= 1'b0;
        end else begin
            buffer_valid <= second_valid;
            buffer_data <= second_data;
            buffer_address <= second_address;
            grid_write <= write_next;
            grid_write_address <= address_next;
            grid_write_data <= data_next;
            grid_last <= write_next && (address_next == last_address);
        end
    end

endmodule
