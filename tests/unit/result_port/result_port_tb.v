// ============================================================================
// result_port_tb.v   Result port unit bench
// ============================================================================

`timescale 1ns / 1ps

module result_port_tb;

    localparam SENT        = 65536;
    localparam RESET_CYCLES = 8;

    reg          clk;
    reg          rst_n;
    reg          result_rst_n;
    reg          test_mode;
    reg          reg_write;
    reg  [7:0]   reg_address;
    reg  [31:0]  reg_write_data;
    wire [31:0]  reg_read_data;
    reg          result_valid;
    wire         result_ready;
    reg  [7:0]   result_data;
    reg          result_last;
    wire         res_clk;
    wire [7:0]   res_data;
    wire         res_valid;
    wire         res_last;
    reg          res_ready;

    result_port dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .test_mode      (test_mode),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data),
        .result_valid   (result_valid),
        .result_ready   (result_ready),
        .result_data    (result_data),
        .result_last    (result_last),
        .result_rst_n   (result_rst_n),
        .res_clk        (res_clk),
        .res_data       (res_data),
        .res_valid      (res_valid),
        .res_last       (res_last),
        .res_ready      (res_ready)
    );

    integer errors;
    integer seed;
    integer cycle;
    integer resync;

    // ------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever #4.3475 clk = !clk;
    end

    // bytes may be skipped, never repeated, until 40 cycles after a reset
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (resync > 0 && rst_n && result_rst_n) begin
            resync = resync - 1;
        end
    end

    // ------------------------------------------------------------------------
    // Decoder side source
    // ------------------------------------------------------------------------

    // The data of a byte is its index in the stream, so a received byte
    // is matched to the one byte sent with it.
    reg  [8:0] sent [0:SENT-1];
    reg        delivered [0:SENT-1];
    integer    accepted;
    integer    source_rate;

    always @(posedge clk) begin
        if (result_valid && result_ready) begin
            if (!rst_n) begin
                $display("ERROR: byte accepted in core reset");
                errors = errors + 1;
            end
            sent[accepted]      = {result_last, result_data};
            delivered[accepted] = 1'b0;
            accepted = accepted + 1;
        end
        if (!result_valid || result_ready) begin
            result_valid <= (($random(seed) & 15) < source_rate);
            result_data  <= accepted[7:0];
            result_last  <= (accepted % 13 == 12);
        end
    end

    // ------------------------------------------------------------------------
    // Host side
    // ------------------------------------------------------------------------

    integer received;
    integer received_last;
    integer edges_since_fall;
    integer most_after_fall;
    integer candidate;
    integer found;

    always @(negedge res_ready) begin
        edges_since_fall = 0;
    end

    // keeps the largest value seen and fails one above its limit
    task track_figure;
        inout integer    most;
        input integer    value;
        input integer    limit;
        input [8*48-1:0] what;
        begin
            if (value > most) begin
                most = value;
            end
            if (value > limit) begin
                $display("ERROR cycle %0d: %0s %0d, limit %0d", cycle, what, value, limit);
                errors = errors + 1;
            end
        end
    endtask

    task take_byte;
        begin
            if (resync) begin
                found = 0;
                for (candidate = received; candidate < accepted && !found; candidate = candidate + 1) begin
                    if (sent[candidate] === {res_last, res_data}) begin
                        found    = 1;
                        received = candidate;
                    end
                end
                if (!found) begin
                    $display("ERROR cycle %0d: byte %h after a reset is not a later byte of the stream",
                             cycle, res_data);
                    errors = errors + 1;
                end
            end
            if (received >= accepted || sent[received] !== {res_last, res_data}) begin
                $display("ERROR cycle %0d: byte %0d is %h, sent %h", cycle, received,
                         {res_last, res_data}, sent[received]);
                errors = errors + 1;
            end else begin
                delivered[received] = 1'b1;
            end
            received = received + 1;
            if (res_last) begin
                received_last = received_last + 1;
            end
        end
    endtask

    always @(posedge res_clk) begin
        if (!res_ready) begin
            edges_since_fall = edges_since_fall + 1;
        end
        if (res_valid) begin
            if (!res_ready) begin
                track_figure(most_after_fall, edges_since_fall, 4, "rising edge of a byte after res_ready fell");
            end
            take_byte;
        end
    end

    // In test modes the result side runs on every clk edge and res_clk is
    // still, so the host takes bytes on clk.
    always @(posedge clk) begin
        if (test_mode && res_valid) begin
            take_byte;
        end
    end

    // ------------------------------------------------------------------------
    // Output timing
    // ------------------------------------------------------------------------

    // Outputs may change only at the clk edge at which res_clk falls, one
    // clk period ahead of the host's rising edge.
    realtime clk_rise;
    reg      res_clk_before;
    integer  timing_errors;
    integer  res_clk_rises;

    always @(posedge clk) begin
        clk_rise       = $realtime;
        res_clk_before = res_clk;
    end

    always @(posedge res_clk) begin
        res_clk_rises = res_clk_rises + 1;
    end

    always @(res_data or res_valid or res_last) begin
        if (result_rst_n === 1'b1 && !test_mode && !($realtime == clk_rise && res_clk_before === 1'b1)) begin
            timing_errors = timing_errors + 1;
            if (timing_errors < 5) begin
                $display("ERROR cycle %0d: result outputs changed away from a falling edge of res_clk", cycle);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Host ready
    // ------------------------------------------------------------------------

    // res_ready toggles at random times, unrelated to either clock
    integer ready_mode;
    integer high_time;
    integer low_time;

    initial begin
        res_ready = 1'b1;
        forever begin
            if (ready_mode == 0) begin
                res_ready = 1'b1;
                #100;
            end else begin
                high_time = 20000 + ($random(seed) & 32767) * 20;
                low_time  = 1000 + ($random(seed) & 32767) * 8;
                res_ready = 1'b1;
                #(high_time * 0.001);
                res_ready = 1'b0;
                #(low_time * 0.001);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register tasks
    // ------------------------------------------------------------------------

    task register_check;
        input [7:0]  address;
        input [31:0] mask;
        input [31:0] value;
        begin
            @(negedge clk);
            reg_address = address;
            #1;
            if ((reg_read_data & mask) !== value) begin
                $display("ERROR: register %0h is %h, expected %h under %h",
                         address, reg_read_data, value, mask);
                errors = errors + 1;
            end
        end
    endtask

    task register_write;
        input [7:0]  address;
        input [31:0] data;
        begin
            @(negedge clk);
            reg_write      = 1'b1;
            reg_address    = address;
            reg_write_data = data;
            @(negedge clk);
            reg_write = 1'b0;
        end
    endtask

    task drain;
        begin
            source_rate = 0;
            ready_mode  = 0;
            repeat (100) @(negedge clk);
            if (received != accepted) begin
                $display("ERROR: %0d bytes accepted, %0d received", accepted, received);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Each reset asserts just after a clk edge, as from the soft reset
    // register, lasts exactly the minimum of eight clk cycles and is released
    // just after a clk edge, as by its synchronizer. The source offers a byte
    // in the first cycle after the release, which must be taken once
    // result_ready rises and must reach the host.
    integer reset_count;
    integer first_after_reset;
    integer ready_wait;
    integer most_ready_wait;
    integer valid_after_core;
    integer most_valid_after_core;
    integer rate_before;

    always @(posedge res_clk) begin
        if (!rst_n && result_rst_n && res_valid) begin
            valid_after_core = valid_after_core + 1;
        end
    end

    task reset_domains;
        input         core;
        input         result;
        input integer wait_cycles;
        integer       held;
        begin
            repeat (wait_cycles) @(posedge clk);
            #0.1;
            resync           = 40;
            valid_after_core = 0;
            rate_before      = source_rate;
            source_rate      = 16;
            if (core) begin
                rst_n = 1'b0;
            end
            if (result) begin
                result_rst_n = 1'b0;
            end
            for (held = 1; held <= RESET_CYCLES; held = held + 1) begin
                @(posedge clk);
                #0.1;
                if (result && (res_valid || res_clk)) begin
                    $display("ERROR cycle %0d: res_valid or res_clk high in result reset", cycle);
                    errors = errors + 1;
                end
                if (result && !core && held >= 3 && result_ready) begin
                    $display("ERROR cycle %0d: result_ready high %0d cycles into a result reset", cycle, held);
                    errors = errors + 1;
                end
            end
            rst_n        = 1'b1;
            result_rst_n = 1'b1;
            reset_count  = reset_count + 1;

            // first cycle after the reset
            first_after_reset = accepted;
            ready_wait        = 0;
            while (!result_ready && ready_wait < 20) begin
                @(posedge clk);
                #0.1;
                ready_wait = ready_wait + 1;
            end
            track_figure(most_ready_wait, ready_wait, 6, "cycles to result_ready after a reset");
            if (!result_valid) begin
                $display("ERROR cycle %0d: no byte offered after a reset", cycle);
                errors = errors + 1;
            end
            @(posedge clk);
            #0.1;
            if (accepted != first_after_reset + 1) begin
                $display("ERROR cycle %0d: the byte offered after a reset was not taken", cycle);
                errors = errors + 1;
            end
            source_rate = rate_before;
            track_figure(most_valid_after_core, valid_after_core, 4, "bytes after a core reset");
        end
    endtask

    task check_first_delivered;
        begin
            if (delivered[first_after_reset] !== 1'b1) begin
                $display("ERROR cycle %0d: byte %0d, offered in the first cycle after a reset, never reached the host",
                         cycle, first_after_reset);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    integer run;
    integer start_count;
    integer start_edge;
    integer offset;
    integer kind;
    integer test_start;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        errors                = 0;
        timing_errors         = 0;
        cycle                 = 0;
        accepted              = 0;
        received              = 0;
        received_last         = 0;
        resync                = 0;
        most_after_fall       = 0;
        most_ready_wait       = 0;
        most_valid_after_core = 0;
        reset_count           = 0;
        res_clk_rises         = 0;
        source_rate           = 0;
        ready_mode            = 0;
        edges_since_fall      = 0;
        test_mode             = 1'b0;
        rst_n                 = 1'b0;
        result_rst_n          = 1'b0;
        reg_write             = 1'b0;
        reg_address           = 8'd0;
        reg_write_data        = 32'd0;
        result_valid          = 1'b0;
        result_data           = 8'd0;
        result_last           = 1'b0;
        repeat (10) @(posedge clk);
        #0.1;
        rst_n        = 1'b1;
        result_rst_n = 1'b1;

        // sustained rate with the host always ready
        source_rate = 16;
        repeat (200) @(posedge clk);
        start_count = received;
        start_edge  = res_clk_rises;
        repeat (800) @(posedge clk);
        $display("sustained: %0d bytes in %0d res_clk cycles", received - start_count,
                 res_clk_rises - start_edge);
        if (received - start_count < res_clk_rises - start_edge - 1) begin
            $display("ERROR: the port sent less than one byte per res_clk cycle");
            errors = errors + 1;
        end
        drain;
        register_check(8'h00, 32'hFFFFFFFF, received);
        register_check(8'h01, 32'hFFFFFFFF, received_last);
        register_check(8'h02, 32'hF, 32'hD);

        // random res_ready stalls at random points
        ready_mode  = 1;
        source_rate = 12;
        repeat (40000) @(posedge clk);
        drain;
        register_check(8'h00, 32'hFFFFFFFF, received);
        register_check(8'h01, 32'hFFFFFFFF, received_last);
        $display("stalls: %0d bytes, at most %0d rising edges with a byte after res_ready fell",
                 received, most_after_fall);

        // counters clear on write
        register_write(8'h00, 32'h0);
        register_write(8'h01, 32'h0);
        register_check(8'h00, 32'hFFFFFFFF, 0);
        register_check(8'h01, 32'hFFFFFFFF, 0);

        // test mode: res_clk still, result side on every clk edge
        source_rate = 16;
        @(negedge clk);
        test_mode  = 1'b1;
        test_start = res_clk_rises;
        start_count = received;
        repeat (200) @(posedge clk);
        source_rate = 0;
        repeat (20) @(posedge clk);
        if (res_clk_rises != test_start || received - start_count < 150) begin
            $display("ERROR: test mode gave %0d res_clk edges and %0d bytes",
                     res_clk_rises - test_start, received - start_count);
            errors = errors + 1;
        end
        $display("test mode: %0d bytes in 200 clk cycles, res_clk still", received - start_count);
        @(negedge clk);
        test_mode = 1'b0;
        drain;

        // each reset alone and both together, in mid-traffic
        for (run = 0; run < 24; run = run + 1) begin
            ready_mode  = run & 1;
            source_rate = 14;
            reset_domains(run % 3 != 1, run % 3 != 0, $random(seed) & 255);
            repeat (300 + ($random(seed) & 511)) @(posedge clk);
            check_first_delivered;
        end
        drain;

        // each reset in each clk cycle of one byte's way through the FIFO
        for (kind = 0; kind < 3; kind = kind + 1) begin
            for (offset = 0; offset < 12; offset = offset + 1) begin
                ready_mode = 0;
                repeat (3 + ($random(seed) & 1)) @(posedge clk);
                start_count = accepted;
                source_rate = 16;
                while (accepted == start_count) begin
                    @(posedge clk);
                end
                source_rate = 0;
                reset_domains(kind != 1, kind != 0, offset);
                repeat (40) @(posedge clk);
                check_first_delivered;
                drain;
            end
        end
        $display("resets: %0d at %0d clk cycles, %0d bytes accepted, %0d received, result_ready after at most %0d cycles, at most %0d bytes after a core reset",
                 reset_count, RESET_CYCLES, accepted, received, most_ready_wait, most_valid_after_core);
        $display("output timing: %0d errors", timing_errors);

        errors = errors + timing_errors;
        if (errors == 0) begin
            $display("PASS result_port: %0d bytes", accepted);
        end else begin
            $display("FAIL result_port: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL result_port: time-out");
        $finish;
    end

endmodule
