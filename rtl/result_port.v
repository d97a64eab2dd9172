// ============================================================================
// result_port.v   Result byte port with its own half-rate clock
// ============================================================================

module result_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    input  wire [31:0] reg_write_data,
    output reg  [31:0] reg_read_data,

    // result stream from the decoder
    input  wire        result_valid,
    output wire        result_ready,
    input  wire [7:0]  result_data,
    input  wire        result_last,

    // result side reset, released on clk
    input  wire        result_rst_n,

    // pads
    output wire        res_clk,
    output reg  [7:0]  res_data,
    output reg         res_valid,
    output reg         res_last,
    input  wire        res_ready
);

    // ------------------------------------------------------------------------
    // Result clock
    // ------------------------------------------------------------------------

    reg  result_divide;
    wire result_clock;

    // Not a scan flop. Held low in test modes, so the res_clk pad stays still
    // while the chains shift.
    always @(posedge clk or negedge result_rst_n) begin
        if (!result_rst_n) begin
            result_divide <= 1'b0;
        end else begin
            result_divide <= ~result_divide & ~test_mode;
        end
    end

    assign res_clk = result_divide;

    // Passes the clk pulse at which res_clk falls. The test enable holds it
    // open, so the result side shifts and captures with its group.
    clock_gate u_half_rate_gate (
        .clk         (clk),
        .enable      (result_divide),
        .test_enable (test_mode),
        .gated_clock (result_clock)
    );

    // ------------------------------------------------------------------------
    // Core side: FIFO write
    // ------------------------------------------------------------------------

    reg  [8:0] entry [0:7];
    reg  [3:0] write_pointer;
    reg  [3:0] write_gray;
    reg        core_alive;

    wire [3:0] read_gray_seen;
    wire       result_alive_seen;
    wire       full;
    wire       write_enable;
    wire [3:0] write_next;

    assign full         = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});
    assign result_ready = result_alive_seen && !full;
    assign write_enable = result_valid && result_ready;
    assign write_next   = write_pointer + 4'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_alive <= 1'b0;
        end else begin
            core_alive <= 1'b1;
        end
    end

    // A reset of the result side alone clears its read pointer, so the
    // write side follows as soon as it sees that side leave.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            write_gray    <= 4'd0;
        end else if (!result_alive_seen) begin
            write_pointer <= 4'd0;
            write_gray    <= 4'd0;
        end else if (write_enable) begin
            write_pointer <= write_next;
            write_gray    <= write_next ^ {1'b0, write_next[3:1]};
        end
    end

    // Entries are cleared by the result reset, since a core reset alone
    // must not change a byte that the result side can still send before
    // it sees that reset.
    integer slot;

    always @(posedge clk or negedge result_rst_n) begin
        if (!result_rst_n) begin
            for (slot = 0; slot < 8; slot = slot + 1) begin
                entry[slot] <= 9'd0;
            end
        end else if (write_enable) begin
            entry[write_pointer[2:0]] <= {result_last, result_data};
        end
    end

    // ------------------------------------------------------------------------
    // Core side synchronizers
    // ------------------------------------------------------------------------

    reg  [3:0] read_gray;
    reg        result_alive;
    wire       res_ready_seen_core;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : read_pointer_sync
            synchronizer u_sync (
                .clk      (clk),
                .rst_n    (rst_n),
                .data_in  (read_gray[bit_index]),
                .data_out (read_gray_seen[bit_index])
            );
        end
    endgenerate

    synchronizer u_result_alive_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (result_alive),
        .data_out (result_alive_seen)
    );

    synchronizer u_ready_status_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (res_ready),
        .data_out (res_ready_seen_core)
    );

    // ------------------------------------------------------------------------
    // Result side synchronizers
    // ------------------------------------------------------------------------

    wire [3:0] write_gray_sync;
    wire       core_alive_seen;
    wire       res_ready_seen;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : write_pointer_sync
            synchronizer u_sync (
                .clk      (result_clock),
                .rst_n    (result_rst_n),
                .data_in  (write_gray[bit_index]),
                .data_out (write_gray_sync[bit_index])
            );
        end
    endgenerate

    synchronizer u_core_alive_sync (
        .clk      (result_clock),
        .rst_n    (result_rst_n),
        .data_in  (core_alive),
        .data_out (core_alive_seen)
    );

    synchronizer u_ready_sync (
        .clk      (result_clock),
        .rst_n    (result_rst_n),
        .data_in  (res_ready),
        .data_out (res_ready_seen)
    );

    // ------------------------------------------------------------------------
    // Result side: read pointer and output registers
    // ------------------------------------------------------------------------

    // The write pointer passes one more register than core_alive, so a
    // pointer that a core reset has cut to 0 is never used before the read
    // side has seen that reset and stopped.
    reg  [3:0] write_gray_seen;
    reg  [3:0] read_pointer;

    wire       empty;
    wire       read_enable;
    wire [3:0] read_next;

    assign empty       = (read_gray == write_gray_seen);
    assign read_enable = core_alive_seen && res_ready_seen && !empty;
    assign read_next   = read_pointer + 4'd1;

    always @(posedge result_clock or negedge result_rst_n) begin
        if (!result_rst_n) begin
            result_alive <= 1'b0;
        end else begin
            result_alive <= 1'b1;
        end
    end

    always @(posedge result_clock or negedge result_rst_n) begin
        if (!result_rst_n) begin
            write_gray_seen <= 4'd0;
            read_pointer    <= 4'd0;
            read_gray       <= 4'd0;
        end else if (!core_alive_seen) begin
            write_gray_seen <= 4'd0;
            read_pointer    <= 4'd0;
            read_gray       <= 4'd0;
        end else begin
            write_gray_seen <= write_gray_sync;
            if (read_enable) begin
                read_pointer <= read_next;
                read_gray    <= read_next ^ {1'b0, read_next[3:1]};
            end
        end
    end

    // Entries are core side registers. An entry is written at the clk edge
    // that moves the write pointer past it, three result clock edges before
    // that pointer can be seen here.
    always @(posedge result_clock or negedge result_rst_n) begin
        if (!result_rst_n) begin
            res_data  <= 8'd0;
            res_last  <= 1'b0;
            res_valid <= 1'b0;
        end else begin
            res_valid <= read_enable;
            if (read_enable) begin
                res_data <= entry[read_pointer[2:0]][7:0];
                res_last <= entry[read_pointer[2:0]][8];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters from the read pointer as the core side sees it
    // ------------------------------------------------------------------------

    reg  [3:0]  read_seen_previous;
    reg  [31:0] bytes_sent;
    reg  [31:0] symbols_sent;

    wire [3:0]  read_seen_binary;
    wire        byte_left;
    wire        symbol_left;
    reg         clear_bytes;
    reg         clear_symbols;

    assign read_seen_binary[3] = read_gray_seen[3];
    assign read_seen_binary[2] = read_seen_binary[3] ^ read_gray_seen[2];
    assign read_seen_binary[1] = read_seen_binary[2] ^ read_gray_seen[1];
    assign read_seen_binary[0] = read_seen_binary[1] ^ read_gray_seen[0];

    assign byte_left     = result_alive_seen && (read_seen_binary == read_seen_previous + 4'd1);
    assign symbol_left   = byte_left && entry[read_seen_previous[2:0]][8];

    // clear strobes registered to keep the ring decode off the adders
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_bytes   <= 1'b0;
            clear_symbols <= 1'b0;
        end else begin
            clear_bytes   <= reg_write && (reg_address == 8'h00);
            clear_symbols <= reg_write && (reg_address == 8'h01);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_seen_previous <= 4'd0;
            bytes_sent         <= 32'd0;
            symbols_sent       <= 32'd0;
        end else begin
            read_seen_previous <= result_alive_seen ? read_seen_binary : 4'd0;
            bytes_sent         <= (clear_bytes ? 32'd0 : bytes_sent) + {31'd0, byte_left};
            symbols_sent       <= (clear_symbols ? 32'd0 : symbols_sent) + {31'd0, symbol_left};
        end
    end

    // ------------------------------------------------------------------------
    // Register read-back
    // ------------------------------------------------------------------------

    wire core_empty;

    assign core_empty = (write_gray == read_gray_seen);

    always @(*) begin
        case (reg_address)
            8'h00:   reg_read_data = bytes_sent;
            8'h01:   reg_read_data = symbols_sent;
            8'h02:   reg_read_data = {28'd0, result_alive_seen, res_ready_seen_core, full, core_empty};
            default: reg_read_data = 32'd0;
        endcase
    end

endmodule
