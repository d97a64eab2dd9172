// ============================================================================
// reader_dm_walk.v   Data Matrix diagonal placement sweep
// ============================================================================

module reader_dm_walk (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       restart,
    input  wire       advance,
    input  wire [5:0] mapping_size,
    output wire       position_valid,
    output wire [5:0] row,
    output wire [5:0] column,
    output wire       finished
);

    localparam CHECK = 2'd0;
    localparam UP    = 2'd1;
    localparam DOWN  = 2'd2;
    localparam DONE  = 2'd3;

    localparam UTAH    = 2'd0;
    localparam CORNER1 = 2'd1;
    localparam CORNER2 = 2'd2;

    // Row and column are kept with an offset of 8 so that the sweep's
    // negative positions stay unsigned.
    reg  [6:0] anchor_row;
    reg  [6:0] anchor_column;
    reg  [1:0] mode;
    reg        emitting;
    reg  [1:0] kind;
    reg  [2:0] bit_index;

    wire [6:0] size_offset;
    wire [6:0] size_minus_one;
    wire [6:0] size_minus_two;
    wire [6:0] size_minus_three;
    wire [6:0] size_minus_four;
    wire       corner_one_size;
    wire       corner_two_size;
    wire [6:0] wrap_shift;

    assign size_offset      = {1'b0, mapping_size} + 7'd8;
    assign size_minus_one   = {1'b0, mapping_size} - 7'd1;
    assign size_minus_two   = {1'b0, mapping_size} - 7'd2;
    assign size_minus_three = {1'b0, mapping_size} - 7'd3;
    assign size_minus_four  = {1'b0, mapping_size} - 7'd4;
    assign corner_one_size  = (mapping_size[2:0] == 3'd4);
    assign corner_two_size  = (mapping_size[2:0] == 3'd6);

    // wrap shift 4 - ((M + 4) mod 8), modulo 128
    assign wrap_shift = (mapping_size[2:0] == 3'd2) ? 7'h7E :
                        (mapping_size[2:0] == 3'd4) ? 7'd4  :
                        (mapping_size[2:0] == 3'd6) ? 7'd2  : 7'd0;

    // anchor tests
    wire row_inside;
    wire column_inside;
    wire row_not_negative;
    wire column_not_negative;
    wire covered;
    wire anchor_up;
    wire anchor_down;
    wire corner_one_hit;
    wire corner_two_hit;

    assign row_inside          = (anchor_row < size_offset);
    assign column_inside       = (anchor_column < size_offset);
    assign row_not_negative    = (anchor_row >= 7'd8);
    assign column_not_negative = (anchor_column >= 7'd8);

    // the second corner pattern has already filled these two anchors
    assign covered = corner_two_size &&
                     (((anchor_row == size_minus_two + 7'd8) && (anchor_column == 7'd8)) ||
                      ((anchor_row == 7'd8) && (anchor_column == size_minus_two + 7'd8)));

    assign anchor_up      = row_inside && column_not_negative && !covered;
    assign anchor_down    = row_not_negative && column_inside;
    assign corner_one_hit = corner_one_size && (anchor_row == size_offset) && (anchor_column == 7'd8);
    assign corner_two_hit = corner_two_size && (anchor_row == size_minus_two + 7'd8) && (anchor_column == 7'd8);

    // sweep steps
    wire       up_continue;
    wire       down_continue;
    wire [6:0] down_end_row;
    wire [6:0] down_end_column;
    wire       sweep_over;

    assign up_continue     = (anchor_row >= 7'd10) && (anchor_column + 7'd2 < size_offset);
    assign down_continue   = (anchor_row + 7'd2 < size_offset) && (anchor_column >= 7'd10);
    assign down_end_row    = anchor_row + 7'd5;
    assign down_end_column = anchor_column - 7'd1;
    assign sweep_over      = !(down_end_row < size_offset) && !(down_end_column < size_offset);

    reg        step;

    always @(*) begin
        step = 1'b0;
        if (emitting) begin
            step = (bit_index == 3'd7) && (kind == UTAH);
        end else if (mode == UP) begin
            step = !anchor_up;
        end else if (mode == DOWN) begin
            step = !anchor_down;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            anchor_row    <= 7'd0;
            anchor_column <= 7'd0;
            mode          <= DONE;
            emitting      <= 1'b0;
            kind          <= UTAH;
            bit_index     <= 3'd0;
        end else if (restart) begin
            anchor_row    <= 7'd12;
            anchor_column <= 7'd8;
            mode          <= CHECK;
            emitting      <= 1'b0;
            kind          <= UTAH;
            bit_index     <= 3'd0;
        end else if (advance) begin
            if (emitting) begin
                bit_index <= bit_index + 3'd1;
                if (bit_index == 3'd7) begin
                    emitting <= 1'b0;
                end
            end else if (mode == CHECK) begin
                mode <= UP;
                if (corner_one_hit || corner_two_hit) begin
                    emitting  <= 1'b1;
                    kind      <= corner_one_hit ? CORNER1 : CORNER2;
                    bit_index <= 3'd0;
                end
            end else if ((mode == UP && anchor_up) || (mode == DOWN && anchor_down)) begin
                emitting  <= 1'b1;
                kind      <= UTAH;
                bit_index <= 3'd0;
            end

            if (step && mode == UP) begin
                if (up_continue) begin
                    anchor_row    <= anchor_row - 7'd2;
                    anchor_column <= anchor_column + 7'd2;
                end else begin
                    anchor_row    <= anchor_row - 7'd1;
                    anchor_column <= anchor_column + 7'd5;
                    mode          <= DOWN;
                end
            end

            if (step && mode == DOWN) begin
                if (down_continue) begin
                    anchor_row    <= anchor_row + 7'd2;
                    anchor_column <= anchor_column - 7'd2;
                end else begin
                    anchor_row    <= down_end_row;
                    anchor_column <= down_end_column;
                    mode          <= sweep_over ? DONE : CHECK;
                end
            end
        end
    end

    // module position of the current bit
    reg  [6:0] utah_row;
    reg  [6:0] utah_column;
    reg  [6:0] corner_row;
    reg  [6:0] corner_column;

    always @(*) begin
        case (bit_index)
            3'd0:    utah_row = anchor_row - 7'd2;
            3'd1:    utah_row = anchor_row - 7'd2;
            3'd2:    utah_row = anchor_row - 7'd1;
            3'd3:    utah_row = anchor_row - 7'd1;
            3'd4:    utah_row = anchor_row - 7'd1;
            default: utah_row = anchor_row;
        endcase
        case (bit_index)
            3'd0:    utah_column = anchor_column - 7'd2;
            3'd1:    utah_column = anchor_column - 7'd1;
            3'd2:    utah_column = anchor_column - 7'd2;
            3'd3:    utah_column = anchor_column - 7'd1;
            3'd4:    utah_column = anchor_column;
            3'd5:    utah_column = anchor_column - 7'd2;
            3'd6:    utah_column = anchor_column - 7'd1;
            default: utah_column = anchor_column;
        endcase
    end

    always @(*) begin
        if (kind == CORNER1) begin
            case (bit_index)
                3'd0:    corner_row = size_minus_one;
                3'd1:    corner_row = size_minus_one;
                3'd2:    corner_row = size_minus_one;
                3'd5:    corner_row = 7'd1;
                3'd6:    corner_row = 7'd2;
                3'd7:    corner_row = 7'd3;
                default: corner_row = 7'd0;
            endcase
            case (bit_index)
                3'd0:    corner_column = 7'd0;
                3'd1:    corner_column = 7'd1;
                3'd2:    corner_column = 7'd2;
                3'd3:    corner_column = size_minus_two;
                default: corner_column = size_minus_one;
            endcase
        end else begin
            case (bit_index)
                3'd0:    corner_row = size_minus_three;
                3'd1:    corner_row = size_minus_two;
                3'd2:    corner_row = size_minus_one;
                3'd7:    corner_row = 7'd1;
                default: corner_row = 7'd0;
            endcase
            case (bit_index)
                3'd0:    corner_column = 7'd0;
                3'd1:    corner_column = 7'd0;
                3'd2:    corner_column = 7'd0;
                3'd3:    corner_column = size_minus_four;
                3'd4:    corner_column = size_minus_three;
                3'd5:    corner_column = size_minus_two;
                default: corner_column = size_minus_one;
            endcase
        end
    end

    // wrap of utah modules that fall off the top or the left edge
    wire       row_wraps;
    wire [6:0] row_wrapped;
    wire [6:0] column_shifted;
    wire       column_wraps;
    wire [6:0] final_row;
    wire [6:0] final_column;

    assign row_wraps      = (utah_row < 7'd8);
    assign row_wrapped    = row_wraps ? utah_row + {1'b0, mapping_size} : utah_row;
    assign column_shifted = row_wraps ? utah_column + wrap_shift : utah_column;
    assign column_wraps   = (column_shifted < 7'd8);
    assign final_row      = column_wraps ? row_wrapped + wrap_shift : row_wrapped;
    assign final_column   = column_wraps ? column_shifted + {1'b0, mapping_size} : column_shifted;

    wire [6:0] position_row;
    wire [6:0] position_column;

    assign position_row    = (kind == UTAH) ? final_row - 7'd8 : corner_row;
    assign position_column = (kind == UTAH) ? final_column - 7'd8 : corner_column;

    assign position_valid = emitting;
    assign row            = position_row[5:0];
    assign column         = position_column[5:0];
    assign finished       = (mode == DONE) && !emitting;

endmodule
