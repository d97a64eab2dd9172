// ============================================================================
// sampler_planner.v   Tile fetch planner and issue stage
// ============================================================================

module sampler_planner #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                symbol_start,
    input  wire [6:0]          size,
    input  wire                x_negative,
    input  wire                y_negative,

    input  wire [LANES-1:0]    position_valid,
    input  wire [11*LANES-1:0] position_x,
    input  wire [11*LANES-1:0] position_y,
    input  wire [6*LANES-1:0]  position_row,
    input  wire [6*LANES-1:0]  position_column,
    output reg                 skid_valid,

    output reg                 tile_request,
    output reg  [4:0]          tile_block_x,
    output reg  [5:0]          tile_block_y,
    input  wire                tile_accept,
    output reg                 issue_target,
    output wire                fetch_accepted,

    output wire [LANES-1:0]    issue_valid,
    output reg  [LANES-1:0]    issue_lane_target,
    output reg  [3*LANES-1:0]  issue_offset_x,
    output reg  [2*LANES-1:0]  issue_offset_y,
    output reg  [4*LANES-1:0]  issue_fraction_x,
    output reg  [4*LANES-1:0]  issue_fraction_y,
    output reg  [6*LANES-1:0]  issue_row,
    output reg  [6*LANES-1:0]  issue_column
);

    // ------------------------------------------------------------------------
    // Region arithmetic
    // ------------------------------------------------------------------------

    function fits;
        input [4:0] block_x;
        input [5:0] block_y;
        input       known;
        input [6:0] pixel_x;
        input [6:0] pixel_y;
        reg   [7:0] offset_x;
        reg   [7:0] offset_y;
        begin
            offset_x = {1'b0, pixel_x} - {1'b0, block_x, 2'b00};
            offset_y = {1'b0, pixel_y} - {1'b0, block_y, 1'b0};
            fits = known && !offset_x[7] && (offset_x[6:0] <= 7'd6) && !offset_y[7] && (offset_y[6:0] <= 7'd2);
        end
    endfunction

    function [4:0] choose_x;
        input [6:0] pixel_x;
        input       negative;
        reg   [6:0] behind;
        begin
            behind = pixel_x - 7'd3;
            if (negative) begin
                choose_x = (pixel_x < 7'd3) ? 5'd0 : behind[6:2];
            end else begin
                choose_x = (pixel_x[6:2] == 5'd31) ? 5'd30 : pixel_x[6:2];
            end
        end
    endfunction

    function [5:0] choose_y;
        input [6:0] pixel_y;
        input       negative;
        reg   [6:0] behind;
        begin
            behind = pixel_y - 7'd1;
            if (negative) begin
                choose_y = (pixel_y == 7'd0) ? 6'd0 : behind[6:1];
            end else begin
                choose_y = (pixel_y[6:1] == 6'd63) ? 6'd62 : pixel_y[6:1];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Planner state
    // ------------------------------------------------------------------------

    reg  [LANES-1:0]    plan_valid;
    reg  [11*LANES-1:0] plan_x;
    reg  [11*LANES-1:0] plan_y;
    reg  [6*LANES-1:0]  plan_row;
    reg  [6*LANES-1:0]  plan_column;

    reg  [LANES-1:0]    skid_lane_valid;
    reg  [11*LANES-1:0] skid_x;
    reg  [11*LANES-1:0] skid_y;
    reg  [6*LANES-1:0]  skid_row;
    reg  [6*LANES-1:0]  skid_column;

    reg  [4:0]  planned_x0;
    reg  [5:0]  planned_y0;
    reg         planned_known0;
    reg  [4:0]  planned_x1;
    reg  [5:0]  planned_y1;
    reg         planned_known1;

    reg  [10:0] current_x;
    reg  [10:0] current_y;
    reg  [1:0]  rows_recorded;
    reg  [5:0]  recorded_row;
    reg         preloaded;
    reg  [4:0]  predicted_x;
    reg  [5:0]  predicted_y;

    reg  [LANES-1:0] issue_lane_valid;

    wire        issue_stall;

    assign issue_stall = tile_request && !tile_accept;
    assign fetch_accepted = tile_request && tile_accept;
    assign issue_valid = issue_stall ? {LANES{1'b0}} : issue_lane_valid;

    // ------------------------------------------------------------------------
    // Fetch decision
    // ------------------------------------------------------------------------

    reg  [6:0]        pixel_x;
    reg  [6:0]        pixel_y;
    reg               parity;
    reg  [LANES-1:0]  fit_old;
    reg  [5*LANES-1:0] chosen_x;
    reg  [6*LANES-1:0] chosen_y;
    reg               found;
    reg               target;
    reg               anchored;
    reg  [4:0]        candidate_x;
    reg  [5:0]        candidate_y;
    reg               fit_new;
    reg               running;
    reg  [LANES-1:0]  pass;
    reg               same_row;
    reg               eligible;
    reg               request;
    reg               request_target;
    reg  [4:0]        request_x;
    reg  [5:0]        request_y;
    reg  [4:0]        region_x;
    reg  [5:0]        region_y;
    reg  [7:0]        offset_x;
    reg  [7:0]        offset_y;
    reg  [LANES-1:0]  pass_target;
    reg  [3*LANES-1:0] pass_offset_x;
    reg  [2*LANES-1:0] pass_offset_y;
    reg  [4*LANES-1:0] pass_fraction_x;
    reg  [4*LANES-1:0] pass_fraction_y;
    reg               record;
    reg  [10:0]       record_x;
    reg  [10:0]       record_y;
    reg  [5:0]        record_row;
    wire [6:0]        next_row;
    integer           lane;

    assign next_row = {1'b0, recorded_row} + 7'd1;

    always @(*) begin
        // Tests against the planned regions
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            pixel_x = plan_x[11*lane+4 +: 7];
            pixel_y = plan_y[11*lane+4 +: 7];
            parity = plan_row[6*lane];
            if (parity) begin
                fit_old[lane] = fits(planned_x1, planned_y1, planned_known1, pixel_x, pixel_y);
            end else begin
                fit_old[lane] = fits(planned_x0, planned_y0, planned_known0, pixel_x, pixel_y);
            end
            chosen_x[5*lane +: 5] = choose_x(pixel_x, x_negative);
            chosen_y[6*lane +: 6] = choose_y(pixel_y, y_negative);
        end

        // Register of the first module that does not fit
        found = 1'b0;
        target = 1'b0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (plan_valid[lane] && !fit_old[lane] && !found) begin
                found = 1'b1;
                target = plan_row[6*lane];
            end
        end

        // Region of the first module that uses it
        anchored = 1'b0;
        candidate_x = 5'd0;
        candidate_y = 6'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (plan_valid[lane] && plan_row[6*lane] == target && !anchored) begin
                anchored = 1'b1;
                candidate_x = chosen_x[5*lane +: 5];
                candidate_y = chosen_y[6*lane +: 6];
            end
        end

        // Modules that pass, in walk order
        running = 1'b1;
        same_row = 1'b1;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            pixel_x = plan_x[11*lane+4 +: 7];
            pixel_y = plan_y[11*lane+4 +: 7];
            if (plan_row[6*lane] == target) begin
                fit_new = fits(candidate_x, candidate_y, 1'b1, pixel_x, pixel_y);
            end else begin
                fit_new = fit_old[lane];
            end
            if (plan_valid[lane] && found && !fit_new) begin
                running = 1'b0;
            end
            pass[lane] = plan_valid[lane] && running;
            if (plan_valid[lane] && plan_row[6*lane +: 6] != recorded_row) begin
                same_row = 1'b0;
            end
        end

        // Preload of the next row's first region
        eligible = !found && (plan_valid != {LANES{1'b0}}) && rows_recorded[1] && !preloaded
                   && (next_row < size) && same_row;

        request = found || eligible;
        request_target = found ? target : next_row[0];
        request_x = found ? candidate_x : predicted_x;
        request_y = found ? candidate_y : predicted_y;

        // Offsets in the region each module will find
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            pixel_x = plan_x[11*lane+4 +: 7];
            pixel_y = plan_y[11*lane+4 +: 7];
            parity = plan_row[6*lane];
            if (request && request_target == parity) begin
                region_x = request_x;
                region_y = request_y;
            end else if (parity) begin
                region_x = planned_x1;
                region_y = planned_y1;
            end else begin
                region_x = planned_x0;
                region_y = planned_y0;
            end
            offset_x = {1'b0, pixel_x} - {1'b0, region_x, 2'b00};
            offset_y = {1'b0, pixel_y} - {1'b0, region_y, 1'b0};
            pass_target[lane] = parity;
            pass_offset_x[3*lane +: 3] = offset_x[2:0];
            pass_offset_y[2*lane +: 2] = offset_y[1:0];
            pass_fraction_x[4*lane +: 4] = plan_x[11*lane +: 4];
            pass_fraction_y[4*lane +: 4] = plan_y[11*lane +: 4];
        end

        // First module of a row
        record = 1'b0;
        record_x = 11'd0;
        record_y = 11'd0;
        record_row = 6'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (pass[lane] && plan_column[6*lane +: 6] == 6'd0) begin
                record = 1'b1;
                record_x = plan_x[11*lane +: 11];
                record_y = plan_y[11*lane +: 11];
                record_row = plan_row[6*lane +: 6];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row starts and next row prediction
    // ------------------------------------------------------------------------

    // A row start is recorded one cycle after its module passes, which
    // keeps the extrapolation off the path of the fetch decision.
    reg         pending;
    reg  [10:0] pending_x;
    reg  [10:0] pending_y;
    reg  [5:0]  pending_row;

    wire [12:0] extrapolated_x;
    wire [12:0] extrapolated_y;
    wire [10:0] predicted_position_x;
    wire [10:0] predicted_position_y;

    assign extrapolated_x = {1'b0, pending_x, 1'b0} - {2'b00, current_x};
    assign extrapolated_y = {1'b0, pending_y, 1'b0} - {2'b00, current_y};
    assign predicted_position_x = extrapolated_x[12] ? 11'd0 : (extrapolated_x > 13'd2031) ? 11'd2031 : extrapolated_x[10:0];
    assign predicted_position_y = extrapolated_y[12] ? 11'd0 : (extrapolated_y > 13'd2031) ? 11'd2031 : extrapolated_y[10:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            planned_x0 <= 5'd0;
            planned_y0 <= 6'd0;
            planned_known0 <= 1'b0;
            planned_x1 <= 5'd0;
            planned_y1 <= 6'd0;
            planned_known1 <= 1'b0;
            pending <= 1'b0;
            pending_x <= 11'd0;
            pending_y <= 11'd0;
            pending_row <= 6'd0;
            current_x <= 11'd0;
            current_y <= 11'd0;
            rows_recorded <= 2'd0;
            recorded_row <= 6'd0;
            preloaded <= 1'b0;
            predicted_x <= 5'd0;
            predicted_y <= 6'd0;
        end else if (symbol_start) begin
            planned_known0 <= 1'b0;
            planned_known1 <= 1'b0;
            pending <= 1'b0;
            rows_recorded <= 2'd0;
            preloaded <= 1'b0;
        end else begin
            if (!issue_stall && request && !request_target) begin
                planned_x0 <= request_x;
                planned_y0 <= request_y;
                planned_known0 <= 1'b1;
            end
            if (!issue_stall && request && request_target) begin
                planned_x1 <= request_x;
                planned_y1 <= request_y;
                planned_known1 <= 1'b1;
            end
            if (!issue_stall && eligible) begin
                preloaded <= 1'b1;
            end

            pending <= !issue_stall && record;
            pending_x <= record_x;
            pending_y <= record_y;
            pending_row <= record_row;

            if (pending) begin
                current_x <= pending_x;
                current_y <= pending_y;
                recorded_row <= pending_row;
                rows_recorded <= rows_recorded[1] ? 2'd2 : rows_recorded + 2'd1;
                preloaded <= 1'b0;
                predicted_x <= choose_x(predicted_position_x[10:4], x_negative);
                predicted_y <= choose_y(predicted_position_y[10:4], y_negative);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Planner and skid registers
    // ------------------------------------------------------------------------

    // The position pipeline sees only the registered skid_valid, so a
    // group that arrives while the planner is held waits here.
    wire [LANES-1:0] remaining;
    wire             plan_free;
    wire             transfer;

    assign remaining = issue_stall ? plan_valid : (plan_valid & ~pass);
    assign plan_free = (remaining == {LANES{1'b0}});
    assign transfer = !skid_valid && (position_valid != {LANES{1'b0}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_valid <= {LANES{1'b0}};
            plan_x <= {11*LANES{1'b0}};
            plan_y <= {11*LANES{1'b0}};
            plan_row <= {6*LANES{1'b0}};
            plan_column <= {6*LANES{1'b0}};
            skid_valid <= 1'b0;
        end else if (symbol_start) begin
            plan_valid <= {LANES{1'b0}};
            skid_valid <= 1'b0;
        end else if (plan_free && skid_valid) begin
            plan_valid <= skid_lane_valid;
            plan_x <= skid_x;
            plan_y <= skid_y;
            plan_row <= skid_row;
            plan_column <= skid_column;
            skid_valid <= 1'b0;
        end else if (plan_free) begin
            plan_valid <= transfer ? position_valid : {LANES{1'b0}};
            plan_x <= position_x;
            plan_y <= position_y;
            plan_row <= position_row;
            plan_column <= position_column;
        end else begin
            plan_valid <= remaining;
            skid_valid <= skid_valid || transfer;
        end
    end

    // The skid data follows every transfer, so only its valid flag waits
    // for the planner's decision.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_lane_valid <= {LANES{1'b0}};
            skid_x <= {11*LANES{1'b0}};
            skid_y <= {11*LANES{1'b0}};
            skid_row <= {6*LANES{1'b0}};
            skid_column <= {6*LANES{1'b0}};
        end else if (transfer) begin
            skid_lane_valid <= position_valid;
            skid_x <= position_x;
            skid_y <= position_y;
            skid_row <= position_row;
            skid_column <= position_column;
        end
    end

    // ------------------------------------------------------------------------
    // Issue stage
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_request <= 1'b0;
            tile_block_x <= 5'd0;
            tile_block_y <= 6'd0;
            issue_target <= 1'b0;
            issue_lane_valid <= {LANES{1'b0}};
            issue_lane_target <= {LANES{1'b0}};
            issue_offset_x <= {3*LANES{1'b0}};
            issue_offset_y <= {2*LANES{1'b0}};
            issue_fraction_x <= {4*LANES{1'b0}};
            issue_fraction_y <= {4*LANES{1'b0}};
            issue_row <= {6*LANES{1'b0}};
            issue_column <= {6*LANES{1'b0}};
        end else if (symbol_start) begin
            tile_request <= 1'b0;
            issue_lane_valid <= {LANES{1'b0}};
        end else if (!issue_stall) begin
            tile_request <= request;
            tile_block_x <= request_x;
            tile_block_y <= request_y;
            issue_target <= request_target;
            issue_lane_valid <= pass;
            issue_lane_target <= pass_target;
            issue_offset_x <= pass_offset_x;
            issue_offset_y <= pass_offset_y;
            issue_fraction_x <= pass_fraction_x;
            issue_fraction_y <= pass_fraction_y;
            issue_row <= plan_row;
            issue_column <= plan_column;
        end
    end

endmodule
