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

    // Copy 0 is the RTL, copy 1 takes the mutation. Their outputs are
    // compared by name.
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
                .grid_fill_start      (grid_fill_start),
                .grid_write           (grid_write),
                .grid_write_address   (grid_write_address),
                .grid_write_data      (grid_write_data),
                .grid_fill_done       (grid_fill_done),
                .grid_fill_size       (grid_fill_size),
                .grid_fill_transpose  (grid_fill_transpose),
                .grid0_read_data      (grid0_read_data),
                .grid1_read_data      (grid1_read_data),
                .codeword_ready       (codeword_ready)
            );
        end
    endgenerate

    `include "codeword_reader_comparisons.svh"

    // Both copies start in the same state, out of reset, so that the first
    // reset leaves the mutant's row_count at any value
    miter_check u_check (
        .clk                 (clk),
        .rst_n               (rst_n),
        .outputs_equal       (outputs_equal),
        .all_registers_equal (all_registers_equal),
        .power_up            ()
    );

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
