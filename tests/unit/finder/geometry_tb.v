// ============================================================================
// geometry_tb.v   finder_geometry driven with slot contents, against the model
// ============================================================================

// The cases of make_cases.py (geometry.hex) hold the chosen QR triangle
// in slots 3, 4 and 5, the last of the twenty triples. In the first it is
// the only triple of patterns, so the search finds it in its last step.

`timescale 1ns / 1ps

module geometry_tb;

    reg          clk;
    reg          rst_n;
    reg          start;

    initial clk = 1'b0;
    always #4 clk = ~clk;

    reg  [35:0]  slot_count;
    reg  [83:0]  slot_sum_x;
    reg  [77:0]  slot_sum_y;
    reg  [89:0]  slot_sum_total;

    wire         done;
    wire [1:0]   symbology;
    wire [2:0]   pattern_count;
    wire [5:0]   module_count;
    wire [55:0]  corner_x;
    wire [55:0]  corner_y;

    finder_geometry dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .start              (start),
        .slot_valid         (6'b111111),
        .slot_count         (slot_count),
        .slot_sum_x         (slot_sum_x),
        .slot_sum_y         (slot_sum_y),
        .slot_sum_total     (slot_sum_total),
        .row_edge_length    (7'd0),
        .row_edge_line      (7'd0),
        .row_edge_end       (7'd0),
        .row_edge_count     (6'd0),
        .column_edge_length (7'd0),
        .column_edge_line   (7'd0),
        .column_edge_end    (7'd0),
        .done               (done),
        .symbology          (symbology),
        .pattern_count      (pattern_count),
        .module_count       (module_count),
        .corner_x           (corner_x),
        .corner_y           (corner_y)
    );

    reg  [31:0]  words [0:255];
    reg  [8*256-1:0] folder;
    reg  [8*300-1:0] path;
    integer      passed;
    integer      failed;

    task check;
        input        condition;
        input [8*48-1:0] text;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", text, $time);
            end
        end
    endtask

    integer      cases;
    integer      number;
    integer      at;
    integer      slot;
    integer      corner;
    integer      cycles;
    reg  [31:0]  expected;

    initial begin
        if (!$value$plusargs("cases=%s", folder)) begin
            $display("FAIL no +cases folder");
            $finish;
        end
        $sformat(path, "%0s/geometry.hex", folder);
        $readmemh(path, words);
        passed = 0;
        failed = 0;
        rst_n = 1'b0;
        start = 1'b0;
        slot_count = 36'd0;
        slot_sum_x = 84'd0;
        slot_sum_y = 78'd0;
        slot_sum_total = 90'd0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        cases = words[0];
        at = 1;
        for (number = 0; number < cases; number = number + 1) begin
            for (slot = 0; slot < 6; slot = slot + 1) begin
                slot_count[6*slot +: 6] = words[at][5:0];
                slot_sum_x[14*slot +: 14] = words[at + 1][13:0];
                slot_sum_y[13*slot +: 13] = words[at + 2][12:0];
                slot_sum_total[15*slot +: 15] = words[at + 3][14:0];
                at = at + 4;
            end
            @(negedge clk);
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            cycles = 0;
            while (!done && cycles < 10000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            check(done === 1'b1, "geometry done");
            expected = words[at];
            at = at + 1;
            check(symbology === expected[1:0], "symbology against the model");
            check(pattern_count === expected[6:4], "pattern count against the model");
            check(module_count === expected[13:8], "module count against the model");
            for (corner = 0; corner < 4; corner = corner + 1) begin
                check(corner_x[14*corner +: 14] === words[at][13:0], "corner x against the model");
                check(corner_y[14*corner +: 14] === words[at + 1][13:0], "corner y against the model");
                at = at + 2;
            end
            $display("geometry case %0d: RESULT symbology %0d, %0d patterns, %0d modules after %0d cycles",
                     number, symbology, pattern_count, module_count, cycles + 1);
        end
        $display("geometry bench: %0d passed, %0d failed", passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
