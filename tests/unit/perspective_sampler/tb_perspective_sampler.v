// ============================================================================
// tb_perspective_sampler.v   Perspective sampler unit testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_perspective_sampler;

    parameter LANES = 2;
    parameter CASES = 19;

    localparam ENTRIES = 16;
    localparam WORDS_MAX = 65536;
    localparam SETUP_CYCLES = 49;

    // ------------------------------------------------------------------------
    // Clock, reset and unit
    // ------------------------------------------------------------------------

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    always #4 clk = ~clk;

    reg          reg_write = 1'b0;
    reg  [7:0]   reg_address = 8'd0;
    reg  [31:0]  reg_write_data = 32'd0;
    wire [31:0]  reg_read_data;

    wire         tile_request;
    wire [4:0]   tile_block_x;
    wire [5:0]   tile_block_y;
    wire         tile_accept;
    reg          tile_data_valid;
    reg  [255:0] tile_data;
    wire         sampler_busy;

    reg          grid_free = 1'b1;
    wire         grid_fill_start;
    wire         grid_write;
    wire [8:0]   grid_write_address;
    wire [63:0]  grid_write_data;
    wire         grid_fill_done;
    wire [6:0]   grid_fill_size;
    wire         grid_fill_transpose;

    perspective_sampler #(
        .LANES (LANES)
    ) dut (
        .clk                 (clk),
        .setup_clk           (clk),
        .planner_clk         (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .reg_write           (reg_write),
        .reg_address         (reg_address),
        .reg_write_data      (reg_write_data),
        .reg_read_data       (reg_read_data),
        .tile_request        (tile_request),
        .tile_block_x        (tile_block_x),
        .tile_block_y        (tile_block_y),
        .tile_accept         (tile_accept),
        .tile_data_valid     (tile_data_valid),
        .tile_data           (tile_data),
        .sampler_busy        (sampler_busy),
        .grid_free           (grid_free),
        .grid_fill_start     (grid_fill_start),
        .grid_write          (grid_write),
        .grid_write_address  (grid_write_address),
        .grid_write_data     (grid_write_data),
        .grid_fill_done      (grid_fill_done),
        .grid_fill_size      (grid_fill_size),
        .grid_fill_transpose (grid_fill_transpose)
    );

    // ------------------------------------------------------------------------
    // Case tables
    // ------------------------------------------------------------------------

    reg  [31:0]  cases [0:ENTRIES*CASES-1];
    reg  [7:0]   pixels [0:16384*CASES-1];
    reg  [72:0]  words [0:WORDS_MAX-1];
    reg  [1023:0] directory;

    integer      errors = 0;
    integer      cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        if (!$value$plusargs("cases=%s", directory)) begin
            $display("ERROR no +cases directory");
            $finish;
        end
        $readmemh({directory, "cases.hex"}, cases);
        $readmemh({directory, "pixels.hex"}, pixels);
        $readmemh({directory, "words.hex"}, words);
    end

    // ------------------------------------------------------------------------
    // Tile store port
    // ------------------------------------------------------------------------

    integer      sampling_case = -1;
    reg  [15:0]  lfsr = 16'hACE1;
    reg          fetch1_valid = 1'b0;
    reg  [4:0]   fetch1_x;
    reg  [5:0]   fetch1_y;
    reg          fetch2_valid = 1'b0;
    reg  [4:0]   fetch2_x;
    reg  [5:0]   fetch2_y;
    integer      r;
    integer      c;

    // The refusing case drops about one request in four.
    assign tile_accept = (sampling_case >= 0 && cases[ENTRIES*sampling_case+9] != 0) ?
                         (lfsr[1:0] != 2'b00) : 1'b1;

    initial begin
        tile_data_valid = 1'b0;
        tile_data = 256'd0;
    end

    always @(posedge clk) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        fetch1_valid <= tile_request && tile_accept;
        fetch1_x <= tile_block_x;
        fetch1_y <= tile_block_y;
        fetch2_valid <= fetch1_valid;
        fetch2_x <= fetch1_x;
        fetch2_y <= fetch1_y;
        tile_data_valid <= fetch2_valid;
        for (r = 0; r < 4; r = r + 1) begin
            for (c = 0; c < 8; c = c + 1) begin
                tile_data[8*(8*r+c) +: 8] <= fetch2_valid ?
                    pixels[16384*sampling_case + 128*(2*fetch2_y + r) + 4*fetch2_x + c] : 8'd0;
            end
        end
        if (tile_request && !sampler_busy) begin
            $display("ERROR tile request while not busy at cycle %0d", cycle);
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Grid port checker
    // ------------------------------------------------------------------------

    integer      word_index = 0;
    integer      word_base = 0;
    integer      word_count = 0;
    integer      done_count = 0;
    reg          grid_free_before = 1'b1;
    reg          last_seen = 1'b0;
    reg  [72:0]  expected_word;
    integer      grid_free_hold = 0;

    always @(posedge clk) begin
        grid_free_before <= grid_free;

        if (grid_fill_start) begin
            if (!grid_free_before) begin
                $display("ERROR grid_fill_start without a free buffer at cycle %0d", cycle);
                errors = errors + 1;
            end
            sampling_case = sampling_case + 1;
            word_base = cases[ENTRIES*sampling_case+6];
            word_count = cases[ENTRIES*sampling_case+7];
            word_index = 0;
            last_seen = 1'b0;
        end

        if (grid_write) begin
            expected_word = words[word_base + word_index];
            if (word_index >= word_count) begin
                $display("ERROR symbol %0d extra grid write %h at %h", sampling_case,
                         grid_write_data, grid_write_address);
                errors = errors + 1;
            end else if (grid_write_address !== expected_word[72:64] || grid_write_data !== expected_word[63:0]) begin
                $display("ERROR symbol %0d word %0d wrote %h at %h, expected %h at %h", sampling_case,
                         word_index, grid_write_data, grid_write_address, expected_word[63:0],
                         expected_word[72:64]);
                errors = errors + 1;
            end
            word_index = word_index + 1;
        end
        last_seen <= grid_write && (word_index == word_count);

        if (grid_fill_done) begin
            if (!last_seen || word_index != word_count) begin
                $display("ERROR symbol %0d done after %0d of %0d words", sampling_case, word_index, word_count);
                errors = errors + 1;
            end
            if (grid_fill_size != cases[ENTRIES*sampling_case+4] ||
                grid_fill_transpose != cases[ENTRIES*sampling_case+5]) begin
                $display("ERROR symbol %0d done with size %0d transpose %0d", sampling_case,
                         grid_fill_size, grid_fill_transpose);
                errors = errors + 1;
            end
            done_count = done_count + 1;
            grid_free <= 1'b0;
            grid_free_hold = 50 * (sampling_case % 3);
        end
    end

    // The reader keeps its buffers busy for a while after some symbols.
    always @(posedge clk) begin
        if (grid_free_hold > 0) begin
            grid_free_hold = grid_free_hold - 1;
        end else begin
            grid_free <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient and position probes
    // ------------------------------------------------------------------------

    // The bench script checks g, h and the lane positions of the flagged
    // cases against the exact mapping of their corners.
    integer      setup_index = 0;

    always @(posedge clk) begin
        if (dut.setup_done) begin
            $display("SETUP %0d g %0d h %0d", setup_index, dut.next_g, dut.next_h);
            setup_index = setup_index + 1;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : probes
            always @(posedge clk) begin
                if (dut.position_valid[lane] && sampling_case >= 0 && cases[ENTRIES*sampling_case+10] != 0) begin
                    $display("POSITION %0d %0d %0d %0d %0d", sampling_case,
                             dut.position_row[6*lane +: 6], dut.position_column[6*lane +: 6],
                             dut.position_x[11*lane +: 11], dut.position_y[11*lane +: 11]);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------

    `include "tests/unit/common/register_access.vh"

    task check_cycles;
        input integer index;
        reg   [31:0] value;
        begin
            read_register(8'h07, value);
            $display("SYMBOL %0d cycles %0d", index, value[15:0]);
            if (cases[ENTRIES*index+8] != 0 && value[15:0] != cases[ENTRIES*index+8]) begin
                $display("ERROR symbol %0d took %0d cycles, model %0d", index, value[15:0],
                         cases[ENTRIES*index+8]);
                errors = errors + 1;
            end
        end
    endtask

    task wait_symbols;
        input integer count;
        reg   [31:0] status;
        integer      waited;
        begin
            waited = 0;
            status = 32'd0;
            while (status[15:8] != count[7:0] && waited < 40000) begin
                read_register(8'h06, status);
                waited = waited + 1;
            end
            if (waited >= 40000) begin
                $display("ERROR timed out waiting for symbol %0d", count - 1);
                errors = errors + 1;
            end
        end
    endtask

    integer      index;
    integer      busy_cycles;
    reg  [31:0]  status;
    reg  [31:0]  value;

    initial begin
        #1;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        read_register(8'h06, status);
        if (status !== (LANES << 16)) begin
            $display("ERROR status after reset %h", status);
            errors = errors + 1;
        end
        write_register(8'h04, 32'd3);
        read_register(8'h04, value);
        if (value !== 32'd8) begin
            $display("ERROR SIZE 3 reads back %0d", value);
            errors = errors + 1;
        end
        write_register(8'h04, 32'd100);
        read_register(8'h04, value);
        if (value !== 32'd64) begin
            $display("ERROR SIZE 100 reads back %0d", value);
            errors = errors + 1;
        end

        for (index = 0; index < CASES; index = index + 1) begin
            status = 32'h3;
            while (status[1:0] != 2'b00) begin
                read_register(8'h06, status);
            end

            write_register(8'h00, cases[ENTRIES*index+0]);
            write_register(8'h01, cases[ENTRIES*index+1]);
            write_register(8'h02, cases[ENTRIES*index+2]);
            write_register(8'h03, cases[ENTRIES*index+3]);
            write_register(8'h04, cases[ENTRIES*index+4]);
            write_register(8'h05, 32'h1);

            // Setup length, counting the cycle of the write itself
            if (index == 0) begin
                busy_cycles = 1;
                read_register(8'h06, status);
                while (status[0]) begin
                    busy_cycles = busy_cycles + 1;
                    read_register(8'h06, status);
                end
                if (busy_cycles != SETUP_CYCLES) begin
                    $display("ERROR setup busy for %0d cycles", busy_cycles);
                    errors = errors + 1;
                end
            end

            // Corner writes are ignored during setup
            if (index == 2) begin
                write_register(8'h00, 32'hFFFF_FFFF);
                status = 32'h1;
                while (status[0]) begin
                    read_register(8'h06, status);
                end
                read_register(8'h00, value);
                if (value !== cases[ENTRIES*index+0]) begin
                    $display("ERROR CORNER0 written during setup reads %h", value);
                    errors = errors + 1;
                end
            end

            // A START while the setup stage is busy is refused
            if (index == 1) begin
                write_register(8'h05, 32'h1);
                read_register(8'h06, status);
                if (!status[3]) begin
                    $display("ERROR second START was not refused, status %h", status);
                    errors = errors + 1;
                end
                write_register(8'h05, 32'h2);
                read_register(8'h06, status);
                if (status[3]) begin
                    $display("ERROR REFUSED did not clear, status %h", status);
                    errors = errors + 1;
                end
            end

            if (index >= 1) begin
                wait_symbols(index);
                check_cycles(index - 1);
            end
        end

        wait_symbols(CASES);
        check_cycles(CASES - 1);
        read_register(8'h06, status);
        if (status[2:0] != 3'b000 || done_count != CASES) begin
            $display("ERROR final status %h after %0d symbols", status, done_count);
            errors = errors + 1;
        end

        // Reset in mid-symbol, then a write in the first cycle after it
        sampling_case = -1;
        write_register(8'h00, cases[0]);
        write_register(8'h01, cases[1]);
        write_register(8'h02, cases[2]);
        write_register(8'h03, cases[3]);
        write_register(8'h04, cases[4]);
        write_register(8'h05, 32'h1);
        status = 32'd0;
        while (!status[2]) begin
            read_register(8'h06, status);
        end
        repeat (300) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        reg_address = 8'h00;
        reg_write_data = cases[ENTRIES*1+0];
        reg_write = 1'b1;
        rst_n = 1'b1;
        @(negedge clk);
        reg_write = 1'b0;
        sampling_case = -1;

        read_register(8'h00, value);
        if (value !== cases[ENTRIES*1+0]) begin
            $display("ERROR write in the first cycle after reset reads %h", value);
            errors = errors + 1;
        end
        read_register(8'h06, status);
        read_register(8'h07, value);
        if (status !== (LANES << 16) || value !== 32'd0) begin
            $display("ERROR status %h and cycles %0d after reset", status, value);
            errors = errors + 1;
        end
        repeat (20) begin
            @(negedge clk);
            if (grid_write || grid_fill_done || tile_request || sampler_busy) begin
                $display("ERROR port active after reset without a START");
                errors = errors + 1;
            end
        end

        write_register(8'h00, cases[0]);
        write_register(8'h01, cases[1]);
        write_register(8'h02, cases[2]);
        write_register(8'h03, cases[3]);
        write_register(8'h04, cases[4]);
        write_register(8'h05, 32'h1);
        wait_symbols(1);
        check_cycles(0);

        if (errors == 0) begin
            $display("RESULT PASS");
        end else begin
            $display("RESULT FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(8 * 400000);
        $display("ERROR watchdog");
        $display("RESULT FAIL watchdog");
        $finish;
    end

endmodule
