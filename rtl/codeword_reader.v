// ============================================================================
// codeword_reader.v   Grid buffers to de-interleaved codeword blocks
// ============================================================================

module codeword_reader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    input  wire [31:0] reg_write_data,
    output reg  [31:0] reg_read_data,

    // grid buffer port
    output wire        grid_free,
    input  wire        grid_fill_start,
    input  wire        grid_write,
    input  wire [8:0]  grid_write_address,
    input  wire [63:0] grid_write_data,
    input  wire        grid_fill_done,
    input  wire [6:0]  grid_fill_size,
    input  wire        grid_fill_transpose,

    // GRID0 and GRID1
    output wire        grid0_select,
    output wire        grid0_write,
    output wire        grid0_read,
    output wire [8:0]  grid0_address,
    output wire [63:0] grid0_write_data,
    output wire [63:0] grid0_write_mask,
    input  wire [63:0] grid0_read_data,
    output wire        grid1_select,
    output wire        grid1_write,
    output wire        grid1_read,
    output wire [8:0]  grid1_address,
    output wire [63:0] grid1_write_data,
    output wire [63:0] grid1_write_mask,
    input  wire [63:0] grid1_read_data,

    // codeword stream
    output wire        codeword_valid,
    input  wire        codeword_ready,
    output wire [7:0]  codeword_data,
    output wire        codeword_first,
    output wire        codeword_last,
    output reg         codeword_symbol_last,
    output reg  [7:0]  block_length,
    output wire [5:0]  block_check_count,
    output wire        block_field,
    output wire        block_first_root
);

    localparam FILLING = 2'd1;
    localparam READING = 2'd3;

    localparam IDLE  = 3'd0;
    localparam INIT  = 3'd1;
    localparam RUN   = 3'd2;
    localparam FILL  = 3'd3;
    localparam DRAIN = 3'd4;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg         staged_symbology;
    reg         staged_invert;
    reg  [2:0]  staged_mask;
    reg  [7:0]  staged_threshold;
    reg  [3:0]  staged_group1;
    reg  [3:0]  staged_group2;
    reg  [7:0]  staged_data;
    reg  [5:0]  staged_check;

    reg         window_buffer;
    reg  [5:0]  window_row;
    reg  [5:0]  window_column;
    reg  [31:0] window_data;
    reg         window_pending;
    reg  [1:0]  window_index;

    reg         start_refused;
    reg         overrun;

    wire        write_settings;
    wire        write_blocks;
    wire        write_status;
    wire        write_window;
    wire        command_valid;
    wire        command_buffer;
    wire        command_start;

    assign write_settings = reg_write && (reg_address == 8'h00);
    assign write_blocks   = reg_write && (reg_address == 8'h01);
    assign write_status   = reg_write && (reg_address == 8'h04);
    assign write_window   = reg_write && (reg_address == 8'h06);
    assign command_valid  = reg_write && (reg_address[7:1] == 7'h01) && (reg_write_data[1:0] != 2'b00);
    assign command_buffer = reg_address[0];
    assign command_start  = reg_write_data[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_symbology <= 1'b0;
            staged_invert    <= 1'b0;
            staged_mask      <= 3'd0;
            staged_threshold <= 8'h80;
        end else if (write_settings) begin
            staged_symbology <= reg_write_data[0];
            staged_invert    <= reg_write_data[1];
            staged_mask      <= reg_write_data[6:4];
            staged_threshold <= reg_write_data[15:8];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_group1 <= 4'd0;
            staged_group2 <= 4'd0;
            staged_data   <= 8'd0;
            staged_check  <= 6'd0;
        end else if (write_blocks) begin
            staged_group1 <= reg_write_data[3:0];
            staged_group2 <= reg_write_data[7:4];
            staged_data   <= reg_write_data[15:8];
            staged_check  <= reg_write_data[21:16];
        end
    end

    // ------------------------------------------------------------------------
    // Buffer states
    // ------------------------------------------------------------------------

    wire [1:0]  state0;
    wire [1:0]  state1;
    wire        next_fill;
    wire [6:0]  size0;
    wire [6:0]  size1;
    wire        transpose0;
    wire        transpose1;
    wire [1:0]  start_accepted;
    wire        command_refused;
    wire        settings_valid;
    wire        walk_done;
    reg         walk_buffer;
    wire        read_request;
    wire        read_buffer;
    wire [8:0]  read_address;

    grid_control u_grid_control (
        .clk                 (clk),
        .rst_n               (rst_n),
        .grid_free           (grid_free),
        .grid_fill_start     (grid_fill_start),
        .grid_write          (grid_write),
        .grid_write_address  (grid_write_address),
        .grid_write_data     (grid_write_data),
        .grid_fill_done      (grid_fill_done),
        .grid_fill_size      (grid_fill_size),
        .grid_fill_transpose (grid_fill_transpose),
        .command_valid       (command_valid),
        .command_buffer      (command_buffer),
        .command_start       (command_start),
        .settings_valid      (settings_valid),
        .start_accepted      (start_accepted),
        .command_refused     (command_refused),
        .walk_done           (walk_done),
        .walk_buffer         (walk_buffer),
        .read_request        (read_request),
        .read_buffer         (read_buffer),
        .read_address        (read_address),
        .state0              (state0),
        .state1              (state1),
        .next_fill           (next_fill),
        .size0               (size0),
        .size1               (size1),
        .transpose0          (transpose0),
        .transpose1          (transpose1),
        .grid0_select        (grid0_select),
        .grid0_write         (grid0_write),
        .grid0_read          (grid0_read),
        .grid0_address       (grid0_address),
        .grid0_write_data    (grid0_write_data),
        .grid0_write_mask    (grid0_write_mask),
        .grid1_select        (grid1_select),
        .grid1_write         (grid1_write),
        .grid1_read          (grid1_read),
        .grid1_address       (grid1_address),
        .grid1_write_data    (grid1_write_data),
        .grid1_write_mask    (grid1_write_mask)
    );

    // ------------------------------------------------------------------------
    // Start checks on the staged settings and the addressed buffer's size
    // ------------------------------------------------------------------------

    wire [6:0]  command_size;
    wire        qr_size_valid;
    wire        datamatrix_size_valid;
    wire [8:0]  longest_block;

    assign command_size  = command_buffer ? size1 : size0;
    assign qr_size_valid = (command_size >= 7'd21) && (command_size <= 7'd61) && (command_size[1:0] == 2'b01);
    assign datamatrix_size_valid = ((command_size >= 7'd10) && (command_size <= 7'd26) && !command_size[0]) ||
                                   ((command_size >= 7'd32) && (command_size <= 7'd52) && (command_size[1:0] == 2'b00)) ||
                                   (command_size == 7'd64);
    assign longest_block = {1'b0, staged_data} + {3'd0, staged_check} + {8'd0, staged_group2 != 4'd0};
    assign settings_valid = (staged_symbology ? datamatrix_size_valid : qr_size_valid) &&
                            (staged_group1 != 4'd0) && (staged_data != 8'd0) && !longest_block[8];

    // ------------------------------------------------------------------------
    // Settings per buffer, copied when the buffer is started
    // ------------------------------------------------------------------------

    reg  [34:0] buffer_settings0;
    reg  [34:0] buffer_settings1;
    wire [34:0] staged_settings;

    assign staged_settings = {staged_symbology, staged_invert, staged_mask, staged_threshold,
                              staged_group1, staged_group2, staged_data, staged_check};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_settings0 <= 35'd0;
            buffer_settings1 <= 35'd0;
        end else begin
            if (start_accepted[0]) begin
                buffer_settings0 <= staged_settings;
            end
            if (start_accepted[1]) begin
                buffer_settings1 <= staged_settings;
            end
        end
    end

    // settings of the buffer being walked
    wire [34:0] walk_settings;
    reg         symbology;
    wire        invert;
    reg  [2:0]  mask;
    wire [7:0]  threshold;
    wire [3:0]  group1;
    wire [3:0]  group2;
    wire [7:0]  data_count;
    wire [5:0]  check_count;
    reg  [6:0]  size;
    reg         transpose;
    reg  [5:0]  mapping_size;
    wire [4:0]  block_count;

    assign walk_settings = walk_buffer ? buffer_settings1 : buffer_settings0;
    assign invert        = walk_settings[33];
    assign threshold     = walk_settings[29:22];
    assign group1        = walk_settings[21:18];
    assign group2        = walk_settings[17:14];
    assign data_count    = walk_settings[13:6];
    assign check_count   = walk_settings[5:0];
    assign block_count   = {1'b0, group1} + {1'b0, group2};

    assign block_check_count = check_count;
    assign block_field       = symbology;
    assign block_first_root  = symbology;

    // Symbol shape of the next walk, registered when the buffer is picked
    // because the walk and position logic would not close timing through
    // the settings multiplexer.
    reg  [2:0]  walk_state;
    wire        pick_buffer;
    wire [34:0] pick_settings;
    wire [6:0]  pick_size;
    wire [5:0]  pick_mapping_size;

    assign pick_buffer       = (state0 != READING);
    assign pick_settings     = pick_buffer ? buffer_settings1 : buffer_settings0;
    assign pick_size         = pick_buffer ? size1 : size0;
    assign pick_mapping_size = (pick_size <= 7'd26) ? pick_size[5:0] - 6'd2 :
                               pick_size[6] ? 6'd56 : pick_size[5:0] - 6'd4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbology    <= 1'b0;
            mask         <= 3'd0;
            size         <= 7'd0;
            transpose    <= 1'b0;
            mapping_size <= 6'd0;
        end else if (walk_state == IDLE) begin
            symbology    <= pick_settings[34];
            mask         <= pick_settings[32:30];
            size         <= pick_size;
            transpose    <= pick_buffer ? transpose1 : transpose0;
            mapping_size <= pick_mapping_size;
        end
    end

    // ------------------------------------------------------------------------
    // Walk control
    // ------------------------------------------------------------------------

    reg  [4:0]  block;
    reg  [1:0]  credits;
    reg  [2:0]  bit_count;
    reg  [4:0]  lane;
    reg  [7:0]  round;
    reg         extra_done;
    reg  [7:0]  member_count;

    wire        qr_valid;
    wire [5:0]  qr_row;
    wire [5:0]  qr_column;
    wire        qr_finished;
    wire        dm_valid;
    wire [5:0]  dm_row;
    wire [5:0]  dm_column;
    wire        dm_finished;
    wire        module_valid;
    wire        module_data;
    wire        module_mask;
    wire [5:0]  module_row;
    wire [5:0]  module_column;
    wire        codeword_taken;

    wire        restart;
    wire        running;
    wire        filling;
    wire        block_open;
    wire        candidate;
    wire        member;
    wire        window_grant;
    wire        credit_wait;
    wire        advance;
    wire        take_bit;
    wire        take_credit;
    wire        codeword_end;
    wire        last_lane;
    wire        walk_finished;
    wire [4:0]  last_block;

    assign restart       = (walk_state == INIT);
    assign running       = (walk_state == RUN);
    assign filling       = (walk_state == FILL);
    assign block_open    = (member_count != block_length);
    assign candidate     = filling || (module_valid && module_data);
    assign member        = (lane == block);
    assign window_grant  = window_pending && ((window_buffer ? state1 : state0) != FILLING);
    assign credit_wait   = block_open && candidate && member && (bit_count == 3'd0) && (credits == 2'd2);
    assign advance       = running && !window_grant && !credit_wait;
    assign take_bit      = (running || filling) && !window_grant && !credit_wait && block_open && candidate;
    assign take_credit   = take_bit && member && (bit_count == 3'd0);
    assign codeword_end  = take_bit && (bit_count == 3'd7);
    assign last_block    = block_count - 5'd1;
    assign last_lane     = (lane == last_block);
    assign walk_finished = (symbology ? dm_finished : qr_finished) && !module_valid;
    assign walk_done     = (walk_state == DRAIN) && (credits == 2'd0) && codeword_symbol_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_state           <= IDLE;
            walk_buffer          <= 1'b0;
            block                <= 5'd0;
            block_length         <= 8'd0;
            codeword_symbol_last <= 1'b0;
        end else begin
            case (walk_state)
                IDLE: begin
                    block <= 5'd0;
                    if (state0 == READING || state1 == READING) begin
                        walk_buffer <= pick_buffer;
                        walk_state  <= INIT;
                    end
                end
                INIT: begin
                    block_length         <= data_count + {2'd0, check_count} + {7'd0, block >= {1'b0, group1}};
                    codeword_symbol_last <= (block == last_block);
                    walk_state           <= RUN;
                end
                RUN: begin
                    if (!block_open) begin
                        walk_state <= DRAIN;
                    end else if (walk_finished) begin
                        walk_state <= FILL;
                    end
                end
                FILL: begin
                    if (!block_open) begin
                        walk_state <= DRAIN;
                    end
                end
                default: begin
                    if (credits == 2'd0) begin
                        if (codeword_symbol_last) begin
                            walk_state <= IDLE;
                        end else begin
                            block      <= block + 5'd1;
                            walk_state <= INIT;
                        end
                    end
                end
            endcase
        end
    end

    // Block length is loaded in INIT, so the RUN test of block_open sees a
    // stale value in the INIT cycle only, when no bit can be taken.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count    <= 3'd0;
            lane         <= 5'd0;
            round        <= 8'd0;
            extra_done   <= 1'b0;
            member_count <= 8'd0;
        end else if (restart) begin
            bit_count    <= 3'd0;
            lane         <= 5'd0;
            round        <= 8'd0;
            extra_done   <= 1'b0;
            member_count <= 8'd0;
        end else if (take_bit) begin
            bit_count <= bit_count + 3'd1;
            if (codeword_end && member) begin
                member_count <= member_count + 8'd1;
            end
            if (codeword_end) begin
                if (!last_lane) begin
                    lane <= lane + 5'd1;
                end else if (!extra_done && (group2 != 4'd0) && (round + 8'd1 == data_count)) begin
                    // the column of extra data codewords goes to the long blocks only
                    lane       <= {1'b0, group1};
                    round      <= round + 8'd1;
                    extra_done <= 1'b1;
                end else begin
                    lane  <= 5'd0;
                    round <= round + 8'd1;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= 2'd0;
        end else begin
            credits <= credits + {1'b0, take_credit} - {1'b0, codeword_taken};
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline S0 and S1
    // ------------------------------------------------------------------------

    reader_qr_walk u_qr_walk (
        .clk            (clk),
        .rst_n          (rst_n),
        .restart        (restart && !symbology),
        .advance        (advance),
        .size           (size),
        .position_valid (qr_valid),
        .row            (qr_row),
        .column         (qr_column),
        .finished       (qr_finished)
    );

    reader_dm_walk u_dm_walk (
        .clk            (clk),
        .rst_n          (rst_n),
        .restart        (restart && symbology),
        .advance        (advance),
        .mapping_size   (mapping_size),
        .position_valid (dm_valid),
        .row            (dm_row),
        .column         (dm_column),
        .finished       (dm_finished)
    );

    reader_position u_position (
        .clk             (clk),
        .rst_n           (rst_n),
        .flush           (restart),
        .advance         (advance),
        .symbology       (symbology),
        .size            (size),
        .mask            (mask),
        .position_valid  (symbology ? dm_valid : qr_valid),
        .position_row    (symbology ? dm_row : qr_row),
        .position_column (symbology ? dm_column : qr_column),
        .module_valid    (module_valid),
        .module_data     (module_data),
        .module_mask     (module_mask),
        .module_row      (module_row),
        .module_column   (module_column)
    );

    // ------------------------------------------------------------------------
    // S2 grid read, window first
    // ------------------------------------------------------------------------

    wire [5:0] read_row;
    wire [5:0] read_column;
    wire       read_transpose;
    wire [5:0] stored_row;
    wire [5:0] stored_column;
    wire       walk_read;

    assign walk_read      = take_bit && member && !filling;
    assign read_row       = window_grant ? window_row : module_row;
    assign read_column    = window_grant ? window_column + {4'd0, window_index} : module_column;
    assign read_transpose = window_grant ? (window_buffer ? transpose1 : transpose0) : transpose;
    assign stored_row     = read_transpose ? read_column : read_row;
    assign stored_column  = read_transpose ? read_row : read_column;
    assign read_request   = window_grant || walk_read;
    assign read_buffer    = window_grant ? window_buffer : walk_buffer;
    assign read_address   = {stored_row, stored_column[5:3]};

    reg        issue_valid;
    reg        issue_zero;
    reg        issue_mask;
    reg        issue_last;
    reg        issue_window;
    reg  [1:0] issue_window_index;
    reg        issue_buffer;
    reg  [2:0] issue_byte;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid        <= 1'b0;
            issue_zero         <= 1'b0;
            issue_mask         <= 1'b0;
            issue_last         <= 1'b0;
            issue_window       <= 1'b0;
            issue_window_index <= 2'd0;
            issue_buffer       <= 1'b0;
            issue_byte         <= 3'd0;
        end else begin
            issue_valid        <= take_bit && member;
            issue_zero         <= filling;
            issue_mask         <= module_mask && !filling;
            issue_last         <= (bit_count == 3'd7);
            issue_window       <= window_grant;
            issue_window_index <= window_index;
            issue_buffer       <= read_buffer;
            issue_byte         <= stored_column[2:0];
        end
    end

    // ------------------------------------------------------------------------
    // S3 and S4
    // ------------------------------------------------------------------------

    wire       sample_window;
    wire [7:0] sample;
    reg  [1:0] sample_window_index;

    reader_assembly u_assembly (
        .clk             (clk),
        .rst_n           (rst_n),
        .block_start     (restart),
        .block_length    (block_length),
        .threshold       (threshold),
        .invert          (invert),
        .issue_valid     (issue_valid),
        .issue_zero      (issue_zero),
        .issue_mask      (issue_mask),
        .issue_last      (issue_last),
        .issue_window    (issue_window),
        .issue_buffer    (issue_buffer),
        .issue_byte      (issue_byte),
        .grid0_read_data (grid0_read_data),
        .grid1_read_data (grid1_read_data),
        .sample_window   (sample_window),
        .sample          (sample),
        .codeword_valid  (codeword_valid),
        .codeword_ready  (codeword_ready),
        .codeword_data   (codeword_data),
        .codeword_first  (codeword_first),
        .codeword_last   (codeword_last),
        .codeword_taken  (codeword_taken)
    );

    // ------------------------------------------------------------------------
    // Window reads
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_buffer  <= 1'b0;
            window_row     <= 6'd0;
            window_column  <= 6'd0;
            window_pending <= 1'b0;
            window_index   <= 2'd0;
        end else if (write_window) begin
            window_buffer  <= reg_write_data[0];
            window_row     <= reg_write_data[13:8];
            window_column  <= reg_write_data[21:16];
            window_pending <= 1'b1;
            window_index   <= 2'd0;
        end else if (window_grant) begin
            window_index <= window_index + 2'd1;
            if (window_index == 2'd3) begin
                window_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_window_index <= 2'd0;
            window_data         <= 32'd0;
        end else begin
            sample_window_index <= issue_window_index;
            // One constant byte lane for each index. A computed part-select
            // on the left side is written back by Yosys as an out-of-range
            // select, which the mutant runs then simulate as lost bytes.
            if (sample_window && sample_window_index == 2'd0) begin
                window_data[7:0] <= sample;
            end
            if (sample_window && sample_window_index == 2'd1) begin
                window_data[15:8] <= sample;
            end
            if (sample_window && sample_window_index == 2'd2) begin
                window_data[23:16] <= sample;
            end
            if (sample_window && sample_window_index == 2'd3) begin
                window_data[31:24] <= sample;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status and read-back
    // ------------------------------------------------------------------------

    wire overrun_set;

    assign overrun_set = take_bit && member && filling;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_refused <= 1'b0;
            overrun       <= 1'b0;
        end else begin
            start_refused <= command_refused || (start_refused && !(write_status && reg_write_data[8]));
            overrun       <= overrun_set || (overrun && !(write_status && reg_write_data[9]));
        end
    end

    wire window_busy;

    assign window_busy = window_pending || issue_window || sample_window;

    always @(*) begin
        case (reg_address)
            8'h00:   reg_read_data = {16'd0, staged_threshold, 1'b0, staged_mask, 2'd0, staged_invert, staged_symbology};
            8'h01:   reg_read_data = {10'd0, staged_check, staged_data, staged_group2, staged_group1};
            8'h04:   reg_read_data = {22'd0, overrun, start_refused, window_busy, walk_buffer,
                                      walk_state != IDLE, next_fill, state1, state0};
            8'h05:   reg_read_data = {16'd0, transpose1, size1, transpose0, size0};
            8'h06:   reg_read_data = {10'd0, window_column, 2'd0, window_row, 7'd0, window_buffer};
            8'h07:   reg_read_data = window_data;
            default: reg_read_data = 32'd0;
        endcase
    end

endmodule
