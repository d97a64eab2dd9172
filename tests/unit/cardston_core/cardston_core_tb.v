// ============================================================================
// cardston_core_tb.v   Chip top: ring nodes, BIST of all memories, scan pins
// ============================================================================

`timescale 1ns/1ps

module cardston_core_tb;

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
    // Runs
    // ------------------------------------------------------------------------

    initial begin
        errors       = 0;
        result_edges = 0;
        #100;
        rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);

        // Every node answers a read of address 0
        frame(1'b0, 7'h00, 8'h00, 32'd0);
        check(response[47:45] == 3'b001, "empty after reset");
        for (node = 1; node <= 9; node = node + 1) begin
            frame(1'b0, node[6:0], 8'h00, 32'd0);
            if (node == 1) begin
                check(response == {8'h00, 8'h00, 32'h4342_5201}, "chip identification");
            end else begin
                check(response[47:44] == 4'b0000 && response[39:32] == 8'h00, "node answers");
            end
        end
        frame(1'b0, 7'h00, 8'h00, 32'd0);
        check(response[47:44] == 4'b0001, "node 0x09 unanswered");

        // Functional mode pins
        check(scan_out == 8'h00, "scan_out low outside test mode");
        check(result_edges > 100, "res_clk runs");

        // BIST of all twelve memories, units held in core soft reset
        frame(1'b1, 7'h00, 8'h01, 32'd2);
        frame(1'b1, 7'h02, 8'h00, 32'd0);
        check(response[47:44] == 4'b0000, "soft reset written");
        frame(1'b1, 7'h01, 8'h00, 32'd1);
        check(response[47:44] == 4'b0001, "unit unanswered in core soft reset");
        waited = 0;
        response = 48'd0;
        while (response[1:0] != 2'b10 && waited < 20) begin
            frame(1'b0, 7'h01, 8'h02, 32'd0);
            frame(1'b0, 7'h00, 8'h00, 32'd0);
            waited = waited + 1;
        end
        check(response == {8'h00, 8'h02, 32'h0000_0002}, "BIST done without fail");
        frame(1'b0, 7'h01, 8'h03, 32'd0);
        frame(1'b1, 7'h00, 8'h01, 32'd0);
        check(response == {8'h00, 8'h03, 32'h0000_0FFF}, "all twelve memories pass");
        frame(1'b0, 7'h05, 8'h00, 32'd0);
        frame(1'b0, 7'h00, 8'h00, 32'd0);
        check(response[47:44] == 4'b0000, "unit answers after soft reset");

        // Test mode: scan pins pass the zero-length chains
        @(negedge clk);
        test_mode = 1'b1;
        scan_en   = 1'b1;
        clk_half  = 5.0;
        #1;
        check(scan_out == scan_in, "scan_out follows scan_in in test mode");
        scan_in = 8'hC3;
        #1;
        check(scan_out == 8'hC3, "scan_out follows a new scan_in");
        result_edges = 0;
        repeat (20) @(posedge clk);
        check(result_edges == 0, "res_clk still in test mode");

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
