// ============================================================================
// input_line_buffer.v   Line buffer schedule and 3 x 3 window
// ============================================================================

module input_line_buffer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        pixel_valid,
    input  wire        line_first,
    input  wire [9:0]  pixel,
    input  wire        line_end,
    output reg  [89:0] window,

    output wire        lb0_select,
    output wire        lb0_write,
    output wire        lb0_read,
    output wire [8:0]  lb0_address,
    output wire [31:0] lb0_write_data,
    output wire [31:0] lb0_write_mask,
    input  wire [31:0] lb0_read_data,

    output wire        lb1_select,
    output wire        lb1_write,
    output wire        lb1_read,
    output wire [8:0]  lb1_address,
    output wire [31:0] lb1_write_data,
    output wire [31:0] lb1_write_mask,
    input  wire [31:0] lb1_read_data
);

    reg  [1:0]  slot;
    reg  [8:0]  word;
    reg  [9:0]  triplet_0;
    reg  [9:0]  triplet_1;
    reg  [29:0] current_0;
    reg  [29:0] current_1;
    reg  [29:0] next_0;
    reg  [29:0] next_1;
    reg         fetch_next;
    reg         fetch_word_0;
    reg         fetch_current;
    reg         late_column;

    wire [1:0]  pixel_slot;
    wire [8:0]  pixel_word;
    wire [9:0]  above_1;
    wire [9:0]  above_2;
    wire        prefetch;
    wire        word_complete;
    wire        line_partial;
    wire        read_access;
    wire        write_access;
    wire [8:0]  address;
    wire [29:0] new_word;
    wire [29:0] new_mask;

    assign pixel_slot = line_first ? 2'd0 : slot;
    assign pixel_word = line_first ? 9'd0 : word;

    assign above_1 = (pixel_slot == 2'd0) ? current_0[9:0]
                   : (pixel_slot == 2'd1) ? current_0[19:10]
                   : current_0[29:20];
    assign above_2 = (pixel_slot == 2'd0) ? current_1[9:0]
                   : (pixel_slot == 2'd1) ? current_1[19:10]
                   : current_1[29:20];

    // ------------------------------------------------------------------------
    // LB0 and LB1 accesses
    // ------------------------------------------------------------------------

    assign prefetch      = pixel_valid & (pixel_slot == 2'd0);
    assign word_complete = pixel_valid & (pixel_slot == 2'd2);
    assign line_partial  = line_end & (slot != 2'd0);

    assign read_access  = prefetch | fetch_word_0;
    assign write_access = word_complete | line_partial;

    assign address = fetch_word_0  ? 9'd0
                   : prefetch      ? pixel_word + 9'd1
                   : word_complete ? pixel_word
                   : word;

    assign new_word = {pixel, triplet_1, triplet_0};
    assign new_mask = word_complete   ? {30{1'b1}}
                    : (slot == 2'd2)  ? {10'd0, {20{1'b1}}}
                    : {20'd0, {10{1'b1}}};

    assign lb0_select     = read_access | write_access;
    assign lb0_write      = write_access;
    assign lb0_read       = read_access;
    assign lb0_address    = address;
    assign lb0_write_data = {2'b00, new_word};
    assign lb0_write_mask = {2'b00, new_mask};

    // LB1 takes the old LB0 word, which current_0 still holds
    assign lb1_select     = read_access | write_access;
    assign lb1_write      = write_access;
    assign lb1_read       = read_access;
    assign lb1_address    = address;
    assign lb1_write_data = {2'b00, current_0};
    assign lb1_write_mask = {2'b00, {30{1'b1}}};

    // ------------------------------------------------------------------------
    // Position and fetch sequence
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot          <= 2'd0;
            word          <= 9'd0;
            fetch_next    <= 1'b0;
            fetch_word_0  <= 1'b0;
            fetch_current <= 1'b0;
            late_column   <= 1'b0;
        end else begin
            fetch_next    <= prefetch;
            fetch_word_0  <= line_end;
            fetch_current <= fetch_word_0;
            late_column   <= fetch_current & pixel_valid;

            if (line_end) begin
                slot <= 2'd0;
                word <= 9'd0;
            end else if (word_complete) begin
                slot <= 2'd0;
                word <= pixel_word + 9'd1;
            end else if (pixel_valid) begin
                slot <= pixel_slot + 2'd1;
                word <= pixel_word;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word registers
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            triplet_0 <= 10'd0;
            triplet_1 <= 10'd0;
        end else if (pixel_valid) begin
            if (pixel_slot == 2'd0) begin
                triplet_0 <= pixel;
            end
            if (pixel_slot == 2'd1) begin
                triplet_1 <= pixel;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_0 <= 30'd0;
            next_1 <= 30'd0;
        end else if (fetch_next) begin
            next_0 <= lb0_read_data[29:0];
            next_1 <= lb1_read_data[29:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_0 <= 30'd0;
            current_1 <= 30'd0;
        end else if (fetch_current) begin
            current_0 <= lb0_read_data[29:0];
            current_1 <= lb1_read_data[29:0];
        end else if (word_complete) begin
            current_0 <= next_0;
            current_1 <= next_1;
        end
    end

    // ------------------------------------------------------------------------
    // Window, column 2 newest
    // ------------------------------------------------------------------------

    // A first pixel can arrive in the cycle that word 0 is read out, two
    // cycles after the line end, and then takes the rows above it from the
    // old current words. Those two pixels are written again from word 0 in
    // the next cycle, which never holds a pixel, so no window is affected.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= 90'd0;
        end else if (pixel_valid) begin
            window[9:0]   <= window[19:10];
            window[19:10] <= window[29:20];
            window[29:20] <= above_2;
            window[39:30] <= window[49:40];
            window[49:40] <= window[59:50];
            window[59:50] <= above_1;
            window[69:60] <= window[79:70];
            window[79:70] <= window[89:80];
            window[89:80] <= pixel;
        end else if (late_column) begin
            window[29:20] <= current_1[9:0];
            window[59:50] <= current_0[9:0];
        end
    end

endmodule
