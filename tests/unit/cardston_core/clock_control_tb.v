// ============================================================================
// clock_control_tb.v   Group rotation, clock muxes and resets
// ============================================================================

`timescale 1ns/1ps

module clock_control_tb;

    // ------------------------------------------------------------------------
    // Clocks and pins
    // ------------------------------------------------------------------------

    real    clk_half = 4.3475;
    reg     clk_run  = 1'b1;
    reg     clk      = 1'b0;
    reg     pix_clk  = 1'b0;
    reg     ring_clk = 1'b0;
    reg     rst_n    = 1'b1;
    reg     test_mode = 1'b0;
    reg     scan_en   = 1'b0;
    reg     pixel_soft_reset = 1'b0;
    reg     core_soft_reset  = 1'b0;
    reg [7:0] chain_out = 8'hA5;

    always begin
        #(clk_half);
        if (clk_run) begin
            clk = ~clk;
        end
    end

    always #10 pix_clk  = clk_run ? ~pix_clk : pix_clk;
    always #50 ring_clk = clk_run ? ~ring_clk : ring_clk;

    wire [7:0] scan_out;
    wire [3:0] clk_group;
    wire       pixel_clock;
    wire       ring_clock;
    wire       clk_rst_n;
    wire       core_rst_n;
    wire       pixel_rst_n;
    wire       ring_rst_n;
    wire       result_rst_n;

    clock_control u_dut (
        .clk              (clk),
        .pix_clk          (pix_clk),
        .ring_clk         (ring_clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .pixel_soft_reset (pixel_soft_reset),
        .core_soft_reset  (core_soft_reset),
        .chain_out        (chain_out),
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
    // Result port behind the core and result resets
    // ------------------------------------------------------------------------

    reg         source_on    = 1'b0;
    reg         result_valid = 1'b0;
    reg  [7:0]  result_data  = 8'd0;
    wire        result_ready;
    wire [31:0] result_read_data;
    wire        res_clk;
    wire [7:0]  res_data;
    wire        res_valid;
    wire        res_last;

    result_port u_result (
        .clk            (clk_group[3]),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .reg_write      (1'b0),
        .reg_address    (8'd0),
        .reg_write_data (32'd0),
        .reg_read_data  (result_read_data),
        .result_valid   (result_valid),
        .result_ready   (result_ready),
        .result_data    (result_data),
        .result_last    (1'b0),
        .result_rst_n   (result_rst_n),
        .res_clk        (res_clk),
        .res_data       (res_data),
        .res_valid      (res_valid),
        .res_last       (res_last),
        .res_ready      (1'b1)
    );

    // Bytes count up. The host expects each byte to follow the one before,
    // except the first after a reset, which must be the byte offered in the
    // first cycle after it.
    reg     [7:0] expected_byte = 8'd0;
    reg           after_reset   = 1'b0;
    integer       byte_errors   = 0;
    integer       bytes_received = 0;

    always @(posedge clk_group[3]) begin
        if (result_valid && result_ready) begin
            if (!core_rst_n) begin
                byte_errors = byte_errors + 1;
            end
            result_data <= result_data + 8'd1;
        end
        if (!result_valid || result_ready) begin
            result_valid <= source_on;
        end
    end

    always @(posedge res_clk) begin
        if (res_valid && !test_mode) begin
            if (res_data !== expected_byte) begin
                byte_errors = byte_errors + 1;
                $display("FAIL byte %h, expected %h at %0t", res_data, expected_byte, $time);
            end
            expected_byte  = res_data + 8'd1;
            after_reset    = 1'b0;
            bytes_received = bytes_received + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Edge monitor
    // ------------------------------------------------------------------------

    integer errors;
    integer group_edges [0:3];
    integer group_order_errors;
    integer last_group;
    realtime last_group_edge;
    realtime closest_edges;
    realtime group_rise [0:3];
    realtime shortest_high;
    integer  result_edges;

    task clear_counts;
        integer group_index;
        begin
            for (group_index = 0; group_index < 4; group_index = group_index + 1) begin
                group_edges[group_index] = 0;
            end
            group_order_errors = 0;
            last_group         = -1;
            last_group_edge    = -1000.0;
            closest_edges      = 1000.0;
            shortest_high      = 1000.0;
            result_edges       = 0;
        end
    endtask

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_monitor
            always @(posedge clk_group[group]) begin
                group_edges[group] = group_edges[group] + 1;
                group_rise[group]  = $realtime;
                if ($realtime - last_group_edge < closest_edges && last_group_edge >= 0.0) begin
                    closest_edges = $realtime - last_group_edge;
                end
                if (last_group >= 0 && group != (last_group + 1) % 4) begin
                    group_order_errors = group_order_errors + 1;
                end
                last_group      = group;
                last_group_edge = $realtime;
            end

            always @(negedge clk_group[group]) begin
                if ($realtime - group_rise[group] < shortest_high) begin
                    shortest_high = $realtime - group_rise[group];
                end
            end
        end
    endgenerate

    always @(posedge res_clk) begin
        result_edges = result_edges + 1;
    end

    task check;
        input            condition;
        input [8*48-1:0] message;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0s at %0t", message, $time);
            end
        end
    endtask

    // Clock follower checks, sampled just after every clk edge. A mismatch is
    // sampled again 10 ps later, because a pix_clk edge can fall on the
    // sampling time.
    integer follow_errors;
    wire    follow_ok;

    assign follow_ok = test_mode ? (pixel_clock === clk_group[0] && ring_clock === clk_group[1])
                                 : (pixel_clock === ~pix_clk && ring_clock === ring_clk);

    always @(clk) begin
        #0.1;
        if ((test_mode || rst_n) && !follow_ok) begin
            #0.01;
            if (!follow_ok) begin
                follow_errors = follow_errors + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Soft reset run
    // ------------------------------------------------------------------------

    // A soft reset request rises just after a clk edge, as from its ring
    // register. The core one lasts eight clk cycles and the pixel one two
    // pix_clk cycles, the minimum lengths. Each reset output must assert at
    // once and be released at the second edge of its clock after the request
    // ends. The byte offered in the first cycle after the core reset must be
    // the first that the host receives.
    integer run;
    integer held;

    task soft_resets;
        input core;
        input pixel;
        input integer wait_cycles;
        begin
            repeat (wait_cycles) @(posedge clk);
            #0.1;
            core_soft_reset  = core;
            pixel_soft_reset = pixel;
            #0.1;
            check(core_rst_n == !core && result_rst_n == !core && pixel_rst_n == !pixel,
                  "soft reset outputs assert at once");
            check(clk_rst_n && ring_rst_n, "ring resets stay released");
            fork
                begin
                    if (pixel) begin
                        #40;
                        pixel_soft_reset = 1'b0;
                        @(posedge pixel_clock);
                        #0.1;
                        check(!pixel_rst_n, "pixel reset held until the second edge");
                        @(posedge pixel_clock);
                        #0.1;
                        check(pixel_rst_n, "pixel reset released at the second edge");
                    end
                end
                begin
                    if (core) begin
                        for (held = 0; held < 8; held = held + 1) begin
                            check(!core_rst_n && !result_rst_n && !result_ready, "core side held in reset");
                            @(posedge clk);
                        end
                        #0.1;
                        core_soft_reset = 1'b0;
                        @(posedge clk);
                        #0.1;
                        check(!core_rst_n && !result_rst_n, "core resets held until the second edge");
                        @(posedge clk);
                        #0.1;
                        check(core_rst_n && result_rst_n, "core resets released at the second edge");
                        after_reset   = 1'b1;
                        expected_byte = result_data;
                        repeat (40) @(posedge clk);
                        check(!after_reset, "byte offered after the core reset received");
                    end
                end
            join
        end
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    initial begin
        errors        = 0;
        follow_errors = 0;
        clear_counts;

        // Chip reset at the minimum length with clocks stopped
        clk_run = 1'b0;
        #20;
        rst_n = 1'b0;
        #1;
        check({clk_rst_n, core_rst_n, pixel_rst_n, ring_rst_n, result_rst_n} == 5'b00000, "resets assert without clocks");
        #49;
        rst_n   = 1'b1;
        clk_run = 1'b1;
        #3;
        check({clk_rst_n, core_rst_n, pixel_rst_n, ring_rst_n, result_rst_n} == 5'b00000, "resets held until clock edges");
        #300;
        check({clk_rst_n, core_rst_n, pixel_rst_n, ring_rst_n, result_rst_n} == 5'b11111, "resets released");

        // Functional mode: all groups at full rate, result clock halved
        clear_counts;
        repeat (100) @(posedge clk);
        #1;
        check(group_edges[0] == 100 && group_edges[1] == 100 && group_edges[2] == 100 && group_edges[3] == 100,
              "groups open in functional mode");
        check(result_edges == 50, "result clock is clk divided by two");
        check(scan_out == 8'h00, "scan_out low outside test mode");

        // Soft resets at their minimum lengths, alone and together
        source_on = 1'b1;
        for (run = 0; run < 12; run = run + 1) begin
            soft_resets(run % 3 != 1, run % 3 != 0, $urandom_range(20, 120));
        end
        repeat (40) @(posedge clk);
        source_on = 1'b0;
        repeat (40) @(posedge clk);
        $display("INFO soft resets: %0d runs, %0d bytes through the result port", run, bytes_received);
        check(byte_errors == 0 && bytes_received > 500, "result bytes in order across soft resets");

        // Shift mode at 100 MHz
        @(negedge clk);
        clk_half  = 5.0;
        test_mode = 1'b1;
        scan_en   = 1'b1;
        repeat (2) @(posedge clk);
        @(negedge clk);
        clear_counts;
        repeat (400) @(posedge clk);
        #1;
        $display("INFO shift: edges %0d %0d %0d %0d, closest %0.2f ns, shortest pulse %0.2f ns",
                 group_edges[0], group_edges[1], group_edges[2], group_edges[3], closest_edges, shortest_high);
        check(group_edges[0] == 100 && group_edges[1] == 100 && group_edges[2] == 100 && group_edges[3] == 100,
              "each group once every four cycles");
        check(closest_edges >= 10.0, "no two groups within 10 ns");
        check(shortest_high >= 4.99, "no short pulse on a group clock");
        check(group_order_errors == 0, "groups fire in rotation");
        check(result_edges == 0, "forwarded result clock stopped");
        check(scan_out == chain_out, "scan_out passes chains in test mode");

        // Capture pulse reaches every group, then shift restarts at group 0
        @(negedge clk);
        scan_en = 1'b0;
        clear_counts;
        @(posedge clk);
        #1;
        check(group_edges[0] == 1 && group_edges[1] == 1 && group_edges[2] == 1 && group_edges[3] == 1,
              "capture pulse on every group");
        @(negedge clk);
        scan_en = 1'b1;
        clear_counts;
        @(posedge clk);
        #1;
        check(group_edges[0] == 1 && group_edges[1] + group_edges[2] + group_edges[3] == 0,
              "shift restarts at group 0");

        // Resets bypassed in test mode
        #2;
        rst_n = 1'b0;
        #1;
        check({clk_rst_n, core_rst_n, pixel_rst_n, ring_rst_n, result_rst_n} == 5'b00000, "test mode reset asserted");
        #10;
        rst_n = 1'b1;
        #1;
        check({clk_rst_n, core_rst_n, pixel_rst_n, ring_rst_n, result_rst_n} == 5'b11111, "test mode reset follows pin");

        // Soft resets masked in test mode
        pixel_soft_reset = 1'b1;
        core_soft_reset  = 1'b1;
        repeat (8) @(posedge clk);
        pixel_soft_reset = 1'b0;
        core_soft_reset  = 1'b0;

        // Back to functional mode
        @(negedge clk);
        test_mode = 1'b0;
        scan_en   = 1'b0;
        #1;
        check({core_rst_n, pixel_rst_n, result_rst_n} == 3'b111,
              "synchronizers not reset by soft resets in test mode");
        clk_half  = 4.3475;
        clear_counts;
        repeat (40) @(posedge clk);
        #1;
        check(group_edges[0] == 40 && group_edges[3] == 40, "functional mode after test");

        check(follow_errors == 0, "domain clocks follow their sources");
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
