// ============================================================================
// clock_control.v   Group gates, clock muxes, resets and scan outputs
// ============================================================================

module clock_control (
    input  wire       clk,
    input  wire       pix_clk,
    input  wire       ring_clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       pixel_soft_reset,
    input  wire       core_soft_reset,
    input  wire [7:0] chain_out,
    output wire [7:0] scan_out,
    output wire [3:0] clk_group,
    output wire       pixel_clock,
    output wire       ring_clock,
    output wire       clk_rst_n,
    output wire       core_rst_n,
    output wire       pixel_rst_n,
    output wire       ring_rst_n,
    output wire       result_rst_n
);

    // ------------------------------------------------------------------------
    // Shift rotation
    // ------------------------------------------------------------------------

    reg  [1:0] rotation;
    wire       shift_mode;

    assign shift_mode = test_mode & scan_en;

    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            rotation <= 2'd0;
        end else if (!scan_en) begin
            rotation <= 2'd0;
        end else begin
            rotation <= rotation + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Group clock gates
    // ------------------------------------------------------------------------

    // The test pins stay low because shift mode must gate by rotation.
    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            wire group_enable;

            assign group_enable = ~shift_mode | (rotation == group);

            clock_gate u_group_gate (
                .clk         (clk),
                .enable      (group_enable),
                .test_enable (1'b0),
                .gated_clock (clk_group[group])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Domain clock muxes
    // ------------------------------------------------------------------------

    wire pix_clk_inverted;

    // Pixels are captured on the falling edge of pix_clk.
    assign pix_clk_inverted = ~pix_clk;

    clock_mux u_pixel_mux (
        .clock_0   (pix_clk_inverted),
        .clock_1   (clk_group[0]),
        .select    (test_mode),
        .clock_out (pixel_clock)
    );

    clock_mux u_ring_mux (
        .clock_0   (ring_clk),
        .clock_1   (clk_group[1]),
        .select    (test_mode),
        .clock_out (ring_clock)
    );

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    wire clk_rst_synchronized;
    wire core_rst_synchronized;
    wire pixel_rst_synchronized;
    wire ring_rst_synchronized;
    wire result_rst_synchronized;
    wire core_rst_request_n;
    wire pixel_rst_request_n;

    // Soft resets assert through the synchronizer reset pins and are released
    // like the chip reset. In test modes the soft reset registers shift scan
    // data, so they are masked and the synchronizers see rst_n alone.
    assign core_rst_request_n  = rst_n & (test_mode | ~core_soft_reset);
    assign pixel_rst_request_n = rst_n & (test_mode | ~pixel_soft_reset);

    reset_synchronizer u_clk_reset (
        .clk                (clk_group[1]),
        .rst_n              (rst_n),
        .synchronized_rst_n (clk_rst_synchronized)
    );

    reset_synchronizer u_core_reset (
        .clk                (clk_group[1]),
        .rst_n              (core_rst_request_n),
        .synchronized_rst_n (core_rst_synchronized)
    );

    reset_synchronizer u_pixel_reset (
        .clk                (pixel_clock),
        .rst_n              (pixel_rst_request_n),
        .synchronized_rst_n (pixel_rst_synchronized)
    );

    reset_synchronizer u_ring_reset (
        .clk                (ring_clock),
        .rst_n              (rst_n),
        .synchronized_rst_n (ring_rst_synchronized)
    );

    // The result clock is made from group 3 beside the east pads, so its
    // reset is released on that branch.
    reset_synchronizer u_result_reset (
        .clk                (clk_group[3]),
        .rst_n              (core_rst_request_n),
        .synchronized_rst_n (result_rst_synchronized)
    );

    // Test mode bypass
    assign clk_rst_n    = test_mode ? rst_n : clk_rst_synchronized;
    assign core_rst_n   = test_mode ? rst_n : core_rst_synchronized;
    assign pixel_rst_n  = test_mode ? rst_n : pixel_rst_synchronized;
    assign ring_rst_n   = test_mode ? rst_n : ring_rst_synchronized;
    assign result_rst_n = test_mode ? rst_n : result_rst_synchronized;

    // ------------------------------------------------------------------------
    // Scan outputs
    // ------------------------------------------------------------------------

    assign scan_out = chain_out & {8{test_mode}};

endmodule
