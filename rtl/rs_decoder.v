// ============================================================================
// rs_decoder.v   Reed-Solomon decoder, ring node 0x07
// ============================================================================

module rs_decoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    input  wire [31:0] reg_write_data,
    output reg  [31:0] reg_read_data,

    input  wire        codeword_valid,
    output wire        codeword_ready,
    input  wire [7:0]  codeword_data,
    input  wire        codeword_first,
    input  wire        codeword_last,
    input  wire        codeword_symbol_last,
    input  wire [7:0]  block_length,
    input  wire [5:0]  block_check_count,
    input  wire        block_field,
    input  wire        block_first_root,

    output wire        result_valid,
    input  wire        result_ready,
    output wire [7:0]  result_data,
    output wire        result_last,

    output wire        cw0_select,
    output wire        cw0_write,
    output wire        cw0_read,
    output wire [7:0]  cw0_address,
    output wire [15:0] cw0_write_data,
    output wire [15:0] cw0_write_mask,
    input  wire [15:0] cw0_read_data,

    output wire        cw1_select,
    output wire        cw1_write,
    output wire        cw1_read,
    output wire [7:0]  cw1_address,
    output wire [15:0] cw1_write_data,
    output wire [15:0] cw1_write_mask,
    input  wire [15:0] cw1_read_data
);

    localparam [1:0] FRONT_IDLE    = 2'd0;
    localparam [1:0] FRONT_RECEIVE = 2'd1;
    localparam [1:0] FRONT_LOCATE  = 2'd2;

    localparam [1:0] BACK_IDLE   = 2'd0;
    localparam [1:0] BACK_SEARCH = 2'd1;
    localparam [1:0] BACK_READ   = 2'd2;

    localparam [7:0] ADDRESS_BLOCKS_DECODED       = 8'h00;
    localparam [7:0] ADDRESS_BLOCKS_CORRECTED     = 8'h01;
    localparam [7:0] ADDRESS_BLOCKS_UNCORRECTABLE = 8'h02;
    localparam [7:0] ADDRESS_SYMBOLS_CORRECTED    = 8'h03;
    localparam [7:0] ADDRESS_STATUS               = 8'h04;
    localparam [7:0] ADDRESS_LATENCY_MAX          = 8'h05;
    localparam [7:0] ADDRESS_LATENCY_LAST         = 8'h06;
    localparam [7:0] ADDRESS_STATE                = 8'h07;

    // ------------------------------------------------------------------------
    // Front stage: receive and locate
    // ------------------------------------------------------------------------

    reg  [1:0] front_state;
    reg  [1:0] front_state_next;
    reg        ready;
    reg        front_buffer;
    reg  [7:0] front_count;
    reg  [7:0] front_length;
    reg  [5:0] front_check_count;
    reg        front_field;
    reg        front_first_root;
    reg        front_symbol_last;
    reg        front_forced_end;

    wire       transfer;
    wire       first_codeword;
    wire       block_end;
    wire       receive_field;
    wire       parameter_error;
    wire [5:0] iterations;
    wire       handover;

    wire [255:0] syndromes;
    wire [135:0] locator;
    wire [127:0] evaluator;
    wire [5:0]   locator_length;
    wire [7:0]   scale;
    wire         locator_done;
    wire [5:0]   latency;
    wire         locate_done;

    assign transfer = codeword_valid && ready;
    assign first_codeword = (front_state == FRONT_IDLE);
    assign block_end = transfer && (codeword_last || (!first_codeword && (front_count == 8'd254)));
    assign receive_field = first_codeword ? block_field : front_field;

    assign parameter_error = (front_check_count > 6'd32)
                           || ({2'b00, front_check_count} >= front_count)
                           || (front_count != front_length)
                           || front_forced_end;
    assign iterations = parameter_error ? 6'd0 : front_check_count;

    always @(*) begin
        front_state_next = front_state;
        case (front_state)
            FRONT_IDLE: begin
                if (block_end) begin
                    front_state_next = FRONT_LOCATE;
                end else if (transfer) begin
                    front_state_next = FRONT_RECEIVE;
                end
            end

            FRONT_RECEIVE: begin
                if (block_end) begin
                    front_state_next = FRONT_LOCATE;
                end
            end

            FRONT_LOCATE: begin
                if (handover) begin
                    front_state_next = FRONT_IDLE;
                end
            end

            default: begin
                front_state_next = FRONT_IDLE;
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_state <= FRONT_IDLE;
            ready <= 1'b0;
            front_buffer <= 1'b0;
            front_count <= 8'd0;
            front_length <= 8'd0;
            front_check_count <= 6'd0;
            front_field <= 1'b0;
            front_first_root <= 1'b0;
            front_symbol_last <= 1'b0;
            front_forced_end <= 1'b0;
        end else begin
            front_state <= front_state_next;
            ready <= (front_state_next != FRONT_LOCATE);
            if (handover) begin
                front_buffer <= !front_buffer;
            end
            if (transfer) begin
                front_forced_end <= !codeword_last;
                if (first_codeword) begin
                    front_count <= 8'd1;
                    front_length <= block_length;
                    front_check_count <= block_check_count;
                    front_field <= block_field;
                    front_first_root <= block_first_root;
                    front_symbol_last <= codeword_symbol_last;
                end else begin
                    front_count <= front_count + 8'd1;
                end
            end
        end
    end

    rs_syndrome u_syndrome (
        .clk        (clk),
        .rst_n      (rst_n),
        .field      (receive_field),
        .first_root (front_first_root),
        .load       (transfer && first_codeword),
        .accumulate (transfer && !first_codeword),
        .symbol     (codeword_data),
        .syndromes  (syndromes)
    );

    rs_berlekamp_massey u_berlekamp_massey (
        .clk            (clk),
        .rst_n          (rst_n),
        .field          (front_field),
        .first_root     (front_first_root),
        .iterations     (iterations),
        .block_end      (block_end),
        .syndromes      (syndromes),
        .hand_over      (handover),
        .locator        (locator),
        .evaluator      (evaluator),
        .length         (locator_length),
        .scale          (scale),
        .locator_done   (locator_done),
        .latency        (latency),
        .done           (locate_done)
    );

    // ------------------------------------------------------------------------
    // Back stage: search and read-out
    // ------------------------------------------------------------------------

    reg  [1:0] back_state;
    reg        back_buffer;
    reg  [7:0] back_length;
    reg  [5:0] back_check_count;
    reg        back_symbol_last;
    reg        back_parameter_error;
    reg  [5:0] back_locator_length;

    wire [127:0] error_positions;
    wire [127:0] error_values;
    wire [4:0]   error_count;
    wire         search_done;
    wire         correctable;
    wire [7:0]   data_count;
    wire         read;
    wire [7:0]   read_address;
    wire [7:0]   read_data;
    wire         readout_busy;

    assign handover = (front_state == FRONT_LOCATE) && locate_done && (back_state == BACK_IDLE);

    assign correctable = !back_parameter_error
                      && ({back_locator_length, 1'b0} <= {1'b0, back_check_count})
                      && ({1'b0, error_count} == back_locator_length);
    assign data_count = (back_length > {2'b00, back_check_count}) ? (back_length - {2'b00, back_check_count}) : 8'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_state <= BACK_IDLE;
            back_buffer <= 1'b0;
            back_length <= 8'd0;
            back_check_count <= 6'd0;
            back_symbol_last <= 1'b0;
            back_parameter_error <= 1'b0;
            back_locator_length <= 6'd0;
        end else begin
            case (back_state)
                BACK_IDLE: begin
                    if (handover) begin
                        back_state <= BACK_SEARCH;
                        back_buffer <= front_buffer;
                        back_length <= front_count;
                        back_check_count <= front_check_count;
                        back_symbol_last <= front_symbol_last;
                        back_parameter_error <= parameter_error;
                        back_locator_length <= locator_length;
                    end
                end

                BACK_SEARCH: begin
                    if (search_done) begin
                        back_state <= BACK_READ;
                    end
                end

                BACK_READ: begin
                    if (!readout_busy) begin
                        back_state <= BACK_IDLE;
                    end
                end

                default: begin
                    back_state <= BACK_IDLE;
                end
            endcase
        end
    end

    rs_chien_forney u_chien_forney (
        .clk             (clk),
        .rst_n           (rst_n),
        .load            (handover),
        .field           (front_field),
        .locator         (locator),
        .evaluator       (evaluator),
        .scale           (scale),
        .block_length    (front_count),
        .error_positions (error_positions),
        .error_values    (error_values),
        .error_count     (error_count),
        .done            (search_done)
    );

    assign read_data = back_buffer ? cw1_read_data[7:0] : cw0_read_data[7:0];

    rs_readout u_readout (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (search_done),
        .data_count      (data_count),
        .symbol_last     (back_symbol_last),
        .correctable     (correctable),
        .error_positions (error_positions),
        .error_values    (error_values),
        .error_count     (error_count),
        .read            (read),
        .address         (read_address),
        .read_data       (read_data),
        .result_valid    (result_valid),
        .result_ready    (result_ready),
        .result_data     (result_data),
        .result_last     (result_last),
        .busy            (readout_busy)
    );

    // ------------------------------------------------------------------------
    // Codeword buffers
    // ------------------------------------------------------------------------

    wire [7:0] write_address;

    assign write_address = first_codeword ? 8'd0 : front_count;

    assign cw0_select = (transfer && !front_buffer) || (read && !back_buffer);
    assign cw0_write = transfer && !front_buffer;
    assign cw0_read = read && !back_buffer;
    assign cw0_address = front_buffer ? read_address : write_address;
    assign cw0_write_data = {8'h00, codeword_data};
    assign cw0_write_mask = 16'h00FF;

    assign cw1_select = (transfer && front_buffer) || (read && back_buffer);
    assign cw1_write = transfer && front_buffer;
    assign cw1_read = read && back_buffer;
    assign cw1_address = front_buffer ? write_address : read_address;
    assign cw1_write_data = {8'h00, codeword_data};
    assign cw1_write_mask = 16'h00FF;

    assign codeword_ready = ready;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg  [15:0] blocks_decoded;
    reg  [15:0] blocks_corrected;
    reg  [15:0] blocks_uncorrectable;
    reg  [4:0]  symbols_corrected;
    reg  [4:0]  status_error_count;
    reg         status_correctable;
    reg         status_parameter_error;
    reg  [5:0]  status_locator_length;
    reg  [5:0]  latency_max;
    reg  [5:0]  latency_last;

    wire        clear_decoded;
    wire        clear_corrected;
    wire        clear_uncorrectable;
    wire        clear_latency_max;

    assign clear_decoded = reg_write && (reg_address == ADDRESS_BLOCKS_DECODED);
    assign clear_corrected = reg_write && (reg_address == ADDRESS_BLOCKS_CORRECTED);
    assign clear_uncorrectable = reg_write && (reg_address == ADDRESS_BLOCKS_UNCORRECTABLE);
    assign clear_latency_max = reg_write && (reg_address == ADDRESS_LATENCY_MAX);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blocks_decoded <= 16'd0;
            blocks_corrected <= 16'd0;
            blocks_uncorrectable <= 16'd0;
            symbols_corrected <= 5'd0;
            status_error_count <= 5'd0;
            status_correctable <= 1'b0;
            status_parameter_error <= 1'b0;
            status_locator_length <= 6'd0;
        end else begin
            if (clear_decoded) begin
                blocks_decoded <= 16'd0;
            end else if (search_done && (blocks_decoded != 16'hFFFF)) begin
                blocks_decoded <= blocks_decoded + 16'd1;
            end

            if (clear_corrected) begin
                blocks_corrected <= 16'd0;
            end else if (search_done && correctable && (error_count != 5'd0) && (blocks_corrected != 16'hFFFF)) begin
                blocks_corrected <= blocks_corrected + 16'd1;
            end

            if (clear_uncorrectable) begin
                blocks_uncorrectable <= 16'd0;
            end else if (search_done && !correctable && (blocks_uncorrectable != 16'hFFFF)) begin
                blocks_uncorrectable <= blocks_uncorrectable + 16'd1;
            end

            if (search_done) begin
                symbols_corrected <= correctable ? error_count : 5'd0;
                status_error_count <= error_count;
                status_correctable <= correctable;
                status_parameter_error <= back_parameter_error;
                status_locator_length <= back_locator_length;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_max <= 6'd0;
            latency_last <= 6'd0;
        end else begin
            if (locator_done) begin
                latency_last <= latency;
            end
            if (clear_latency_max) begin
                latency_max <= 6'd0;
            end else if (locator_done && (latency > latency_max)) begin
                latency_max <= latency;
            end
        end
    end

    // Read mux
    always @(*) begin
        case (reg_address)
            ADDRESS_BLOCKS_DECODED:       reg_read_data = {16'd0, blocks_decoded};
            ADDRESS_BLOCKS_CORRECTED:     reg_read_data = {16'd0, blocks_corrected};
            ADDRESS_BLOCKS_UNCORRECTABLE: reg_read_data = {16'd0, blocks_uncorrectable};
            ADDRESS_SYMBOLS_CORRECTED:    reg_read_data = {27'd0, symbols_corrected};
            ADDRESS_STATUS:               reg_read_data = {10'd0, status_locator_length, 6'd0, status_parameter_error, status_correctable, 3'd0, status_error_count};
            ADDRESS_LATENCY_MAX:          reg_read_data = {26'd0, latency_max};
            ADDRESS_LATENCY_LAST:         reg_read_data = {26'd0, latency_last};
            ADDRESS_STATE:                reg_read_data = {28'd0, back_state == BACK_READ, back_state == BACK_SEARCH, front_state == FRONT_LOCATE, front_state == FRONT_RECEIVE};
            default:                      reg_read_data = 32'd0;
        endcase
    end

endmodule
