// ============================================================================
// reader_qr_walk.v   QR column-pair placement walk
// ============================================================================

module reader_qr_walk (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       restart,
    input  wire       advance,
    input  wire [6:0] size,
    output wire       position_valid,
    output wire [5:0] row,
    output wire [5:0] column,
    output wire       finished
);

    reg  [5:0] row_count;
    reg  [5:0] pair_column;
    reg        left;
    reg        upward;
    reg        active;

    wire [5:0] last_index;
    wire       pair_end;

    assign last_index = size[5:0] - 6'd1;
    assign pair_end   = upward ? (row_count == 6'd0) : (row_count == last_index);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_count   <= 6'd0;
            pair_column <= 6'd0;
            left        <= 1'b0;
            upward      <= 1'b1;
            active      <= 1'b0;
        end else if (restart) begin
            row_count   <= last_index;
            pair_column <= last_index;
            left        <= 1'b0;
            upward      <= 1'b1;
            active      <= 1'b1;
        end else if (advance && active) begin
            left <= !left;
            if (left) begin
                if (!pair_end) begin
                    row_count <= upward ? row_count - 6'd1 : row_count + 6'd1;
                end else if (pair_column == 6'd1) begin
                    active <= 1'b0;
                end else begin
                    // column 6 is the vertical timing pattern, so the pair after 8 is 5 and 4
                    pair_column <= (pair_column == 6'd8) ? 6'd5 : pair_column - 6'd2;
                    upward      <= !upward;
                end
            end
        end
    end

    assign position_valid = active;
    assign row            = row_count;
    assign column         = pair_column - {5'd0, left};
    assign finished       = !active;

endmodule
