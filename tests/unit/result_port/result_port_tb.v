// ============================================================================
// result_port_tb.v   Result port unit bench
// ============================================================================

`timescale 1ns / 1ps

module result_port_tb;

    localparam SENT = 65536;

    reg          clk;
    reg          rst_n;
    reg          result_clock;
    reg          result_rst_n;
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
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data),
        .result_valid   (result_valid),
        .result_ready   (result_ready),
        .result_data    (result_data),
        .result_last    (result_last),
        .result_clock   (result_clock),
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
    // Clocks: the result clock is divided from clk as on the chip
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever #4.348 clk = !clk;
    end

    // bytes may be skipped, never repeated, until 40 cycles after a reset
    always @(posedge clk) begin
        result_clock <= !result_clock;
        cycle        <= cycle + 1;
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
    integer    accepted;
    integer    source_rate;

    always @(posedge clk) begin
        if (result_valid && result_ready) begin
            if (!rst_n) begin
                $display("ERROR: byte accepted in core reset");
                errors = errors + 1;
            end
            sent[accepted] = {result_last, result_data};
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

    always @(posedge res_clk) begin
        if (!res_ready) begin
            edges_since_fall = edges_since_fall + 1;
        end
        if (res_valid) begin
            if (!res_ready) begin
                if (edges_since_fall >= 4) begin
                    $display("ERROR cycle %0d: byte at rising edge %0d after res_ready fell",
                             cycle, edges_since_fall);
                    errors = errors + 1;
                end
                if (edges_since_fall > most_after_fall) begin
                    most_after_fall = edges_since_fall;
                end
            end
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
            end
            received = received + 1;
            if (res_last) begin
                received_last = received_last + 1;
            end
        end
    end

    // outputs change only while res_clk is low
    always @(res_data or res_valid or res_last) begin
        if (result_rst_n === 1'b1 && res_clk !== 1'b0) begin
            $display("ERROR: result outputs changed while res_clk was high");
            errors = errors + 1;
        end
    end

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
    // Tasks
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

    // reset of one or both domains, started at a random point of the traffic
    integer reset_wait;

    task reset_domains;
        input core;
        input result;
        begin
            reset_wait = $random(seed) & 255;
            repeat (reset_wait) @(posedge clk);
            #($random(seed) & 7);
            resync = 40;
            if (core) begin
                rst_n = 1'b0;
            end
            if (result) begin
                result_rst_n = 1'b0;
            end
            if (result && !core) begin
                repeat (3) @(posedge clk);
                #0.1;
                if (result_ready) begin
                    $display("ERROR: result_ready high three cycles into a result reset");
                    errors = errors + 1;
                end
            end
            #0.1;
            if (result && res_valid) begin
                $display("ERROR: res_valid high in result reset");
                errors = errors + 1;
            end
            repeat (8) @(posedge clk);
            if (result) begin
                @(posedge result_clock);
                #0.1;
                result_rst_n = 1'b1;
            end
            if (core) begin
                @(posedge clk);
                #0.1;
                rst_n = 1'b1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    integer run;
    integer start_count;
    integer start_edge;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        errors          = 0;
        cycle           = 0;
        accepted        = 0;
        received        = 0;
        received_last   = 0;
        resync          = 0;
        most_after_fall = 0;
        source_rate     = 0;
        ready_mode      = 0;
        edges_since_fall = 0;
        result_clock    = 1'b0;
        rst_n           = 1'b0;
        result_rst_n    = 1'b0;
        reg_write       = 1'b0;
        reg_address     = 8'd0;
        reg_write_data  = 32'd0;
        result_valid    = 1'b0;
        result_data     = 8'd0;
        result_last     = 1'b0;
        repeat (10) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        @(posedge result_clock);
        #0.1;
        result_rst_n = 1'b1;

        // sustained rate with the host always ready
        source_rate = 16;
        repeat (200) @(posedge clk);
        start_count = received;
        start_edge  = cycle;
        repeat (800) @(posedge clk);
        $display("sustained: %0d bytes in %0d res_clk cycles", received - start_count,
                 (cycle - start_edge) / 2);
        if ((received - start_count) * 2 < cycle - start_edge - 2) begin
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

        // each reset alone and both together, in mid-traffic
        for (run = 0; run < 12; run = run + 1) begin
            ready_mode  = run & 1;
            source_rate = 14;
            reset_domains(run % 3 != 1, run % 3 != 0);
            repeat (300 + ($random(seed) & 511)) @(posedge clk);
        end
        drain;
        $display("resets: %0d bytes accepted, %0d received", accepted, received);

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
