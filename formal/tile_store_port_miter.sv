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

    wire power_up;

    // Outside test mode the finder's reset comes from a synchronizer on its
    // own clock branch.
    wire rst_n;

    reset_source #(.LENGTH(2)) u_reset (
        .clk       (clk),
        .power_up  (power_up),
        .request_n (chip_rst_n),
        .rst_n     (rst_n)
    );

    // Copy 0 is the RTL, copy 1 takes the mutation. Their outputs are
    // compared by name.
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
                .tile0_read_data  (tile0_read_data),
                .tile1_read_data  (tile1_read_data),
                .tile2_read_data  (tile2_read_data),
                .tile3_read_data  (tile3_read_data)
            );
        end
    endgenerate

    `include "tile_store_port_comparisons.svh"

    // Both copies start in the same state, out of reset, so that the first
    // reset leaves the mutant's output_parity_x at any value
    miter_check u_check (
        .clk                 (clk),
        .rst_n               (rst_n),
        .outputs_equal       (outputs_equal),
        .all_registers_equal (all_registers_equal),
        .power_up            (power_up)
    );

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
        cover (differed && unit[0].u_unit.tile_data_valid && (unit[0].u_unit.tile_data != 256'd0));
    end

endmodule
