// ============================================================================
// codeword_reader_tb.v   Codeword reader unit bench
// ============================================================================

`timescale 1ns / 1ps

module codeword_reader_tb;

    localparam COMMANDS = 1024;
    localparam WORDS    = 32768;
    localparam EXPECTED = 16384;

    reg          clk;
    reg          rst_n;
    reg          reg_write;
    reg  [7:0]   reg_address;
    reg  [31:0]  reg_write_data;
    wire [31:0]  reg_read_data;

    wire         grid_free;
    reg          grid_fill_start;
    reg          grid_write;
    reg  [8:0]   grid_write_address;
    reg  [63:0]  grid_write_data;
    reg          grid_fill_done;
    reg  [6:0]   grid_fill_size;
    reg          grid_fill_transpose;

    wire         grid0_select;
    wire         grid0_write;
    wire         grid0_read;
    wire [8:0]   grid0_address;
    wire [63:0]  grid0_write_data;
    wire [63:0]  grid0_write_mask;
    wire [63:0]  grid0_read_data;
    wire         grid1_select;
    wire         grid1_write;
    wire         grid1_read;
    wire [8:0]   grid1_address;
    wire [63:0]  grid1_write_data;
    wire [63:0]  grid1_write_mask;
    wire [63:0]  grid1_read_data;

    wire         codeword_valid;
    reg          codeword_ready;
    wire [7:0]   codeword_data;
    wire         codeword_first;
    wire         codeword_last;
    wire         codeword_symbol_last;
    wire [7:0]   block_length;
    wire [5:0]   block_check_count;
    wire         block_field;
    wire         block_first_root;

    codeword_reader dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .reg_write            (reg_write),
        .reg_address          (reg_address),
        .reg_write_data       (reg_write_data),
        .reg_read_data        (reg_read_data),
        .grid_free            (grid_free),
        .grid_fill_start      (grid_fill_start),
        .grid_write           (grid_write),
        .grid_write_address   (grid_write_address),
        .grid_write_data      (grid_write_data),
        .grid_fill_done       (grid_fill_done),
        .grid_fill_size       (grid_fill_size),
        .grid_fill_transpose  (grid_fill_transpose),
        .grid0_select         (grid0_select),
        .grid0_write          (grid0_write),
        .grid0_read           (grid0_read),
        .grid0_address        (grid0_address),
        .grid0_write_data     (grid0_write_data),
        .grid0_write_mask     (grid0_write_mask),
        .grid0_read_data      (grid0_read_data),
        .grid1_select         (grid1_select),
        .grid1_write          (grid1_write),
        .grid1_read           (grid1_read),
        .grid1_address        (grid1_address),
        .grid1_write_data     (grid1_write_data),
        .grid1_write_mask     (grid1_write_mask),
        .grid1_read_data      (grid1_read_data),
        .codeword_valid       (codeword_valid),
        .codeword_ready       (codeword_ready),
        .codeword_data        (codeword_data),
        .codeword_first       (codeword_first),
        .codeword_last        (codeword_last),
        .codeword_symbol_last (codeword_symbol_last),
        .block_length         (block_length),
        .block_check_count    (block_check_count),
        .block_field          (block_field),
        .block_first_root     (block_first_root)
    );

    sram_512x64 u_grid0 (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (grid0_select),
        .write           (grid0_write),
        .read            (grid0_read),
        .address         (grid0_address),
        .write_data      (grid0_write_data),
        .write_mask      (grid0_write_mask),
        .read_data       (grid0_read_data),
        .bist_enable     (1'b0),
        .bist_select     (1'b0),
        .bist_write      (1'b0),
        .bist_read       (1'b0),
        .bist_address    (9'd0),
        .bist_write_data (64'd0),
        .bist_write_mask (64'd0)
    );

    sram_512x64 u_grid1 (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (grid1_select),
        .write           (grid1_write),
        .read            (grid1_read),
        .address         (grid1_address),
        .write_data      (grid1_write_data),
        .write_mask      (grid1_write_mask),
        .read_data       (grid1_read_data),
        .bist_enable     (1'b0),
        .bist_select     (1'b0),
        .bist_write      (1'b0),
        .bist_read       (1'b0),
        .bist_address    (9'd0),
        .bist_write_data (64'd0),
        .bist_write_mask (64'd0)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    reg  [103:0] commands [0:COMMANDS-1];
    reg  [63:0]  grids    [0:WORDS-1];
    reg  [26:0]  expected [0:EXPECTED-1];

    integer errors;
    integer received;
    integer cycle;
    integer seed;
    integer ready_mode;
    integer last_start;

    initial begin
        clk = 1'b0;
        forever #4.348 clk = !clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Decoder side: ready pattern and stream check
    // ------------------------------------------------------------------------

    reg         held_valid;
    reg  [26:0] held_stream;
    wire [26:0] stream;

    assign stream = {codeword_symbol_last, codeword_last, codeword_first, block_field,
                     block_first_root, block_check_count, block_length, codeword_data};

    always @(posedge clk) begin
        if (ready_mode == 0) begin
            codeword_ready <= 1'b1;
        end else if (ready_mode == 1) begin
            codeword_ready <= ($random(seed) & 3) != 0;
        end else begin
            codeword_ready <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst_n && held_valid && (!codeword_valid || stream != held_stream)) begin
            $display("ERROR cycle %0d: stream changed while not taken", cycle);
            errors = errors + 1;
        end
        held_valid  <= rst_n && codeword_valid && !codeword_ready;
        held_stream <= stream;
        if (rst_n && codeword_valid && codeword_ready) begin
            if (stream !== expected[received]) begin
                $display("ERROR cycle %0d: codeword %0d is %h, expected %h",
                         cycle, received, stream, expected[received]);
                errors = errors + 1;
            end
            if (codeword_last && codeword_symbol_last) begin
                $display("symbol ends at codeword %0d, %0d cycles after its start",
                         received, cycle - last_start);
            end
            received = received + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Ring and sampler tasks
    // ------------------------------------------------------------------------

    `include "tests/unit/common/register_access.vh"

    // A write to START0 or START1 marks the start of a symbol. The mark is
    // the write's own cycle, one before write_register returns.
    task command_write;
        input [7:0]  address;
        input [31:0] data;
        begin
            write_register(address, data);
            if (address == 8'h02 || address == 8'h03) begin
                last_start = cycle - 1;
            end
        end
    endtask

    task fill_buffer;
        input integer image;
        input [31:0]  shape;
        input integer gap;
        integer address;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            @(negedge clk);
            while (!grid_free) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
                if (wait_cycles > 200000) begin
                    $display("ERROR: grid_free never rose");
                    errors = errors + 1;
                    $finish;
                end
            end
            grid_fill_start = 1'b1;
            @(negedge clk);
            grid_fill_start = 1'b0;
            for (address = 0; address < 512; address = address + 1) begin
                if (gap > 0) begin
                    repeat ($random(seed) & gap) @(negedge clk);
                end
                grid_write         = 1'b1;
                grid_write_address = address;
                grid_write_data    = grids[512 * image + address];
                @(negedge clk);
                grid_write = 1'b0;
            end
            grid_fill_done      = 1'b1;
            grid_fill_size      = shape[6:0];
            grid_fill_transpose = shape[8];
            @(negedge clk);
            grid_fill_done = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Command interpreter
    // ------------------------------------------------------------------------

    integer     index;
    integer     polls;
    reg [7:0]   op;
    reg [31:0]  a;
    reg [31:0]  b;
    reg [31:0]  c;
    reg [31:0]  value;
    reg         running;

    initial begin
        $readmemh("commands.hex", commands);
        $readmemh("grids.hex", grids);
        $readmemh("expected.hex", expected);
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        errors              = 0;
        received            = 0;
        cycle               = 0;
        ready_mode          = 0;
        last_start          = 0;
        rst_n               = 1'b0;
        reg_write           = 1'b0;
        reg_address         = 8'd0;
        reg_write_data      = 32'd0;
        grid_fill_start     = 1'b0;
        grid_write          = 1'b0;
        grid_write_address  = 9'd0;
        grid_write_data     = 64'd0;
        grid_fill_done      = 1'b0;
        grid_fill_size      = 7'd0;
        grid_fill_transpose = 1'b0;
        held_valid          = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        index   = 0;
        running = 1'b1;
        while (running) begin
            {op, a, b, c} = commands[index];
            index = index + 1;
            case (op)
                8'h00: begin
                    running = 1'b0;
                end
                8'h01: begin
                    fill_buffer(a, b, c);
                end
                8'h02: begin
                    command_write(a[7:0], b);
                end
                8'h03: begin
                    polls = 0;
                    read_register(a[7:0], value);
                    while ((value & b) != c) begin
                        polls = polls + 1;
                        if (polls > 400000) begin
                            $display("ERROR: register %0h stays %h, waiting for %h under %h",
                                     a, value, c, b);
                            errors = errors + 1;
                            $finish;
                        end
                        read_register(a[7:0], value);
                    end
                end
                8'h04: begin
                    read_register(a[7:0], value);
                    if ((value & b) != c) begin
                        $display("ERROR command %0d: register %0h is %h, expected %h under %h",
                                 index - 1, a, value, c, b);
                        errors = errors + 1;
                    end
                end
                8'h05: begin
                    ready_mode = a;
                end
                8'h06: begin
                    polls = 0;
                    while (received < a) begin
                        @(negedge clk);
                        polls = polls + 1;
                        if (polls > 400000) begin
                            $display("ERROR: stream stopped at codeword %0d of %0d", received, a);
                            errors = errors + 1;
                            $finish;
                        end
                    end
                end
                8'h07: begin
                    repeat (a) @(negedge clk);
                end
                8'h08: begin
                    @(negedge clk);
                    rst_n = 1'b0;
                    @(negedge clk);
                    rst_n = 1'b1;
                    received = a;
                    reg_write      = 1'b1;
                    reg_address    = 8'h00;
                    reg_write_data = b;
                    @(negedge clk);
                    reg_write = 1'b0;
                end
                default: begin
                    $display("ERROR: unknown command %h", op);
                    errors = errors + 1;
                    running = 1'b0;
                end
            endcase
        end

        // nothing more may arrive
        repeat (2000) @(negedge clk);
        if (received != index_of_end(0)) begin
            $display("ERROR: %0d codewords received, %0d expected", received, index_of_end(0));
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("PASS codeword_reader: %0d codewords in %0d cycles", received, cycle);
        end else begin
            $display("FAIL codeword_reader: %0d errors", errors);
        end
        $finish;
    end

    // number of expected codewords, the first unwritten entry
    function integer index_of_end;
        input integer unused;
        integer k;
        begin
            index_of_end = 0;
            for (k = 0; k < EXPECTED; k = k + 1) begin
                if (expected[k] !== 27'bx) begin
                    index_of_end = k + 1;
                end
            end
        end
    endfunction

    initial begin
        #50000000;
        $display("FAIL codeword_reader: time-out");
        $finish;
    end

endmodule
