// ============================================================================
// codeword_reader_miter.sv   Codeword reader against its mutant, same inputs
// ============================================================================

module codeword_reader_miter #(
    parameter integer CHECK_REGISTERS = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    input  wire [31:0] reg_write_data,
    input  wire        grid_fill_start,
    input  wire        grid_write,
    input  wire [8:0]  grid_write_address,
    input  wire [63:0] grid_write_data,
    input  wire        grid_fill_done,
    input  wire [6:0]  grid_fill_size,
    input  wire        grid_fill_transpose,
    input  wire [63:0] grid0_read_data,
    input  wire [63:0] grid1_read_data,
    input  wire        codeword_ready
);

    // Copy 0 is the RTL, copy 1 takes the mutation
    wire [31:0]  reg_read_data        [0:1];
    wire         grid_free            [0:1];
    wire [5:0]   grid_control         [0:1];
    wire [17:0]  grid_address         [0:1];
    wire [255:0] grid_write_lanes     [0:1];
    wire         codeword_valid       [0:1];
    wire [7:0]   codeword_data        [0:1];
    wire [2:0]   codeword_flags       [0:1];
    wire [7:0]   block_length         [0:1];
    wire [5:0]   block_check_count    [0:1];
    wire [1:0]   block_field_root     [0:1];

    genvar copy;

    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : unit
            codeword_reader u_unit (
                .clk                  (clk),
                .rst_n                (rst_n),
                .scan_en              (scan_en),
                .reg_write            (reg_write),
                .reg_address          (reg_address),
                .reg_write_data       (reg_write_data),
                .reg_read_data        (reg_read_data[copy]),
                .grid_free            (grid_free[copy]),
                .grid_fill_start      (grid_fill_start),
                .grid_write           (grid_write),
                .grid_write_address   (grid_write_address),
                .grid_write_data      (grid_write_data),
                .grid_fill_done       (grid_fill_done),
                .grid_fill_size       (grid_fill_size),
                .grid_fill_transpose  (grid_fill_transpose),
                .grid0_select         (grid_control[copy][0]),
                .grid0_write          (grid_control[copy][1]),
                .grid0_read           (grid_control[copy][2]),
                .grid0_address        (grid_address[copy][8:0]),
                .grid0_write_data     (grid_write_lanes[copy][63:0]),
                .grid0_write_mask     (grid_write_lanes[copy][127:64]),
                .grid0_read_data      (grid0_read_data),
                .grid1_select         (grid_control[copy][3]),
                .grid1_write          (grid_control[copy][4]),
                .grid1_read           (grid_control[copy][5]),
                .grid1_address        (grid_address[copy][17:9]),
                .grid1_write_data     (grid_write_lanes[copy][191:128]),
                .grid1_write_mask     (grid_write_lanes[copy][255:192]),
                .grid1_read_data      (grid1_read_data),
                .codeword_valid       (codeword_valid[copy]),
                .codeword_ready       (codeword_ready),
                .codeword_data        (codeword_data[copy]),
                .codeword_first       (codeword_flags[copy][0]),
                .codeword_last        (codeword_flags[copy][1]),
                .codeword_symbol_last (codeword_flags[copy][2]),
                .block_length         (block_length[copy]),
                .block_check_count    (block_check_count[copy]),
                .block_field          (block_field_root[copy][0]),
                .block_first_root     (block_field_root[copy][1])
            );
        end
    endgenerate

    wire outputs_equal = (reg_read_data[0] == reg_read_data[1])
                      && ({grid_free[0], grid_control[0]} == {grid_free[1], grid_control[1]})
                      && (grid_address[0] == grid_address[1])
                      && (grid_write_lanes[0] == grid_write_lanes[1])
                      && ({codeword_valid[0], codeword_data[0], codeword_flags[0]} ==
                          {codeword_valid[1], codeword_data[1], codeword_flags[1]})
                      && ({block_length[0], block_check_count[0], block_field_root[0]} ==
                          {block_length[1], block_check_count[1], block_field_root[1]});

    `include "codeword_reader_registers.svh"

    // Both copies start in the same state, out of reset, so that the first
    // reset leaves the mutant's row_count at any value
    reg power_up = 1'b1;

    always @(posedge clk) begin
        power_up <= 1'b0;
    end

    always @(*) begin
        if (power_up) begin
            assume (rst_n);
            assume (all_registers_equal);
        end
        assert (outputs_equal);
    end

    // Induction invariants. The mutant's row_count can differ only while the
    // QR walk is stopped, and only while the walk state is IDLE or INIT or
    // the symbol is a Data Matrix, so that the position stage never takes
    // it. INIT restarts the walk of a QR symbol, which loads the count.
    wire [2:0] walk_state = unit[0].u_unit.walk_state;
    wire       walk_open  = (walk_state == 3'd0) || (walk_state == 3'd1) || unit[0].u_unit.symbology;

    always @(*) begin
        if (CHECK_REGISTERS) begin
            assert (other_registers_equal);
            if (unit[0].u_unit.u_qr_walk.row_count != unit[1].u_unit.u_qr_walk.row_count) begin
                assert (!unit[0].u_unit.u_qr_walk.active && walk_open);
            end
        end
    end

endmodule
