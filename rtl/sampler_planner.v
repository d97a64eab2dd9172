// ============================================================================
// sampler_planner.v   Tile fetch planner and issue stage
// ============================================================================

module sampler_planner #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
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

    // Equal block fields replace the subtraction, which keeps the region
    // tests short on the planner's decision path.
    function automatic fits;
        input [4:0] block_x;
        input [5:0] block_y;
        input       known;
        input [6:0] pixel_x;
        input [6:0] pixel_y;
        reg         inside_x;
        reg         inside_y;
        begin
            inside_x = (pixel_x[6:2] == block_x) || (({1'b0, pixel_x[6:2]} == {1'b0, block_x} + 6'd1) && (pixel_x[1:0] != 2'd3));
            inside_y = (pixel_y[6:1] == block_y) || (({1'b0, pixel_y[6:1]} == {1'b0, block_y} + 7'd1) && !pixel_y[0]);
            fits = known && inside_x && inside_y;
        end
    endfunction

    function automatic [4:0] choose_x;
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

    function automatic [5:0] choose_y;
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
    // Region terms of the arriving group
    // ------------------------------------------------------------------------

    // The region each module would ask for, and whether it also holds the
    // other modules of its group, are formed before the planner register.
    // The decision then only selects among registered flags.
    reg  [5*LANES-1:0]     arriving_chosen_x;
    reg  [6*LANES-1:0]     arriving_chosen_y;
    reg  [LANES*LANES-1:0] arriving_cross;
    reg  [LANES-1:0]       arriving_first;
    integer                anchor;
    integer                member;

    always @(*) begin
        for (anchor = 0; anchor < LANES; anchor = anchor + 1) begin
            arriving_chosen_x[5*anchor +: 5] = choose_x(position_x[11*anchor+4 +: 7], x_negative);
            arriving_chosen_y[6*anchor +: 6] = choose_y(position_y[11*anchor+4 +: 7], y_negative);
            arriving_first[anchor] = (position_column[6*anchor +: 6] == 6'd0);
        end
        for (anchor = 0; anchor < LANES; anchor = anchor + 1) begin
            for (member = 0; member < LANES; member = member + 1) begin
                arriving_cross[LANES*anchor + member] = fits(arriving_chosen_x[5*anchor +: 5], arriving_chosen_y[6*anchor +: 6], 1'b1,
                                                             position_x[11*member+4 +: 7], position_y[11*member+4 +: 7]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Planner state
    // ------------------------------------------------------------------------

    reg  [LANES-1:0]       plan_valid;
    wire [11*LANES-1:0]    plan_x;
    wire [11*LANES-1:0]    plan_y;
    wire [6*LANES-1:0]     plan_row;
    wire [6*LANES-1:0]     plan_column;
    wire [5*LANES-1:0]     plan_chosen_x;
    wire [6*LANES-1:0]     plan_chosen_y;
    wire [LANES*LANES-1:0] plan_cross;
    wire [LANES-1:0]       plan_first;

    // 46 bits a lane, and a cross flag for every other lane and itself
    localparam GROUP_WIDTH = LANES * (LANES + 46);

    wire [GROUP_WIDTH-1:0] arriving_group;
    wire [GROUP_WIDTH-1:0] skid_group;
    wire [LANES-1:0]       skid_lane_valid;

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

    reg  [LANES-1:0]   parity;
    reg  [LANES-1:0]   fit_old;
    reg                found;
    reg                target;
    reg  [LANES-1:0]   anchor_select;
    reg                anchored;
    reg  [4:0]         candidate_x;
    reg  [5:0]         candidate_y;
    reg  [LANES-1:0]   fit_cross;
    reg                fit_new;
    reg                running;
    reg  [LANES-1:0]   pass;
    reg                same_row;
    reg                eligible;
    reg                request;
    reg                request_target;
    reg  [4:0]         request_x;
    reg  [5:0]         request_y;
    reg                region_x0;
    reg                region_y0;
    reg  [3*LANES-1:0] pass_offset_x;
    reg  [2*LANES-1:0] pass_offset_y;
    reg                record;
    reg  [10:0]        record_x;
    reg  [10:0]        record_y;
    reg  [5:0]         record_row;
    wire [6:0]         next_row;
    integer            lane;
    integer            other;

    assign next_row = {1'b0, recorded_row} + 7'd1;

    always @(*) begin
        // Tests against the planned regions
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            parity[lane] = plan_row[6*lane];
            if (parity[lane]) begin
                fit_old[lane] = fits(planned_x1, planned_y1, planned_known1, plan_x[11*lane+4 +: 7], plan_y[11*lane+4 +: 7]);
            end else begin
                fit_old[lane] = fits(planned_x0, planned_y0, planned_known0, plan_x[11*lane+4 +: 7], plan_y[11*lane+4 +: 7]);
            end
        end

        // Register of the first module that does not fit
        found = 1'b0;
        target = 1'b0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (plan_valid[lane] && !fit_old[lane] && !found) begin
                found = 1'b1;
                target = parity[lane];
            end
        end

        // First module that uses it, and its region
        anchored = 1'b0;
        anchor_select = {LANES{1'b0}};
        candidate_x = 5'd0;
        candidate_y = 6'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (plan_valid[lane] && parity[lane] == target && !anchored) begin
                anchored = 1'b1;
                anchor_select[lane] = 1'b1;
            end
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (anchor_select[lane]) begin
                candidate_x = candidate_x | plan_chosen_x[5*lane +: 5];
                candidate_y = candidate_y | plan_chosen_y[6*lane +: 6];
            end
        end

        // Fit in the new region, from the anchor's precomputed flags
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            fit_cross[lane] = 1'b0;
            for (other = 0; other < LANES; other = other + 1) begin
                if (anchor_select[other] && plan_cross[LANES*other + lane]) begin
                    fit_cross[lane] = 1'b1;
                end
            end
        end

        // Modules that pass, in walk order
        running = 1'b1;
        same_row = 1'b1;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            fit_new = (parity[lane] == target) ? fit_cross[lane] : fit_old[lane];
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

        // Offsets in the region each module will find. Only the low bit of
        // the block field matters, and a preload never goes to the register
        // of a waiting module.
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (found && parity[lane] == target) begin
                region_x0 = candidate_x[0];
                region_y0 = candidate_y[0];
            end else if (parity[lane]) begin
                region_x0 = planned_x1[0];
                region_y0 = planned_y1[0];
            end else begin
                region_x0 = planned_x0[0];
                region_y0 = planned_y0[0];
            end
            pass_offset_x[3*lane +: 3] = {plan_x[11*lane+6] ^ region_x0, plan_x[11*lane+4 +: 2]};
            pass_offset_y[2*lane +: 2] = {plan_y[11*lane+5] ^ region_y0, plan_y[11*lane+4]};
        end

        // First module of a row, at most one in a group
        record = 1'b0;
        record_x = 11'd0;
        record_y = 11'd0;
        record_row = 6'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (pass[lane] && plan_first[lane]) begin
                record = 1'b1;
            end
            if (plan_first[lane]) begin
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
    wire [4:0]  predicted_block_x;
    wire [5:0]  predicted_block_y;

    assign extrapolated_x = {1'b0, pending_x, 1'b0} - {2'b00, current_x};
    assign extrapolated_y = {1'b0, pending_y, 1'b0} - {2'b00, current_y};
    assign predicted_position_x = extrapolated_x[12] ? 11'd0 : (extrapolated_x > 13'd2031) ? 11'd2031 : extrapolated_x[10:0];
    assign predicted_position_y = extrapolated_y[12] ? 11'd0 : (extrapolated_y > 13'd2031) ? 11'd2031 : extrapolated_y[10:0];
    assign predicted_block_x = choose_x(predicted_position_x[10:4], x_negative);
    assign predicted_block_y = choose_y(predicted_position_y[10:4], y_negative);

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
                predicted_x <= predicted_block_x;
                predicted_y <= predicted_block_y;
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
            skid_valid <= 1'b0;
        end else if (symbol_start) begin
            plan_valid <= {LANES{1'b0}};
            skid_valid <= 1'b0;
        end else if (plan_free && skid_valid) begin
            plan_valid <= skid_lane_valid;
            skid_valid <= 1'b0;
        end else if (plan_free) begin
            plan_valid <= transfer ? position_valid : {LANES{1'b0}};
        end else begin
            plan_valid <= remaining;
            skid_valid <= skid_valid || transfer;
        end
    end

    // The planner data runs on its own gated clock, because the load
    // decision comes late and a data multiplexer on it would load the
    // decision with about a hundred inputs. The data is not cleared at a
    // symbol start, since plan_valid already discards it.
    wire                   plan_clock;
    wire [GROUP_WIDTH-1:0] plan_source;

    assign arriving_group = {position_x, position_y, position_row, position_column,
                             arriving_chosen_x, arriving_chosen_y, arriving_cross, arriving_first};
    assign plan_source = skid_valid ? skid_group : arriving_group;

    clock_gate u_plan_gate (
        .clk         (clk),
        .enable      (plan_free),
        .test_enable (scan_en),
        .gated_clock (plan_clock)
    );

    sampler_group_register #(
        .WIDTH (GROUP_WIDTH)
    ) u_plan_register (
        .clk   (plan_clock),
        .rst_n (rst_n),
        .load  (1'b1),
        .data  (plan_source),
        .value ({plan_x, plan_y, plan_row, plan_column, plan_chosen_x, plan_chosen_y, plan_cross, plan_first})
    );

    // The skid data follows every transfer, so only its valid flag waits
    // for the planner's decision.
    sampler_group_register #(
        .WIDTH (GROUP_WIDTH + LANES)
    ) u_skid_register (
        .clk   (clk),
        .rst_n (rst_n),
        .load  (transfer),
        .data  ({position_valid, arriving_group}),
        .value ({skid_lane_valid, skid_group})
    );

    // ------------------------------------------------------------------------
    // Issue stage
    // ------------------------------------------------------------------------

    wire [4*LANES-1:0] fraction_x;
    wire [4*LANES-1:0] fraction_y;

    genvar slot;
    generate
        for (slot = 0; slot < LANES; slot = slot + 1) begin : fractions
            assign fraction_x[4*slot +: 4] = plan_x[11*slot +: 4];
            assign fraction_y[4*slot +: 4] = plan_y[11*slot +: 4];
        end
    endgenerate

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
            issue_lane_target <= parity;
            issue_offset_x <= pass_offset_x;
            issue_offset_y <= pass_offset_y;
            issue_fraction_x <= fraction_x;
            issue_fraction_y <= fraction_y;
            issue_row <= plan_row;
            issue_column <= plan_column;
        end
    end

endmodule
