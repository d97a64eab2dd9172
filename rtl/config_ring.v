// ============================================================================
// config_ring.v   Configuration ring serial port and request launch
// ============================================================================

module config_ring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clock,
    input  wire        ring_rst_n,
    input  wire        ring_en,
    input  wire        ring_din,
    output wire        ring_dout,
    output wire        request_out_valid,
    output wire        request_out_write,
    output wire [6:0]  request_out_node,
    output wire [7:0]  request_out_address,
    output wire [31:0] request_out_data,
    output wire        request_out_taken,
    input  wire        request_in_valid,
    input  wire        request_in_write,
    input  wire [7:0]  request_in_address,
    input  wire [31:0] request_in_data,
    input  wire        request_in_taken,
    output wire        pixel_soft_reset,
    output wire        core_soft_reset
);

    // ========================================================================
    // Ring clock domain
    // ========================================================================

    reg         armed;
    reg  [5:0]  bit_count;
    reg  [46:0] frame_shift;
    reg  [47:0] request_hold;
    reg         request_flag;
    reg         dropped;
    reg         answered;
    reg  [47:0] response_shift;
    wire        acknowledge_seen;
    wire        frame_bit;
    wire        frame_last;
    wire        ring_busy;
    wire [47:0] response_word;

    // Response fields held in the core clock domain
    reg         response_write;
    reg         response_unanswered;
    reg  [7:0]  response_address;
    reg  [31:0] response_data;

    assign frame_bit  = ring_en & armed;
    assign frame_last = frame_bit & (bit_count == 6'd47);
    assign ring_busy  = request_flag | acknowledge_seen;

    // Bit count and arming
    always @(posedge ring_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            armed     <= 1'b0;
            bit_count <= 6'd0;
        end else begin
            if (!ring_en) begin
                armed <= 1'b1;
            end
            if (frame_bit && !frame_last) begin
                bit_count <= bit_count + 6'd1;
            end else begin
                bit_count <= 6'd0;
            end
        end
    end

    always @(posedge ring_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame_shift <= 47'd0;
        end else if (frame_bit) begin
            frame_shift <= {frame_shift[45:0], ring_din};
        end
    end

    // Request hand-over
    always @(posedge ring_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            request_hold <= 48'd0;
            request_flag <= 1'b0;
            answered     <= 1'b0;
        end else if (frame_last && !ring_busy) begin
            request_hold <= {frame_shift, ring_din};
            request_flag <= 1'b1;
        end else if (request_flag && acknowledge_seen) begin
            request_flag <= 1'b0;
            answered     <= 1'b1;
        end
    end

    always @(posedge ring_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            dropped <= 1'b0;
        end else if (frame_last) begin
            dropped <= dropped | ring_busy;
        end else if (frame_bit && bit_count == 6'd0) begin
            dropped <= 1'b0;
        end
    end

    // Response out
    // The core clock fields are read only while request_flag is low, when
    // the core clock side cannot change them.
    assign response_word = request_flag ? {1'b1, dropped, 46'd0}
                         : answered     ? {1'b0, dropped, 1'b0, response_unanswered, response_write,
                                           3'b000, response_address, response_data}
                         :                {1'b0, dropped, 1'b1, 45'd0};

    always @(posedge ring_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            response_shift <= 48'd0;
        end else if (frame_last) begin
            response_shift <= {1'b1, dropped | ring_busy, 46'd0};
        end else if (frame_bit) begin
            response_shift <= {response_shift[46:0], 1'b0};
        end else begin
            response_shift <= response_word;
        end
    end

    assign ring_dout = response_shift[47];

    // ========================================================================
    // Core clock domain
    // ========================================================================

    wire        request_seen;
    reg         waiting;
    reg         acknowledge;
    reg         launch_valid;
    reg         launch_write;
    reg  [6:0]  launch_node;
    reg  [7:0]  launch_address;
    reg  [31:0] launch_data;
    wire        launch;
    wire        returned;

    synchronizer u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request_flag),
        .data_out (request_seen)
    );

    synchronizer u_acknowledge_sync (
        .clk      (ring_clock),
        .rst_n    (ring_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    assign launch   = request_seen & ~waiting & ~acknowledge;
    assign returned = request_in_valid & waiting;

    // Four-phase handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting     <= 1'b0;
            acknowledge <= 1'b0;
        end else if (launch) begin
            waiting <= 1'b1;
        end else if (returned) begin
            waiting     <= 1'b0;
            acknowledge <= 1'b1;
        end else if (acknowledge && !request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // Launch stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch_valid <= 1'b0;
        end else begin
            launch_valid <= launch;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch_write   <= 1'b0;
            launch_node    <= 7'd0;
            launch_address <= 8'd0;
            launch_data    <= 32'd0;
        end else if (launch) begin
            launch_write   <= request_hold[47];
            launch_node    <= request_hold[46:40];
            launch_address <= request_hold[39:32];
            launch_data    <= request_hold[31:0];
        end
    end

    // Returned request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_write      <= 1'b0;
            response_unanswered <= 1'b0;
            response_address    <= 8'd0;
            response_data       <= 32'd0;
        end else if (returned) begin
            response_write      <= request_in_write;
            response_unanswered <= ~request_in_taken;
            response_address    <= request_in_address;
            response_data       <= request_in_data;
        end
    end

    // ------------------------------------------------------------------------
    // Node 0x00
    // ------------------------------------------------------------------------

    wire        node_write;
    wire [7:0]  node_address;
    wire [31:0] node_write_data;
    wire [31:0] node_read_data;

    ring_node #(
        .NODE (7'h00)
    ) u_node (
        .clk                 (clk),
        .rst_n               (rst_n),
        .unit_ready          (1'b1),
        .request_in_valid    (launch_valid),
        .request_in_write    (launch_write),
        .request_in_node     (launch_node),
        .request_in_address  (launch_address),
        .request_in_data     (launch_data),
        .request_in_taken    (1'b0),
        .request_out_valid   (request_out_valid),
        .request_out_write   (request_out_write),
        .request_out_node    (request_out_node),
        .request_out_address (request_out_address),
        .request_out_data    (request_out_data),
        .request_out_taken   (request_out_taken),
        .reg_write           (node_write),
        .reg_address         (node_address),
        .reg_write_data      (node_write_data),
        .reg_read_data       (node_read_data)
    );

    ring_registers u_registers (
        .clk                (clk),
        .rst_n              (rst_n),
        .reg_write          (node_write),
        .reg_address        (node_address),
        .reg_write_data     (node_write_data),
        .reg_read_data      (node_read_data),
        .request_launched   (launch),
        .request_unanswered (returned & ~request_in_taken),
        .pixel_soft_reset   (pixel_soft_reset),
        .core_soft_reset    (core_soft_reset)
    );

endmodule
