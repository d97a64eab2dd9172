// ============================================================================
// cardston_tb.sv   Top-level testbench of the Cardston-BCR chip
// ============================================================================

`timescale 1ns/1ps

module cardston_tb;

    // ------------------------------------------------------------------------
    // Pads
    // ------------------------------------------------------------------------

    logic       clk;
    logic       rst_n;
    logic       pix_clk;
    logic       pix_fval;
    logic       pix_lval;
    logic [9:0] pix_data;
    logic       res_clk;
    logic [7:0] res_data;
    logic       res_valid;
    logic       res_last;
    logic       res_ready;
    logic       ring_clk;
    logic       ring_en;
    logic       ring_din;
    logic       ring_dout;
    logic       test_mode;
    logic       scan_en;
    logic [7:0] scan_in;
    logic [7:0] scan_out;

    cardston dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .pix_clk   (pix_clk),
        .pix_fval  (pix_fval),
        .pix_lval  (pix_lval),
        .pix_data  (pix_data),
        .res_clk   (res_clk),
        .res_data  (res_data),
        .res_valid (res_valid),
        .res_last  (res_last),
        .res_ready (res_ready),
        .ring_clk  (ring_clk),
        .ring_en   (ring_en),
        .ring_din  (ring_din),
        .ring_dout (ring_dout),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    pixel_source sensor (
        .pix_clk  (pix_clk),
        .pix_fval (pix_fval),
        .pix_lval (pix_lval),
        .pix_data (pix_data)
    );

    result_sink host_port (
        .res_clk   (res_clk),
        .res_data  (res_data),
        .res_valid (res_valid),
        .res_last  (res_last),
        .res_ready (res_ready)
    );

    ring_host ring (
        .ring_clk  (ring_clk),
        .ring_en   (ring_en),
        .ring_din  (ring_din),
        .ring_dout (ring_dout)
    );

    // ------------------------------------------------------------------------
    // Ring nodes and registers
    // ------------------------------------------------------------------------

    localparam logic [6:0] RING         = 7'h00;
    localparam logic [6:0] MBIST        = 7'h01;
    localparam logic [6:0] INPUT_UNIT   = 7'h02;
    localparam logic [6:0] LOCATOR      = 7'h03;
    localparam logic [6:0] FINDER       = 7'h04;
    localparam logic [6:0] SAMPLER      = 7'h05;
    localparam logic [6:0] READER       = 7'h06;
    localparam logic [6:0] DECODER      = 7'h07;
    localparam logic [6:0] RESULT_PORT  = 7'h08;

    localparam logic [7:0] CHIP_ID          = 8'h00;
    localparam logic [7:0] SOFT_RESET       = 8'h01;
    localparam logic [7:0] SCRATCH          = 8'h02;
    localparam logic [7:0] REQUEST_COUNT    = 8'h03;
    localparam logic [7:0] UNANSWERED_COUNT = 8'h04;
    localparam logic [31:0] CHIP_ID_VALUE   = 32'h4342_5201;

    localparam logic [7:0] BIST_CONTROL     = 8'h00;
    localparam logic [7:0] BIST_SELECT      = 8'h01;
    localparam logic [7:0] BIST_STATUS      = 8'h02;
    localparam logic [7:0] BIST_PASS        = 8'h03;
    localparam logic [7:0] BIST_FAIL        = 8'h04;
    localparam logic [7:0] BIST_FIRST_FAIL  = 8'h10;
    localparam logic [11:0] BIST_256_WORDS  = 12'hC84;

    localparam logic [7:0] INPUT_CONTROL    = 8'h00;
    localparam logic [7:0] EXPECTED_LINES   = 8'h01;
    localparam logic [7:0] INPUT_STATUS     = 8'h02;
    localparam logic [7:0] FRAME_COUNT      = 8'h03;
    localparam logic [7:0] EARLY_FRAMES     = 8'h04;
    localparam logic [7:0] LONG_LINES       = 8'h05;
    localparam logic [7:0] FIFO_OVERFLOWS   = 8'h06;
    localparam logic [7:0] DROPPED_WINDOWS  = 8'h07;
    localparam logic [7:0] PIXEL_INTERVAL   = 8'h08;

    localparam logic [7:0] LOCATOR_STATUS   = 8'h00;
    localparam logic [7:0] MAGNITUDE_LOW    = 8'h01;
    localparam logic [7:0] MAGNITUDE_HIGH   = 8'h02;
    localparam logic [7:0] SCORE_MIN        = 8'h03;
    localparam logic [7:0] CANDIDATES       = 8'h04;
    localparam logic [7:0] SKIPPED_FRAMES   = 8'h05;
    localparam logic [7:0] REGION_BOX       = 8'h10;

    localparam logic [7:0] FINDER_CONTROL   = 8'h00;
    localparam logic [7:0] FINDER_STATUS    = 8'h01;
    localparam logic [7:0] FINDER_WINDOW    = 8'h02;

    localparam logic [7:0] SAMPLER_CORNER0  = 8'h00;
    localparam logic [7:0] SAMPLER_SIZE     = 8'h04;
    localparam logic [7:0] SAMPLER_CONTROL  = 8'h05;
    localparam logic [7:0] SAMPLER_STATUS   = 8'h06;
    localparam logic [7:0] SAMPLE_CYCLES    = 8'h07;

    localparam logic [7:0] READER_SETTINGS  = 8'h00;
    localparam logic [7:0] READER_BLOCKS    = 8'h01;
    localparam logic [7:0] READER_START0    = 8'h02;
    localparam logic [7:0] READER_STATUS    = 8'h04;

    localparam logic [7:0] BLOCKS_DECODED   = 8'h00;
    localparam logic [7:0] BLOCKS_CORRECTED = 8'h01;
    localparam logic [7:0] UNCORRECTABLE    = 8'h02;
    localparam logic [7:0] DECODER_STATUS   = 8'h04;
    localparam logic [7:0] LATENCY_MAX      = 8'h05;
    localparam logic [7:0] LATENCY_LAST     = 8'h06;
    localparam logic [7:0] DECODER_STATE    = 8'h07;

    localparam logic [7:0] BYTES_SENT       = 8'h00;
    localparam logic [7:0] SYMBOLS_SENT     = 8'h01;

    localparam logic [7:0] UNUSED_ADDRESS   = 8'hFF;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real clk_period  = 8.695;
    real pix_period  = 20.0;
    real ring_period = 100.0;

    // A clk_pulse above zero turns clk into tester cycles, with one pulse of
    // that width at the end of each clk_period.
    real clk_pulse   = 0.0;

    initial begin
        clk = 1'b0;
        pix_clk = 1'b0;
        ring_clk = 1'b0;
        rst_n = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'd0;
    end

    task automatic start_clocks();
        fork
            forever begin
                if (clk_pulse > 0.0) begin
                    #(clk_period - clk_pulse) clk = 1'b1;
                    #(clk_pulse) clk = 1'b0;
                end else
                    #(clk_period / 2.0) clk = ~clk;
            end
            forever #(pix_period / 2.0) pix_clk = ~pix_clk;
            forever #(ring_period / 2.0) ring_clk = ~ring_clk;
        join_none
    endtask

    // ------------------------------------------------------------------------
    // Checks and verdict
    // ------------------------------------------------------------------------

    string test_name;
    int    errors;
    int    checks;

    function automatic real now_us();
        return $realtime / 1000.0;
    endfunction

    task automatic expect_value(input string what, input longint got, input longint want);
        checks++;
        if (got != want) begin
            errors++;
            if (errors <= 30)
                $display("mismatch at %0.3f us: %s is 0x%0h, expected 0x%0h", now_us(), what, got, want);
        end
    endtask

    task automatic expect_true(input string what, input bit condition);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= 30)
                $display("error at %0.3f us: %s", now_us(), what);
        end
    endtask

    task automatic note(input string message);
        $display("%0.1f us: %s", now_us(), message);
    endtask

    task automatic finish();
        $display("%s: %0d checks, %0d errors, %0.1f us", test_name, checks, errors, now_us());
        if (errors == 0 && checks > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d of %0d checks failed", test_name, errors, checks);
        $finish;
    endtask

    task automatic start_watchdog(input real limit_us);
        fork
            begin
                #(limit_us * 1000.0);
                $display("error: watchdog expired after %0.0f us in %s", limit_us, test_name);
                errors++;
                finish();
            end
        join_none
    endtask

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    typedef struct {
        bit          write;
        bit          compare;
        bit          answer;
        logic [6:0]  node;
        logic [7:0]  address;
        logic [31:0] data;
        logic [31:0] mask;
        logic [31:0] value;
    } ring_request_t;

    // One process shifts every frame and checks every response. A call
    // only hands its request over, because each call of a task is compiled
    // as a copy of its body.
    ring_request_t request;
    bit            request_valid = 1'b0;

    // Each frame returns the response to the frame before it, so the check
    // of a request is kept until the next frame has been shifted.
    ring_request_t pending_request;
    bit            pending;
    logic [31:0]   read_data;
    bit            read_answered;

    task automatic ring_frame(input bit write, input logic [6:0] node, input logic [7:0] address,
                              input logic [31:0] data, input bit compare = 1'b0,
                              input logic [31:0] mask = 32'd0, input logic [31:0] value = 32'd0,
                              input bit answer = 1'b1);
        request.write = write;
        request.node = node;
        request.address = address;
        request.data = data;
        request.compare = compare;
        request.mask = mask;
        request.value = value;
        request.answer = answer;
        request_valid = 1'b1;
        wait (!request_valid);
    endtask

    initial forever begin
        logic [47:0] response;
        string       what;

        wait (request_valid);
        ring.shift({request.write, request.node, request.address, request.data}, 8);
        response = ring.response;
        read_data = response[31:0];
        read_answered = !response[44];

        if (pending) begin
            what = $sformatf("ring response to node 0x%0h address 0x%0h", pending_request.node,
                             pending_request.address);
            expect_value({what, " flags"}, response[47:43],
                         {3'b000, !pending_request.answer, pending_request.write});
            expect_value({what, " address"}, response[39:32], pending_request.address);
            if (pending_request.compare)
                expect_value($sformatf("node 0x%0h register 0x%0h", pending_request.node,
                                       pending_request.address),
                             response[31:0] & pending_request.mask,
                             pending_request.value & pending_request.mask);
        end

        pending = 1'b1;
        pending_request = request;
        request_valid = 1'b0;
    end

    // A read of CHIP_ID pushes the last response out and checks itself later.
    task automatic ring_flush();
        ring_frame(1'b0, RING, CHIP_ID, 32'd0, 1'b1, 32'hFFFF_FFFF, CHIP_ID_VALUE);
    endtask

    task automatic ring_write(input logic [6:0] node, input logic [7:0] address, input logic [31:0] data);
        ring_frame(1'b1, node, address, data);
    endtask

    task automatic ring_read(input logic [6:0] node, input logic [7:0] address, output logic [31:0] data);
        ring_frame(1'b0, node, address, 32'd0);
        ring_flush();
        data = read_data;
    endtask

    task automatic ring_expect(input logic [6:0] node, input logic [7:0] address,
                               input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
        ring_frame(1'b0, node, address, 32'd0, 1'b1, mask, value);
    endtask

    task automatic ring_poll(input logic [6:0] node, input logic [7:0] address, input logic [31:0] mask,
                             input logic [31:0] value, input int limit = 400);
        logic [31:0] data;
        int          tries;

        tries = 0;
        do begin
            ring_read(node, address, data);
            tries++;
        end while ((data & mask) != value && tries < limit);
        expect_value($sformatf("node 0x%0h register 0x%0h after %0d polls", node, address, tries),
                     data & mask, value);
    endtask

    // After a chip reset the ring starts with an empty response.
    task automatic ring_restart();
        pending = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_frame(1'b0, RING, CHIP_ID, 32'd0, 1'b1, 32'hFFFF_FFFF, CHIP_ID_VALUE);
        expect_value("first response after reset (empty)", ring.response[47:45], 3'b001);
    endtask

    // ------------------------------------------------------------------------
    // Ring scripts
    // ------------------------------------------------------------------------

    localparam int SCRIPT_STEPS = 256;
    localparam int OPERATION_WRITE  = 0;
    localparam int OPERATION_EXPECT = 1;
    localparam int OPERATION_POLL   = 2;
    localparam int OPERATION_BUFFER = 3;

    logic [87:0] script [0:SCRIPT_STEPS-1];
    int          grid_buffer;

    task automatic run_script(input string name);
        string path;
        int    steps;

        path = {"tests/cases/", name, ".hex"};
        for (int i = 0; i < SCRIPT_STEPS; i++)
            script[i] = {88{1'b1}};
        $readmemh(path, script);

        steps = 0;
        for (int i = 0; i < SCRIPT_STEPS && script[i][87:80] != 8'hFF; i++) begin
            case (int'(script[i][87:80]))
                OPERATION_WRITE:  ring_write(script[i][78:72], script[i][71:64], script[i][31:0]);
                OPERATION_EXPECT: ring_expect(script[i][78:72], script[i][71:64], script[i][31:0], script[i][63:32]);
                OPERATION_POLL:   ring_poll(script[i][78:72], script[i][71:64], script[i][63:32], script[i][31:0]);
                OPERATION_BUFFER: ring_write(script[i][78:72], script[i][71:64], script[i][31:0] | grid_buffer);
                default:          expect_true({path, " holds an unknown step"}, 1'b0);
            endcase
            steps++;
        end
        ring_flush();
        expect_true({path, " is missing or empty"}, steps > 0);
    endtask

    // ------------------------------------------------------------------------
    // Result stream
    // ------------------------------------------------------------------------

    logic [15:0] expected_bytes [0:4095];

    task automatic expect_result(input string name, input real limit_us = 2000.0);
        string path;
        int    count;
        real   deadline;

        path = {"tests/cases/", name, ".hex"};
        for (int i = 0; i < 4096; i++)
            expected_bytes[i] = 16'hFFFF;
        $readmemh(path, expected_bytes);
        count = expected_bytes[0];
        expect_true({path, " is missing"}, count != 16'hFFFF && count > 0);

        deadline = $realtime + limit_us * 1000.0;
        while (host_port.bytes.size() < count && $realtime < deadline)
            @(posedge res_clk);
        repeat (8) @(posedge res_clk);

        expect_value({name, " byte count"}, host_port.bytes.size(), count);
        for (int i = 0; i < count && i < host_port.bytes.size(); i++) begin
            expect_value($sformatf("%s byte %0d", name, i), host_port.bytes[i], expected_bytes[1 + i][7:0]);
            expect_value($sformatf("%s last flag %0d", name, i), host_port.lasts[i], expected_bytes[1 + i][8]);
        end
        host_port.clear();
    endtask

    // For bytes that the bench cannot predict, only the count and the last
    // flags are compared.
    task automatic expect_bytes(input string what, input int count, input real limit_us = 200.0);
        real deadline;

        deadline = $realtime + limit_us * 1000.0;
        while (host_port.bytes.size() < count && $realtime < deadline)
            @(posedge res_clk);
        repeat (8) @(posedge res_clk);

        expect_value({what, " byte count"}, host_port.bytes.size(), count);
        for (int i = 0; i < host_port.bytes.size(); i++)
            expect_value($sformatf("%s last flag %0d", what, i), host_port.lasts[i], i == count - 1);
        host_port.clear();
    endtask

    // ------------------------------------------------------------------------
    // Chip control
    // ------------------------------------------------------------------------

    localparam real RESET_NS = 100.0;

    task automatic chip_reset(input real length_ns = RESET_NS);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        grid_buffer = 0;
        symbols_sampled = 0;
    endtask

    task automatic soft_reset(input logic [1:0] bits);
        ring_write(RING, SOFT_RESET, {30'd0, bits});
        ring_write(RING, SOFT_RESET, 32'd0);
        if (bits[1]) begin
            grid_buffer = 0;
            symbols_sampled = 0;
        end
    endtask

    task automatic set_location(input int lines);
        ring_write(INPUT_UNIT, INPUT_CONTROL, 32'd0);
        ring_write(INPUT_UNIT, EXPECTED_LINES, lines);
    endtask

    task automatic send_frame(input string name, input int last_line = -1);
        sensor.load({"tests/cases/", name, ".hex"});
        sensor.send(last_line);
    endtask

    // ------------------------------------------------------------------------
    // Symbol steps
    // ------------------------------------------------------------------------

    int symbols_sampled;

    task automatic capture_window(input string name, input bit release_first = 1'b0);
        ring_write(FINDER, FINDER_CONTROL, release_first ? 32'h3 : 32'h1);
        ring_write(INPUT_UNIT, INPUT_CONTROL, 32'd1);
        ring_write(INPUT_UNIT, EXPECTED_LINES, 32'd128);
        ring_flush();
        send_frame({name, "_frame"});
        run_script({name, "_found"});
    endtask

    task automatic start_sampling(input string name);
        run_script({name, "_setup"});
        ring_write(SAMPLER, SAMPLER_CONTROL, 32'h1);
    endtask

    task automatic wait_sampled(input string name, output logic [31:0] cycles);
        symbols_sampled++;
        ring_poll(SAMPLER, SAMPLER_STATUS, 32'h0000_FF07, {16'd0, 8'(symbols_sampled), 8'h00});
        run_script({name, "_sampled"});
        ring_read(SAMPLER, SAMPLE_CYCLES, cycles);
    endtask

    task automatic sample_symbol(input string name, output logic [31:0] cycles);
        start_sampling(name);
        wait_sampled(name, cycles);
    endtask

    // Symbol k of a run lands in GRID(k mod 2). The decoder counters are
    // cleared first so that each symbol is compared on its own.
    task automatic clear_decoder_counters();
        ring_write(DECODER, BLOCKS_DECODED, 32'd0);
        ring_write(DECODER, BLOCKS_CORRECTED, 32'd0);
        ring_write(DECODER, UNCORRECTABLE, 32'd0);
        ring_write(DECODER, LATENCY_MAX, 32'd0);
    endtask

    task automatic start_reader();
        ring_write(READER, READER_START0 + grid_buffer, 32'h1);
        grid_buffer = 1 - grid_buffer;
    endtask

    task automatic start_decoding();
        clear_decoder_counters();
        start_reader();
    endtask

    task automatic release_grid();
        ring_write(READER, READER_START0 + grid_buffer, 32'h2);
        grid_buffer = 1 - grid_buffer;
    endtask

    task automatic check_decoded(input string name);
        expect_result({name, "_result"});
        run_script({name, "_decoded"});
    endtask

    task automatic decode_window(input string name, input bit release_first = 1'b0);
        logic [31:0] cycles;

        capture_window(name, release_first);
        sample_symbol(name, cycles);
        start_decoding();
        check_decoded(name);
    endtask

    task automatic print_latency();
        logic [31:0] latency;

        ring_read(DECODER, LATENCY_MAX, latency);
        $display("FIGURE locator_latency %0d", latency[5:0]);
    endtask

    // ------------------------------------------------------------------------
    // Common start
    // ------------------------------------------------------------------------

    task automatic power_up();
        start_clocks();
        rst_n = 1'b0;
        #(200.0);
        rst_n = 1'b1;
        grid_buffer = 0;
        symbols_sampled = 0;
        ring_restart();
    endtask

    // ------------------------------------------------------------------------
    // Reset values
    // ------------------------------------------------------------------------

    task automatic check_core_reset_values();
        ring_expect(INPUT_UNIT, INPUT_CONTROL, 32'h0);
        ring_expect(INPUT_UNIT, EXPECTED_LINES, 32'h3C0);
        for (int address = FRAME_COUNT; address <= PIXEL_INTERVAL; address++)
            ring_expect(INPUT_UNIT, address, 32'h0);
        ring_expect(LOCATOR, LOCATOR_STATUS, 32'h0);
        ring_expect(LOCATOR, MAGNITUDE_LOW, 32'h0C8);
        ring_expect(LOCATOR, 8'h02, 32'h320);
        ring_expect(LOCATOR, 8'h03, 32'h18);
        ring_expect(LOCATOR, 8'h04, 32'h0);
        ring_expect(LOCATOR, SKIPPED_FRAMES, 32'h0);
        ring_expect(LOCATOR, 8'h10, 32'h0);
        ring_expect(FINDER, FINDER_STATUS, 32'h0);
        ring_expect(FINDER, FINDER_WINDOW, 32'h7F7F);
        ring_expect(FINDER, 8'h03, 32'h0);
        ring_expect(SAMPLER, SAMPLER_CORNER0, 32'h0);
        ring_expect(SAMPLER, 8'h04, 32'h15);
        ring_expect(SAMPLER, SAMPLER_STATUS, 32'h2_0000);
        ring_expect(SAMPLER, SAMPLE_CYCLES, 32'h0);
        ring_expect(READER, READER_SETTINGS, 32'h8000);
        ring_expect(READER, READER_BLOCKS, 32'h0);
        ring_expect(READER, READER_STATUS, 32'h0);
        ring_expect(READER, 8'h05, 32'h0);
        for (int address = 0; address <= DECODER_STATE; address++)
            ring_expect(DECODER, address, 32'h0);
        ring_expect(RESULT_PORT, BYTES_SENT, 32'h0);
        ring_expect(RESULT_PORT, SYMBOLS_SENT, 32'h0);
    endtask

    task automatic check_reset_values();
        ring_expect(RING, SOFT_RESET, 32'h0);
        ring_expect(RING, SCRATCH, 32'h0);
        ring_expect(RING, UNANSWERED_COUNT, 32'h0);
        ring_expect(MBIST, BIST_CONTROL, 32'h0);
        ring_expect(MBIST, BIST_SELECT, 32'hFFF);
        ring_expect(MBIST, BIST_STATUS, 32'h0);
        ring_expect(MBIST, BIST_PASS, 32'h0);
        ring_expect(MBIST, BIST_FAIL, 32'h0);
        check_core_reset_values();
        ring_flush();
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // ------------------------------------------------------------------------
    // Workload
    // ------------------------------------------------------------------------

    // Location frames stream back to back while the stored window is sampled
    // and decoded once in each frame, which is also the activity for power.
    task automatic run_workload();
        logic [31:0] cycles;
        logic [31:0] latency;
        int          frames;

        frames = 3;
        power_up();
        capture_window("workload");
        set_location(64);
        sensor.load("tests/cases/location_frame.hex");
        sensor.frame_blank = 1500;

        for (int frame = 0; frame < frames; frame++) begin
            fork
                sensor.send();
            join_none
            #(1000.0);
            sample_symbol("workload", cycles);
            start_decoding();
            check_decoded("workload");
            wait (!sensor.busy);
            run_script(frame == frames - 1 ? "location_table" : "location_brief");
        end

        ring_read(DECODER, LATENCY_MAX, latency);
        ring_expect(INPUT_UNIT, FRAME_COUNT, 1 + frames);
        ring_expect(INPUT_UNIT, EARLY_FRAMES, 32'd0);
        ring_expect(INPUT_UNIT, FIFO_OVERFLOWS, 32'd0);
        ring_expect(LOCATOR, SKIPPED_FRAMES, 32'd0);
        ring_expect(RESULT_PORT, SYMBOLS_SENT, frames);
        ring_flush();
        $display("FIGURE sample_cycles %0d", cycles[15:0]);
        $display("FIGURE locator_latency %0d", latency[5:0]);
    endtask

    // ------------------------------------------------------------------------
    // Pixel rate
    // ------------------------------------------------------------------------

    // pix_clk at half the core rate, so the FIFO never runs empty inside a
    // line. An early frame end is followed by a full frame, which must not
    // add stale histogram sums.
    task automatic run_pixel_rate();
        logic [31:0] interval;

        power_up();
        set_location(64);
        send_frame("location_frame");
        run_script("location_table");
        ring_write(LOCATOR, LOCATOR_STATUS, 32'h1);

        send_frame("location_frame", 37);
        ring_poll(LOCATOR, LOCATOR_STATUS, 32'h1, 32'h1);
        ring_expect(LOCATOR, LOCATOR_STATUS, 32'h3, 32'h3);
        ring_write(LOCATOR, LOCATOR_STATUS, 32'h1);
        ring_write(INPUT_UNIT, PIXEL_INTERVAL, 32'd0);

        send_frame("location_frame");
        run_script("location_table");
        ring_read(INPUT_UNIT, PIXEL_INTERVAL, interval);
        expect_value("MAX_PIXEL_INTERVAL at 57.5 MHz", interval, 2);
        ring_expect(INPUT_UNIT, FRAME_COUNT, 3);
        ring_expect(INPUT_UNIT, EARLY_FRAMES, 1);
        ring_expect(INPUT_UNIT, FIFO_OVERFLOWS, 0);
        ring_expect(INPUT_UNIT, LONG_LINES, 0);

        // More separate candidates than regions
        ring_write(LOCATOR, LOCATOR_STATUS, 32'h1);
        set_location(32);
        draw_squares();
        sensor.send();
        ring_poll(LOCATOR, LOCATOR_STATUS, 32'h1, 32'h1);
        ring_expect(LOCATOR, LOCATOR_STATUS, 32'h109);
        ring_expect(LOCATOR, CANDIDATES, 32'd22);
        ring_expect(LOCATOR, REGION_BOX, 32'h8000_0000);
        ring_expect(LOCATOR, REGION_BOX + 8'd15, 32'h8183_0C0C);

        // Lines of 1,290 pixels while the locator holds its table
        sensor.blank(1290, 4, 10'h200);
        sensor.send();
        ring_expect(INPUT_UNIT, LONG_LINES, 32'd4);
        ring_expect(INPUT_UNIT, FRAME_COUNT, 32'd5);
        ring_expect(INPUT_UNIT, EARLY_FRAMES, 32'd2);
        ring_expect(LOCATOR, SKIPPED_FRAMES, 32'd1);
        ring_expect(LOCATOR, LOCATOR_STATUS, 32'h109);

        // Each counter clears on a write to its own address only
        ring_write(INPUT_UNIT, FRAME_COUNT, 32'hFFFF_FFFF);
        ring_expect(INPUT_UNIT, FRAME_COUNT, 32'd0);
        ring_expect(INPUT_UNIT, EARLY_FRAMES, 32'd2);
        ring_expect(INPUT_UNIT, LONG_LINES, 32'd4);
        for (int address = EARLY_FRAMES; address <= PIXEL_INTERVAL; address++) begin
            ring_write(INPUT_UNIT, address, 32'hFFFF_FFFF);
            ring_expect(INPUT_UNIT, address, 32'd0);
        end
        ring_write(LOCATOR, SKIPPED_FRAMES, 32'hFFFF_FFFF);
        ring_expect(LOCATOR, SKIPPED_FRAMES, 32'd0);

        // Symbols on the left edge. With one blanking cycle the first pixel
        // of a line comes as word 0 is read, and the scores of cell column 0
        // need the window entries that are rewritten from word 0.
        ring_write(LOCATOR, LOCATOR_STATUS, 32'h1);
        sensor.load("tests/cases/left_edge_frame.hex");
        set_location(sensor.height);
        sensor.send();
        run_script("left_edge_table");
        ring_flush();
        $display("FIGURE pixel_interval %0d", interval[7:0]);
    endtask

    // A 4 x 4 square of level 1000 in the middle of every third cell of
    // cell rows 0 and 3, on black. Each square is a candidate of its own
    // because its gradients stay inside its cell.
    task automatic draw_squares();
        sensor.blank(256, 32);
        for (int cell_y = 0; cell_y <= 3; cell_y += 3)
            for (int cell_x = 0; cell_x < 32; cell_x += 3)
                for (int y = 2; y < 6; y++)
                    for (int x = 2; x < 6; x++)
                        sensor.put(8 * cell_x + x, 8 * cell_y + y, 10'd1000);
    endtask

    // ------------------------------------------------------------------------
    // Sampler
    // ------------------------------------------------------------------------

    task automatic run_sampler();
        logic [31:0] cycles;
        string       angles [3] = '{"angle0", "angle30", "angle45"};

        power_up();

        // A window frame that ends early rearms the finder
        ring_write(FINDER, FINDER_CONTROL, 32'h1);
        ring_write(INPUT_UNIT, INPUT_CONTROL, 32'd1);
        ring_write(INPUT_UNIT, EXPECTED_LINES, 32'd128);
        ring_flush();
        send_frame("workload_frame", 20);
        ring_expect(FINDER, FINDER_STATUS, 32'h43);

        capture_window("workload");
        ring_expect(FINDER, FINDER_STATUS, 32'h30);
        foreach (angles[i]) begin
            sample_symbol(angles[i], cycles);
            $display("FIGURE sample_cycles_%s %0d", angles[i], cycles[15:0]);
            release_grid();
        end

        // Neighbourhoods in the last columns of a region
        sample_symbol("region_edge", cycles);
        release_grid();

        // A window that arrives while the stored one is being sampled is
        // dropped, although the host has already released and armed.
        ring_write(INPUT_UNIT, DROPPED_WINDOWS, 32'd0);
        start_sampling("workload");
        ring_write(FINDER, FINDER_CONTROL, 32'h3);
        fork
            send_frame("turn60_frame");
        join_none
        wait_sampled("workload", cycles);
        start_decoding();
        check_decoded("workload");
        wait (!sensor.busy);
        ring_expect(INPUT_UNIT, DROPPED_WINDOWS, 32'd1);
        ring_expect(FINDER, FINDER_STATUS, 32'h01, 32'h1D);

        // The armed capture takes the next frame
        send_frame("turn60_frame");
        run_script("turn60_found");
        sample_symbol("turn60", cycles);
        $display("FIGURE sample_cycles_turn60 %0d", cycles[15:0]);
        start_decoding();
        check_decoded("turn60");

        decode_window("turn90", 1'b1);
        decode_window("turn270", 1'b1);
        print_latency();
    endtask

    // ------------------------------------------------------------------------
    // Decoder and settings overlap
    // ------------------------------------------------------------------------

    // Symbol A waits behind a stopped host while symbol B is captured,
    // sampled and given its own settings. A must decode with its own.
    task automatic run_decoder();
        logic [31:0] cycles;
        logic [31:0] first_latency;
        logic [31:0] second_latency;

        power_up();
        capture_window("qr_errors");
        sample_symbol("qr_errors", cycles);
        host_port.stop();
        start_decoding();

        capture_window("dm_errors", 1'b1);
        sample_symbol("dm_errors", cycles);
        expect_true("no byte of symbol A while res_ready is low", host_port.bytes.size() == 0);
        expect_true("at most four bytes after res_ready falls", host_port.worst_after_stop <= 4);
        host_port.resume();
        check_decoded("qr_errors");
        ring_read(DECODER, LATENCY_MAX, first_latency);

        // res_ready falls in mid-symbol: the port stops within four bytes
        start_decoding();
        while (host_port.bytes.size() < 8)
            @(posedge res_clk);
        host_port.stop();
        #(2000.0);
        expect_true("at most four bytes after res_ready falls", host_port.worst_after_stop <= 4);
        host_port.resume();
        check_decoded("dm_errors");
        ring_read(DECODER, LATENCY_MAX, second_latency);

        // Finder hits at the merge tolerance
        capture_window("shear", 1'b1);

        // A false pattern in slot 1, outranked by the three true ones
        capture_window("ranking", 1'b1);

        // A weak false pattern near the fourth corner, which only the
        // choice's strong bit keeps out
        capture_window("strong", 1'b1);

        // A weak false pattern in slot 1, the spare that a later hit
        // replaces because slot 3 is among the three slots ahead of it
        capture_window("spare", 1'b1);

        // Two-codeword blocks queue in the reader while the host is stopped
        capture_window("dm_blocks", 1'b1);
        sample_symbol("dm_blocks", cycles);
        host_port.stop();
        start_decoding();
        #(20_000.0);
        expect_true("no byte of dm_blocks while res_ready is low", host_port.bytes.size() == 0);
        host_port.resume();
        check_decoded("dm_blocks");

        // Data Matrix reported by the finder, first corner pattern
        decode_window("dm_upright", 1'b1);

        $display("FIGURE locator_latency %0d", first_latency > second_latency ? first_latency[5:0] : second_latency[5:0]);
    endtask

    // ------------------------------------------------------------------------
    // Ring nodes and memory BIST
    // ------------------------------------------------------------------------

    task automatic run_ring();
        logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};

        power_up();

        // Node 0
        foreach (patterns[i]) begin
            ring_write(RING, SCRATCH, patterns[i]);
            ring_expect(RING, SCRATCH, patterns[i]);
        end
        ring_write(RING, REQUEST_COUNT, 32'd0);
        ring_expect(RING, SCRATCH, patterns[3]);
        ring_expect(RING, SCRATCH, patterns[3]);
        ring_expect(RING, REQUEST_COUNT, 32'd3);

        // One writable register in each unit node
        ring_write(MBIST, BIST_SELECT, 32'h0A5);
        ring_expect(MBIST, BIST_SELECT, 32'h0A5);
        ring_write(INPUT_UNIT, EXPECTED_LINES, 32'hFFFF_F2AB);
        ring_expect(INPUT_UNIT, EXPECTED_LINES, 32'h2AB);
        ring_write(LOCATOR, MAGNITUDE_LOW, 32'hFFFF_F555);
        ring_expect(LOCATOR, MAGNITUDE_LOW, 32'h1555);
        ring_write(LOCATOR, MAGNITUDE_HIGH, 32'hFFFF_EAAA);
        ring_expect(LOCATOR, MAGNITUDE_HIGH, 32'h0AAA);
        ring_write(FINDER, FINDER_WINDOW, 32'h0000_3F03);
        ring_expect(FINDER, FINDER_WINDOW, 32'h3F07);
        ring_write(FINDER, FINDER_WINDOW, 32'h0000_0250);
        ring_expect(FINDER, FINDER_WINDOW, 32'h0750);
        ring_write(LOCATOR, SCORE_MIN, 32'hFFFF_FF2A);
        ring_expect(LOCATOR, SCORE_MIN, 32'h2A);
        ring_write(SAMPLER, SAMPLER_CORNER0, 32'hFFFF_FFFF);
        ring_expect(SAMPLER, SAMPLER_CORNER0, 32'h07FF_07FF);
        ring_write(SAMPLER, 8'h04, 32'd3);
        ring_expect(SAMPLER, 8'h04, 32'd8);
        ring_write(SAMPLER, 8'h04, 32'd100);
        ring_expect(SAMPLER, 8'h04, 32'd64);
        ring_write(READER, READER_SETTINGS, 32'hFFFF_FFFF);
        ring_expect(READER, READER_SETTINGS, 32'h0000_FF73);
        ring_write(READER, READER_BLOCKS, 32'hFFFF_FFFF);
        ring_expect(READER, READER_BLOCKS, 32'h003F_FFFF);
        ring_write(DECODER, BLOCKS_DECODED, 32'hFFFF_FFFF);
        ring_expect(DECODER, BLOCKS_DECODED, 32'd0);
        ring_write(RESULT_PORT, BYTES_SENT, 32'hFFFF_FFFF);
        ring_expect(RESULT_PORT, BYTES_SENT, 32'd0);

        // Unused addresses, and nodes that do not exist
        for (int node = 0; node <= 8; node++)
            ring_expect(node, UNUSED_ADDRESS, 32'd0);
        ring_frame(1'b0, 7'h09, 8'h00, 32'd0, 1'b0, 32'd0, 32'd0, 1'b0);
        ring_frame(1'b1, 7'h7F, 8'h00, 32'd0, 1'b0, 32'd0, 32'd0, 1'b0);
        ring_expect(RING, UNANSWERED_COUNT, 32'd2);
        ring_write(RING, UNANSWERED_COUNT, 32'hFFFF_FFFF);
        ring_expect(RING, UNANSWERED_COUNT, 32'd0);

        meet_busy_units();

        // Memory BIST on all 12 memories, with the units held in reset
        ring_write(RING, SOFT_RESET, 32'h2);
        ring_frame(1'b0, SAMPLER, SAMPLER_STATUS, 32'd0, 1'b0, 32'd0, 32'd0, 1'b0);
        ring_write(MBIST, BIST_SELECT, 32'hFFF);
        ring_write(MBIST, BIST_CONTROL, 32'h1);
        ring_poll(MBIST, BIST_STATUS, 32'h3, 32'h2);
        ring_expect(MBIST, BIST_STATUS, 32'h2);
        ring_expect(MBIST, BIST_PASS, 32'hFFF);
        ring_expect(MBIST, BIST_FAIL, 32'h0);

        // A selection leaves the other memories unreported
        ring_write(MBIST, BIST_SELECT, 32'h5A3);
        ring_write(MBIST, BIST_CONTROL, 32'h1);
        ring_poll(MBIST, BIST_STATUS, 32'h3, 32'h2);
        ring_expect(MBIST, BIST_PASS, 32'h5A3);
        ring_expect(MBIST, BIST_FAIL, 32'h0);

        // Diagnostic test of the other memories, which fail at their top
        // words. With the test above every collar is left out once, where it
        // must stay silent.
        ring_write(MBIST, BIST_SELECT, 32'hA5C);
        ring_write(MBIST, BIST_CONTROL, 32'h3);
        ring_poll(MBIST, BIST_STATUS, 32'h3, 32'h2);
        ring_expect(MBIST, BIST_CONTROL, 32'h2);
        ring_expect(MBIST, BIST_STATUS, 32'h6);
        ring_expect(MBIST, BIST_PASS, 32'h0);
        ring_expect(MBIST, BIST_FAIL, 32'hA5C);
        for (int memory = 0; memory < 12; memory++)
            ring_expect(MBIST, BIST_FIRST_FAIL + 8'(memory),
                        !(12'hA5C & (12'd1 << memory)) ? 32'd0 : BIST_256_WORDS[memory] ? 32'd255 : 32'd511);

        // A normal test of all 12 passes again
        ring_write(MBIST, BIST_SELECT, 32'hFFF);
        ring_write(MBIST, BIST_CONTROL, 32'h1);
        ring_poll(MBIST, BIST_STATUS, 32'h3, 32'h2);
        ring_expect(MBIST, BIST_CONTROL, 32'h0);
        ring_expect(MBIST, BIST_STATUS, 32'h2);
        ring_expect(MBIST, BIST_PASS, 32'hFFF);
        ring_expect(MBIST, BIST_FAIL, 32'h0);
        ring_expect(MBIST, BIST_FIRST_FAIL, 32'h0);
        ring_write(RING, SOFT_RESET, 32'h0);
        ring_expect(SAMPLER, SAMPLER_STATUS, 32'h2_0000);

        // The memories work after the test
        decode_window("turn90");
        ring_expect(RESULT_PORT, SYMBOLS_SENT, 32'd1);
        ring_flush();
    endtask

    // Symbols of whatever the tile store holds, so only states, flags and
    // counts are compared. The corners are mirrored, which walks each row
    // from right to left.
    task automatic meet_busy_units();
        logic [31:0] corners [4] = '{32'h0010_0150, 32'h0010_0010, 32'h0150_0010, 32'h0150_0150};

        foreach (corners[i])
            ring_write(SAMPLER, SAMPLER_CORNER0 + 8'(i), corners[i]);
        ring_write(SAMPLER, SAMPLER_SIZE, 32'd21);

        // Both grid buffers filled
        for (int symbol = 1; symbol <= 2; symbol++) begin
            ring_write(SAMPLER, SAMPLER_CONTROL, 32'h1);
            ring_poll(SAMPLER, SAMPLER_STATUS, 32'hFF0F, {16'd0, 8'(symbol), 8'h00});
        end
        ring_expect(READER, READER_STATUS, 32'h00A, 32'h31F);

        // A third symbol queues, a fourth START is refused, and the clear wins
        ring_write(SAMPLER, SAMPLER_CONTROL, 32'h1);
        ring_expect(SAMPLER, SAMPLER_STATUS, 32'h0202, 32'hFF0F);
        ring_write(SAMPLER, SAMPLER_CONTROL, 32'h1);
        ring_expect(SAMPLER, SAMPLER_STATUS, 32'h020A, 32'hFF0F);
        ring_write(SAMPLER, SAMPLER_CONTROL, 32'h3);
        ring_expect(SAMPLER, SAMPLER_STATUS, 32'h0202, 32'hFF0F);

        // A block table without blocks is refused
        ring_write(READER, READER_SETTINGS, 32'h0000_8000);
        ring_write(READER, READER_BLOCKS, 32'h0000_1400);
        ring_write(READER, READER_START0, 32'h1);
        ring_expect(READER, READER_STATUS, 32'h10A, 32'h31F);
        ring_write(READER, READER_STATUS, 32'h100);

        // GRID1 released out of turn, so the third symbol still waits for GRID0
        ring_write(READER, READER_START0 + 1, 32'h2);
        ring_expect(READER, READER_STATUS, 32'h002, 32'h31F);
        ring_expect(SAMPLER, SAMPLER_STATUS, 32'h0202, 32'hFF0F);

        // 30 codewords asked of a 21 x 21 placement, which holds 26
        clear_decoder_counters();
        ring_write(READER, READER_BLOCKS, 32'h000A_1401);
        ring_write(READER, READER_START0, 32'h1);
        expect_bytes("block beyond the placement", 20);
        ring_poll(SAMPLER, SAMPLER_STATUS, 32'hFF0F, 32'h0300);
        ring_expect(READER, READER_STATUS, 32'h212, 32'h31F);
        ring_expect(DECODER, BLOCKS_DECODED, 32'd1);
        ring_expect(DECODER, DECODER_STATUS, 32'h0, 32'h200);
        ring_write(READER, READER_STATUS, 32'h200);
        ring_expect(READER, READER_STATUS, 32'h012, 32'h31F);

        // 40 check codewords, a parameter error
        clear_decoder_counters();
        ring_write(READER, READER_BLOCKS, 32'h0028_0101);
        ring_write(READER, READER_START0, 32'h1);
        expect_bytes("block with 40 check codewords", 1);
        ring_expect(READER, READER_STATUS, 32'h210, 32'h31F);
        ring_expect(DECODER, BLOCKS_DECODED, 32'd1);
        ring_expect(DECODER, UNCORRECTABLE, 32'd1);
        ring_expect(DECODER, DECODER_STATUS, 32'h200, 32'h300);
        ring_expect(DECODER, LATENCY_LAST, 32'd3);
    endtask

    // ------------------------------------------------------------------------
    // Chip reset
    // ------------------------------------------------------------------------

    // rst_n at its minimum length in mid-frame, in mid-ring-frame, from random
    // states, and swept over the cycles of a ring round trip and of a FIFO
    // transfer. The sensor and the ring are used in the first cycle that the
    // specification allows after each reset.
    task automatic run_reset_chip();
        power_up();
        set_location(64);

        // Mid-frame and mid-ring-frame
        sensor.load("tests/cases/location_frame.hex");
        fork
            sensor.send();
        join_none
        #(120_000.0);
        fork
            ring.shift({1'b1, RING, SCRATCH, 32'h1234_5678}, 8);
        join_none
        #(2_000.0);
        chip_reset();
        expect_true("no result byte across the reset", host_port.bytes.size() == 0);
        #(20_000.0);
        sensor.abort = 1'b1;
        wait (ring.busy == 0);
        ring_restart();
        check_reset_values();
        wait (!sensor.busy);
        ring_expect(INPUT_UNIT, FRAME_COUNT, 32'd0);
        ring_expect(LOCATOR, LOCATOR_STATUS, 32'd0);

        // A frame whose fval rises in the first pixel cycle after reset comes
        // before the write side runs, so it is not taken.
        chip_reset();
        sensor.send(8);
        ring_restart();
        ring_expect(INPUT_UNIT, FRAME_COUNT, 32'd0);
        ring_expect(INPUT_UNIT, INPUT_STATUS, 32'h8, 32'hA);
        set_location(8);
        send_frame("location_frame", 8);
        ring_poll(LOCATOR, LOCATOR_STATUS, 32'h1, 32'h1);
        ring_expect(INPUT_UNIT, FRAME_COUNT, 32'd1);
        ring_expect(INPUT_UNIT, EARLY_FRAMES, 32'd0);

        note("reset in mid-frame and at the first pixel cycle checked");

        // Random start states
        repeat (2) begin
            random_traffic($urandom_range(6, 16));
            chip_reset();
            wait (!sensor.busy);
            ring_restart();
            check_reset_values();
        end

        note("resets from random states checked");

        // Reset at each core cycle of a ring round trip
        for (int delay = 0; delay < 48; delay++) begin
            ring.shift({1'b1, RING, SCRATCH, 32'h0000_0100 + delay}, 0);
            #(delay * clk_period);
            chip_reset();
            ring_restart();
        end

        note("resets over a ring round trip checked");

        // Reset at each core cycle of a pixel transfer, then a short frame
        for (int delay = 0; delay < 6; delay++) begin
            set_location(8);
            sensor.line_blank = 24;
            fork
                sensor.send(8);
                begin
                    wait (pix_lval);
                    repeat (40) @(negedge pix_clk);
                    #(delay * clk_period);
                    chip_reset();
                    #(5_000.0);
                    sensor.abort = 1'b1;
                end
            join
            ring_restart();
            ring_expect(INPUT_UNIT, FRAME_COUNT, 32'd0);
            set_location(8);
            send_frame("location_frame", 8);
            ring_poll(LOCATOR, LOCATOR_STATUS, 32'h1, 32'h1);
            ring_expect(INPUT_UNIT, FRAME_COUNT, 32'd1);
            ring_expect(INPUT_UNIT, EARLY_FRAMES, 32'd0);
            ring_expect(LOCATOR, LOCATOR_STATUS, 32'h1, 32'h3);
        end
        ring_flush();
    endtask

    // Random register writes over the ring while random bits reach the
    // sensor port, for a random number of frames.
    task automatic random_traffic(input int writes);
        logic [6:0] node;
        logic [7:0] address;

        fork
            sensor.noise(writes * 300);
        join_none
        repeat (writes) begin
            node = 7'($urandom_range(0, 8));
            address = 8'($urandom_range(0, 8));
            ring_write(node, address, $urandom);
        end
        pending = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Soft resets
    // ------------------------------------------------------------------------

    task automatic run_reset_soft();
        logic [31:0] cycles;

        power_up();
        ring_write(RING, SCRATCH, 32'hC0DE_0001);
        set_location(64);
        sensor.load("tests/cases/location_frame.hex");

        // Pixel soft reset in mid-frame: the frame ends early, registers stay
        fork
            sensor.send();
        join_none
        #(150_000.0);
        soft_reset(2'b01);
        ring_expect(INPUT_UNIT, EXPECTED_LINES, 32'd64);
        wait (!sensor.busy);
        ring_expect(INPUT_UNIT, FRAME_COUNT, 32'd1);
        ring_expect(INPUT_UNIT, EARLY_FRAMES, 32'd1);
        ring_poll(LOCATOR, LOCATOR_STATUS, 32'h1, 32'h1);
        ring_expect(LOCATOR, LOCATOR_STATUS, 32'h3, 32'h3);
        ring_write(LOCATOR, LOCATOR_STATUS, 32'h1);
        send_frame("location_frame");
        run_script("location_table");
        ring_write(LOCATOR, LOCATOR_STATUS, 32'h1);

        // Core soft reset while a symbol is sampled and a frame streams
        capture_window("workload");
        set_location(64);
        sensor.load("tests/cases/location_frame.hex");
        fork
            sensor.send();
        join_none
        start_sampling("workload");
        ring_write(RING, SOFT_RESET, 32'h2);
        ring_frame(1'b0, SAMPLER, SAMPLER_STATUS, 32'd0, 1'b0, 32'd0, 32'd0, 1'b0);
        ring_frame(1'b0, INPUT_UNIT, FRAME_COUNT, 32'd0, 1'b0, 32'd0, 32'd0, 1'b0);
        ring_expect(MBIST, BIST_SELECT, 32'hFFF);
        ring_write(RING, SOFT_RESET, 32'h0);
        grid_buffer = 0;
        symbols_sampled = 0;
        check_core_reset_values();
        ring_expect(RING, SCRATCH, 32'hC0DE_0001);
        expect_true("no result byte across the core soft reset", host_port.bytes.size() == 0);
        wait (!sensor.busy);
        ring_expect(INPUT_UNIT, FRAME_COUNT, 32'd0);

        // Both soft resets together in mid-frame
        set_location(64);
        fork
            sensor.send();
        join_none
        #(100_000.0);
        soft_reset(2'b11);
        sensor.abort = 1'b1;
        grid_buffer = 0;
        symbols_sampled = 0;
        wait (!sensor.busy);
        check_core_reset_values();

        // Everything works again
        set_location(64);
        send_frame("location_frame");
        run_script("location_table");
        decode_window("workload");
        ring_expect(RING, SCRATCH, 32'hC0DE_0001);
        ring_flush();
    endtask

    // ------------------------------------------------------------------------
    // Scan shift
    // ------------------------------------------------------------------------

    // Random data enters every chain once per four-cycle group rotation and
    // must leave it unchanged after a fixed number of rotations. Before scan
    // insertion the chains are empty and that number is zero.
    localparam int ROTATIONS = 3000;
    localparam int LONGEST_CHAIN = 2000;
    localparam int SAMPLES = 2 * LONGEST_CHAIN + 64;

    bit [7:0] shifted_in  [0:SAMPLES-1];
    bit [7:0] shifted_out [0:SAMPLES-1];

    task automatic expect_scan_out_low(input string what, input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            scan_in = 8'($urandom);
            expect_value(what, scan_out, 8'd0);
        end
    endtask

    // The first rising edge after scan_en rises reaches group 0.
    task automatic start_shift();
        test_mode = 1'b1;
        repeat (4) @(posedge clk);
        @(negedge clk);
        scan_en = 1'b1;
    endtask

    task automatic shift_rotation(input int sample);
        repeat (4) @(posedge clk);
        #(1.0);
        shifted_out[sample] = scan_out;
        scan_in = 8'($urandom);
        shifted_in[sample] = scan_in;
    endtask

    function automatic bit chain_aligned(input int chain, input int delay, input int first, input int last);
        for (int sample = first; sample < last; sample++)
            if (shifted_out[sample][chain] != shifted_in[sample - delay][chain])
                return 1'b0;
        return 1'b1;
    endfunction

    // Rotations from scan_in to scan_out over the samples from first on,
    // or 0 where no delay fits
    function automatic int chain_delay(input int chain, input int first, input int last);
        for (int delay = 1; delay <= LONGEST_CHAIN; delay++)
            if (chain_aligned(chain, delay, first + delay, last))
                return delay;
        return 0;
    endfunction

    task automatic leave_test_mode();
        @(negedge clk);
        test_mode = 1'b0;
        expect_scan_out_low("scan_out after test mode", 20);
        chip_reset();
        ring_restart();
        ring_expect(RING, SCRATCH, 32'd0);
        ring_flush();
    endtask

    task automatic run_shift_power();
        int  delay;
        bit  found;
        int  toggles [8];

        clk_period = 10.0;
        power_up();
        expect_scan_out_low("scan_out outside test mode", 200);

        start_shift();
        for (int rotation = 0; rotation < ROTATIONS; rotation++)
            shift_rotation(rotation);
        scan_en = 1'b0;

        // Only the samples after a chain's own length carry shifted data, so
        // toggles are counted from there; random data toggles at half rate.
        for (int chain = 0; chain < 8; chain++) begin
            toggles[chain] = 0;
            delay = chain_delay(chain, 0, ROTATIONS);
            found = delay > 0;
            for (int rotation = delay + 1; rotation < ROTATIONS; rotation++)
                toggles[chain] += shifted_out[rotation][chain] != shifted_out[rotation - 1][chain];
            expect_true($sformatf("scan chain %0d shifts its input through unchanged", chain), found);
            expect_true($sformatf("scan_out[%0d] toggles in shift", chain), toggles[chain] > (ROTATIONS - delay) / 4);
            $display("chain %0d: %0d rotations from scan_in to scan_out", chain, delay);
        end

        leave_test_mode();
    endtask

    // ------------------------------------------------------------------------
    // Scan capture
    // ------------------------------------------------------------------------

    // Sign-off judges the usual clk period of the whole run, so the chains
    // are loaded and unloaded on the 40 ns tester cycles of the capture as
    // well, and each group shifts once in 160 ns.
    localparam real TESTER_CYCLE   = 40.0;
    localparam real TESTER_PULSE   = 5.0;
    localparam int  LOAD_ROTATIONS = LONGEST_CHAIN;

    task automatic run_capture_power();
        real functional_period;
        real burst_start;
        int  pulses;
        int  delay;
        int  changed;
        int  empty_chains;
        bit  loaded;

        if (!$value$plusargs("capture_pulses=%d", pulses))
            pulses = 8;
        functional_period = clk_period;
        clk_period = TESTER_CYCLE;
        clk_pulse = TESTER_PULSE;
        power_up();
        expect_scan_out_low("scan_out outside test mode", 200);

        start_shift();
        for (int rotation = 0; rotation < LOAD_ROTATIONS; rotation++)
            shift_rotation(rotation);

        // Burst with every group gate open. scan_en falls in the low phase
        // after the last shift pulse and rises in the one after the last
        // capture pulse, so the burst holds exactly its own tester cycles.
        @(negedge clk);
        #(TESTER_PULSE);
        scan_en = 1'b0;
        burst_start = $realtime;
        repeat (pulses) @(posedge clk);
        #(2.0 * TESTER_PULSE);
        scan_en = 1'b1;
        $display("FIGURE capture_from_ns %0.1f", burst_start);
        $display("FIGURE capture_to_ns %0.1f", $realtime);

        for (int rotation = LOAD_ROTATIONS; rotation < SAMPLES; rotation++)
            shift_rotation(rotation);
        scan_en = 1'b0;

        // The first samples of the unload, one fewer than the chain's delay,
        // show what the burst left in the chain in place of the loaded bits.
        empty_chains = 0;
        for (int chain = 0; chain < 8; chain++) begin
            delay = chain_delay(chain, LOAD_ROTATIONS, SAMPLES);
            loaded = delay > 0 && chain_aligned(chain, delay, delay, LOAD_ROTATIONS);
            changed = 0;
            for (int sample = LOAD_ROTATIONS; sample < LOAD_ROTATIONS + delay - 1; sample++)
                changed += shifted_out[sample][chain] != shifted_in[sample - delay][chain];
            expect_true($sformatf("scan chain %0d shifts its input through unchanged after the burst", chain),
                        delay > 0);
            expect_true($sformatf("scan chain %0d holds the loaded bits before the burst", chain), loaded);
            if (delay > 1)
                expect_true($sformatf("the capture burst changes bits of chain %0d", chain), changed > 0);
            empty_chains += delay == 1;
            $display("chain %0d: %0d rotations, %0d of %0d unloaded bits changed by the burst", chain, delay,
                     changed, delay > 0 ? delay - 1 : 0);
        end
        expect_true("every chain or none holds flops", empty_chains == 0 || empty_chains == 8);
        if (empty_chains == 8)
            note("every chain is empty, as before scan insertion, so the burst cannot be seen");

        clk_pulse = 0.0;
        clk_period = functional_period;
        leave_test_mode();
    endtask

    // ------------------------------------------------------------------------
    // Memory BIST with a stuck bit
    // ------------------------------------------------------------------------

    // The SRAM models read the same +sram_fault and +sram_fault_2 settings
    // and make one bit of each named memory stuck. The bench takes its
    // expected results from them.
    localparam string MEMORY_NAMES [12] = '{"u_lb0", "u_lb1", "u_hist", "u_tile0", "u_tile1", "u_tile2",
                                            "u_tile3", "u_col", "u_grid0", "u_grid1", "u_cw0", "u_cw1"};

    task automatic start_memory_test(input logic [11:0] selected);
        ring_write(MBIST, BIST_SELECT, {20'd0, selected});
        ring_write(MBIST, BIST_CONTROL, 32'h1);
    endtask

    task automatic test_memories(input logic [11:0] selected);
        start_memory_test(selected);
        ring_poll(MBIST, BIST_STATUS, 32'h3, 32'h2);
    endtask

    // Results of a test of all 12 memories, of which only the failing ones
    // fail, each at its own first word
    task automatic expect_bist_results(input logic [31:0] status, input logic [11:0] failing,
                                       input int first_fail [12]);
        ring_expect(MBIST, BIST_STATUS, status);
        ring_expect(MBIST, BIST_PASS, {20'd0, ~failing});
        ring_expect(MBIST, BIST_FAIL, {20'd0, failing});
        for (int memory = 0; memory < 12; memory++)
            ring_expect(MBIST, BIST_FIRST_FAIL + 8'(memory), failing[memory] ? first_fail[memory] : 32'd0);
    endtask

    // Every unit drives its memory selects low in the core soft reset, which
    // leaves the memories to the test.
    task automatic hold_units();
        ring_write(RING, SOFT_RESET, 32'h2);
        ring_frame(1'b0, SAMPLER, SAMPLER_STATUS, 32'd0, 1'b0, 32'd0, 32'd0, 1'b0);
    endtask

    task automatic release_units();
        ring_write(RING, SOFT_RESET, 32'h0);
        ring_expect(SAMPLER, SAMPLER_STATUS, 32'h2_0000);
        ring_flush();
    endtask

    // Adds the memory and word of one setting, which must read as
    // NAME:ADDRESS:BIT:VALUE with one of the 12 names and a memory of its own
    task automatic add_fault(input string key, input string setting, inout logic [11:0] failing,
                             inout int first_fail [12]);
        string fields;
        string name;
        int    address;
        int    bit_number;
        int    value;
        int    faulty;

        faulty = -1;
        fields = setting;
        for (int i = 0; i < fields.len(); i++)
            if (fields.getc(i) == ":")
                fields.putc(i, " ");
        if ($sscanf(fields, "%s %d %d %d", name, address, bit_number, value) == 4
            && $sformatf("%s:%0d:%0d:%0d", name, address, bit_number, value) == setting)
            foreach (MEMORY_NAMES[memory])
                if (MEMORY_NAMES[memory] == name)
                    faulty = memory;
        expect_true({"+", key, " names one of the 12 memories"}, faulty >= 0);
        if (faulty < 0)
            return;
        expect_true({"+", key, " names a memory without a stuck bit"}, !failing[faulty]);
        failing[faulty] = 1'b1;
        first_fail[faulty] = address;
        note($sformatf("%s word %0d bit %0d stuck at %0d, memory %0d", name, address, bit_number, value, faulty));
    endtask

    task automatic run_bist_fault();
        string       setting;
        int          first_fail [12];
        logic [11:0] failing;

        failing = 12'd0;
        first_fail = '{default: 0};
        if (!$value$plusargs("sram_fault=%s", setting))
            setting = "";
        add_fault("sram_fault", setting, failing, first_fail);
        if ($value$plusargs("sram_fault_2=%s", setting))
            add_fault("sram_fault_2", setting, failing, first_fail);

        power_up();
        hold_units();

        // All 12 memories, only the faulty ones fail
        test_memories(12'hFFF);
        expect_bist_results(32'h6, failing, first_fail);

        // The others again, without them
        test_memories(~failing);
        ring_expect(MBIST, BIST_STATUS, 32'h2);
        ring_expect(MBIST, BIST_PASS, {20'd0, ~failing});
        ring_expect(MBIST, BIST_FAIL, 32'h0);
        release_units();
    endtask

    // ------------------------------------------------------------------------
    // Memory BIST power
    // ------------------------------------------------------------------------

    // The window for power ends 40 us after the start write, inside the
    // 44.6 us of the test. The host reads STATUS once meanwhile, which also
    // shows that the test still runs 35 us in.
    localparam real BIST_WINDOW = 40_000.0;

    task automatic run_mbist_power();
        real test_start;

        power_up();
        hold_units();
        start_memory_test(12'hFFF);
        test_start = $realtime;
        #(BIST_WINDOW - 10_000.0);
        ring_expect(MBIST, BIST_STATUS, 32'h1, 32'h3);
        #(test_start + BIST_WINDOW - $realtime);
        $display("FIGURE bist_from_ns %0.1f", test_start);
        $display("FIGURE bist_to_ns %0.1f", $realtime);

        ring_poll(MBIST, BIST_STATUS, 32'h3, 32'h2);
        expect_bist_results(32'h2, 12'd0, '{default: 0});
        release_units();
    endtask

    // ------------------------------------------------------------------------
    // Functional power
    // ------------------------------------------------------------------------

    // The wide location frame streams while the reader walks the stored
    // symbol and the sampler samples the window a second time.
    localparam int  POWER_LINE_BLANK = 120;
    localparam int  WINDOW_LINE      = 3;

    // The reader starts this long before the sampler, so that the window
    // holds the end of the first block's walk and its result bytes.
    localparam real READER_LEAD = 20_000.0;

    // Sampling begins about 0.5 us after the START frame ends, after the
    // ring latency and the 49 setup cycles, and lasts SAMPLE_CYCLES. The
    // window starts 1 us after the frame end and lasts SAMPLE_CYCLES less
    // 1 us, so it lies inside the sampling at both ends.
    localparam real SAMPLING_DELAY = 1_000.0;

    // Ring reads reach their node within 0.2 us of the frame end
    localparam real READ_DELAY = 200.0;

    task automatic run_func_power();
        logic [31:0] cycles;
        logic [31:0] second_cycles;
        real         line_start;
        real         window_from;
        real         window_to;
        real         sampler_read;
        real         locator_read;
        int          bytes_inside;

        power_up();
        capture_window("workload");
        sample_symbol("workload", cycles);
        clear_decoder_counters();
        sensor.load("tests/cases/wide_frame.hex");
        set_location(sensor.height);
        sensor.line_blank = POWER_LINE_BLANK;
        ring_flush();

        // Reader in line 2, sampler at the start of line 3
        fork
            sensor.send();
        join_none
        @(posedge pix_lval);
        line_start = $realtime + WINDOW_LINE * (sensor.width + sensor.line_blank) * pix_period;
        #(line_start - READER_LEAD - $realtime);
        start_reader();
        #(line_start - $realtime);
        ring_write(SAMPLER, SAMPLER_CONTROL, 32'h1);
        window_from = ring.frame_end + SAMPLING_DELAY;
        window_to = ring.frame_end + cycles * clk_period;

        // Sampler and locator busy inside the window
        ring_expect(SAMPLER, SAMPLER_STATUS, {16'd0, 8'(symbols_sampled), 8'h04}, 32'hFF0F);
        sampler_read = ring.frame_end;
        ring_expect(LOCATOR, LOCATOR_STATUS, 32'h4, 32'hF);
        locator_read = ring.frame_end;
        #(window_to - $realtime);
        bytes_inside = 0;
        foreach (host_port.times[i])
            bytes_inside += host_port.times[i] >= window_from;
        $display("FIGURE func_from_ns %0.1f", window_from);
        $display("FIGURE func_to_ns %0.1f", window_to);
        note($sformatf("window of %0.2f us, %0d result bytes inside it", (window_to - window_from) / 1000.0, bytes_inside));

        expect_true("the window is at least 10 us long", window_to - window_from >= 10_000.0);
        expect_true("the sampler is read inside the window",
                    sampler_read > window_from && sampler_read + READ_DELAY < window_to);
        expect_true("the locator is read inside the window",
                    locator_read > window_from && locator_read + READ_DELAY < window_to);
        expect_true("result bytes leave inside the window", bytes_inside > 0);
        expect_true("the symbol's last byte leaves after the window", host_port.symbols == 0);
        expect_true("the window ends in the line in which it starts",
                    pix_lval && sensor.current_line == WINDOW_LINE);

        // Results of all three
        check_decoded("workload");
        wait_sampled("workload", second_cycles);
        expect_value("SAMPLE_CYCLES of the second sampling", second_cycles, cycles);
        wait (!sensor.busy);
        run_script("wide_table");
        ring_expect(LOCATOR, SKIPPED_FRAMES, 32'd0);
        ring_expect(INPUT_UNIT, FRAME_COUNT, 32'd2);
        ring_expect(INPUT_UNIT, EARLY_FRAMES, 32'd0);
        ring_expect(INPUT_UNIT, LONG_LINES, 32'd0);
        ring_expect(INPUT_UNIT, FIFO_OVERFLOWS, 32'd0);
        ring_expect(RESULT_PORT, SYMBOLS_SENT, 32'd1);
        ring_flush();
    endtask

    // ------------------------------------------------------------------------
    // Dispatcher
    // ------------------------------------------------------------------------

    // A pixel every second clk cycle, with one blanking cycle between
    // lines, the densest input that the integration notes allow
    task automatic sensor_at_limit();
        pix_period = 2.0 * clk_period;
        sensor.line_blank = 1;
    endtask

    initial begin
        real period;

        errors = 0;
        checks = 0;
        pending = 1'b0;
        grid_buffer = 0;
        symbols_sampled = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("period_ns=%f", period))
            clk_period = period;

        // Each run is forked as a process of its own. Verilator copies every
        // task call into its caller, and one coroutine holding all nine runs
        // took gcc about 30 minutes to compile.
        case (test_name)
            "workload": begin
                start_watchdog(3000.0);
                fork run_workload(); join
            end
            "pixel_rate": begin
                sensor_at_limit();
                start_watchdog(2500.0);
                fork run_pixel_rate(); join
            end
            "sampler": begin
                sensor_at_limit();
                start_watchdog(4000.0);
                fork run_sampler(); join
            end
            "decoder": begin
                sensor_at_limit();
                start_watchdog(5000.0);
                fork run_decoder(); join
            end
            "ring": begin
                sensor_at_limit();
                start_watchdog(3000.0);
                fork run_ring(); join
            end
            "reset_chip": begin
                sensor_at_limit();
                start_watchdog(5000.0);
                fork run_reset_chip(); join
            end
            "reset_soft": begin
                sensor_at_limit();
                start_watchdog(4000.0);
                fork run_reset_soft(); join
            end
            "shift_power": begin
                start_watchdog(1000.0);
                fork run_shift_power(); join
            end
            "bist_fault": begin
                start_watchdog(1000.0);
                fork run_bist_fault(); join
            end
            "mbist_power": begin
                start_watchdog(1000.0);
                fork run_mbist_power(); join
            end
            "capture_power": begin
                start_watchdog(1000.0);
                fork run_capture_power(); join
            end
            "func_power": begin
                start_watchdog(2000.0);
                fork run_func_power(); join
            end
            default:
                $display("error: unknown test %s", test_name);
        endcase
        finish();
    end

endmodule
