// ============================================================================
// result_port_miter.sv   Result port against its mutant, same inputs
// ============================================================================

module result_port_miter #(
    parameter integer CHECK_REGISTERS = 1
) (
    input  wire        clk,
    input  wire        request_n,
    input  wire        core_late_choice,
    input  wire        result_late_choice,
    input  wire        scan_en,
    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    input  wire [31:0] reg_write_data,
    input  wire        result_valid,
    input  wire [7:0]  result_data,
    input  wire        result_last,
    input  wire        res_ready
);

    // rst_n and the core soft reset assert core_rst_n and result_rst_n
    // together through synchronizers on the same clock, which release them
    // at least eight clk cycles later. One source drives both resets.
    wire power_up;
    wire rst_n;

    reset_source #(.LENGTH(8)) u_reset (
        .clk       (clk),
        .power_up  (power_up),
        .request_n (request_n),
        .rst_n     (rst_n)
    );

    // A synchronizer stage that misses an edge releases its reset one edge
    // late. Each reset takes that choice when it asserts.
    reg core_late     = 1'b0;
    reg result_late   = 1'b0;
    reg released_late = 1'b1;

    always @(negedge rst_n) begin
        core_late   <= core_late_choice;
        result_late <= result_late_choice;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released_late <= 1'b0;
        end else begin
            released_late <= 1'b1;
        end
    end

    wire core_rst_n   = rst_n && (!core_late || released_late);
    wire result_rst_n = rst_n && (!result_late || released_late);

    // Copy 0 is the RTL, copy 1 takes the mutation. Their outputs are
    // compared by name.
    genvar copy;

    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : unit
            result_port u_unit (
                .clk            (clk),
                .rst_n          (core_rst_n),
                .scan_en        (scan_en),
                .test_mode      (1'b0),
                .reg_write      (reg_write),
                .reg_address    (reg_address),
                .reg_write_data (reg_write_data),
                .result_valid   (result_valid),
                .result_data    (result_data),
                .result_last    (result_last),
                .result_rst_n   (result_rst_n),
                .res_ready      (res_ready)
            );
        end
    endgenerate

    `include "result_port_comparisons.svh"

    // Both copies start in the same state, out of reset, so that the first
    // reset leaves the mutant's entry 5 at any value
    miter_check u_check (
        .clk                 (clk),
        .rst_n               (rst_n),
        .outputs_equal       (outputs_equal),
        .all_registers_equal (all_registers_equal),
        .power_up            (power_up)
    );

    // Induction invariants. Entry 5 of the mutant differs only from a reset
    // until the entry is written again. Until then the write pointer has not
    // passed 5 since the reset, and every copy of a pointer lags the one
    // that it follows, so no reader reaches entry 5.
    function automatic [3:0] binary(input [3:0] gray);
        binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
    endfunction

    wire [3:0] write_sampled;
    wire [3:0] read_sampled;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : stage
            assign write_sampled[bit_index] = unit[0].u_unit.write_pointer_sync[bit_index].u_sync.first_stage;
            assign read_sampled[bit_index]  = unit[0].u_unit.read_pointer_sync[bit_index].u_sync.first_stage;
        end
    endgenerate

    wire [3:0] write_pointer = unit[0].u_unit.write_pointer;
    wire [3:0] read_pointer  = unit[0].u_unit.read_pointer;
    wire [3:0] write_synced  = binary(unit[0].u_unit.write_gray_sync);
    wire [3:0] write_seen    = binary(unit[0].u_unit.write_gray_seen);
    wire [3:0] read_synced   = binary(unit[0].u_unit.read_gray_seen);
    wire [3:0] read_counted  = unit[0].u_unit.read_seen_previous;

    wire pointers_ordered = (write_pointer <= 4'd5)
                         && (unit[0].u_unit.write_gray == (write_pointer ^ (write_pointer >> 1)))
                         && (binary(write_sampled) <= write_pointer)
                         && (write_synced <= binary(write_sampled))
                         && (write_seen <= write_synced)
                         && (read_pointer <= write_seen)
                         && (unit[0].u_unit.read_gray == (read_pointer ^ (read_pointer >> 1)))
                         && (binary(read_sampled) <= read_pointer)
                         && (read_synced <= binary(read_sampled))
                         && (read_counted <= read_synced);

    // Until the first reset the copies hold the same state, which need not
    // be one that a reset leads to
    wire reset_done = u_reset.reset_seen;

    always @(*) begin
        if (CHECK_REGISTERS) begin
            assert (released_late || reset_done);
        end
        if (CHECK_REGISTERS && !reset_done) begin
            assert (all_registers_equal);
        end
        if (CHECK_REGISTERS && reset_done) begin
            assert (other_registers_equal);
            assert (unit[0].u_unit.result_alive_seen || (write_pointer == 4'd0));
            assert (!unit[0].u_unit.result_alive_seen || unit[0].u_unit.u_result_alive_sync.first_stage);
            assert (!unit[0].u_unit.u_result_alive_sync.first_stage || unit[0].u_unit.result_alive);
            assert (unit[0].u_unit.core_alive_seen || ({read_pointer, unit[0].u_unit.write_gray_seen} == 8'd0));
            assert (!unit[0].u_unit.core_alive_seen || unit[0].u_unit.u_core_alive_sync.first_stage);
            assert (!unit[0].u_unit.u_core_alive_sync.first_stage || unit[0].u_unit.core_alive);
            if (unit[0].u_unit.entry[5] != unit[1].u_unit.entry[5]) begin
                assert (pointers_ordered);
            end
        end
    end

    // Reach the write side ready after a reset, which needs the reset
    // released and the alive flags passed both ways
    always @(*) begin
        cover (reset_done && rst_n && unit[0].u_unit.result_ready);
    end

endmodule
