// ============================================================================
// finder_tb.v   Finder unit bench against the model
// ============================================================================

`timescale 1ns / 1ps

module finder_tb;

    reg          clk;
    reg          rst_n;

    initial clk = 1'b0;
    always #4 clk = ~clk;

    // ------------------------------------------------------------------------
    // Unit and memories
    // ------------------------------------------------------------------------

    reg          reg_write;
    reg  [7:0]   reg_address;
    reg  [31:0]  reg_write_data;
    wire [31:0]  reg_read_data;

    reg          window_pixel_valid;
    reg  [7:0]   window_pixel;
    reg  [6:0]   window_x;
    reg  [6:0]   window_y;
    reg          window_frame_start;
    reg          window_frame_end;
    wire         window_armed;

    reg          tile_request;
    reg  [4:0]   tile_block_x;
    reg  [5:0]   tile_block_y;
    wire         tile_accept;
    wire         tile_data_valid;
    wire [255:0] tile_data;
    reg          sampler_busy;

    wire [3:0]   tile_select;
    wire [3:0]   tile_write;
    wire [3:0]   tile_read;
    wire [8:0]   tile_address    [0:3];
    wire [63:0]  tile_write_data [0:3];
    wire [63:0]  tile_write_mask [0:3];
    wire [63:0]  tile_read_data  [0:3];

    wire         col_select;
    wire         col_write;
    wire         col_read;
    wire [7:0]   col_address;
    wire [47:0]  col_write_data;
    wire [47:0]  col_write_mask;
    wire [47:0]  col_read_data;

    finder dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_read_data      (reg_read_data),
        .window_pixel_valid (window_pixel_valid),
        .window_pixel       (window_pixel),
        .window_x           (window_x),
        .window_y           (window_y),
        .window_frame_start (window_frame_start),
        .window_frame_end   (window_frame_end),
        .window_armed       (window_armed),
        .tile_request       (tile_request),
        .tile_block_x       (tile_block_x),
        .tile_block_y       (tile_block_y),
        .tile_accept        (tile_accept),
        .tile_data_valid    (tile_data_valid),
        .tile_data          (tile_data),
        .sampler_busy       (sampler_busy),
        .tile0_select       (tile_select[0]),
        .tile0_write        (tile_write[0]),
        .tile0_read         (tile_read[0]),
        .tile0_address      (tile_address[0]),
        .tile0_write_data   (tile_write_data[0]),
        .tile0_write_mask   (tile_write_mask[0]),
        .tile0_read_data    (tile_read_data[0]),
        .tile1_select       (tile_select[1]),
        .tile1_write        (tile_write[1]),
        .tile1_read         (tile_read[1]),
        .tile1_address      (tile_address[1]),
        .tile1_write_data   (tile_write_data[1]),
        .tile1_write_mask   (tile_write_mask[1]),
        .tile1_read_data    (tile_read_data[1]),
        .tile2_select       (tile_select[2]),
        .tile2_write        (tile_write[2]),
        .tile2_read         (tile_read[2]),
        .tile2_address      (tile_address[2]),
        .tile2_write_data   (tile_write_data[2]),
        .tile2_write_mask   (tile_write_mask[2]),
        .tile2_read_data    (tile_read_data[2]),
        .tile3_select       (tile_select[3]),
        .tile3_write        (tile_write[3]),
        .tile3_read         (tile_read[3]),
        .tile3_address      (tile_address[3]),
        .tile3_write_data   (tile_write_data[3]),
        .tile3_write_mask   (tile_write_mask[3]),
        .tile3_read_data    (tile_read_data[3]),
        .col_select         (col_select),
        .col_write          (col_write),
        .col_read           (col_read),
        .col_address        (col_address),
        .col_write_data     (col_write_data),
        .col_write_mask     (col_write_mask),
        .col_read_data      (col_read_data)
    );

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : tiles
            sram_512x64 u_tile (
                .clk             (clk),
                .scan_en         (1'b0),
                .select          (tile_select[bank]),
                .write           (tile_write[bank]),
                .read            (tile_read[bank]),
                .address         (tile_address[bank]),
                .write_data      (tile_write_data[bank]),
                .write_mask      (tile_write_mask[bank]),
                .read_data       (tile_read_data[bank]),
                .bist_enable     (1'b0),
                .bist_select     (1'b0),
                .bist_write      (1'b0),
                .bist_read       (1'b0),
                .bist_address    (9'd0),
                .bist_write_data (64'd0),
                .bist_write_mask (64'd0)
            );
        end
    endgenerate

    sram_256x48 u_col (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (col_select),
        .write           (col_write),
        .read            (col_read),
        .address         (col_address),
        .write_data      (col_write_data),
        .write_mask      (col_write_mask),
        .read_data       (col_read_data),
        .bist_enable     (1'b0),
        .bist_select     (1'b0),
        .bist_write      (1'b0),
        .bist_read       (1'b0),
        .bist_address    (8'd0),
        .bist_write_data (48'd0),
        .bist_write_mask (48'd0)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer passed;
    integer failed;

    task check;
        input        condition;
        input [8*48-1:0] name;
        begin
            if (condition === 1'b1) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    reg  [8*256-1:0] folder;
    reg  [8*300-1:0] path;
    reg  [7:0]   case_count [0:0];
    reg  [7:0]   window_data [0:16385];
    reg  [31:0]  expect_data [0:4];
    reg  [31:0]  truth_data [0:5];
    reg  [255:0] tile_expect [0:3905];
    reg  [127:0] binary_expect [0:127];

    task load_case;
        input integer number;
        begin
            $sformat(path, "%0s/window_%0d.hex", folder, number);
            $readmemh(path, window_data);
            $sformat(path, "%0s/expect_%0d.hex", folder, number);
            $readmemh(path, expect_data);
            $sformat(path, "%0s/tile_%0d.hex", folder, number);
            $readmemh(path, tile_expect);
            $sformat(path, "%0s/binary_%0d.hex", folder, number);
            $readmemh(path, binary_expect);
            $sformat(path, "%0s/truth_%0d.hex", folder, number);
            $readmemh(path, truth_data);
        end
    endtask

    // ------------------------------------------------------------------------
    // Ring and pixel drivers
    // ------------------------------------------------------------------------

    `include "tests/unit/common/register_access.vh"

    integer seed;

    // Rows past row_limit are not sent, which makes a short frame
    task send_frame;
        input integer row_limit;
        integer x;
        integer y;
        integer gap;
        integer last_column;
        integer last_row;
        begin
            last_column = window_data[0];
            last_row = window_data[1];
            for (y = 0; y <= last_row && y < row_limit; y = y + 1) begin
                for (x = 0; x <= last_column; x = x + 1) begin
                    @(negedge clk);
                    window_pixel_valid = 1'b1;
                    window_pixel = window_data[2 + 128 * y + x];
                    window_x = x;
                    window_y = y;
                    window_frame_start = (x == 0) && (y == 0);
                    @(negedge clk);
                    window_pixel_valid = 1'b0;
                    window_frame_start = 1'b0;
                    gap = $unsigned($random(seed)) % 3;
                    repeat (gap) @(negedge clk);
                end
            end
            @(negedge clk);
            window_frame_end = 1'b1;
            @(negedge clk);
            window_frame_end = 1'b0;
        end
    endtask

    reg  [31:0]  value;

    task wait_results;
        integer cycles;
        begin
            value = 32'd0;
            cycles = 0;
            while (value[5] !== 1'b1 && cycles < 4000) begin
                read_register(8'h01, value);
                cycles = cycles + 1;
            end
            check(value[5] === 1'b1 && value[4] === 1'b1, "results valid and window stored");
        end
    endtask

    // Symbology and module count as drawn, every corner within the case's
    // tolerance of the drawn one
    task check_truth;
        integer index;
        integer dx;
        integer dy;
        integer misses;
        begin
            read_register(8'h03, value);
            check(value[1:0] === truth_data[0][1:0] && value[13:8] === truth_data[0][13:8],
                  "symbology and module count as drawn");
            if (value[1:0] !== truth_data[0][1:0] || value[13:8] !== truth_data[0][13:8]) begin
                $display("     RESULT %h, drawn symbology %0d and %0d modules",
                         value, truth_data[0][1:0], truth_data[0][13:8]);
            end
            if (truth_data[0][1:0] != 2'd0) begin
                misses = 0;
                for (index = 0; index < 4; index = index + 1) begin
                    read_register(8'h04 + index, value);
                    dx = $signed(value[15:0]) - $signed(truth_data[2 + index][15:0]);
                    dy = $signed(value[31:16]) - $signed(truth_data[2 + index][31:16]);
                    if (dx * dx + dy * dy > truth_data[1] * truth_data[1]) begin
                        misses = misses + 1;
                        $display("     CORNER%0d %h, drawn %h, tolerance %0d/16 px",
                                 index, value, truth_data[2 + index], truth_data[1]);
                    end
                end
                check(misses == 0, "corners near the drawn ones");
            end
        end
    endtask

    task check_results;
        integer index;
        begin
            for (index = 0; index < 5; index = index + 1) begin
                read_register(8'h03 + index, value);
                check(value === expect_data[index], "result register against the model");
                if (value !== expect_data[index]) begin
                    $display("     register %0d: %h, model %h", 3 + index, value, expect_data[index]);
                end
            end
            check_truth;
        end
    endtask

    // ------------------------------------------------------------------------
    // Binarizer scoreboard
    // ------------------------------------------------------------------------

    reg  [127:0] binary_seen [0:127];
    integer      binary_row;

    always @(posedge clk) begin
        if (dut.u_runs.s3_valid) begin
            binary_seen[dut.u_runs.s3_y][dut.u_runs.s3_x] = dut.u_runs.dark;
        end
    end

    task clear_binary;
        begin
            for (binary_row = 0; binary_row < 128; binary_row = binary_row + 1) begin
                binary_seen[binary_row] = {128{1'bx}};
            end
        end
    endtask

    task check_binary;
        integer x;
        integer errors;
        begin
            errors = 0;
            for (binary_row = 0; binary_row <= window_data[1]; binary_row = binary_row + 1) begin
                for (x = 0; x <= window_data[0]; x = x + 1) begin
                    if (binary_seen[binary_row][x] !== binary_expect[binary_row][x]) begin
                        errors = errors + 1;
                    end
                end
            end
            check(errors == 0, "binarized window against the model");
            if (errors != 0) $display("     %0d pixels differ", errors);
        end
    endtask

    // ------------------------------------------------------------------------
    // Tile port scoreboard
    // ------------------------------------------------------------------------

    reg          compare_tiles;
    reg  [2:0]   issued;
    reg  [11:0]  issued_block [0:2];
    reg  [2:0]   issued_compare;
    integer      tile_errors;
    integer      tile_reads;
    integer      order_errors;
    integer      pixel_writes;

    always @(posedge clk) begin
        if (rst_n) begin
            if ((tile_data_valid !== issued[2])) begin
                order_errors = order_errors + 1;
            end
            if (issued[2] && issued_compare[2]) begin
                tile_reads = tile_reads + 1;
                if (((tile_data ^ tile_expect[2 * issued_block[2]]) & tile_expect[2 * issued_block[2] + 1]) !== 256'd0) begin
                    tile_errors = tile_errors + 1;
                end
            end
            if (issued[0] && |tile_write) begin
                order_errors = order_errors + 1;
            end
            if (|tile_write) begin
                pixel_writes = pixel_writes + 1;
            end
            issued[2] <= issued[1];
            issued_block[2] <= issued_block[1];
            issued_compare[2] <= issued_compare[1];
            issued[1] <= issued[0];
            issued_block[1] <= issued_block[0];
            issued_compare[1] <= issued_compare[0];
            issued[0] <= tile_request & tile_accept;
            issued_block[0] <= 31 * tile_block_y + tile_block_x;
            issued_compare[0] <= compare_tiles;
        end
    end

    task read_tiles;
        input integer last_column;
        input integer last_row;
        integer block_x;
        integer block_y;
        begin
            tile_errors = 0;
            tile_reads = 0;
            compare_tiles = 1'b1;
            for (block_y = 0; block_y < 63; block_y = block_y + 1) begin
                for (block_x = 0; block_x < 31; block_x = block_x + 1) begin
                    @(negedge clk);
                    tile_request = 1'b1;
                    tile_block_x = block_x;
                    tile_block_y = block_y;
                    #1;
                    while (tile_accept !== 1'b1) begin
                        @(negedge clk);
                        #1;
                    end
                    if ($unsigned($random(seed)) % 4 == 0) begin
                        @(negedge clk);
                        tile_request = 1'b0;
                    end
                end
            end
            @(negedge clk);
            tile_request = 1'b0;
            repeat (4) @(negedge clk);
            compare_tiles = 1'b0;
            check(tile_reads == 31 * 63 && tile_errors == 0, "tile regions against the model");
            if (tile_errors != 0) $display("     %0d of %0d regions differ", tile_errors, tile_reads);
        end
    endtask

    // Requests during a capture test the priority rule only
    reg          background_requests;

    always @(negedge clk) begin
        if (background_requests) begin
            tile_request = $random(seed);
            tile_block_x = $unsigned($random(seed)) % 31;
            tile_block_y = $unsigned($random(seed)) % 63;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer number;
    integer cycles;
    integer writes_before;
    integer armed_high;

    initial begin
        passed = 0;
        failed = 0;
        seed = 7;
        tile_errors = 0;
        tile_reads = 0;
        order_errors = 0;
        pixel_writes = 0;
        issued = 3'd0;
        issued_compare = 3'd0;
        compare_tiles = 1'b0;
        background_requests = 1'b0;
        rst_n = 1'b0;
        reg_write = 1'b0;
        reg_address = 8'd0;
        reg_write_data = 32'd0;
        window_pixel_valid = 1'b0;
        window_pixel = 8'd0;
        window_x = 7'd0;
        window_y = 7'd0;
        window_frame_start = 1'b0;
        window_frame_end = 1'b0;
        tile_request = 1'b0;
        tile_block_x = 5'd0;
        tile_block_y = 6'd0;
        sampler_busy = 1'b0;

        if (!$value$plusargs("cases=%s", folder)) begin
            $display("FAIL no +cases folder");
            $finish;
        end
        $sformat(path, "%0s/count.hex", folder);
        $readmemh(path, case_count);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // after reset
        read_register(8'h01, value);
        check(value === 32'd0 && window_armed === 1'b0, "status clear after reset");
        read_register(8'h02, value);
        check(value === 32'h00007F7F, "window size after reset");

        // a frame while not armed is not stored
        load_case(0);
        writes_before = pixel_writes;
        send_frame(200);
        repeat (20) @(negedge clk);
        read_register(8'h01, value);
        check(pixel_writes == writes_before && value === 32'd0, "unarmed frame not stored");

        // first window, with sampler requests during the capture
        write_register(8'h00, 32'd1);
        repeat (2) @(negedge clk);
        check(window_armed === 1'b1, "armed window raises window_armed");
        order_errors = 0;
        background_requests = 1'b1;
        clear_binary;
        send_frame(200);
        background_requests = 1'b0;
        @(negedge clk);
        tile_request = 1'b0;
        wait_results;
        check(order_errors == 0, "pixel writes win over sampler requests");
        check(window_armed === 1'b0, "window_armed low while stored");
        check_results;
        check_binary;
        order_errors = 0;
        read_tiles(127, 127);
        check(order_errors == 0, "tile data exactly three cycles after accept");

        // window ownership
        load_case(1);
        write_register(8'h00, 32'd1);
        repeat (4) @(negedge clk);
        check(window_armed === 1'b0, "arm held off while a window is stored");
        writes_before = pixel_writes;
        send_frame(200);
        repeat (10) @(negedge clk);
        check(pixel_writes == writes_before, "stored window kept while a frame passes");
        load_case(0);
        read_tiles(127, 127);
        sampler_busy = 1'b1;
        write_register(8'h00, 32'd2);
        armed_high = 0;
        for (cycles = 0; cycles < 100; cycles = cycles + 1) begin
            @(negedge clk);
            if (window_armed) armed_high = armed_high + 1;
        end
        check(armed_high == 0, "arm held off while the sampler is busy");
        read_register(8'h01, value);
        check(value[4] === 1'b0 && value[0] === 1'b1, "released and still armed");
        sampler_busy = 1'b0;
        repeat (3) @(negedge clk);
        check(window_armed === 1'b1, "arm takes effect after release and sampler idle");
        load_case(1);
        clear_binary;
        send_frame(200);
        wait_results;
        check_results;
        check_binary;
        read_tiles(127, 127);

        // short frame
        load_case(2);
        write_register(8'h00, 32'd3);
        repeat (3) @(negedge clk);
        send_frame(50);
        repeat (20) @(negedge clk);
        read_register(8'h01, value);
        check(value[6] === 1'b1 && value[5:2] === 4'b0000 && value[0] === 1'b1,
              "short frame flagged, nothing stored, arm kept");
        check(window_armed === 1'b1, "window_armed again after a short frame");
        clear_binary;
        send_frame(200);
        wait_results;
        read_register(8'h01, value);
        check(value[6] === 1'b1, "short flag sticky until a control write");
        check_results;
        check_binary;
        read_tiles(127, 127);

        // remaining windows
        for (number = 3; number < case_count[0]; number = number + 1) begin
            load_case(number);
            write_register(8'h00, 32'd3);
            write_register(8'h02, {17'd0, window_data[1][6:0], 1'b0, window_data[0][6:0]});
            read_register(8'h02, value);
            check(value[14:8] === window_data[1][6:0] && value[6:0] === window_data[0][6:0],
                  "window size register");
            repeat (3) @(negedge clk);
            clear_binary;
            send_frame(200);
            wait_results;
            check_results;
            check_binary;
            read_tiles(window_data[0], window_data[1]);
        end

        $display("finder bench: %0d passed, %0d failed", passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200000000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
