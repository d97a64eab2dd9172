// ============================================================================
// tile_store_port_miter.sv   Tile port against its mutant, same inputs
// ============================================================================

module tile_store_port_miter #(
    parameter integer CHECK_REGISTERS = 1
) (
    input  wire        clk,
    input  wire        chip_rst_n,
    input  wire        scan_en,
    input  wire        next_write,
    input  wire        write_valid,
    input  wire [6:0]  write_x,
    input  wire [6:0]  write_y,
    input  wire [7:0]  write_pixel,
    input  wire        tile_request,
    input  wire [4:0]  tile_block_x,
    input  wire [5:0]  tile_block_y,
    input  wire [63:0] tile0_read_data,
    input  wire [63:0] tile1_read_data,
    input  wire [63:0] tile2_read_data,
    input  wire [63:0] tile3_read_data
);

    // Outside test mode the finder's reset comes from a synchronizer on its
    // own clock branch.
    wire rst_n;

    reset_source #(.LENGTH(2)) u_reset (
        .clk       (clk),
        .request_n (chip_rst_n),
        .rst_n     (rst_n)
    );

    // Copy 0 is the RTL, copy 1 takes the mutation
    wire         tile_accept      [0:1];
    wire         tile_data_valid  [0:1];
    wire [255:0] tile_data        [0:1];
    wire [3:0]   bank_select      [0:1];
    wire [3:0]   bank_write       [0:1];
    wire [3:0]   bank_read        [0:1];
    wire [35:0]  bank_address     [0:1];
    wire [255:0] bank_write_data  [0:1];
    wire [255:0] bank_write_mask  [0:1];

    genvar copy;

    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : unit
            tile_store_port u_unit (
                .clk              (clk),
                .rst_n            (rst_n),
                .scan_en          (scan_en),
                .next_write       (next_write),
                .write_valid      (write_valid),
                .write_x          (write_x),
                .write_y          (write_y),
                .write_pixel      (write_pixel),
                .tile_request     (tile_request),
                .tile_block_x     (tile_block_x),
                .tile_block_y     (tile_block_y),
                .tile_accept      (tile_accept[copy]),
                .tile_data_valid  (tile_data_valid[copy]),
                .tile_data        (tile_data[copy]),
                .tile0_select     (bank_select[copy][0]),
                .tile0_write      (bank_write[copy][0]),
                .tile0_read       (bank_read[copy][0]),
                .tile0_address    (bank_address[copy][8:0]),
                .tile0_write_data (bank_write_data[copy][63:0]),
                .tile0_write_mask (bank_write_mask[copy][63:0]),
                .tile0_read_data  (tile0_read_data),
                .tile1_select     (bank_select[copy][1]),
                .tile1_write      (bank_write[copy][1]),
                .tile1_read       (bank_read[copy][1]),
                .tile1_address    (bank_address[copy][17:9]),
                .tile1_write_data (bank_write_data[copy][127:64]),
                .tile1_write_mask (bank_write_mask[copy][127:64]),
                .tile1_read_data  (tile1_read_data),
                .tile2_select     (bank_select[copy][2]),
                .tile2_write      (bank_write[copy][2]),
                .tile2_read       (bank_read[copy][2]),
                .tile2_address    (bank_address[copy][26:18]),
                .tile2_write_data (bank_write_data[copy][191:128]),
                .tile2_write_mask (bank_write_mask[copy][191:128]),
                .tile2_read_data  (tile2_read_data),
                .tile3_select     (bank_select[copy][3]),
                .tile3_write      (bank_write[copy][3]),
                .tile3_read       (bank_read[copy][3]),
                .tile3_address    (bank_address[copy][35:27]),
                .tile3_write_data (bank_write_data[copy][255:192]),
                .tile3_write_mask (bank_write_mask[copy][255:192]),
                .tile3_read_data  (tile3_read_data)
            );
        end
    endgenerate

    wire outputs_equal = (tile_accept[0] == tile_accept[1])
                      && (tile_data_valid[0] == tile_data_valid[1])
                      && (tile_data[0] == tile_data[1])
                      && ({bank_select[0], bank_write[0], bank_read[0]} == {bank_select[1], bank_write[1], bank_read[1]})
                      && (bank_address[0] == bank_address[1])
                      && ({bank_write_data[0], bank_write_mask[0]} == {bank_write_data[1], bank_write_mask[1]});

    `include "tile_store_port_registers.svh"

    // Both copies start in the same state, out of reset, so that the first
    // reset leaves the mutant's output_parity_x at any value
    always @(*) begin
        if (u_reset.power_up) begin
            assume (all_registers_equal);
        end
        assert (outputs_equal);
    end

    // Induction invariants. The mutant's output_parity_x differs only while
    // the synchronizer's first stage is low, and no edge of the reset leaves
    // parity_x loaded from it.
    always @(*) begin
        if (CHECK_REGISTERS) begin
            assert (other_registers_equal);
            assert (!rst_n || u_reset.u_synchronizer.first_stage);
            if (u_reset.u_synchronizer.first_stage) begin
                assert (unit[0].u_unit.output_parity_x == unit[1].u_unit.output_parity_x);
            end
        end
    end

    // Reach a read after the mutant's register has differed
    reg differed = 1'b0;

    always @(posedge clk) begin
        differed <= differed || (unit[0].u_unit.output_parity_x != unit[1].u_unit.output_parity_x);
    end

    always @(*) begin
        cover (differed && tile_data_valid[0] && (tile_data[0] != 256'd0));
    end

endmodule
