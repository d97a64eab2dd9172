// ============================================================================
// tile_store_port.v   Tile bank writes, sampler reads and crossbar
// ============================================================================

module tile_store_port (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    // pixel writes
    input  wire           next_write,
    input  wire           write_valid,
    input  wire [6:0]     write_x,
    input  wire [6:0]     write_y,
    input  wire [7:0]     write_pixel,

    // sampler reads
    input  wire           tile_request,
    input  wire [4:0]     tile_block_x,
    input  wire [5:0]     tile_block_y,
    output wire           tile_accept,
    output reg            tile_data_valid,
    output wire [255:0]   tile_data,

    // banks
    output wire           tile0_select,
    output wire           tile0_write,
    output wire           tile0_read,
    output wire [8:0]     tile0_address,
    output wire [63:0]    tile0_write_data,
    output wire [63:0]    tile0_write_mask,
    input  wire [63:0]    tile0_read_data,
    output wire           tile1_select,
    output wire           tile1_write,
    output wire           tile1_read,
    output wire [8:0]     tile1_address,
    output wire [63:0]    tile1_write_data,
    output wire [63:0]    tile1_write_mask,
    input  wire [63:0]    tile1_read_data,
    output wire           tile2_select,
    output wire           tile2_write,
    output wire           tile2_read,
    output wire [8:0]     tile2_address,
    output wire [63:0]    tile2_write_data,
    output wire [63:0]    tile2_write_mask,
    input  wire [63:0]    tile2_read_data,
    output wire           tile3_select,
    output wire           tile3_write,
    output wire           tile3_read,
    output wire [8:0]     tile3_address,
    output wire [63:0]    tile3_write_data,
    output wire [63:0]    tile3_write_mask,
    input  wire [63:0]    tile3_read_data
);

    // ------------------------------------------------------------------------
    // Request stage
    // ------------------------------------------------------------------------

    // A pixel in the input stage writes a bank in the next cycle, so a
    // request is refused then and the pixel write never waits.
    reg        read_valid;
    reg [4:0]  read_x;
    reg [5:0]  read_y;

    assign tile_accept = tile_request & ~next_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_x <= 5'd0;
            read_y <= 6'd0;
        end else begin
            read_valid <= tile_accept;
            if (tile_accept) begin
                read_x <= tile_block_x;
                read_y <= tile_block_y;
            end
        end
    end

    reg        output_valid;
    reg        output_parity_x;
    reg        output_parity_y;
    reg        parity_x;
    reg        parity_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            output_parity_x <= 1'b0;
            output_parity_y <= 1'b0;
            tile_data_valid <= 1'b0;
            parity_x <= 1'b0;
            parity_y <= 1'b0;
        end else begin
            output_valid <= read_valid;
            output_parity_x <= read_x[0];
            output_parity_y <= read_y[0];
            tile_data_valid <= output_valid;
            parity_x <= output_parity_x;
            parity_y <= output_parity_y;
        end
    end

    // ------------------------------------------------------------------------
    // Bank addresses
    // ------------------------------------------------------------------------

    // Bank {j, i} holds the block whose column and row parities are i and j
    wire [4:0] column_even;
    wire [4:0] column_odd;
    wire [5:0] row_even;
    wire [5:0] row_odd;

    assign column_even = read_x[0] ? read_x + 5'd1 : read_x;
    assign column_odd  = read_x[0] ? read_x : read_x + 5'd1;
    assign row_even    = read_y[0] ? read_y + 6'd1 : read_y;
    assign row_odd     = read_y[0] ? read_y : read_y + 6'd1;

    wire [8:0] read_address0;
    wire [8:0] read_address1;
    wire [8:0] read_address2;
    wire [8:0] read_address3;

    assign read_address0 = {row_even[5:1], column_even[4:1]};
    assign read_address1 = {row_even[5:1], column_odd[4:1]};
    assign read_address2 = {row_odd[5:1], column_even[4:1]};
    assign read_address3 = {row_odd[5:1], column_odd[4:1]};

    wire [1:0]  write_bank;
    wire [8:0]  write_address;
    wire [63:0] write_word;
    wire [63:0] write_lane;

    assign write_bank    = {write_y[1], write_x[2]};
    assign write_address = {write_y[6:2], write_x[6:3]};
    assign write_word    = {8{write_pixel}};
    assign write_lane    = {56'd0, 8'hFF} << {write_y[0], write_x[1:0], 3'b000};

    wire [3:0] bank_write;

    assign bank_write[0] = write_valid & (write_bank == 2'd0);
    assign bank_write[1] = write_valid & (write_bank == 2'd1);
    assign bank_write[2] = write_valid & (write_bank == 2'd2);
    assign bank_write[3] = write_valid & (write_bank == 2'd3);

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    assign tile0_select     = bank_write[0] | read_valid;
    assign tile0_write      = bank_write[0];
    assign tile0_read       = read_valid;
    assign tile0_address    = bank_write[0] ? write_address : read_address0;
    assign tile0_write_data = write_word;
    assign tile0_write_mask = write_lane;

    assign tile1_select     = bank_write[1] | read_valid;
    assign tile1_write      = bank_write[1];
    assign tile1_read       = read_valid;
    assign tile1_address    = bank_write[1] ? write_address : read_address1;
    assign tile1_write_data = write_word;
    assign tile1_write_mask = write_lane;

    assign tile2_select     = bank_write[2] | read_valid;
    assign tile2_write      = bank_write[2];
    assign tile2_read       = read_valid;
    assign tile2_address    = bank_write[2] ? write_address : read_address2;
    assign tile2_write_data = write_word;
    assign tile2_write_mask = write_lane;

    assign tile3_select     = bank_write[3] | read_valid;
    assign tile3_write      = bank_write[3];
    assign tile3_read       = read_valid;
    assign tile3_address    = bank_write[3] ? write_address : read_address3;
    assign tile3_write_data = write_word;
    assign tile3_write_mask = write_lane;

    // ------------------------------------------------------------------------
    // Bank output registers
    // ------------------------------------------------------------------------

    // The bank outputs are registered beside the banks, ahead of the
    // crossbar, because the macro access leaves too little of the cycle
    // for the wire to the sampler's region registers.
    wire        bank_data_clock;
    reg  [63:0] bank_data0;
    reg  [63:0] bank_data1;
    reg  [63:0] bank_data2;
    reg  [63:0] bank_data3;

    clock_gate u_bank_data_gate (
        .clk         (clk),
        .enable      (output_valid),
        .test_enable (scan_en),
        .gated_clock (bank_data_clock)
    );

    always @(posedge bank_data_clock or negedge rst_n) begin
        if (!rst_n) begin
            bank_data0 <= 64'd0;
            bank_data1 <= 64'd0;
            bank_data2 <= 64'd0;
            bank_data3 <= 64'd0;
        end else begin
            bank_data0 <= tile0_read_data;
            bank_data1 <= tile1_read_data;
            bank_data2 <= tile2_read_data;
            bank_data3 <= tile3_read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------------

    // Quadrant (i, j) of the region is the block at column offset i and
    // row offset j, held in bank {j ^ parity_y, i ^ parity_x}.
    wire [63:0] top_left;
    wire [63:0] top_right;
    wire [63:0] bottom_left;
    wire [63:0] bottom_right;

    wire [63:0] even_row_left;
    wire [63:0] even_row_right;
    wire [63:0] odd_row_left;
    wire [63:0] odd_row_right;

    assign even_row_left  = parity_x ? bank_data1 : bank_data0;
    assign even_row_right = parity_x ? bank_data0 : bank_data1;
    assign odd_row_left   = parity_x ? bank_data3 : bank_data2;
    assign odd_row_right  = parity_x ? bank_data2 : bank_data3;

    assign top_left     = parity_y ? odd_row_left : even_row_left;
    assign top_right    = parity_y ? odd_row_right : even_row_right;
    assign bottom_left  = parity_y ? even_row_left : odd_row_left;
    assign bottom_right = parity_y ? even_row_right : odd_row_right;

    assign tile_data = {bottom_right[63:32], bottom_left[63:32],
                        bottom_right[31:0], bottom_left[31:0],
                        top_right[63:32], top_left[63:32],
                        top_right[31:0], top_left[31:0]};

endmodule
