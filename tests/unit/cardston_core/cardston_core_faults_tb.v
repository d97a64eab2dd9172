// ============================================================================
// cardston_core_faults_tb.v   BIST of each memory with injected faults
// ============================================================================

`timescale 1ns/1ps

module cardston_core_faults_tb;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    real      clk_half  = 4.3475;
    reg       clk       = 1'b0;
    reg       pix_clk   = 1'b0;
    reg       ring_clk  = 1'b0;
    reg       rst_n     = 1'b0;
    reg       ring_en   = 1'b0;
    reg       ring_din  = 1'b0;
    reg       test_mode = 1'b0;
    reg       scan_en   = 1'b0;
    reg [7:0] scan_in   = 8'h5A;

    always #(clk_half) clk = ~clk;
    always #10 pix_clk  = ~pix_clk;
    always #50 ring_clk = ~ring_clk;

    wire       res_clk;
    wire [7:0] res_data;
    wire       res_valid;
    wire       res_last;
    wire       ring_dout;
    wire [7:0] scan_out;

    cardston dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .pix_clk   (pix_clk),
        .pix_fval  (1'b0),
        .pix_lval  (1'b0),
        .pix_data  (10'd0),
        .res_clk   (res_clk),
        .res_data  (res_data),
        .res_valid (res_valid),
        .res_last  (res_last),
        .res_ready (1'b1),
        .ring_clk  (ring_clk),
        .ring_en   (ring_en),
        .ring_din  (ring_din),
        .ring_dout (ring_dout),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Host side of the ring
    // ------------------------------------------------------------------------

    reg [47:0] response;
    integer    errors;
    integer    node;
    integer    waited;
    integer    result_edges;

    always @(posedge res_clk) begin
        result_edges = result_edges + 1;
    end

    task frame;
        input        write;
        input [6:0]  node_number;
        input [7:0]  address;
        input [31:0] data;
        reg   [47:0] word;
        integer      bit_index;
        begin
            word = {write, node_number, address, data};
            for (bit_index = 47; bit_index >= 0; bit_index = bit_index - 1) begin
                @(negedge ring_clk);
                response[bit_index] = ring_dout;
                ring_en  = 1'b1;
                ring_din = word[bit_index];
            end
            @(negedge ring_clk);
            ring_en  = 1'b0;
            ring_din = 1'b0;
            repeat (7) @(negedge ring_clk);
        end
    endtask

    task check;
        input            condition;
        input [8*48-1:0] message;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0s at %0t ns response %h", message, $time, response);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Fault injection
    // ------------------------------------------------------------------------

    // Memory m holds a stuck-at 0 in bit 0 of word 10 + m, reapplied after
    // every clock edge.
    reg faults = 1'b0;

    always @(negedge clk) begin
        if (faults) begin
            dut.u_core.u_lb0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[10][0] = 1'b0;
            dut.u_core.u_lb1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[11][0] = 1'b0;
            dut.u_core.u_hist.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[12][0] = 1'b0;
            dut.u_core.u_tile0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[13][0] = 1'b0;
            dut.u_core.u_tile1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[14][0] = 1'b0;
            dut.u_core.u_tile2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[15][0] = 1'b0;
            dut.u_core.u_tile3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[16][0] = 1'b0;
            dut.u_core.u_col.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[17][0] = 1'b0;
            dut.u_core.u_grid0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[18][0] = 1'b0;
            dut.u_core.u_grid1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[19][0] = 1'b0;
            dut.u_core.u_cw0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[20][0] = 1'b0;
            dut.u_core.u_cw1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[21][0] = 1'b0;
        end
    end

    task run_test;
        input [11:0] mask;
        begin
            frame(1'b1, 7'h01, 8'h01, {20'd0, mask});
            frame(1'b1, 7'h01, 8'h00, 32'd1);
            waited = 0;
            response = 48'd0;
            while (response[1:0] != 2'b10 && waited < 20) begin
                frame(1'b0, 7'h01, 8'h02, 32'd0);
                frame(1'b0, 7'h00, 8'h00, 32'd0);
                waited = waited + 1;
            end
            frame(1'b0, 7'h01, 8'h04, 32'd0);
            frame(1'b0, 7'h00, 8'h00, 32'd0);
            check(response == {8'h00, 8'h04, 20'd0, mask}, "FAIL register equals the mask");
        end
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    integer memory;

    initial begin
        errors       = 0;
        result_edges = 0;
        #100;
        rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);
        frame(1'b1, 7'h00, 8'h01, 32'd2);
        faults = 1'b1;

        // Every memory fails at its own word
        run_test(12'hFFF);
        frame(1'b0, 7'h01, 8'h10, 32'd0);
        for (memory = 1; memory <= 12; memory = memory + 1) begin
            frame(1'b0, 7'h01, 8'h10 + memory, 32'd0);
            check(response == {8'h00, 8'h10 + memory[7:0] - 8'h01, 32'd9 + memory}, "first failing address");
        end

        // Alternate masks separate neighbouring run bits
        run_test(12'h555);
        run_test(12'hAAA);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2_000_000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
