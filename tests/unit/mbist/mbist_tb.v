// ============================================================================
// mbist_tb.v   March C- on five SRAM models with injected faults
// ============================================================================

`timescale 1ns/1ps

module mbist_tb;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #4.3475 clk = ~clk;

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    reg          reg_write      = 1'b0;
    reg  [7:0]   reg_address    = 8'd0;
    reg  [31:0]  reg_write_data = 32'd0;
    wire [31:0]  reg_read_data;
    wire [11:0]  bist_run;
    wire         command_select;
    wire         command_write;
    wire         command_read;
    wire [8:0]   command_address;
    wire         command_data;
    wire [11:0]  mismatch;

    mbist_controller u_controller (
        .clk             (clk),
        .rst_n           (rst_n),
        .reg_write       (reg_write),
        .reg_address     (reg_address),
        .reg_write_data  (reg_write_data),
        .reg_read_data   (reg_read_data),
        .bist_run        (bist_run),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .mismatch        (mismatch)
    );

    // ------------------------------------------------------------------------
    // Memories under test: LB0 (0), HIST (2), TILE0 (3), COL (7), CW0 (10)
    // ------------------------------------------------------------------------

    reg         lb0_select     = 1'b0;
    reg         lb0_write      = 1'b0;
    reg         lb0_read       = 1'b0;
    reg  [8:0]  lb0_address    = 9'd0;
    reg  [31:0] lb0_write_data = 32'd0;
    wire [31:0] lb0_read_data;
    wire [63:0] hist_read_data;
    wire [63:0] tile0_read_data;
    wire [47:0] col_read_data;
    wire [15:0] cw0_read_data;

    wire        lb0_bist_enable;
    wire        lb0_bist_select;
    wire        lb0_bist_write;
    wire        lb0_bist_read;
    wire [8:0]  lb0_bist_address;
    wire [31:0] lb0_bist_write_data;
    wire [31:0] lb0_bist_write_mask;

    mbist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (32)
    ) u_lb0_collar (
        .clk             (clk),
        .rst_n           (rst_n),
        .bist_run        (bist_run[0]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (lb0_bist_enable),
        .bist_select     (lb0_bist_select),
        .bist_write      (lb0_bist_write),
        .bist_read       (lb0_bist_read),
        .bist_address    (lb0_bist_address),
        .bist_write_data (lb0_bist_write_data),
        .bist_write_mask (lb0_bist_write_mask),
        .read_data       (lb0_read_data),
        .mismatch        (mismatch[0])
    );

    sram_512x32 u_lb0 (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (lb0_select),
        .write           (lb0_write),
        .read            (lb0_read),
        .address         (lb0_address),
        .write_data      (lb0_write_data),
        .write_mask      (32'hFFFF_FFFF),
        .read_data       (lb0_read_data),
        .bist_enable     (lb0_bist_enable),
        .bist_select     (lb0_bist_select),
        .bist_write      (lb0_bist_write),
        .bist_read       (lb0_bist_read),
        .bist_address    (lb0_bist_address),
        .bist_write_data (lb0_bist_write_data),
        .bist_write_mask (lb0_bist_write_mask)
    );

    wire        hist_bist_enable;
    wire        hist_bist_select;
    wire        hist_bist_write;
    wire        hist_bist_read;
    wire [7:0]  hist_bist_address;
    wire [63:0] hist_bist_write_data;
    wire [63:0] hist_bist_write_mask;

    mbist_collar #(
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (64)
    ) u_hist_collar (
        .clk             (clk),
        .rst_n           (rst_n),
        .bist_run        (bist_run[2]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (hist_bist_enable),
        .bist_select     (hist_bist_select),
        .bist_write      (hist_bist_write),
        .bist_read       (hist_bist_read),
        .bist_address    (hist_bist_address),
        .bist_write_data (hist_bist_write_data),
        .bist_write_mask (hist_bist_write_mask),
        .read_data       (hist_read_data),
        .mismatch        (mismatch[2])
    );

    sram_256x64 u_hist (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (1'b0),
        .write           (1'b0),
        .read            (1'b0),
        .address         (8'd0),
        .write_data      (64'd0),
        .write_mask      (64'd0),
        .read_data       (hist_read_data),
        .bist_enable     (hist_bist_enable),
        .bist_select     (hist_bist_select),
        .bist_write      (hist_bist_write),
        .bist_read       (hist_bist_read),
        .bist_address    (hist_bist_address),
        .bist_write_data (hist_bist_write_data),
        .bist_write_mask (hist_bist_write_mask)
    );

    wire        tile0_bist_enable;
    wire        tile0_bist_select;
    wire        tile0_bist_write;
    wire        tile0_bist_read;
    wire [8:0]  tile0_bist_address;
    wire [63:0] tile0_bist_write_data;
    wire [63:0] tile0_bist_write_mask;

    mbist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_tile0_collar (
        .clk             (clk),
        .rst_n           (rst_n),
        .bist_run        (bist_run[3]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (tile0_bist_enable),
        .bist_select     (tile0_bist_select),
        .bist_write      (tile0_bist_write),
        .bist_read       (tile0_bist_read),
        .bist_address    (tile0_bist_address),
        .bist_write_data (tile0_bist_write_data),
        .bist_write_mask (tile0_bist_write_mask),
        .read_data       (tile0_read_data),
        .mismatch        (mismatch[3])
    );

    sram_512x64 u_tile0 (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (1'b0),
        .write           (1'b0),
        .read            (1'b0),
        .address         (9'd0),
        .write_data      (64'd0),
        .write_mask      (64'd0),
        .read_data       (tile0_read_data),
        .bist_enable     (tile0_bist_enable),
        .bist_select     (tile0_bist_select),
        .bist_write      (tile0_bist_write),
        .bist_read       (tile0_bist_read),
        .bist_address    (tile0_bist_address),
        .bist_write_data (tile0_bist_write_data),
        .bist_write_mask (tile0_bist_write_mask)
    );

    wire        col_bist_enable;
    wire        col_bist_select;
    wire        col_bist_write;
    wire        col_bist_read;
    wire [7:0]  col_bist_address;
    wire [47:0] col_bist_write_data;
    wire [47:0] col_bist_write_mask;

    mbist_collar #(
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (48)
    ) u_col_collar (
        .clk             (clk),
        .rst_n           (rst_n),
        .bist_run        (bist_run[7]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (col_bist_enable),
        .bist_select     (col_bist_select),
        .bist_write      (col_bist_write),
        .bist_read       (col_bist_read),
        .bist_address    (col_bist_address),
        .bist_write_data (col_bist_write_data),
        .bist_write_mask (col_bist_write_mask),
        .read_data       (col_read_data),
        .mismatch        (mismatch[7])
    );

    sram_256x48 u_col (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (1'b0),
        .write           (1'b0),
        .read            (1'b0),
        .address         (8'd0),
        .write_data      (48'd0),
        .write_mask      (48'd0),
        .read_data       (col_read_data),
        .bist_enable     (col_bist_enable),
        .bist_select     (col_bist_select),
        .bist_write      (col_bist_write),
        .bist_read       (col_bist_read),
        .bist_address    (col_bist_address),
        .bist_write_data (col_bist_write_data),
        .bist_write_mask (col_bist_write_mask)
    );

    wire        cw0_bist_enable;
    wire        cw0_bist_select;
    wire        cw0_bist_write;
    wire        cw0_bist_read;
    wire [7:0]  cw0_bist_address;
    wire [15:0] cw0_bist_write_data;
    wire [15:0] cw0_bist_write_mask;

    mbist_collar #(
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (16)
    ) u_cw0_collar (
        .clk             (clk),
        .rst_n           (rst_n),
        .bist_run        (bist_run[10]),
        .command_select  (command_select),
        .command_write   (command_write),
        .command_read    (command_read),
        .command_address (command_address),
        .command_data    (command_data),
        .bist_enable     (cw0_bist_enable),
        .bist_select     (cw0_bist_select),
        .bist_write      (cw0_bist_write),
        .bist_read       (cw0_bist_read),
        .bist_address    (cw0_bist_address),
        .bist_write_data (cw0_bist_write_data),
        .bist_write_mask (cw0_bist_write_mask),
        .read_data       (cw0_read_data),
        .mismatch        (mismatch[10])
    );

    sram_256x16 u_cw0 (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (1'b0),
        .write           (1'b0),
        .read            (1'b0),
        .address         (8'd0),
        .write_data      (16'd0),
        .write_mask      (16'd0),
        .read_data       (cw0_read_data),
        .bist_enable     (cw0_bist_enable),
        .bist_select     (cw0_bist_select),
        .bist_write      (cw0_bist_write),
        .bist_read       (cw0_bist_read),
        .bist_address    (cw0_bist_address),
        .bist_write_data (cw0_bist_write_data),
        .bist_write_mask (cw0_bist_write_mask)
    );

    // Memories without a model in this bench never fail.
    assign mismatch[1]   = 1'b0;
    assign mismatch[6:4] = 3'd0;
    assign mismatch[9:8] = 2'd0;
    assign mismatch[11]  = 1'b0;

    // ------------------------------------------------------------------------
    // Fault injection
    // ------------------------------------------------------------------------

    // Stuck-at faults are reapplied after every clock edge.
    reg        lb0_fault = 1'b0;
    reg        cw0_fault = 1'b0;
    reg        hist_fault = 1'b0;
    reg        tile0_fault = 1'b0;
    reg        late_fault = 1'b0;
    reg        top_fault = 1'b0;

    always @(negedge clk) begin
        if (lb0_fault) begin
            u_lb0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][17] = 1'b0;
        end
        if (cw0_fault) begin
            u_cw0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[255][15] = 1'b1;
        end
        if (hist_fault) begin
            u_hist.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0][40] = 1'b0;
        end
        if (tile0_fault) begin
            u_tile0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][0] = 1'b1;
        end
        if (late_fault) begin
            u_lb0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[450][5] = 1'b1;
        end
        if (top_fault) begin
            u_tile0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[20][63] = 1'b1;
            u_col.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[30][47]   = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Writes seen by LB0
    // ------------------------------------------------------------------------

    // The signature depends on the order of the writes, their addresses and
    // their data.
    integer lb0_writes;
    integer lb0_ones;
    integer lb0_signature;
    integer normal_signature;

    always @(posedge clk) begin
        if (lb0_bist_enable && lb0_bist_select && lb0_bist_write) begin
            lb0_writes    = lb0_writes + 1;
            lb0_ones      = lb0_ones + lb0_bist_write_data[0];
            lb0_signature = lb0_signature * 3 + lb0_bist_address + 512 * lb0_bist_write_data[0];
        end
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    integer errors;
    integer cycles;

    `include "tests/unit/common/register_access.vh"

    task expect_register;
        input [7:0]      address;
        input [31:0]     expected;
        input [8*40-1:0] message;
        reg   [31:0]     value;
        begin
            read_register(address, value);
            if (value !== expected) begin
                errors = errors + 1;
                $display("FAIL %0s: register %h reads %h, expected %h", message, address, value, expected);
            end
        end
    endtask

    task start_test;
        input [11:0] mask;
        input [31:0] control;
        begin
            write_register(8'h01, {20'd0, mask});
            lb0_writes    = 0;
            lb0_ones      = 0;
            lb0_signature = 0;
            write_register(8'h00, control);
            wait_done;
            $display("INFO mask %h control %h done after %0d cycles", mask, control, cycles);
        end
    endtask

    task run_test;
        input [11:0] mask;
        start_test(mask, 32'd1);
    endtask

    task run_diagnostic;
        input [11:0] mask;
        start_test(mask, 32'd3);
    endtask

    // March C- writes 2,560 words, 1,024 of them ones.
    task expect_writes;
        input [8*40-1:0] message;
        begin
            if (lb0_writes !== 2560 || lb0_ones !== 1024) begin
                errors = errors + 1;
                $display("FAIL %0s: LB0 took %0d writes, %0d of ones", message, lb0_writes, lb0_ones);
            end
        end
    endtask

    task wait_done;
        begin
            cycles = 1;
            reg_address = 8'h02;
            while (reg_read_data[1:0] != 2'b10) begin
                @(negedge clk);
                cycles = cycles + 1;
                if (cycles == 8000) begin
                    $display("BENCH FAIL test does not end");
                    $finish;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    localparam [11:0] TESTED = 12'b0100_1000_1101;

    initial begin
        errors = 0;
        #20;
        rst_n = 1'b1;

        // Registers after reset
        expect_register(8'h01, 32'h0000_0FFF, "select after reset");
        expect_register(8'h02, 32'd0, "status after reset");
        expect_register(8'h0F, 32'd0, "unused address");

        // Fault-free memories pass
        run_test(TESTED);
        expect_register(8'h03, {20'd0, TESTED}, "pass, no fault");
        expect_register(8'h04, 32'd0, "fail, no fault");
        expect_register(8'h00, 32'd0, "control after a test");
        expect_writes("writes, no fault");
        normal_signature = lb0_signature;
        if (cycles < 5120 || cycles > 5131) begin
            errors = errors + 1;
            $display("FAIL run length %0d cycles", cycles);
        end

        // A start while running is ignored and the mask is latched at start
        write_register(8'h00, 32'd1);
        repeat (100) @(negedge clk);
        write_register(8'h01, 32'h0000_0001);
        write_register(8'h00, 32'd1);
        expect_register(8'h00, 32'd1, "running");
        wait_done;
        expect_register(8'h03, {20'd0, TESTED}, "mask latched at start");
        expect_register(8'h00, 32'd0, "second start ignored");
        expect_register(8'h01, 32'h0000_0001, "select written while running");

        // Stuck-at 0 in LB0 and stuck-at 1 in CW0
        lb0_fault = 1'b1;
        cw0_fault = 1'b1;
        run_test(TESTED);
        expect_register(8'h02, 32'h0000_0006, "status with faults");
        expect_register(8'h03, {20'd0, TESTED & ~12'b0100_0000_0001}, "pass with faults");
        expect_register(8'h04, 32'h0000_0401, "fail with faults");
        expect_register(8'h10, 32'd300, "LB0 first failing address");
        expect_register(8'h1A, 32'd255, "CW0 first failing address");
        expect_register(8'h12, 32'd0, "HIST first failing address");

        // A memory left out of the mask neither passes nor fails
        run_test(TESTED & ~12'b0000_0000_0001);
        expect_register(8'h04, 32'h0000_0400, "LB0 not selected");
        expect_register(8'h03, {20'd0, TESTED & ~12'b0100_0000_0001}, "pass without LB0");
        expect_register(8'h10, 32'd0, "LB0 result cleared at start");

        // Stuck-at 0 at address 0 of HIST
        lb0_fault  = 1'b0;
        cw0_fault  = 1'b0;
        hist_fault = 1'b1;
        run_test(TESTED);
        expect_register(8'h04, 32'h0000_0004, "HIST fails");
        expect_register(8'h12, 32'd0, "HIST first failing address");
        hist_fault = 1'b0;

        // Faults that appear during the last element: one seen only by the
        // last read is in the result when done rises, and one in the middle
        // is reported at its own word.
        write_register(8'h00, 32'd1);
        repeat (5000) @(negedge clk);
        tile0_fault = 1'b1;
        late_fault  = 1'b1;
        wait_done;
        if (reg_read_data !== 32'h0000_0006) begin
            errors = errors + 1;
            $display("FAIL status %h when done first rises", reg_read_data);
        end
        reg_address = 8'h04;
        #1;
        if (reg_read_data !== 32'h0000_0009) begin
            errors = errors + 1;
            $display("FAIL register %h when done first rises", reg_read_data);
        end
        expect_register(8'h13, 32'd511, "TILE0 fails at the last read");
        expect_register(8'h10, 32'd450, "LB0 fails in the last element");
        expect_register(8'h04, 32'h0000_0009, "late faults");
        tile0_fault = 1'b0;
        late_fault  = 1'b0;

        // Faults in the last four-bit group of the widest words
        top_fault = 1'b1;
        run_test(TESTED);
        expect_register(8'h04, 32'h0000_0088, "faults in the last group");
        expect_register(8'h13, 32'd20, "TILE0 bit 63 first failing address");
        expect_register(8'h17, 32'd30, "COL bit 47 first failing address");
        top_fault = 1'b0;

        // Diagnostic test: every working memory fails at its top word, and
        // the written backgrounds are those of the normal test.
        run_diagnostic(TESTED);
        expect_register(8'h00, 32'd2, "diagnostic control");
        expect_register(8'h02, 32'h0000_0006, "diagnostic status");
        expect_register(8'h03, 32'd0, "diagnostic pass");
        expect_register(8'h04, {20'd0, TESTED}, "diagnostic fail");
        expect_register(8'h10, 32'd511, "diagnostic LB0 first failing address");
        expect_register(8'h12, 32'd255, "diagnostic HIST first failing address");
        expect_register(8'h13, 32'd511, "diagnostic TILE0 first failing address");
        expect_register(8'h17, 32'd255, "diagnostic COL first failing address");
        expect_register(8'h1A, 32'd255, "diagnostic CW0 first failing address");
        expect_writes("diagnostic writes");
        if (lb0_signature !== normal_signature) begin
            errors = errors + 1;
            $display("FAIL diagnostic writes differ from the normal test");
        end
        if (cycles < 5120 || cycles > 5131) begin
            errors = errors + 1;
            $display("FAIL diagnostic run length %0d cycles", cycles);
        end

        // A fault found before element 3 keeps its own address, and a memory
        // left out of the mask is not reported.
        lb0_fault = 1'b1;
        run_diagnostic(TESTED & ~12'b0100_0000_0000);
        expect_register(8'h04, {20'd0, TESTED & ~12'b0100_0000_0000}, "diagnostic without CW0");
        expect_register(8'h10, 32'd300, "diagnostic LB0 real fault first");
        expect_register(8'h1A, 32'd0, "diagnostic CW0 not selected");
        lb0_fault = 1'b0;

        // A normal start clears the diagnostic bit.
        run_test(TESTED);
        expect_register(8'h00, 32'd0, "control after diagnostic");
        expect_register(8'h03, {20'd0, TESTED}, "pass after diagnostic");
        expect_register(8'h04, 32'd0, "fail after diagnostic");

        // Functional port works again once the test is done
        @(negedge clk);
        lb0_select     = 1'b1;
        lb0_write      = 1'b1;
        lb0_address    = 9'd77;
        lb0_write_data = 32'h1357_9BDF;
        @(negedge clk);
        lb0_write = 1'b0;
        lb0_read  = 1'b1;
        @(negedge clk);
        lb0_select = 1'b0;
        lb0_read   = 1'b0;
        if (lb0_read_data !== 32'h1357_9BDF) begin
            errors = errors + 1;
            $display("FAIL functional access after test reads %h", lb0_read_data);
        end

        // Reset in mid-test clears every result
        write_register(8'h00, 32'd1);
        repeat (2000) @(negedge clk);
        rst_n = 1'b0;
        #20;
        rst_n = 1'b1;
        expect_register(8'h02, 32'd0, "status after reset in test");
        if (lb0_bist_enable !== 1'b0 || lb0_bist_select !== 1'b0) begin
            errors = errors + 1;
            $display("FAIL collar still drives the BIST port after reset");
        end
        run_test(TESTED);
        expect_register(8'h03, {20'd0, TESTED}, "pass after reset in test");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
