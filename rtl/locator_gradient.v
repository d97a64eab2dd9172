// ============================================================================
// locator_gradient.v   Sobel gradient, direction bin and weight
// ============================================================================

module locator_gradient (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [12:0] magnitude_low,
    input  wire [12:0] magnitude_high,

    input  wire        window_valid,
    input  wire [89:0] window,
    input  wire [10:0] window_x,
    input  wire [9:0]  window_y,
    input  wire        line_end,
    input  wire        frame_start,
    input  wire        frame_end,
    input  wire        frame_early,

    output wire        sample_valid,
    output reg  [2:0]  sample_bin,
    output reg  [1:0]  sample_weight,
    output wire [10:0] sample_x,
    output wire [9:0]  sample_y,
    output wire        sample_line_end,
    output wire        sample_frame_start,
    output wire        sample_frame_end,
    output wire        sample_frame_early
);

    // ------------------------------------------------------------------------
    // Event fields, five stages beside the data
    // ------------------------------------------------------------------------

    reg  [129:0] events;

    wire [25:0] arriving = {frame_early, frame_end, frame_start, line_end, window_valid, window_y, window_x};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events <= 130'd0;
        end else begin
            events <= {events[103:0], arriving};
        end
    end

    assign sample_x           = events[114:104];
    assign sample_y           = events[124:115];
    assign sample_valid       = events[125];
    assign sample_line_end    = events[126];
    assign sample_frame_start = events[127];
    assign sample_frame_end   = events[128];
    assign sample_frame_early = events[129];

    // ------------------------------------------------------------------------
    // Stage 1: column and row differences
    // ------------------------------------------------------------------------

    wire [10:0] p00 = {1'b0, window[9:0]};
    wire [10:0] p01 = {1'b0, window[19:10]};
    wire [10:0] p02 = {1'b0, window[29:20]};
    wire [10:0] p10 = {1'b0, window[39:30]};
    wire [10:0] p12 = {1'b0, window[59:50]};
    wire [10:0] p20 = {1'b0, window[69:60]};
    wire [10:0] p21 = {1'b0, window[79:70]};
    wire [10:0] p22 = {1'b0, window[89:80]};

    reg  [10:0] difference_top;
    reg  [10:0] difference_middle;
    reg  [10:0] difference_bottom;
    reg  [10:0] difference_left;
    reg  [10:0] difference_centre;
    reg  [10:0] difference_right;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_top    <= 11'd0;
            difference_middle <= 11'd0;
            difference_bottom <= 11'd0;
            difference_left   <= 11'd0;
            difference_centre <= 11'd0;
            difference_right  <= 11'd0;
        end else begin
            difference_top    <= p02 - p00;
            difference_middle <= p12 - p10;
            difference_bottom <= p22 - p20;
            difference_left   <= p20 - p00;
            difference_centre <= p21 - p01;
            difference_right  <= p22 - p02;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: gradients
    // ------------------------------------------------------------------------

    reg  [12:0] gradient_x;
    reg  [12:0] gradient_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gradient_x <= 13'd0;
            gradient_y <= 13'd0;
        end else begin
            gradient_x <= {{2{difference_top[10]}}, difference_top}
                        + {difference_middle[10], difference_middle, 1'b0}
                        + {{2{difference_bottom[10]}}, difference_bottom};
            gradient_y <= {{2{difference_left[10]}}, difference_left}
                        + {difference_centre[10], difference_centre, 1'b0}
                        + {{2{difference_right[10]}}, difference_right};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: absolute values
    // ------------------------------------------------------------------------

    reg  [11:0] absolute_x;
    reg  [11:0] absolute_y;
    reg         negative_x;
    reg         negative_y;

    wire [12:0] negated_x = (gradient_x ^ {13{gradient_x[12]}}) + {12'd0, gradient_x[12]};
    wire [12:0] negated_y = (gradient_y ^ {13{gradient_y[12]}}) + {12'd0, gradient_y[12]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            absolute_x <= 12'd0;
            absolute_y <= 12'd0;
            negative_x <= 1'b0;
            negative_y <= 1'b0;
        end else begin
            absolute_x <= negated_x[11:0];
            absolute_y <= negated_y[11:0];
            negative_x <= gradient_x[12];
            negative_y <= gradient_y[12];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: magnitude and tan(22.5 degrees) products, 53 / 128
    // ------------------------------------------------------------------------

    reg  [12:0] magnitude;
    reg  [17:0] scaled_x;
    reg  [17:0] scaled_y;
    reg  [11:0] held_x;
    reg  [11:0] held_y;
    reg         sign_x;
    reg         sign_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude <= 13'd0;
            scaled_x  <= 18'd0;
            scaled_y  <= 18'd0;
            held_x    <= 12'd0;
            held_y    <= 12'd0;
            sign_x    <= 1'b0;
            sign_y    <= 1'b0;
        end else begin
            magnitude <= {1'b0, absolute_x} + {1'b0, absolute_y};
            scaled_x  <= {1'b0, absolute_x, 5'd0} + {2'd0, absolute_x, 4'd0} + {4'd0, absolute_x, 2'd0} + {6'd0, absolute_x};
            scaled_y  <= {1'b0, absolute_y, 5'd0} + {2'd0, absolute_y, 4'd0} + {4'd0, absolute_y, 2'd0} + {6'd0, absolute_y};
            held_x    <= absolute_x;
            held_y    <= absolute_y;
            sign_x    <= negative_x;
            sign_y    <= negative_y;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: bin and weight
    // ------------------------------------------------------------------------

    wire horizontal = {held_y, 7'd0} < {1'b0, scaled_x};
    wire vertical   = {held_x, 7'd0} < {1'b0, scaled_y};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_bin    <= 3'd0;
            sample_weight <= 2'd0;
        end else begin
            if (horizontal) begin
                sample_bin <= sign_x ? 3'd4 : 3'd0;
            end else if (vertical) begin
                sample_bin <= sign_y ? 3'd6 : 3'd2;
            end else begin
                sample_bin <= {sign_y, sign_x ^ sign_y, 1'b1};
            end
            sample_weight <= {magnitude >= magnitude_high, magnitude >= magnitude_low};
        end
    end

endmodule
