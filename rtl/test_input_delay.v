// ============================================================================
// test_input_delay.v   Input hold delay seen only in test modes
// ============================================================================

module test_input_delay #(
    parameter integer WIDTH  = 1,
    parameter integer STAGES = 6
) (
    input  wire [WIDTH-1:0] data_in,
    input  wire             test_mode,
    output wire [WIDTH-1:0] data_out
);

    // In shift and capture the tester changes an input at the test clock's
    // edge at the pin, which reaches the registers one tree insertion later.
    // The delay chain sits on the test leg of the multiplexer alone, because
    // the same delay on the shared wire breaks the functional input budgets.
    genvar bit_index;
    genvar index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
            wire [STAGES:0] stage;

            assign stage[0] = data_in[bit_index];

            for (index = 0; index < STAGES; index = index + 1) begin : g_stage
                (* keep *)
                sg13g2_dlygate4sd3_1 u_cell (
                    .A (stage[index]),
                    .X (stage[index + 1])
                );
            end

            (* keep *)
            sg13g2_mux2_2 u_select (
                .A0 (data_in[bit_index]),
                .A1 (stage[STAGES]),
                .S  (test_mode),
                .X  (data_out[bit_index])
            );
        end
    endgenerate

endmodule
