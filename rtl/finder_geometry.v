// ============================================================================
// finder_geometry.v   Symbology, corners and module count
// ============================================================================

module finder_geometry (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          start,

    input  wire [5:0]    slot_valid,
    input  wire [35:0]   slot_count,
    input  wire [83:0]   slot_sum_x,
    input  wire [77:0]   slot_sum_y,
    input  wire [89:0]   slot_sum_total,

    input  wire [6:0]    row_edge_length,
    input  wire [6:0]    row_edge_line,
    input  wire [6:0]    row_edge_end,
    input  wire [5:0]    row_edge_count,
    input  wire [6:0]    column_edge_length,
    input  wire [6:0]    column_edge_line,
    input  wire [6:0]    column_edge_end,

    output reg           done,
    output reg  [1:0]    symbology,
    output reg  [2:0]    pattern_count,
    output reg  [5:0]    module_count,
    output reg  [55:0]   corner_x,
    output reg  [55:0]   corner_y
);

    localparam IDLE         = 5'd0;
    localparam SELECT       = 5'd1;
    localparam DIVIDE_START = 5'd2;
    localparam DIVIDE_WAIT  = 5'd3;
    localparam SIDE0        = 5'd4;
    localparam SIDE1        = 5'd5;
    localparam SIDE2        = 5'd6;
    localparam SIDE3        = 5'd7;
    localparam SIDE4        = 5'd8;
    localparam SIDE5        = 5'd9;
    localparam SIDE6        = 5'd10;
    localparam ORDER        = 5'd11;
    localparam CROSS0       = 5'd12;
    localparam CROSS1       = 5'd13;
    localparam CROSS2       = 5'd14;
    localparam SPAN         = 5'd15;
    localparam RATIO_START  = 5'd16;
    localparam RATIO_WAIT   = 5'd17;
    localparam PUSH0        = 5'd18;
    localparam PUSH1        = 5'd19;
    localparam PUSH2        = 5'd20;
    localparam PUSH3        = 5'd21;
    localparam PUSH4        = 5'd22;
    localparam DATAMATRIX   = 5'd23;
    localparam PREPARE      = 5'd24;
    localparam LEGS         = 5'd25;
    localparam TRIPLE       = 5'd26;
    localparam NEXT         = 5'd27;

    reg  [4:0]   state;
    reg  [1:0]   pace;
    wire         paced;

    // Every state that selects or reads a product lasts three cycles and
    // acts in its last, so its product has left the multiplier pipeline.
    assign paced = (state == SIDE0) | (state == SIDE1) | (state == SIDE2) |
                   (state == SIDE3) | (state == SIDE4) | (state == SIDE5) |
                   (state == SIDE6) | (state == ORDER) | (state == LEGS) |
                   (state == CROSS0) | (state == CROSS1) | (state == CROSS2) |
                   (state == PREPARE) | (state == SPAN) | (state == PUSH0) |
                   (state == PUSH1) | (state == PUSH2) | (state == PUSH3) |
                   (state == PUSH4);

    // ------------------------------------------------------------------------
    // Pattern choice
    // ------------------------------------------------------------------------

    reg  [5:0]   qualified;
    reg  [2:0]   qualified_count;
    integer      k;

    always @(*) begin
        qualified_count = 3'd0;
        for (k = 0; k < 6; k = k + 1) begin
            qualified[k] = slot_valid[k] & (slot_count[6*k +: 6] >= 6'd3);
            qualified_count = qualified_count + {2'b00, qualified[k]};
        end
    end

    // A pattern is strong with at least half the hits of the pattern with
    // most hits. The slots are final from the start, so the most hits are
    // taken in a tree of maxima and registered in every cycle, and are
    // those of the final slots in the cycle after the start (SELECT).
    function [5:0] larger_count;
        input [5:0] a;
        input [5:0] b;
        begin
            larger_count = (a >= b) ? a : b;
        end
    endfunction

    reg  [35:0]  pattern_counts;
    reg  [5:0]   most_held;
    reg  [5:0]   strong_slots;

    always @(*) begin
        for (k = 0; k < 6; k = k + 1) begin
            pattern_counts[6*k +: 6] = slot_count[6*k +: 6] & {6{qualified[k]}};
        end
        for (k = 0; k < 6; k = k + 1) begin
            strong_slots[k] = qualified[k] & ({slot_count[6*k +: 6], 1'b0} >= {1'b0, most_held});
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            most_held <= 6'd0;
        end else begin
            most_held <= larger_count(larger_count(larger_count(pattern_counts[5:0], pattern_counts[11:6]),
                                                   larger_count(pattern_counts[17:12], pattern_counts[23:18])),
                                      larger_count(pattern_counts[29:24], pattern_counts[35:30]));
        end
    end

    // The twenty triples of slots in slot order, {a, b, c} with a < b < c
    function [8:0] triple_slots;
        input [4:0] index;
        begin
            case (index)
                5'd0:    triple_slots = {3'd0, 3'd1, 3'd2};
                5'd1:    triple_slots = {3'd0, 3'd1, 3'd3};
                5'd2:    triple_slots = {3'd0, 3'd1, 3'd4};
                5'd3:    triple_slots = {3'd0, 3'd1, 3'd5};
                5'd4:    triple_slots = {3'd0, 3'd2, 3'd3};
                5'd5:    triple_slots = {3'd0, 3'd2, 3'd4};
                5'd6:    triple_slots = {3'd0, 3'd2, 3'd5};
                5'd7:    triple_slots = {3'd0, 3'd3, 3'd4};
                5'd8:    triple_slots = {3'd0, 3'd3, 3'd5};
                5'd9:    triple_slots = {3'd0, 3'd4, 3'd5};
                5'd10:   triple_slots = {3'd1, 3'd2, 3'd3};
                5'd11:   triple_slots = {3'd1, 3'd2, 3'd4};
                5'd12:   triple_slots = {3'd1, 3'd2, 3'd5};
                5'd13:   triple_slots = {3'd1, 3'd3, 3'd4};
                5'd14:   triple_slots = {3'd1, 3'd3, 3'd5};
                5'd15:   triple_slots = {3'd1, 3'd4, 3'd5};
                5'd16:   triple_slots = {3'd2, 3'd3, 3'd4};
                5'd17:   triple_slots = {3'd2, 3'd3, 3'd5};
                5'd18:   triple_slots = {3'd2, 3'd4, 3'd5};
                default: triple_slots = {3'd3, 3'd4, 3'd5};
            endcase
        end
    endfunction

    // The search runs the geometry up to the triangle test on every triple
    // of patterns and keeps the best that passes. The final pass runs the
    // whole geometry on that triple.
    reg          searching;
    reg          tested;
    reg  [4:0]   triple;
    reg  [4:0]   best_triple;
    reg          best_found;
    reg  [19:0]  best_key;
    reg  [5:0]   qualified_held;
    reg  [5:0]   strong_held;
    reg          enclosed;

    wire [8:0]   triple_now;
    wire [5:0]   triple_mask;
    wire         better;

    assign triple_now  = triple_slots(searching ? triple : best_triple);
    assign triple_mask = (6'b000001 << triple_now[8:6]) | (6'b000001 << triple_now[5:3]) |
                         (6'b000001 << triple_now[2:0]);

    reg  [2:0]   selected1;
    reg  [2:0]   selected2;

    // ------------------------------------------------------------------------
    // Divisions
    // ------------------------------------------------------------------------

    reg  [2:0]   division;
    wire         divide_start;
    reg  [20:0]  dividend;
    reg  [15:0]  divisor;
    wire [20:0]  quotient;
    wire         divide_done;

    finder_divider u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (divide_start),
        .dividend (dividend),
        .divisor  (divisor),
        .quotient (quotient),
        .done     (divide_done)
    );

    assign divide_start = (state == DIVIDE_START) | (state == RATIO_START);

    // The slot of the next division is held in a register, so the slot
    // multiplexers are driven from a flip-flop.
    reg  [2:0]   division_slot;

    wire [5:0]   division_count;
    wire [13:0]  division_sum_x;
    wire [12:0]  division_sum_y;

    assign division_count = slot_count[6*division_slot +: 6];
    assign division_sum_x = slot_sum_x[14*division_slot +: 14];
    assign division_sum_y = slot_sum_y[13*division_slot +: 13];

    // Module size terms over the three chosen slots, summed in two registered
    // steps. They are needed only by the seventh division.
    reg  [5:0]   chosen_held;
    reg  [15:0]  total_pair0;
    reg  [15:0]  total_pair1;
    reg  [15:0]  total_pair2;
    reg  [16:0]  total_sum;
    reg  [7:0]   count_sum;
    reg  [89:0]  masked_total;
    reg  [7:0]   masked_count_sum;
    integer      n;

    wire [10:0]  count_sum_7;

    always @(*) begin
        masked_count_sum = 8'd0;
        for (n = 0; n < 6; n = n + 1) begin
            masked_total[15*n +: 15] = slot_sum_total[15*n +: 15] & {15{chosen_held[n]}};
            masked_count_sum = masked_count_sum +
                               {2'b00, slot_count[6*n +: 6] & {6{chosen_held[n]}}};
        end
    end

    assign count_sum_7 = {count_sum, 3'b000} - {3'b000, count_sum};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_pair0 <= 16'd0;
            total_pair1 <= 16'd0;
            total_pair2 <= 16'd0;
            total_sum <= 17'd0;
            count_sum <= 8'd0;
        end else begin
            total_pair0 <= {1'b0, masked_total[14:0]} + {1'b0, masked_total[29:15]};
            total_pair1 <= {1'b0, masked_total[44:30]} + {1'b0, masked_total[59:45]};
            total_pair2 <= {1'b0, masked_total[74:60]} + {1'b0, masked_total[89:75]};
            total_sum <= {1'b0, total_pair0} + {1'b0, total_pair1} + {1'b0, total_pair2};
            count_sum <= masked_count_sum;
        end
    end

    // centres in 1/16 pixel, module in 1/16 pixel
    reg  [10:0]  centre_x0;
    reg  [10:0]  centre_x1;
    reg  [10:0]  centre_x2;
    reg  [10:0]  centre_y0;
    reg  [10:0]  centre_y1;
    reg  [10:0]  centre_y2;
    reg  [9:0]   module_size;

    // ------------------------------------------------------------------------
    // Multiplier
    // ------------------------------------------------------------------------

    // A product is read three cycles after its operands are selected:
    // operand registers, two partial products, then their sum.
    reg  signed [9:0]   factor_a;
    reg  signed [9:0]   factor_b;
    reg  signed [9:0]   operand_a;
    reg  signed [9:0]   operand_b;
    reg  signed [15:0]  partial_low;
    reg  signed [14:0]  partial_high;
    reg  signed [19:0]  product;

    wire signed [15:0]  partial_low_next;
    wire signed [14:0]  partial_high_next;
    wire signed [19:0]  product_next;

    assign partial_low_next  = operand_a * $signed({1'b0, operand_b[4:0]});
    assign partial_high_next = operand_a * $signed(operand_b[9:5]);
    assign product_next      = {{4{partial_low[15]}}, partial_low} +
                               {partial_high, 5'b00000};

    // ------------------------------------------------------------------------
    // Triangle
    // ------------------------------------------------------------------------

    wire [6:0]   pixel_x0;
    wire [6:0]   pixel_x1;
    wire [6:0]   pixel_x2;
    wire [6:0]   pixel_y0;
    wire [6:0]   pixel_y1;
    wire [6:0]   pixel_y2;

    assign pixel_x0 = centre_x0[10:4];
    assign pixel_x1 = centre_x1[10:4];
    assign pixel_x2 = centre_x2[10:4];
    assign pixel_y0 = centre_y0[10:4];
    assign pixel_y1 = centre_y1[10:4];
    assign pixel_y2 = centre_y2[10:4];

    wire signed [9:0]   dx12;
    wire signed [9:0]   dy12;
    wire signed [9:0]   dx02;
    wire signed [9:0]   dy02;
    wire signed [9:0]   dx01;
    wire signed [9:0]   dy01;

    assign dx12 = {3'b000, pixel_x1} - {3'b000, pixel_x2};
    assign dy12 = {3'b000, pixel_y1} - {3'b000, pixel_y2};
    assign dx02 = {3'b000, pixel_x0} - {3'b000, pixel_x2};
    assign dy02 = {3'b000, pixel_y0} - {3'b000, pixel_y2};
    assign dx01 = {3'b000, pixel_x0} - {3'b000, pixel_x1};
    assign dy01 = {3'b000, pixel_y0} - {3'b000, pixel_y1};

    reg  [14:0]  side12;
    reg  [14:0]  side02;
    reg  [14:0]  side01;

    reg  [1:0]   corner;
    reg  [1:0]   first;
    reg  [1:0]   second;

    function [10:0] pick;
        input [1:0]  index;
        input [10:0] value0;
        input [10:0] value1;
        input [10:0] value2;
        begin
            pick = (index == 2'd0) ? value0 : ((index == 2'd1) ? value1 : value2);
        end
    endfunction

    // The picked centres lag corner, first and second by one cycle, which
    // the paced states cover.
    reg  [10:0]  corner_x_centre;
    reg  [10:0]  corner_y_centre;
    reg  [10:0]  first_x_centre;
    reg  [10:0]  first_y_centre;
    reg  [10:0]  second_x_centre;
    reg  [10:0]  second_y_centre;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corner_x_centre <= 11'd0;
            corner_y_centre <= 11'd0;
            first_x_centre <= 11'd0;
            first_y_centre <= 11'd0;
            second_x_centre <= 11'd0;
            second_y_centre <= 11'd0;
        end else begin
            corner_x_centre <= pick(corner, centre_x0, centre_x1, centre_x2);
            corner_y_centre <= pick(corner, centre_y0, centre_y1, centre_y2);
            first_x_centre <= pick(first, centre_x0, centre_x1, centre_x2);
            first_y_centre <= pick(first, centre_y0, centre_y1, centre_y2);
            second_x_centre <= pick(second, centre_x0, centre_x1, centre_x2);
            second_y_centre <= pick(second, centre_y0, centre_y1, centre_y2);
        end
    end

    // leg vectors in pixels
    wire signed [9:0]   first_dx;
    wire signed [9:0]   first_dy;
    wire signed [9:0]   second_dx;
    wire signed [9:0]   second_dy;

    assign first_dx  = {3'b000, first_x_centre[10:4]} - {3'b000, corner_x_centre[10:4]};
    assign first_dy  = {3'b000, first_y_centre[10:4]} - {3'b000, corner_y_centre[10:4]};
    assign second_dx = {3'b000, second_x_centre[10:4]} - {3'b000, corner_x_centre[10:4]};
    assign second_dy = {3'b000, second_y_centre[10:4]} - {3'b000, corner_y_centre[10:4]};

    function [7:0] magnitude;
        input signed [9:0] value;
        reg   [9:0] positive;
        begin
            positive = value[9] ? (10'd0 - value) : value;
            magnitude = positive[7:0];
        end
    endfunction

    function [7:0] larger;
        input [7:0] a;
        input [7:0] b;
        begin
            larger = (a >= b) ? a : b;
        end
    endfunction

    wire [8:0]   spans;
    wire [8:0]   module_quarter;
    wire [15:0]  legs;

    reg  signed [9:0]   first_dx_held;
    reg  signed [9:0]   first_dy_held;
    reg  signed [9:0]   second_dx_held;
    reg  signed [9:0]   second_dy_held;

    assign spans = {1'b0, larger(magnitude(first_dx_held), magnitude(first_dy_held))} +
                   {1'b0, larger(magnitude(second_dx_held), magnitude(second_dy_held))};
    wire [10:0]  module_rounded;

    assign module_rounded = {1'b0, module_size} + 11'd2;
    assign module_quarter = module_rounded[10:2];
    assign legs = (corner == 2'd0) ? {1'b0, side02} + {1'b0, side01} :
                  (corner == 2'd1) ? {1'b0, side12} + {1'b0, side01} :
                                     {1'b0, side12} + {1'b0, side02};

    // Triangle test in two registered steps, which the paced LEGS state
    // covers: the legs and the longest side picked by the corner, then the
    // bounds of equal legs and of a right angle.
    reg  [14:0]  first_leg;
    reg  [14:0]  second_leg;
    reg  [14:0]  longest_side;
    reg  [15:0]  legs_picked;
    reg          triangle_fits;

    wire [16:0]  leg_bound_first;
    wire [16:0]  leg_bound_second;
    wire [16:0]  angle_bound_longest;
    wire [16:0]  angle_bound_legs;

    assign leg_bound_first     = {2'b00, first_leg} + {3'b000, legs_picked[15:2]};
    assign leg_bound_second    = {2'b00, second_leg} + {3'b000, legs_picked[15:2]};
    assign angle_bound_longest = {2'b00, longest_side} + {2'b00, legs_picked[15:1]};
    assign angle_bound_legs    = {1'b0, legs_picked} + {2'b00, legs_picked[15:1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_leg <= 15'd0;
            second_leg <= 15'd0;
            longest_side <= 15'd0;
            legs_picked <= 16'd0;
            triangle_fits <= 1'b0;
        end else begin
            first_leg <= (corner == 2'd2) ? side02 : side01;
            second_leg <= (corner == 2'd0) ? side02 : side12;
            longest_side <= (corner == 2'd0) ? side12 : (corner == 2'd1) ? side02 : side01;
            legs_picked <= legs;
            triangle_fits <= ({2'b00, first_leg} <= leg_bound_second) &
                             ({2'b00, second_leg} <= leg_bound_first) &
                             ({1'b0, legs_picked} <= angle_bound_longest) &
                             ({2'b00, longest_side} <= angle_bound_legs);
        end
    end

    // Score of the triple: its squared legs less twice its misfit, the sum of
    // the differences that the triangle test bounds, as a signed number with
    // its sign bit turned, after a bit that is set when all three patterns
    // are strong. A larger key is a better triple. The differences and the
    // key take a register stage each, so the key follows the legs by two
    // cycles and is read in NEXT, the cycle after LEGS.
    reg  [14:0]  leg_gap;
    reg  [15:0]  angle_gap;
    reg  [15:0]  legs_gapped;
    wire [16:0]  misfit;
    wire [18:0]  score;
    reg  [19:0]  score_key;

    assign misfit = {2'b00, leg_gap} + {1'b0, angle_gap};
    assign score  = {3'b000, legs_gapped} - {1'b0, misfit, 1'b0};

    // A triple that the search took through LEGS, that passed the triangle
    // test outside a Data Matrix box, and whose key beats the best so far
    assign better = tested & triangle_fits & ~enclosed & (~best_found | (score_key > best_key));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            leg_gap <= 15'd0;
            angle_gap <= 16'd0;
            legs_gapped <= 16'd0;
            score_key <= 20'd0;
        end else begin
            leg_gap <= (first_leg >= second_leg) ? (first_leg - second_leg) : (second_leg - first_leg);
            angle_gap <= ({1'b0, longest_side} >= legs_picked) ? ({1'b0, longest_side} - legs_picked) :
                                                                 (legs_picked - {1'b0, longest_side});
            legs_gapped <= legs_picked;
            score_key <= {(chosen_held & ~strong_held) == 6'd0, ~score[18], score[17:0]};
        end
    end

    reg  signed [19:0]  cross_first;
    reg  [8:0]          spans_held;
    reg  [15:0]         legs_held;
    reg  signed [9:0]   sum_x_held;
    reg  signed [9:0]   sum_y_held;
    reg  signed [9:0]   difference_x_held;
    reg  signed [9:0]   difference_y_held;

    // ------------------------------------------------------------------------
    // Symbol size and push
    // ------------------------------------------------------------------------

    reg  [3:0]   size_step;

    wire [3:0]   step_next;

    assign step_next = {3'b000, quotient >= 21'd16} + {3'b000, quotient >= 21'd20} +
                       {3'b000, quotient >= 21'd24} + {3'b000, quotient >= 21'd28} +
                       {3'b000, quotient >= 21'd32} + {3'b000, quotient >= 21'd36} +
                       {3'b000, quotient >= 21'd40} + {3'b000, quotient >= 21'd44} +
                       {3'b000, quotient >= 21'd48} + {3'b000, quotient >= 21'd52};

    // push = round(3.5 * 1024 / (module count - 7))
    reg  [8:0]   push;

    always @(*) begin
        case (size_step)
            4'd0:    push = 9'd256;
            4'd1:    push = 9'd199;
            4'd2:    push = 9'd163;
            4'd3:    push = 9'd138;
            4'd4:    push = 9'd119;
            4'd5:    push = 9'd105;
            4'd6:    push = 9'd94;
            4'd7:    push = 9'd85;
            4'd8:    push = 9'd78;
            4'd9:    push = 9'd72;
            default: push = 9'd66;
        endcase
    end

    // leg vectors in 1/16 pixel, their sum and difference in pixels
    wire signed [12:0]  first_vx;
    wire signed [12:0]  first_vy;
    wire signed [12:0]  second_vx;
    wire signed [12:0]  second_vy;
    wire signed [12:0]  sum_vx;
    wire signed [12:0]  sum_vy;
    wire signed [12:0]  difference_vx;
    wire signed [12:0]  difference_vy;

    assign first_vx      = {2'b00, first_x_centre} - {2'b00, corner_x_centre};
    assign first_vy      = {2'b00, first_y_centre} - {2'b00, corner_y_centre};
    assign second_vx     = {2'b00, second_x_centre} - {2'b00, corner_x_centre};
    assign second_vy     = {2'b00, second_y_centre} - {2'b00, corner_y_centre};
    assign sum_vx        = first_vx + second_vx;
    assign sum_vy        = first_vy + second_vy;
    assign difference_vx = first_vx - second_vx;
    assign difference_vy = first_vy - second_vy;

    wire signed [13:0]  offset;
    wire signed [13:0]  far_x;
    wire signed [13:0]  far_y;

    assign offset = product[19:6];
    assign far_x  = {3'b000, first_x_centre} + {3'b000, second_x_centre} - {3'b000, corner_x_centre};
    assign far_y  = {3'b000, first_y_centre} + {3'b000, second_y_centre} - {3'b000, corner_y_centre};

    // ------------------------------------------------------------------------
    // Data Matrix edges
    // ------------------------------------------------------------------------

    wire [6:0]   row_start;
    wire [6:0]   column_start;
    wire [7:0]   end_gap;
    wire [7:0]   start_gap;
    wire         edges_meet;

    assign row_start    = row_edge_end - row_edge_length + 7'd1;
    assign column_start = column_edge_end - column_edge_length + 7'd1;
    assign end_gap      = {1'b0, column_edge_end} - {1'b0, row_edge_line};
    assign start_gap    = {1'b0, column_edge_line} - {1'b0, row_start};

    assign edges_meet = (row_edge_length >= 7'd16) & (column_edge_length >= 7'd16) &
                        ((end_gap[7] ? (8'd0 - end_gap) : end_gap) <= 8'd3) &
                        ((start_gap[7] ? (8'd0 - start_gap) : start_gap) <= 8'd3);

    // The edges are final before the start, so the match is registered.
    reg          edges_meet_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edges_meet_held <= 1'b0;
        end else begin
            edges_meet_held <= edges_meet;
        end
    end

    // Three QR-like patterns inside a Data Matrix symbol can pass the
    // triangle test, so a triple whose centres all lie in the box of edges
    // that meet is not taken. The centres hold from SIDE0 to NEXT, and the
    // test is registered.
    wire [2:0]   in_box;

    assign in_box[0] = (pixel_x0 >= column_edge_line) & (pixel_x0 <= row_edge_end) &
                       (pixel_y0 >= column_start) & (pixel_y0 <= row_edge_line);
    assign in_box[1] = (pixel_x1 >= column_edge_line) & (pixel_x1 <= row_edge_end) &
                       (pixel_y1 >= column_start) & (pixel_y1 <= row_edge_line);
    assign in_box[2] = (pixel_x2 >= column_edge_line) & (pixel_x2 <= row_edge_end) &
                       (pixel_y2 >= column_start) & (pixel_y2 <= row_edge_line);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enclosed <= 1'b0;
        end else begin
            enclosed <= edges_meet_held & (&in_box);
        end
    end

    wire [13:0]  left;
    wire [13:0]  top;
    wire [13:0]  right;
    wire [13:0]  bottom;

    assign left   = {3'b000, column_edge_line, 4'b0000} - 14'd8;
    assign top    = {3'b000, column_start, 4'b0000} - 14'd8;
    assign right  = {3'b000, row_edge_end, 4'b0000} + 14'd8;
    assign bottom = {3'b000, row_edge_line, 4'b0000} + 14'd8;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    always @(*) begin
        factor_a = 10'sd0;
        factor_b = 10'sd0;
        case (state)
            SIDE0: begin
                factor_a = dx12;
                factor_b = dx12;
            end
            SIDE1: begin
                factor_a = dy12;
                factor_b = dy12;
            end
            SIDE2: begin
                factor_a = dx02;
                factor_b = dx02;
            end
            SIDE3: begin
                factor_a = dy02;
                factor_b = dy02;
            end
            SIDE4: begin
                factor_a = dx01;
                factor_b = dx01;
            end
            SIDE5: begin
                factor_a = dy01;
                factor_b = dy01;
            end
            CROSS0: begin
                factor_a = first_dx_held;
                factor_b = second_dy_held;
            end
            CROSS1: begin
                factor_a = first_dy_held;
                factor_b = second_dx_held;
            end
            SPAN: begin
                factor_a = {1'b0, module_quarter};
                factor_b = {1'b0, spans_held};
            end
            PUSH0: begin
                factor_a = {1'b0, push};
                factor_b = sum_x_held;
            end
            PUSH1: begin
                factor_a = {1'b0, push};
                factor_b = sum_y_held;
            end
            PUSH2: begin
                factor_a = {1'b0, push};
                factor_b = difference_x_held;
            end
            PUSH3: begin
                factor_a = {1'b0, push};
                factor_b = difference_y_held;
            end
            default: begin
                factor_a = 10'sd0;
                factor_b = 10'sd0;
            end
        endcase
    end

    always @(*) begin
        dividend = 21'd0;
        divisor = 16'd0;
        if (state == RATIO_START) begin
            dividend = {3'b000, legs_held, 2'b00};
            divisor = product[15:0];
        end else if (division == 3'd6) begin
            dividend = {total_sum, 4'b0000};
            divisor = {5'd0, count_sum_7};
        end else if (division[0]) begin
            dividend = {4'd0, division_sum_y, 4'b0000};
            divisor = {10'd0, division_count};
        end else begin
            dividend = {4'd0, division_sum_x, 3'b000};
            divisor = {10'd0, division_count};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            done <= 1'b0;
            division <= 3'd0;
            selected1 <= 3'd0;
            selected2 <= 3'd0;
            division_slot <= 3'd0;
            chosen_held <= 6'd0;
            searching <= 1'b0;
            tested <= 1'b0;
            triple <= 5'd0;
            best_triple <= 5'd0;
            best_found <= 1'b0;
            best_key <= 20'd0;
            qualified_held <= 6'd0;
            strong_held <= 6'd0;
            centre_x0 <= 11'd0;
            centre_x1 <= 11'd0;
            centre_x2 <= 11'd0;
            centre_y0 <= 11'd0;
            centre_y1 <= 11'd0;
            centre_y2 <= 11'd0;
            module_size <= 10'd0;
            pace <= 2'd0;
            operand_a <= 10'sd0;
            operand_b <= 10'sd0;
            partial_low <= 16'sd0;
            partial_high <= 15'sd0;
            product <= 20'sd0;
            side12 <= 15'd0;
            side02 <= 15'd0;
            side01 <= 15'd0;
            corner <= 2'd0;
            first <= 2'd1;
            second <= 2'd2;
            cross_first <= 20'sd0;
            spans_held <= 9'd0;
            first_dx_held <= 10'sd0;
            first_dy_held <= 10'sd0;
            second_dx_held <= 10'sd0;
            second_dy_held <= 10'sd0;
            legs_held <= 16'd0;
            sum_x_held <= 10'sd0;
            sum_y_held <= 10'sd0;
            difference_x_held <= 10'sd0;
            difference_y_held <= 10'sd0;
            size_step <= 4'd0;
            symbology <= 2'd0;
            pattern_count <= 3'd0;
            module_count <= 6'd0;
            corner_x <= 56'd0;
            corner_y <= 56'd0;
        end else begin
            done <= 1'b0;
            operand_a <= factor_a;
            operand_b <= factor_b;
            partial_low <= partial_low_next;
            partial_high <= partial_high_next;
            product <= product_next;

            if (paced & (pace != 2'd2)) begin
                pace <= pace + 2'd1;
            end else begin
                pace <= 2'd0;
                case (state)
                    IDLE: begin
                        if (start) begin
                            state <= SELECT;
                        end
                    end

                    SELECT: begin
                        pattern_count <= qualified_count;
                        qualified_held <= qualified;
                        strong_held <= strong_slots;
                        triple <= 5'd0;
                        best_found <= 1'b0;
                        searching <= 1'b1;
                        if (qualified_count >= 3'd3) begin
                            state <= TRIPLE;
                        end else begin
                            state <= DATAMATRIX;
                        end
                    end

                    // a triple of patterns in the search, or the best one
                    TRIPLE: begin
                        if (!searching || (triple_mask & ~qualified_held) == 6'd0) begin
                            division_slot <= triple_now[8:6];
                            selected1 <= triple_now[5:3];
                            selected2 <= triple_now[2:0];
                            chosen_held <= triple_mask;
                            division <= 3'd0;
                            state <= DIVIDE_START;
                        end else begin
                            state <= NEXT;
                        end
                    end

                    // The search keeps the first triple with the highest
                    // key that passes the triangle test.
                    NEXT: begin
                        tested <= 1'b0;
                        if (better) begin
                            best_found <= 1'b1;
                            best_triple <= triple;
                            best_key <= score_key;
                        end
                        // the last triple may be the first that passes
                        if (triple == 5'd19) begin
                            searching <= 1'b0;
                            state <= (best_found | better) ? TRIPLE : DATAMATRIX;
                        end else begin
                            triple <= triple + 5'd1;
                            state <= TRIPLE;
                        end
                    end

                    DIVIDE_START: state <= DIVIDE_WAIT;

                    DIVIDE_WAIT: begin
                        if (divide_done) begin
                            case (division)
                                3'd0:    centre_x0 <= quotient[10:0];
                                3'd1:    centre_y0 <= quotient[10:0];
                                3'd2:    centre_x1 <= quotient[10:0];
                                3'd3:    centre_y1 <= quotient[10:0];
                                3'd4:    centre_x2 <= quotient[10:0];
                                3'd5:    centre_y2 <= quotient[10:0];
                                default: module_size <= quotient[9:0];
                            endcase
                            if (division[0]) begin
                                division_slot <= (division[2:1] == 2'd0) ? selected1 : selected2;
                            end
                            division <= division + 3'd1;
                            // the search needs no module size
                            state <= (division == 3'd6 || (searching && division == 3'd5)) ?
                                     SIDE0 : DIVIDE_START;
                        end
                    end

                    // squared sides between pattern centres
                    SIDE0: state <= SIDE1;
                    SIDE1: begin
                        side12 <= product[14:0];
                        state <= SIDE2;
                    end
                    SIDE2: begin
                        side12 <= side12 + product[14:0];
                        state <= SIDE3;
                    end
                    SIDE3: begin
                        side02 <= product[14:0];
                        state <= SIDE4;
                    end
                    SIDE4: begin
                        side02 <= side02 + product[14:0];
                        state <= SIDE5;
                    end
                    SIDE5: begin
                        side01 <= product[14:0];
                        state <= SIDE6;
                    end
                    SIDE6: begin
                        side01 <= side01 + product[14:0];
                        state <= ORDER;
                    end

                    // corner pattern faces the longest side
                    ORDER: begin
                        if (side12 >= side02 && side12 >= side01) begin
                            corner <= 2'd0;
                            first <= 2'd1;
                            second <= 2'd2;
                        end else if (side02 >= side01) begin
                            corner <= 2'd1;
                            first <= 2'd0;
                            second <= 2'd2;
                        end else begin
                            corner <= 2'd2;
                            first <= 2'd0;
                            second <= 2'd1;
                        end
                        state <= LEGS;
                    end

                    // The search judges the triple in NEXT, where its key
                    // is ready. The final pass repeats the steps of the
                    // best one, which passed.
                    LEGS: begin
                        first_dx_held <= first_dx;
                        first_dy_held <= first_dy;
                        second_dx_held <= second_dx;
                        second_dy_held <= second_dy;
                        if (searching) begin
                            tested <= 1'b1;
                            state <= NEXT;
                        end else begin
                            state <= CROSS0;
                        end
                    end

                    CROSS0: state <= CROSS1;
                    CROSS1: begin
                        cross_first <= product;
                        state <= CROSS2;
                    end
                    CROSS2: begin
                        if (cross_first < product) begin
                            first <= second;
                            second <= first;
                        end
                        state <= PREPARE;
                    end

                    // operands registered ahead of the multiplier
                    PREPARE: begin
                        spans_held <= spans;
                        legs_held <= legs;
                        sum_x_held <= {sum_vx[12], sum_vx[12:4]};
                        sum_y_held <= {sum_vy[12], sum_vy[12:4]};
                        difference_x_held <= {difference_vx[12], difference_vx[12:4]};
                        difference_y_held <= {difference_vy[12], difference_vy[12:4]};
                        state <= SPAN;
                    end

                    SPAN: state <= RATIO_START;
                    RATIO_START: state <= RATIO_WAIT;
                    RATIO_WAIT: begin
                        if (divide_done) begin
                            size_step <= step_next;
                            state <= PUSH0;
                        end
                    end

                    // outer corners pushed out by 3.5 modules
                    PUSH0: state <= PUSH1;
                    PUSH1: begin
                        corner_x[13:0] <= {3'b000, corner_x_centre} - offset;
                        corner_x[41:28] <= far_x + offset;
                        state <= PUSH2;
                    end
                    PUSH2: begin
                        corner_y[13:0] <= {3'b000, corner_y_centre} - offset;
                        corner_y[41:28] <= far_y + offset;
                        state <= PUSH3;
                    end
                    PUSH3: begin
                        corner_x[27:14] <= {3'b000, first_x_centre} + offset;
                        corner_x[55:42] <= {3'b000, second_x_centre} - offset;
                        state <= PUSH4;
                    end
                    PUSH4: begin
                        corner_y[27:14] <= {3'b000, first_y_centre} + offset;
                        corner_y[55:42] <= {3'b000, second_y_centre} - offset;
                        symbology <= 2'd1;
                        module_count <= {size_step, 2'b00} + 6'd21;
                        done <= 1'b1;
                        state <= IDLE;
                    end

                    DATAMATRIX: begin
                        if (edges_meet_held) begin
                            symbology <= 2'd2;
                            module_count <= row_edge_count;
                            corner_x <= {left, right, right, left};
                            corner_y <= {bottom, bottom, top, top};
                        end else begin
                            symbology <= 2'd0;
                            module_count <= 6'd0;
                            corner_x <= 56'd0;
                            corner_y <= 56'd0;
                        end
                        done <= 1'b1;
                        state <= IDLE;
                    end

                    default: state <= IDLE;
                endcase
            end
        end
    end

endmodule
