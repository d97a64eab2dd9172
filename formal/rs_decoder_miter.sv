// ============================================================================
// rs_decoder_miter.sv   Decoder against its mutant, same inputs
// ============================================================================

module rs_decoder_miter #(
    parameter integer CHECK_REGISTERS = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    input  wire [31:0] reg_write_data,
    input  wire        codeword_valid,
    input  wire [7:0]  codeword_data,
    input  wire        codeword_first,
    input  wire        codeword_last,
    input  wire        codeword_symbol_last,
    input  wire [7:0]  block_length,
    input  wire [5:0]  block_check_count,
    input  wire        block_field,
    input  wire        block_first_root,
    input  wire        result_ready,
    input  wire [15:0] cw0_read_data,
    input  wire [15:0] cw1_read_data
);

    // Copy 0 is the RTL, copy 1 takes the mutation. Their outputs are
    // compared by name.
    genvar copy;

    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : unit
            rs_decoder u_unit (
                .clk                  (clk),
                .rst_n                (rst_n),
                .scan_en              (scan_en),
                .reg_write            (reg_write),
                .reg_address          (reg_address),
                .reg_write_data       (reg_write_data),
                .codeword_valid       (codeword_valid),
                .codeword_data        (codeword_data),
                .codeword_first       (codeword_first),
                .codeword_last        (codeword_last),
                .codeword_symbol_last (codeword_symbol_last),
                .block_length         (block_length),
                .block_check_count    (block_check_count),
                .block_field          (block_field),
                .block_first_root     (block_first_root),
                .result_ready         (result_ready),
                .cw0_read_data        (cw0_read_data),
                .cw1_read_data        (cw1_read_data)
            );
        end
    endgenerate

    `include "rs_decoder_comparisons.svh"

    // Both copies start in the same state, under reset
    miter_check #(.START_IN_RESET(1)) u_check (
        .clk                 (clk),
        .rst_n               (rst_n),
        .outputs_equal       (outputs_equal),
        .all_registers_equal (all_registers_equal),
        .power_up            ()
    );

    // Induction invariants of the RTL copy. The locator sequencer is out of
    // its idle state exactly while the front stage is in FRONT_LOCATE, where
    // ready is low, so locate_done implies FRONT_LOCATE.
    wire [1:0] front_state = unit[0].u_unit.front_state;
    wire [2:0] locator_state = unit[0].u_unit.u_berlekamp_massey.state;

    always @(*) begin
        if (CHECK_REGISTERS) begin
            assert (all_registers_equal);
            assert (front_state != 2'd3);
            assert (locator_state <= 3'd4);
            assert ((locator_state != 3'd0) == (front_state == 2'd2));
            assert (!unit[0].u_unit.ready || (front_state != 2'd2));
        end
    end

endmodule
