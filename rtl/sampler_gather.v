// ============================================================================
// sampler_gather.v   Grid word assembly and write port
// ============================================================================

module sampler_gather #(
    parameter LANES = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [6:0]         size,
    input  wire [LANES-1:0]   sample_valid,
    input  wire [8*LANES-1:0] sample,
    input  wire [6*LANES-1:0] sample_row,
    input  wire [6*LANES-1:0] sample_column,
    input  wire [LANES-1:0]   sample_first,
    input  wire [LANES-1:0]   sample_complete,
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
    // is registered. The word start and completion flags come registered
    // with each sample.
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
    reg  [5:0]  row;
    reg  [5:0]  column;
    reg         complete;
    integer     lane;

    always @(*) begin
        word = gather_data;
        address = gather_address;
        first_valid = 1'b0;
        first_data = 64'd0;
        first_address = 9'd0;
        second_valid = 1'b0;
        second_data = 64'd0;
        second_address = 9'd0;
        row = 6'd0;
        column = 6'd0;
        complete = 1'b0;

        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (sample_valid[lane]) begin
                row = sample_row[6*lane +: 6];
                column = sample_column[6*lane +: 6];

                if (sample_first[lane]) begin
                    word = 64'd0;
                    address = {row, column[5:3]};
                end

                word[{column[2:0], 3'b000} +: 8] = sample[8*lane +: 8];

                complete = sample_complete[lane];
                if (complete && first_valid) begin
                    second_valid = 1'b1;
                    second_data = word;
                    second_address = address;
                end
                if (complete && !first_valid) begin
                    first_valid = 1'b1;
                    first_data = word;
                    first_address = address;
                end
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
