// ============================================================================
// config_ring_tb.v   Ring frames end to end through eight nodes
// ============================================================================

`timescale 1ns/1ps

module config_ring_tb;

    // ------------------------------------------------------------------------
    // Clocks and pins
    // ------------------------------------------------------------------------

    reg clk       = 1'b0;
    reg clk_stop  = 1'b0;
    reg pix_clk   = 1'b0;
    reg ring_clk  = 1'b0;
    reg rst_n     = 1'b0;
    reg ring_en   = 1'b0;
    reg ring_din  = 1'b0;

    always #4.3475 clk = clk_stop ? 1'b0 : ~clk;
    always #10     pix_clk = ~pix_clk;
    always #50     ring_clk = ~ring_clk;

    wire [3:0] clk_group;
    wire       pixel_clock;
    wire       ring_clock;
    wire       clk_rst_n;
    wire       core_rst_n;
    wire       pixel_rst_n;
    wire       ring_rst_n;
    wire       result_rst_n;
    wire       pixel_soft_reset;
    wire       core_soft_reset;
    wire       ring_dout;
    wire [7:0] scan_out;

    clock_control u_clock_control (
        .clk              (clk),
        .pix_clk          (pix_clk),
        .ring_clk         (ring_clk),
        .rst_n            (rst_n),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .pixel_soft_reset (pixel_soft_reset),
        .core_soft_reset  (core_soft_reset),
        .chain_out        (8'hFF),
        .scan_out         (scan_out),
        .clk_group        (clk_group),
        .pixel_clock      (pixel_clock),
        .ring_clock       (ring_clock),
        .clk_rst_n        (clk_rst_n),
        .core_rst_n       (core_rst_n),
        .pixel_rst_n      (pixel_rst_n),
        .ring_rst_n       (ring_rst_n),
        .result_rst_n     (result_rst_n)
    );

    // ------------------------------------------------------------------------
    // Ring: interface, nodes 0x01 to 0x08
    // ------------------------------------------------------------------------

    wire        link_valid   [0:8];
    wire        link_write   [0:8];
    wire [6:0]  link_node    [0:8];
    wire [7:0]  link_address [0:8];
    wire [31:0] link_data    [0:8];
    wire        link_taken   [0:8];

    config_ring u_ring (
        .clk                 (clk_group[1]),
        .rst_n               (clk_rst_n),
        .ring_clock          (ring_clock),
        .ring_rst_n          (ring_rst_n),
        .ring_en             (ring_en),
        .ring_din            (ring_din),
        .ring_dout           (ring_dout),
        .request_out_valid   (link_valid[0]),
        .request_out_write   (link_write[0]),
        .request_out_node    (link_node[0]),
        .request_out_address (link_address[0]),
        .request_out_data    (link_data[0]),
        .request_out_taken   (link_taken[0]),
        .request_in_valid    (link_valid[8]),
        .request_in_write    (link_write[8]),
        .request_in_address  (link_address[8]),
        .request_in_data     (link_data[8]),
        .request_in_taken    (link_taken[8]),
        .pixel_soft_reset    (pixel_soft_reset),
        .core_soft_reset     (core_soft_reset)
    );

    // Each bench unit holds four registers, read at addresses 0 to 3.
    reg  [31:0] unit_register [0:35];
    wire        node_write    [1:8];
    wire [7:0]  node_address  [1:8];
    wire [31:0] node_data     [1:8];

    genvar node;
    generate
        for (node = 1; node <= 8; node = node + 1) begin : g_node
            wire [31:0] read_data;

            assign read_data = (node_address[node] < 8'd4) ? unit_register[node * 4 + node_address[node]] : 32'd0;

            ring_node #(
                .NODE (node)
            ) u_node (
                .clk                 (clk_group[node % 4]),
                .rst_n               (clk_rst_n),
                .unit_ready          ((node == 1) ? 1'b1 : core_rst_n),
                .request_in_valid    (link_valid[node - 1]),
                .request_in_write    (link_write[node - 1]),
                .request_in_node     (link_node[node - 1]),
                .request_in_address  (link_address[node - 1]),
                .request_in_data     (link_data[node - 1]),
                .request_in_taken    (link_taken[node - 1]),
                .request_out_valid   (link_valid[node]),
                .request_out_write   (link_write[node]),
                .request_out_node    (link_node[node]),
                .request_out_address (link_address[node]),
                .request_out_data    (link_data[node]),
                .request_out_taken   (link_taken[node]),
                .reg_write           (node_write[node]),
                .reg_address         (node_address[node]),
                .reg_write_data      (node_data[node]),
                .reg_read_data       (read_data)
            );

            always @(posedge clk_group[node % 4]) begin
                if (node_write[node] && node_address[node] < 8'd4) begin
                    unit_register[node * 4 + node_address[node]] <= node_data[node];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Host side
    // ------------------------------------------------------------------------

    localparam [31:0] CHIP_ID = 32'h4342_5201;

    reg  [47:0] response;
    integer     errors;
    integer     index;

    // Response bits: 47 busy, 46 dropped, 45 empty, 44 unanswered, 43 write
    task frame;
        input        write;
        input [6:0]  node_number;
        input [7:0]  address;
        input [31:0] data;
        input integer gap;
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
            if (gap > 0) begin
                @(negedge ring_clk);
                ring_en  = 1'b0;
                ring_din = 1'b0;
                repeat (gap - 1) @(negedge ring_clk);
            end
        end
    endtask

    task check;
        input        condition;
        input [8*48-1:0] message;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0s at %0t ns response %h", message, $time, response);
            end
        end
    endtask

    // A read whose answer comes back in the next frame
    task expect_read;
        input [6:0]  node_number;
        input [7:0]  address;
        input [31:0] expected;
        begin
            frame(1'b0, node_number, address, 32'd0, 8);
            frame(1'b0, 7'h00, 8'h00, 32'd0, 8);
            check(response[47:43] == 5'b00000 && response[39:32] == address, "read status");
            check(response[31:0] == expected, "read data");
        end
    endtask

    task chip_reset;
        input integer length;
        begin
            rst_n = 1'b0;
            #(length);
            rst_n = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    integer gap;
    integer minimum_gap;
    integer delay;
    integer neighbour;
    reg     saw_busy;

    initial begin
        errors = 0;
        for (index = 0; index < 36; index = index + 1) begin
            unit_register[index] = {8'h5A, index[7:0], 16'h0F0F};
        end

        // Reset at the minimum length, clocks running
        #123;
        chip_reset(50);
        repeat (4) @(negedge ring_clk);

        // First response after reset is empty
        frame(1'b0, 7'h00, 8'h00, 32'd0, 8);
        check(response == {3'b001, 45'd0}, "empty after reset");
        frame(1'b0, 7'h00, 8'h00, 32'd0, 8);
        check(response == {8'h00, 8'h00, CHIP_ID}, "chip id");

        // Node 0 registers
        frame(1'b1, 7'h00, 8'h02, 32'hA5A5_5A5A, 8);
        frame(1'b0, 7'h00, 8'h02, 32'd0, 8);
        check(response == {8'h08, 8'h02, 32'hA5A5_5A5A}, "scratch write response");
        frame(1'b0, 7'h00, 8'h00, 32'd0, 8);
        check(response == {8'h00, 8'h02, 32'hA5A5_5A5A}, "scratch read");
        expect_read(7'h00, 8'h07, 32'd0);
        expect_read(7'h00, 8'h04, 32'd0);

        // Every node, write then read
        for (index = 1; index <= 8; index = index + 1) begin
            frame(1'b1, index[6:0], 8'h01, {16'hC0DE, index[15:0]}, 8);
            expect_read(index[6:0], 8'h01, {16'hC0DE, index[15:0]});
            check(unit_register[index * 4 + 1] == {16'hC0DE, index[15:0]}, "unit register written");
            neighbour = index * 4 + 2;
            check(unit_register[neighbour] == {8'h5A, neighbour[7:0], 16'h0F0F}, "neighbour untouched");
        end

        // Missing node
        frame(1'b1, 7'h00, 8'h04, 32'd0, 8);
        frame(1'b0, 7'h09, 8'h01, 32'h1234_5678, 8);
        frame(1'b0, 7'h00, 8'h04, 32'd0, 8);
        check(response == {8'h10, 8'h01, 32'h1234_5678}, "missing node unanswered");
        frame(1'b0, 7'h00, 8'h00, 32'd0, 8);
        check(response == {8'h00, 8'h04, 32'd1}, "unanswered count");
        frame(1'b1, 7'h00, 8'h03, 32'd0, 8);
        frame(1'b0, 7'h00, 8'h03, 32'd0, 8);
        frame(1'b0, 7'h00, 8'h03, 32'd0, 8);
        check(response == {8'h00, 8'h03, 32'd1}, "request count includes itself");
        frame(1'b0, 7'h00, 8'h00, 32'd0, 8);
        check(response == {8'h00, 8'h03, 32'd2}, "request count");

        // Back-to-back frames: busy, both executed
        frame(1'b1, 7'h03, 8'h00, 32'h0000_0033, 0);
        frame(1'b1, 7'h04, 8'h00, 32'h0000_0044, 8);
        check(response[47] == 1'b1 && response[46:0] == 47'd0, "back-to-back busy");
        frame(1'b0, 7'h00, 8'h00, 32'd0, 8);
        check(response == {8'h08, 8'h00, 32'h0000_0044}, "second back-to-back frame answered");
        check(unit_register[12] == 32'h33 && unit_register[16] == 32'h44, "back-to-back writes done");

        // Shortest gap that carries the response
        minimum_gap = 0;
        for (gap = 12; gap >= 1; gap = gap - 1) begin
            frame(1'b0, 7'h00, 8'h00, 32'd0, gap);
            frame(1'b0, 7'h00, 8'h00, 32'd0, 8);
            if (response == {8'h00, 8'h00, CHIP_ID}) begin
                minimum_gap = gap;
            end
        end
        $display("INFO shortest gap with a response: %0d ring_clk cycles", minimum_gap);
        check(minimum_gap != 0 && minimum_gap <= 8, "response within 8 idle cycles");

        // Short frame is ignored
        for (index = 0; index < 20; index = index + 1) begin
            @(negedge ring_clk);
            ring_en  = 1'b1;
            ring_din = 1'b1;
        end
        @(negedge ring_clk);
        ring_en = 1'b0;
        repeat (8) @(negedge ring_clk);
        frame(1'b0, 7'h00, 8'h02, 32'd0, 8);
        check(response == {8'h00, 8'h00, CHIP_ID}, "short frame ignored");

        // Core clock stopped: busy, then dropped
        clk_stop = 1'b1;
        frame(1'b1, 7'h02, 8'h02, 32'h0000_0222, 8);
        frame(1'b1, 7'h02, 8'h03, 32'h0000_0333, 8);
        check(response == {1'b1, 47'd0}, "pending while clock stopped");
        clk_stop = 1'b0;
        repeat (8) @(negedge ring_clk);
        frame(1'b0, 7'h00, 8'h00, 32'd0, 8);
        check(response == {8'h48, 8'h02, 32'h0000_0222}, "dropped frame reported");
        frame(1'b0, 7'h00, 8'h00, 32'd0, 8);
        check(response == {8'h00, 8'h00, CHIP_ID}, "dropped reported once");
        check(unit_register[10] == 32'h0000_0222 && unit_register[11] != 32'h0000_0333, "dropped frame not executed");

        // Core soft reset: units do not answer, ring and BIST node do
        frame(1'b1, 7'h00, 8'h01, 32'd2, 8);
        check(core_rst_n == 1'b0 && pixel_rst_n == 1'b1 && result_rst_n == 1'b0, "core soft reset asserted");
        frame(1'b0, 7'h05, 8'h01, 32'd0, 8);
        frame(1'b0, 7'h01, 8'h01, 32'd0, 8);
        check(response == {8'h10, 8'h01, 32'd0}, "unit in reset unanswered");
        frame(1'b0, 7'h00, 8'h01, 32'd0, 8);
        check(response == {8'h00, 8'h01, 32'hC0DE_0001}, "BIST node answers");
        frame(1'b1, 7'h00, 8'h01, 32'd0, 8);
        check(response == {8'h00, 8'h01, 32'd2}, "soft reset reads back");
        frame(1'b0, 7'h05, 8'h01, 32'd0, 8);
        check(core_rst_n == 1'b1 && result_rst_n == 1'b1, "core soft reset released");
        frame(1'b0, 7'h00, 8'h00, 32'd0, 8);
        check(response == {8'h00, 8'h01, 32'hC0DE_0005}, "unit answers after release");

        // Pixel soft reset alone
        frame(1'b1, 7'h00, 8'h01, 32'd1, 8);
        check(pixel_rst_n == 1'b0 && core_rst_n == 1'b1, "pixel soft reset alone");
        frame(1'b1, 7'h00, 8'h01, 32'd0, 8);
        check(pixel_rst_n == 1'b1, "pixel soft reset released");

        // Both soft resets together
        frame(1'b1, 7'h00, 8'h01, 32'd3, 8);
        check(pixel_rst_n == 1'b0 && core_rst_n == 1'b0 && result_rst_n == 1'b0, "both soft resets asserted");
        check(clk_rst_n == 1'b1 && ring_rst_n == 1'b1, "ring outside both soft resets");
        frame(1'b1, 7'h00, 8'h01, 32'd0, 8);
        check(pixel_rst_n == 1'b1 && core_rst_n == 1'b1 && result_rst_n == 1'b1, "both soft resets released");
        frame(1'b0, 7'h02, 8'h01, 32'd0, 8);
        frame(1'b0, 7'h00, 8'h00, 32'd0, 8);
        check(response == {8'h00, 8'h01, 32'hC0DE_0002}, "unit answers after both soft resets");

        // Chip reset in mid-frame: the rest of the frame is ignored
        for (index = 47; index >= 20; index = index - 1) begin
            @(negedge ring_clk);
            ring_en  = 1'b1;
            ring_din = index[0];
        end
        chip_reset(50);
        frame(1'b1, 7'h06, 8'h00, 32'hDEAD_0006, 0);
        frame(1'b1, 7'h06, 8'h01, 32'hDEAD_0016, 8);
        frame(1'b0, 7'h00, 8'h00, 32'd0, 8);
        check(response[47:45] == 3'b001, "empty after mid-frame reset");
        check(unit_register[24] != 32'hDEAD_0006 && unit_register[25] != 32'hDEAD_0016, "frames after reset wait for ring_en low");
        frame(1'b0, 7'h00, 8'h02, 32'd0, 8);
        check(response == {8'h00, 8'h00, CHIP_ID}, "ring works after mid-frame reset");
        check(core_soft_reset == 1'b0 && pixel_soft_reset == 1'b0, "soft resets cleared by chip reset");

        // Chip reset in each core clock cycle of a request's round trip
        saw_busy = 1'b0;
        for (delay = 0; delay < 70; delay = delay + 1) begin
            unit_register[28] = 32'd0;
            fork
                frame(1'b1, 7'h07, 8'h00, 32'h7777_0000 + delay, 8);
                begin
                    repeat (48) @(posedge ring_clk);
                    #(delay * 8.695);
                    chip_reset(50);
                end
            join
            repeat (4) @(negedge ring_clk);
            frame(1'b0, 7'h00, 8'h02, 32'd0, 8);
            check(response[47:45] == 3'b001, "empty after reset in round trip");
            check(unit_register[28] == 32'd0 || unit_register[28] == 32'h7777_0000 + delay, "write whole or absent");
            frame(1'b0, 7'h00, 8'h00, 32'd0, 8);
            check(response == {8'h00, 8'h02, 32'd0}, "scratch cleared and ring working");
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #10_000_000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
