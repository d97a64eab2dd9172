// ============================================================================
// rs_readout.v   Buffer read-out with corrections and result queue
// ============================================================================

module rs_readout (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [7:0]   data_count,
    input  wire         symbol_last,
    input  wire         correctable,
    input  wire [127:0] error_positions,
    input  wire [127:0] error_values,
    input  wire [4:0]   error_count,
    output wire         read,
    output wire [7:0]   address,
    input  wire [7:0]   read_data,
    output wire         result_valid,
    input  wire         result_ready,
    output wire [7:0]   result_data,
    output wire         result_last,
    output wire         busy
);

    localparam DEPTH = 4;

    reg        reading;
    reg [7:0]  index;
    reg [7:0]  final_index;
    reg        block_symbol_last;
    reg        block_correctable;
    reg        pending;
    reg        pending_last;
    reg [7:0]  pending_correction;
    reg [8:0]  queue [0:DEPTH - 1];
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  queue_count;
    reg [7:0]  correction;

    wire       issue;
    wire       pop;
    integer    e;

    // Error value at this index, zero if none
    always @(*) begin
        correction = 8'd0;
        for (e = 0; e < 16; e = e + 1) begin
            if ((e < error_count) && (error_positions[8 * e +: 8] == index)) begin
                correction = correction | error_values[8 * e +: 8];
            end
        end
    end

    // Reads in flight count against the queue space
    assign issue = reading && ({1'b0, queue_count} + {3'b000, pending} < DEPTH);
    assign pop = result_valid && result_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            index <= 8'd0;
            final_index <= 8'd0;
            block_symbol_last <= 1'b0;
            block_correctable <= 1'b0;
            pending <= 1'b0;
            pending_last <= 1'b0;
            pending_correction <= 8'd0;
        end else begin
            if (start) begin
                reading <= (data_count != 8'd0);
                index <= 8'd0;
                final_index <= data_count - 8'd1;
                block_symbol_last <= symbol_last;
                block_correctable <= correctable;
            end else if (issue) begin
                reading <= (index != final_index);
                index <= index + 8'd1;
            end
            pending <= issue;
            pending_last <= block_symbol_last && (index == final_index);
            pending_correction <= block_correctable ? correction : 8'd0;
        end
    end

    // Result queue
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            queue_count <= 3'd0;
            queue[0] <= 9'd0;
            queue[1] <= 9'd0;
            queue[2] <= 9'd0;
            queue[3] <= 9'd0;
        end else begin
            if (pending) begin
                queue[write_pointer] <= {pending_last, read_data ^ pending_correction};
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            queue_count <= queue_count + {2'b00, pending} - {2'b00, pop};
        end
    end

    assign read = issue;
    assign address = index;
    assign result_valid = (queue_count != 3'd0);
    assign result_data = queue[read_pointer][7:0];
    assign result_last = queue[read_pointer][8];
    assign busy = reading || pending || (queue_count != 3'd0);

endmodule
