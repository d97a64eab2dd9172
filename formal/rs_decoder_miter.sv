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

    // Copy 0 is the RTL, copy 1 takes the mutation
    wire [31:0] reg_read_data   [0:1];
    wire        codeword_ready  [0:1];
    wire [9:0]  result          [0:1];
    wire [5:0]  buffer_control  [0:1];
    wire [15:0] buffer_address  [0:1];
    wire [63:0] buffer_lanes    [0:1];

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
                .reg_read_data        (reg_read_data[copy]),
                .codeword_valid       (codeword_valid),
                .codeword_ready       (codeword_ready[copy]),
                .codeword_data        (codeword_data),
                .codeword_first       (codeword_first),
                .codeword_last        (codeword_last),
                .codeword_symbol_last (codeword_symbol_last),
                .block_length         (block_length),
                .block_check_count    (block_check_count),
                .block_field          (block_field),
                .block_first_root     (block_first_root),
                .result_valid         (result[copy][0]),
                .result_ready         (result_ready),
                .result_data          (result[copy][8:1]),
                .result_last          (result[copy][9]),
                .cw0_select           (buffer_control[copy][0]),
                .cw0_write            (buffer_control[copy][1]),
                .cw0_read             (buffer_control[copy][2]),
                .cw0_address          (buffer_address[copy][7:0]),
                .cw0_write_data       (buffer_lanes[copy][15:0]),
                .cw0_write_mask       (buffer_lanes[copy][31:16]),
                .cw0_read_data        (cw0_read_data),
                .cw1_select           (buffer_control[copy][3]),
                .cw1_write            (buffer_control[copy][4]),
                .cw1_read             (buffer_control[copy][5]),
                .cw1_address          (buffer_address[copy][15:8]),
                .cw1_write_data       (buffer_lanes[copy][47:32]),
                .cw1_write_mask       (buffer_lanes[copy][63:48]),
                .cw1_read_data        (cw1_read_data)
            );
        end
    endgenerate

    wire outputs_equal = (reg_read_data[0] == reg_read_data[1])
                      && ({codeword_ready[0], result[0]} == {codeword_ready[1], result[1]})
                      && ({buffer_control[0], buffer_address[0]} == {buffer_control[1], buffer_address[1]})
                      && (buffer_lanes[0] == buffer_lanes[1]);

    `include "rs_decoder_registers.svh"

    // Both copies power up in the same state, under reset
    reg power_up = 1'b1;

    always @(posedge clk) begin
        power_up <= 1'b0;
    end

    always @(*) begin
        if (power_up) begin
            assume (!rst_n);
            assume (all_registers_equal);
        end
        assert (outputs_equal);
    end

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
