// ============================================================================
// tb_rs_decoder.v   Unit testbench of rs_decoder against the model
// ============================================================================

`timescale 1ns / 1ps

module tb_rs_decoder;

    localparam MAX_CODEWORDS = 32768;
    localparam MAX_OUTPUTS   = 32768;
    localparam MAX_BLOCKS    = 1024;
    localparam TIMEOUT       = 2000000;
    localparam LATENCY_LIMIT = 38;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    reg [27:0] stimulus [0:MAX_CODEWORDS - 1];
    reg [27:0] expected_output [0:MAX_OUTPUTS - 1];
    reg [47:0] expected_block [0:MAX_BLOCKS - 1];
    reg [279:0] expected_locator [0:MAX_BLOCKS - 1];
    reg [31:0] summary [0:9];

    integer codeword_total;
    integer output_total;
    integer block_total;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    reg         clk;
    reg         rst_n;
    reg         reg_write;
    reg  [7:0]  reg_address;
    reg  [31:0] reg_write_data;
    wire [31:0] reg_read_data;

    reg         codeword_valid;
    wire        codeword_ready;
    wire [7:0]  codeword_data;
    wire        codeword_first;
    wire        codeword_last;
    wire        codeword_symbol_last;
    wire [7:0]  block_length;
    wire [5:0]  block_check_count;
    wire        block_field;
    wire        block_first_root;

    wire        result_valid;
    reg         result_ready;
    wire [7:0]  result_data;
    wire        result_last;

    wire        cw0_select;
    wire        cw0_write;
    wire        cw0_read;
    wire [7:0]  cw0_address;
    wire [15:0] cw0_write_data;
    wire [15:0] cw0_write_mask;
    wire [15:0] cw0_read_data;
    wire        cw1_select;
    wire        cw1_write;
    wire        cw1_read;
    wire [7:0]  cw1_address;
    wire [15:0] cw1_write_data;
    wire [15:0] cw1_write_mask;
    wire [15:0] cw1_read_data;

    integer    stimulus_index;
    wire [27:0] current;

    assign current = stimulus[stimulus_index];
    assign codeword_data = current[7:0];
    assign block_length = current[15:8];
    assign block_check_count = current[21:16];
    assign block_first_root = current[22];
    assign block_field = current[23];
    assign codeword_symbol_last = current[24];
    assign codeword_last = current[25];
    assign codeword_first = current[26];

    rs_decoder dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .reg_write            (reg_write),
        .reg_address          (reg_address),
        .reg_write_data       (reg_write_data),
        .reg_read_data        (reg_read_data),
        .codeword_valid       (codeword_valid),
        .codeword_ready       (codeword_ready),
        .codeword_data        (codeword_data),
        .codeword_first       (codeword_first),
        .codeword_last        (codeword_last),
        .codeword_symbol_last (codeword_symbol_last),
        .block_length         (block_length),
        .block_check_count    (block_check_count),
        .block_field          (block_field),
        .block_first_root     (block_first_root),
        .result_valid         (result_valid),
        .result_ready         (result_ready),
        .result_data          (result_data),
        .result_last          (result_last),
        .cw0_select           (cw0_select),
        .cw0_write            (cw0_write),
        .cw0_read             (cw0_read),
        .cw0_address          (cw0_address),
        .cw0_write_data       (cw0_write_data),
        .cw0_write_mask       (cw0_write_mask),
        .cw0_read_data        (cw0_read_data),
        .cw1_select           (cw1_select),
        .cw1_write            (cw1_write),
        .cw1_read             (cw1_read),
        .cw1_address          (cw1_address),
        .cw1_write_data       (cw1_write_data),
        .cw1_write_mask       (cw1_write_mask),
        .cw1_read_data        (cw1_read_data)
    );

    sram_256x16 u_cw0 (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (cw0_select),
        .write           (cw0_write),
        .read            (cw0_read),
        .address         (cw0_address),
        .write_data      (cw0_write_data),
        .write_mask      (cw0_write_mask),
        .read_data       (cw0_read_data),
        .bist_enable     (1'b0),
        .bist_select     (1'b0),
        .bist_write      (1'b0),
        .bist_read       (1'b0),
        .bist_address    (8'd0),
        .bist_write_data (16'd0),
        .bist_write_mask (16'd0)
    );

    sram_256x16 u_cw1 (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (cw1_select),
        .write           (cw1_write),
        .read            (cw1_read),
        .address         (cw1_address),
        .write_data      (cw1_write_data),
        .write_mask      (cw1_write_mask),
        .read_data       (cw1_read_data),
        .bist_enable     (1'b0),
        .bist_select     (1'b0),
        .bist_write      (1'b0),
        .bist_read       (1'b0),
        .bist_address    (8'd0),
        .bist_write_data (16'd0),
        .bist_write_mask (16'd0)
    );

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    integer seed;
    integer stall;
    integer reset_at;
    integer errors;
    integer cycle;
    integer output_index;
    integer output_limit;
    integer decisions;
    integer locators;
    integer handovers;
    integer block_ends;
    integer block_count;
    integer latency_worst;
    integer end_cycle [0:MAX_BLOCKS - 1];
    integer measured;
    reg     running;
    reg     check_decision;
    reg     check_locator;
    reg     clear_at_locator;
    reg     clear_at_decision;
    reg [31:0] value;

    task fail;
        input [8 * 64 - 1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("FAIL cycle %0d: %0s", cycle, message);
            end
        end
    endtask

    task read_register;
        input  [7:0]  address;
        output [31:0] data;
        begin
            reg_address = address;
            #0.5;
            data = reg_read_data;
        end
    endtask

    task expect_register;
        input [7:0]  address;
        input [31:0] expected;
        reg   [31:0] data;
        begin
            read_register(address, data);
            if (data !== expected) begin
                errors = errors + 1;
                $display("FAIL cycle %0d: register 0x%02h reads 0x%08h, expected 0x%08h", cycle, address, data, expected);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Clock, stimulus and result sink
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Offer codewords with random gaps, never withdrawing an offer
    reg accepted;
    reg ending;

    always @(posedge clk) begin
        if (running) begin
            accepted = codeword_valid && codeword_ready;
            ending = codeword_last || (block_count == 254);
            if (!accepted && block_count != 0 && !codeword_ready) begin
                fail("codeword_ready low inside a block");
            end
            #1;
            if (accepted && ending) begin
                end_cycle[block_ends] = cycle - 1;
                block_ends = block_ends + 1;
                block_count = 0;
            end else if (accepted) begin
                block_count = block_count + 1;
            end
            if (accepted) begin
                stimulus_index = stimulus_index + 1;
            end
            if (!(codeword_valid && !accepted)) begin
                codeword_valid = (stimulus_index < codeword_total) && !(stall && ($random(seed) % 4 == 0));
            end
            result_ready = !(stall && ($random(seed) % 2 == 0));
        end
    end

    always @(posedge clk) begin
        if (running && result_valid && result_ready) begin
            if (output_index >= output_limit) begin
                fail("more result bytes than the model gives");
            end else begin
                if ({result_last, result_data} !== expected_output[output_index][8:0]) begin
                    errors = errors + 1;
                    if (errors <= 20) begin
                        $display("FAIL cycle %0d: result byte %0d is %b %02h, expected %b %02h", cycle, output_index,
                                 result_last, result_data, expected_output[output_index][8], expected_output[output_index][7:0]);
                    end
                end
                if (expected_output[output_index][24:9] >= decisions) begin
                    fail("data codeword offered before its block's decision");
                end
            end
            output_index = output_index + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Per-block checks
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (running && dut.locator_done) begin
            measured = cycle + 1 - end_cycle[locators];
            if (measured != expected_block[locators][7:0]) begin
                errors = errors + 1;
                $display("FAIL cycle %0d: block %0d locator after %0d cycles, expected %0d", cycle, locators,
                         measured, expected_block[locators][7:0]);
            end
            if (measured > LATENCY_LIMIT) begin
                fail("locator latency above its limit");
            end
            if (measured > latency_worst) begin
                latency_worst = measured;
            end
            locators = locators + 1;
            check_locator = 1'b1;
        end
        if (running && dut.search_done) begin
            decisions = decisions + 1;
            check_decision = 1'b1;
        end
    end

    // Locator, evaluator, L and h as the search takes them
    always @(posedge clk) begin
        if (running && dut.handover) begin
            if ({2'b00, dut.locator_length, dut.scale, dut.locator, dut.evaluator} !== expected_locator[handovers]) begin
                errors = errors + 1;
                if (errors <= 20) begin
                    $display("FAIL cycle %0d: block %0d hands over L %0d h %02h locator %h evaluator %h", cycle, handovers,
                             dut.locator_length, dut.scale, dut.locator, dut.evaluator);
                    $display("     expected L %0d h %02h locator %h evaluator %h", expected_locator[handovers][277:272],
                             expected_locator[handovers][271:264], expected_locator[handovers][263:128],
                             expected_locator[handovers][127:0]);
                end
            end
            handovers = handovers + 1;
        end
    end

    always @(negedge clk) begin
        if (check_locator) begin
            check_locator = 1'b0;
            expect_register(8'h06, {24'd0, expected_block[locators - 1][7:0]});
        end
        if (check_decision) begin
            check_decision = 1'b0;
            expect_register(8'h04, expected_block[decisions - 1][47:16]);
            expect_register(8'h03, {24'd0, expected_block[decisions - 1][15:8]});
        end
        if (clear_at_locator && dut.locator_done) begin
            clear_at_locator = 1'b0;
            reg_address = 8'h05;
            reg_write = 1'b1;
            @(posedge clk);
            #1;
            reg_write = 1'b0;
        end
        if (clear_at_decision && dut.search_done) begin
            clear_at_decision = 1'b0;
            reg_address = 8'h00;
            reg_write = 1'b1;
            @(posedge clk);
            #1;
            reg_write = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task restart;
        begin
            stimulus_index = 0;
            output_index = 0;
            output_limit = output_total;
            decisions = 0;
            locators = 0;
            handovers = 0;
            block_ends = 0;
            block_count = 0;
            codeword_valid = 1'b0;
        end
    endtask

    task wait_for_stream;
        begin
            while ((output_index < output_limit || decisions < block_total || stimulus_index < codeword_total)
                   && cycle < TIMEOUT) begin
                @(posedge clk);
            end
            repeat (600) @(posedge clk);
            if (cycle >= TIMEOUT) begin
                fail("time-out");
            end
        end
    endtask

    task write_register;
        input [7:0] address;
        begin
            @(negedge clk);
            reg_address = address;
            reg_write_data = 32'hFFFFFFFF;
            reg_write = 1'b1;
            @(posedge clk);
            #1;
            reg_write = 1'b0;
        end
    endtask

    initial begin
        errors = 0;
        cycle = 0;
        seed = 1;
        stall = 0;
        reset_at = -1;
        latency_worst = 0;
        running = 1'b0;
        check_decision = 1'b0;
        check_locator = 1'b0;
        clear_at_locator = 1'b0;
        clear_at_decision = 1'b0;
        reg_write = 1'b0;
        reg_address = 8'h00;
        reg_write_data = 32'd0;
        result_ready = 1'b0;
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end
        if ($test$plusargs("stall")) begin
            stall = 1;
        end
        if ($value$plusargs("reset_at=%d", reset_at)) begin
            $display("reset at codeword %0d", reset_at);
        end

        $readmemh("build/unit/rs/stimulus.hex", stimulus);
        $readmemh("build/unit/rs/expected_output.hex", expected_output);
        $readmemh("build/unit/rs/expected_blocks.hex", expected_block);
        $readmemh("build/unit/rs/expected_locators.hex", expected_locator);
        $readmemh("build/unit/rs/summary.hex", summary);
        codeword_total = summary[0];
        output_total = summary[1];
        block_total = summary[2];
        if (codeword_total === 32'bx || codeword_total == 0) begin
            fail("vectors missing");
            $finish;
        end
        restart;

        // Reset, with the ports checked while it lasts
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        if (codeword_ready !== 1'b0 || result_valid !== 1'b0) begin
            fail("ports active in reset");
        end
        #1;
        rst_n = 1'b1;
        running = 1'b1;

        // A mid-stream reset, then the whole stream again
        if (reset_at >= 0) begin
            while (stimulus_index < reset_at && cycle < TIMEOUT) begin
                @(posedge clk);
            end
            #2;
            rst_n = 1'b0;
            running = 1'b0;
            codeword_valid = 1'b0;
            #1;
            if (codeword_ready !== 1'b0 || result_valid !== 1'b0) begin
                fail("ports active in reset");
            end
            @(posedge clk);
            #1;
            rst_n = 1'b1;
            restart;
            codeword_valid = 1'b1;
            expect_register(8'h00, 32'd0);
            expect_register(8'h04, 32'd0);
            expect_register(8'h05, 32'd0);
            expect_register(8'h07, 32'd0);
            if (codeword_ready !== 1'b0) begin
                fail("codeword_ready high in the first cycle after reset");
            end
            running = 1'b1;
            @(posedge clk);
            #2;
            if (codeword_ready !== 1'b1) begin
                fail("codeword_ready low in the second cycle after reset");
            end
        end

        wait_for_stream;
        if (output_index != output_total) begin
            errors = errors + 1;
            $display("FAIL %0d result bytes, expected %0d", output_index, output_total);
        end
        if (decisions != block_total) begin
            errors = errors + 1;
            $display("FAIL %0d blocks decided, expected %0d", decisions, block_total);
        end
        if (handovers != block_total) begin
            errors = errors + 1;
            $display("FAIL %0d locators handed over, expected %0d", handovers, block_total);
        end

        // Final registers
        @(negedge clk);
        expect_register(8'h00, summary[3]);
        expect_register(8'h01, summary[4]);
        expect_register(8'h02, summary[5]);
        expect_register(8'h03, summary[6]);
        @(negedge clk);
        expect_register(8'h04, summary[7]);
        expect_register(8'h05, summary[8]);
        expect_register(8'h06, summary[9]);
        expect_register(8'h07, 32'd0);
        @(negedge clk);
        expect_register(8'h08, 32'd0);
        expect_register(8'hFF, 32'd0);

        // Clearing writes
        write_register(8'h00);
        write_register(8'h05);
        write_register(8'h04);
        @(negedge clk);
        expect_register(8'h00, 32'd0);
        expect_register(8'h05, 32'd0);
        expect_register(8'h04, summary[7]);
        expect_register(8'h01, summary[4]);

        // Block 0 again, with clearing writes in the update cycles
        restart;
        output_limit = 0;
        while (expected_output[output_limit][24:9] == 0) begin
            output_limit = output_limit + 1;
        end
        codeword_total = 0;
        while (stimulus[codeword_total][25] == 1'b0) begin
            codeword_total = codeword_total + 1;
        end
        codeword_total = codeword_total + 1;
        block_total = 1;
        write_register(8'h00);
        clear_at_locator = 1'b1;
        clear_at_decision = 1'b1;
        wait_for_stream;
        if (output_index != output_limit) begin
            fail("replayed block gave the wrong byte count");
        end
        @(negedge clk);
        expect_register(8'h05, 32'd0);
        expect_register(8'h06, {24'd0, expected_block[0][7:0]});
        expect_register(8'h00, 32'd0);
        @(negedge clk);
        expect_register(8'h01, summary[4] + 32'd1);
        expect_register(8'h04, expected_block[0][47:16]);

        $display("rs_decoder: %0d blocks, %0d result bytes, worst locator latency %0d cycles (limit %0d)",
                 summary[2], summary[1], latency_worst, LATENCY_LIMIT);
        if (errors == 0) begin
            $display("PASS rs_decoder");
        end else begin
            $display("FAIL rs_decoder: %0d errors", errors);
        end
        $finish;
    end

endmodule
