// ============================================================================
// locator_histogram.v   Cell histograms in HIST and cell scores
// ============================================================================

module locator_histogram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  score_min,

    input  wire        frame_clear,
    input  wire        sample_valid,
    input  wire [2:0]  sample_bin,
    input  wire [1:0]  sample_weight,
    input  wire [10:0] sample_x,
    input  wire [9:0]  sample_y,
    input  wire        line_end,
    input  wire [9:0]  line_y,
    input  wire        frame_end,
    output wire        busy,

    output wire        hist_select,
    output wire        hist_write,
    output wire        hist_read,
    output wire [7:0]  hist_address,
    output wire [63:0] hist_write_data,
    output wire [63:0] hist_write_mask,
    input  wire [63:0] hist_read_data,

    output reg         candidate_valid,
    output reg  [7:0]  candidate_x,
    output reg  [6:0]  candidate_y,
    output reg  [7:0]  candidate_score
);

    // ------------------------------------------------------------------------
    // Row sums of the open cell
    // ------------------------------------------------------------------------

    reg  [39:0] sums;
    reg         sums_open;
    reg  [7:0]  sums_cell;
    reg         sums_last;
    reg  [6:0]  cell_row;
    reg  [7:0]  valid_cells;

    wire [39:0] added;

    genvar bin;

    generate
        for (bin = 0; bin < 8; bin = bin + 1) begin : bin_sums
            assign added[5*bin +: 5] = sums[5*bin +: 5] + ((sample_bin == bin) ? {3'd0, sample_weight} : 5'd0);
        end
    endgenerate

    wire        handoff_sample = sample_valid & (sample_x[2:0] == 3'd7);
    wire        handoff_line   = line_end & sums_open;
    wire        handoff        = handoff_sample | handoff_line;
    wire [39:0] handoff_sums   = handoff_sample ? added : sums;
    wire [7:0]  handoff_cell   = handoff_sample ? sample_x[10:3] : sums_cell;
    wire        handoff_last   = handoff_sample ? (sample_y[2:0] == 3'd7) : sums_last;
    wire [6:0]  handoff_row    = handoff_sample ? sample_y[9:3] : cell_row;
    wire        handoff_read   = handoff_cell < valid_cells;
    wire [7:0]  handoff_next   = handoff_cell + 8'd1;

    // Cells that hold sums of the current cell row, after this cycle's events
    wire [7:0] cells_after = (line_end & (line_y[2:0] == 3'd7)) ? 8'd0
                           : (handoff & ~handoff_last & (handoff_next > valid_cells)) ? handoff_next
                           : valid_cells;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums        <= 40'd0;
            sums_open   <= 1'b0;
            sums_cell   <= 8'd0;
            sums_last   <= 1'b0;
            cell_row    <= 7'd0;
            valid_cells <= 8'd0;
        end else begin
            if (frame_clear | frame_end | handoff) begin
                sums      <= 40'd0;
                sums_open <= 1'b0;
            end else if (sample_valid) begin
                sums      <= added;
                sums_open <= 1'b1;
            end

            if (sample_valid) begin
                sums_cell <= sample_x[10:3];
                sums_last <= sample_y[2:0] == 3'd7;
                cell_row  <= sample_y[9:3];
            end

            if (frame_clear | frame_end) begin
                valid_cells <= 8'd0;
            end else begin
                valid_cells <= cells_after;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame end pass over the open cell row
    // ------------------------------------------------------------------------

    reg         pass_active;
    reg  [7:0]  pass_cell;
    reg  [7:0]  pass_limit;

    reg         pending_valid;
    reg  [39:0] pending_sums;
    reg  [7:0]  pending_cell;
    reg  [6:0]  pending_row;
    reg         pending_read;
    reg         pending_score;

    reg         operation;
    reg  [1:0]  phase;

    wire take       = pending_valid & ~operation;
    wire pending_in = ~pending_valid | take;
    wire pass_token = pass_active & pending_in & ~handoff;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active <= 1'b0;
            pass_cell   <= 8'd0;
            pass_limit  <= 8'd0;
        end else begin
            if (frame_clear) begin
                pass_active <= 1'b0;
            end else if (frame_end) begin
                pass_active <= cells_after != 8'd0;
                pass_cell   <= 8'd0;
                pass_limit  <= cells_after;
            end else if (pass_token) begin
                pass_active <= pass_cell + 8'd1 != pass_limit;
                pass_cell   <= pass_cell + 8'd1;
            end
        end
    end

    // One flush waits here while the previous one is in HIST
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_sums  <= 40'd0;
            pending_cell  <= 8'd0;
            pending_row   <= 7'd0;
            pending_read  <= 1'b0;
            pending_score <= 1'b0;
        end else begin
            if (handoff) begin
                pending_valid <= 1'b1;
                pending_sums  <= handoff_sums;
                pending_cell  <= handoff_cell;
                pending_row   <= handoff_row;
                pending_read  <= handoff_read;
                pending_score <= handoff_last;
            end else if (pass_token) begin
                pending_valid <= 1'b1;
                pending_sums  <= 40'd0;
                pending_cell  <= pass_cell;
                pending_row   <= cell_row;
                pending_read  <= 1'b1;
                pending_score <= 1'b1;
            end else if (take) begin
                pending_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // HIST read, add, write or score
    // ------------------------------------------------------------------------

    reg  [39:0] operation_sums;
    reg  [7:0]  operation_cell;
    reg  [6:0]  operation_row;
    reg         operation_read;
    reg         operation_score;
    reg  [63:0] stored;
    reg  [63:0] total;

    wire [63:0] summed;

    generate
        for (bin = 0; bin < 8; bin = bin + 1) begin : bin_adders
            assign summed[8*bin +: 8] = stored[8*bin +: 8] + {3'd0, operation_sums[5*bin +: 5]};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operation       <= 1'b0;
            phase           <= 2'd0;
            operation_sums  <= 40'd0;
            operation_cell  <= 8'd0;
            operation_row   <= 7'd0;
            operation_read  <= 1'b0;
            operation_score <= 1'b0;
            stored          <= 64'd0;
            total           <= 64'd0;
        end else begin
            if (take) begin
                operation       <= 1'b1;
                phase           <= 2'd0;
                operation_sums  <= pending_sums;
                operation_cell  <= pending_cell;
                operation_row   <= pending_row;
                operation_read  <= pending_read;
                operation_score <= pending_score;
            end else if (operation) begin
                phase <= phase + 2'd1;
                if (phase == 2'd3) begin
                    operation <= 1'b0;
                end
            end

            if (operation & (phase == 2'd1)) begin
                stored <= operation_read ? hist_read_data : 64'd0;
            end
            if (operation & (phase == 2'd2)) begin
                total <= summed;
            end
        end
    end

    assign hist_read       = operation & (phase == 2'd0) & operation_read;
    assign hist_write      = operation & (phase == 2'd3) & ~operation_score;
    assign hist_select     = hist_read | hist_write;
    assign hist_address    = operation_cell;
    assign hist_write_data = total;
    assign hist_write_mask = {64{1'b1}};

    // ------------------------------------------------------------------------
    // Cell score
    // ------------------------------------------------------------------------

    wire [8:0] orientation_0 = {1'b0, total[7:0]}   + {1'b0, total[39:32]};
    wire [8:0] orientation_1 = {1'b0, total[15:8]}  + {1'b0, total[47:40]};
    wire [8:0] orientation_2 = {1'b0, total[23:16]} + {1'b0, total[55:48]};
    wire [8:0] orientation_3 = {1'b0, total[31:24]} + {1'b0, total[63:56]};

    wire [8:0] straight = (orientation_0 < orientation_2) ? orientation_0 : orientation_2;
    wire [8:0] diagonal = (orientation_1 < orientation_3) ? orientation_1 : orientation_3;
    wire [8:0] score    = (straight > diagonal) ? straight : diagonal;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_x     <= 8'd0;
            candidate_y     <= 7'd0;
            candidate_score <= 8'd0;
        end else begin
            candidate_valid <= operation & (phase == 2'd3) & operation_score & (score >= {1'b0, score_min});
            candidate_x     <= operation_cell;
            candidate_y     <= operation_row;
            candidate_score <= score[7:0];
        end
    end

    assign busy = pending_valid | operation | pass_active | candidate_valid;

endmodule
