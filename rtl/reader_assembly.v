// ============================================================================
// reader_assembly.v   Module threshold, codeword packing and output queue
// ============================================================================

module reader_assembly (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        block_start,
    input  wire [7:0]  block_length,
    input  wire [7:0]  threshold,
    input  wire        invert,

    // issued module, one cycle after its grid read
    input  wire        issue_valid,
    input  wire        issue_zero,
    input  wire        issue_mask,
    input  wire        issue_last,
    input  wire        issue_window,
    input  wire        issue_buffer,
    input  wire [2:0]  issue_byte,
    input  wire [63:0] grid0_read_data,
    input  wire [63:0] grid1_read_data,

    // window sample
    output reg         sample_window,
    output wire [7:0]  sample,

    // codeword stream
    output wire        codeword_valid,
    input  wire        codeword_ready,
    output wire [7:0]  codeword_data,
    output wire        codeword_first,
    output wire        codeword_last,
    output wire        codeword_taken
);

    // S3 read word registers
    reg [63:0] read_word0;
    reg [63:0] read_word1;
    reg        read_buffer;
    reg [2:0]  read_byte;
    reg        sample_valid;
    reg        sample_zero;
    reg        sample_mask;
    reg        sample_last;

    // Each buffer's word is registered on its own, without the buffer
    // choice in front, so every register can stand at its own macro's pins.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word0 <= 64'd0;
            read_word1 <= 64'd0;
        end else begin
            read_word0 <= grid0_read_data;
            read_word1 <= grid1_read_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_buffer   <= 1'b0;
            read_byte     <= 3'd0;
            sample_valid  <= 1'b0;
            sample_zero   <= 1'b0;
            sample_mask   <= 1'b0;
            sample_last   <= 1'b0;
            sample_window <= 1'b0;
        end else begin
            read_buffer   <= issue_buffer;
            read_byte     <= issue_byte;
            sample_valid  <= issue_valid;
            sample_zero   <= issue_zero;
            sample_mask   <= issue_mask;
            sample_last   <= issue_last;
            sample_window <= issue_window;
        end
    end

    // S4 sample select
    wire [63:0] read_word;

    assign read_word = read_buffer ? read_word1 : read_word0;
    assign sample    = read_word[8 * read_byte +: 8];

    // S4 module bit and codeword shift
    wire       module_bit;
    wire [7:0] completed;
    wire       push;
    reg  [6:0] shift;

    assign module_bit = !sample_zero && ((sample < threshold) ^ invert ^ sample_mask);
    assign completed  = {shift, module_bit};
    assign push       = sample_valid && sample_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= 7'd0;
        end else if (sample_valid) begin
            shift <= completed[6:0];
        end
    end

    // codeword position in the block
    reg  [7:0] pushed;
    wire       first_of_block;
    wire       last_of_block;

    assign first_of_block = (pushed == 8'd0);
    assign last_of_block  = (pushed + 8'd1 == block_length);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pushed <= 8'd0;
        end else if (block_start) begin
            pushed <= 8'd0;
        end else if (push) begin
            pushed <= pushed + 8'd1;
        end
    end

    // two-entry output queue, head in slot 0
    reg  [9:0] slot0;
    reg  [9:0] slot1;
    reg        valid0;
    reg        valid1;
    wire [9:0] entry;
    wire       pop;

    assign entry = {first_of_block, last_of_block, completed};
    assign pop   = valid0 && codeword_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot0  <= 10'd0;
            slot1  <= 10'd0;
            valid0 <= 1'b0;
            valid1 <= 1'b0;
        end else if (pop) begin
            if (valid1) begin
                slot0  <= slot1;
                slot1  <= entry;
                valid1 <= push;
            end else begin
                slot0  <= entry;
                valid0 <= push;
            end
        end else if (push) begin
            if (valid0) begin
                slot1  <= entry;
                valid1 <= 1'b1;
            end else begin
                slot0  <= entry;
                valid0 <= 1'b1;
            end
        end
    end

    assign codeword_valid = valid0;
    assign codeword_data  = slot0[7:0];
    assign codeword_last  = slot0[8];
    assign codeword_first = slot0[9];
    assign codeword_taken = pop;

endmodule
