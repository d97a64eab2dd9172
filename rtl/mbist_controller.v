// ============================================================================
// mbist_controller.v   March C- sequencer and BIST registers, node 0x01
// ============================================================================

module mbist_controller (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_write,
    input  wire [7:0]   reg_address,
    input  wire [31:0]  reg_write_data,
    output reg  [31:0]  reg_read_data,
    output wire [11:0]  bist_run,
    output reg          command_select,
    output reg          command_write,
    output reg          command_read,
    output reg  [8:0]   command_address,
    output reg          command_data,
    input  wire [11:0]  mismatch
);

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    localparam [7:0] ADDRESS_CONTROL = 8'h00;
    localparam [7:0] ADDRESS_SELECT  = 8'h01;
    localparam [7:0] ADDRESS_STATUS  = 8'h02;
    localparam [7:0] ADDRESS_PASS    = 8'h03;
    localparam [7:0] ADDRESS_FAIL    = 8'h04;
    localparam [7:0] ADDRESS_FIRST   = 8'h10;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg  [11:0] select_mask;
    reg  [11:0] run_mask;
    reg         invert_expected;
    reg         sequencing;
    reg  [2:0]  drain;
    reg         done;
    wire        running;
    wire        start;

    assign running = sequencing | (drain != 3'd0);
    assign start   = reg_write & (reg_address == ADDRESS_CONTROL) & reg_write_data[0] & ~running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_mask <= 12'hFFF;
        end else if (reg_write && reg_address == ADDRESS_SELECT) begin
            select_mask <= reg_write_data[11:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_mask <= 12'd0;
        end else if (start) begin
            run_mask <= select_mask;
        end
    end

    assign bist_run = {12{running}} & run_mask;

    // Diagnostic test, CONTROL[1] taken with the start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            invert_expected <= 1'b0;
        end else if (start) begin
            invert_expected <= reg_write_data[1];
        end
    end

    // ------------------------------------------------------------------------
    // March C- sequence
    // ------------------------------------------------------------------------

    // Element 0 writes 0 upward, 1 to 4 read and write back upward (1, 2) and
    // downward (3, 4), and 5 reads 0 upward.
    reg  [2:0] element;
    reg        phase;
    reg  [8:0] count;
    wire       two_operations;
    wire       operation_write;
    wire       operation_data;
    wire       descending;
    wire       element_end;

    assign two_operations  = (element != 3'd0) & (element != 3'd5);
    assign operation_write = (element == 3'd0) | (two_operations & phase);
    assign operation_data  = ((element == 3'd1) | (element == 3'd3)) ? phase
                           : ((element == 3'd2) | (element == 3'd4)) ? ~phase
                           : 1'b0;
    assign descending      = (element == 3'd3) | (element == 3'd4);
    assign element_end     = (count == 9'd511) & (phase | ~two_operations);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequencing <= 1'b0;
            element    <= 3'd0;
            phase      <= 1'b0;
            count      <= 9'd0;
            drain      <= 3'd0;
            done       <= 1'b0;
        end else if (start) begin
            sequencing <= 1'b1;
            element    <= 3'd0;
            phase      <= 1'b0;
            count      <= 9'd0;
            done       <= 1'b0;
        end else if (sequencing) begin
            if (two_operations && !phase) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                count <= count + 9'd1;
            end
            if (element_end) begin
                element <= element + 3'd1;
                if (element == 3'd5) begin
                    sequencing <= 1'b0;
                    drain      <= 3'd5;
                end
            end
        end else if (drain != 3'd0) begin
            drain <= drain - 3'd1;
            if (drain == 3'd1) begin
                done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Broadcast command
    // ------------------------------------------------------------------------

    // The diagnostic test inverts the value expected by the reads of elements
    // 3 and 4 and leaves every write as it is, so a working memory fails at the
    // first read of element 3, its top word.
    wire command_invert;

    assign command_invert = invert_expected & descending & ~operation_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_select  <= 1'b0;
            command_write   <= 1'b0;
            command_read    <= 1'b0;
            command_address <= 9'd0;
            command_data    <= 1'b0;
        end else begin
            command_select <= sequencing;
            if (sequencing) begin
                command_write   <= operation_write;
                command_read    <= ~operation_write;
                command_address <= descending ? ~count : count;
                command_data    <= operation_data ^ command_invert;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    // A collar reports a read four cycles after its command leaves here.
    reg  [8:0]   address_delay_1;
    reg  [8:0]   address_delay_2;
    reg  [8:0]   address_delay_3;
    reg  [8:0]   address_delay_4;
    reg  [11:0]  fail;
    reg  [107:0] fail_address;
    integer      memory;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_delay_1 <= 9'd0;
            address_delay_2 <= 9'd0;
            address_delay_3 <= 9'd0;
            address_delay_4 <= 9'd0;
        end else begin
            address_delay_1 <= command_address;
            address_delay_2 <= address_delay_1;
            address_delay_3 <= address_delay_2;
            address_delay_4 <= address_delay_3;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail         <= 12'd0;
            fail_address <= 108'd0;
        end else if (start) begin
            fail         <= 12'd0;
            fail_address <= 108'd0;
        end else begin
            for (memory = 0; memory < 12; memory = memory + 1) begin
                if (mismatch[memory] && !fail[memory]) begin
                    fail[memory]                  <= 1'b1;
                    fail_address[memory * 9 +: 9] <= address_delay_4;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    wire [11:0] pass;
    wire [3:0]  memory_index;

    assign pass         = {12{done}} & run_mask & ~fail;
    assign memory_index = reg_address[3:0];

    always @(*) begin
        reg_read_data = 32'd0;
        case (reg_address)
            ADDRESS_CONTROL: reg_read_data = {30'd0, invert_expected, running};
            ADDRESS_SELECT:  reg_read_data = {20'd0, select_mask};
            ADDRESS_STATUS:  reg_read_data = {29'd0, |fail, done, running};
            ADDRESS_PASS:    reg_read_data = {20'd0, pass};
            ADDRESS_FAIL:    reg_read_data = {20'd0, fail};
            default: begin
                if (reg_address[7:4] == ADDRESS_FIRST[7:4] && memory_index < 4'd12) begin
                    reg_read_data = {23'd0, fail_address[memory_index * 9 +: 9]};
                end
            end
        endcase
    end

endmodule
