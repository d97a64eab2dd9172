// ============================================================================
// pixel_fifo.v   Pixel FIFO into the core clock, reset handshake
// ============================================================================

module pixel_fifo (
    input  wire        pixel_clock,
    input  wire        pixel_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    output wire        write_reset_n,
    output wire        write_running,
    input  wire        push,
    input  wire [13:0] write_entry,
    output wire        full,

    output wire        read_running,
    input  wire        pop,
    output wire [13:0] read_entry,
    output wire        empty
);

    wire         combined_rst_n;
    wire         read_reset_n;
    wire         write_reset_synchronized;
    wire         read_reset_synchronized;
    wire [4:0]   read_gray_synchronized;
    wire [4:0]   write_gray_synchronized;
    wire [15:0]  entry_clock;
    wire [223:0] storage;
    wire [4:0]   write_binary_next;
    wire [4:0]   read_binary_next;

    reg  [4:0]   write_binary;
    reg  [4:0]   write_gray;
    reg  [4:0]   read_binary;
    reg  [4:0]   read_gray;

    // ------------------------------------------------------------------------
    // Resets and release handshake
    // ------------------------------------------------------------------------

    // Either reset clears both sides, so that neither keeps a stale pointer.
    assign combined_rst_n = pixel_rst_n & rst_n;

    reset_synchronizer u_write_reset (
        .clk                (pixel_clock),
        .rst_n              (combined_rst_n),
        .synchronized_rst_n (write_reset_synchronized)
    );

    reset_synchronizer u_read_reset (
        .clk                (clk),
        .rst_n              (combined_rst_n),
        .synchronized_rst_n (read_reset_synchronized)
    );

    assign write_reset_n = test_mode ? combined_rst_n : write_reset_synchronized;
    assign read_reset_n  = test_mode ? combined_rst_n : read_reset_synchronized;

    synchronizer u_read_release (
        .clk      (pixel_clock),
        .rst_n    (write_reset_n),
        .data_in  (read_reset_n),
        .data_out (write_running)
    );

    synchronizer u_write_release (
        .clk      (clk),
        .rst_n    (read_reset_n),
        .data_in  (write_reset_n),
        .data_out (read_running)
    );

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    assign write_binary_next = write_binary + 5'd1;

    always @(posedge pixel_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_binary <= 5'd0;
            write_gray   <= 5'd0;
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    genvar index;

    generate
        for (index = 0; index < 5; index = index + 1) begin : read_pointer_sync
            synchronizer u_sync (
                .clk      (pixel_clock),
                .rst_n    (write_reset_n),
                .data_in  (read_gray[index]),
                .data_out (read_gray_synchronized[index])
            );
        end
    endgenerate

    assign full = (write_gray == {~read_gray_synchronized[4:3], read_gray_synchronized[2:0]});

    // Storage, one gated clock per entry
    generate
        for (index = 0; index < 16; index = index + 1) begin : entries
            reg [13:0] value;

            clock_gate u_gate (
                .clk         (pixel_clock),
                .enable      (push & (write_binary[3:0] == index)),
                .test_enable (scan_en),
                .gated_clock (entry_clock[index])
            );

            always @(posedge entry_clock[index] or negedge write_reset_n) begin
                if (!write_reset_n) begin
                    value <= 14'd0;
                end else begin
                    value <= write_entry;
                end
            end

            assign storage[14*index +: 14] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    assign read_binary_next = read_binary + 5'd1;

    always @(posedge clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_binary <= 5'd0;
            read_gray   <= 5'd0;
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    generate
        for (index = 0; index < 5; index = index + 1) begin : write_pointer_sync
            synchronizer u_sync (
                .clk      (clk),
                .rst_n    (read_reset_n),
                .data_in  (write_gray[index]),
                .data_out (write_gray_synchronized[index])
            );
        end
    endgenerate

    assign empty      = (read_gray == write_gray_synchronized);
    assign read_entry = storage[14*read_binary[3:0] +: 14];

endmodule
