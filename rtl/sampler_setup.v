// ============================================================================
// sampler_setup.v   Square-to-quadrilateral coefficients of one symbol
// ============================================================================

module sampler_setup (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [10:0]  x0,
    input  wire [10:0]  y0,
    input  wire [10:0]  x1,
    input  wire [10:0]  y1,
    input  wire [10:0]  x2,
    input  wire [10:0]  y2,
    input  wire [10:0]  x3,
    input  wire [10:0]  y3,
    input  wire [6:0]   size,
    output reg          busy,
    output wire         done,
    output reg  signed [21:0]  step_a,
    output reg  signed [21:0]  step_b,
    output reg  signed [21:0]  step_d,
    output reg  signed [21:0]  step_e,
    output reg  signed [18:0]  step_g,
    output reg  signed [18:0]  step_h,
    output reg  signed [28:0]  start_x,
    output reg  signed [28:0]  start_y,
    output reg  signed [25:0]  start_w,
    output reg                 transpose,
    output reg                 x_negative,
    output reg                 y_negative,
    output reg         [6:0]   symbol_size
);

    localparam LAST_STEP = 6'd48;

    reg  [5:0]  step;

    assign done = busy && (step == LAST_STEP);

    // ------------------------------------------------------------------------
    // Corner differences
    // ------------------------------------------------------------------------

    wire signed [12:0] sx0 = {2'b00, x0};
    wire signed [12:0] sx1 = {2'b00, x1};
    wire signed [12:0] sx2 = {2'b00, x2};
    wire signed [12:0] sx3 = {2'b00, x3};
    wire signed [12:0] sy0 = {2'b00, y0};
    wire signed [12:0] sy1 = {2'b00, y1};
    wire signed [12:0] sy2 = {2'b00, y2};
    wire signed [12:0] sy3 = {2'b00, y3};

    wire signed [12:0] dx1 = sx1 - sx2;
    wire signed [12:0] dx2 = sx3 - sx2;
    wire signed [12:0] dx3 = sx0 - sx1 + sx2 - sx3;
    wire signed [12:0] dy1 = sy1 - sy2;
    wire signed [12:0] dy2 = sy3 - sy2;
    wire signed [12:0] dy3 = sy0 - sy1 + sy2 - sy3;

    // ------------------------------------------------------------------------
    // Shared multiplier
    // ------------------------------------------------------------------------

    reg  signed [18:0] operand_a;
    reg  signed [12:0] operand_b;
    reg  signed [29:0] product;

    always @(*) begin
        case (step)
            6'd0:    {operand_a, operand_b} = {{6{dx1[12]}}, dx1, dy2};
            6'd1:    {operand_a, operand_b} = {{6{dx2[12]}}, dx2, dy1};
            6'd2:    {operand_a, operand_b} = {{6{dx3[12]}}, dx3, dy2};
            6'd3:    {operand_a, operand_b} = {{6{dx2[12]}}, dx2, dy3};
            6'd4:    {operand_a, operand_b} = {{6{dx1[12]}}, dx1, dy3};
            6'd5:    {operand_a, operand_b} = {{6{dx3[12]}}, dx3, dy1};
            6'd40:   {operand_a, operand_b} = {step_g, sx1};
            6'd41:   {operand_a, operand_b} = {step_g, sy1};
            6'd42:   {operand_a, operand_b} = {step_h, sx3};
            6'd43:   {operand_a, operand_b} = {step_h, sy3};
            6'd44:   {operand_a, operand_b} = {12'd0, size, sx0};
            6'd45:   {operand_a, operand_b} = {12'd0, size, sy0};
            default: {operand_a, operand_b} = 32'd0;
        endcase
    end

    // Operands are registered before the multiplier, and the multiplier
    // keeps three partial products of factor_a with bits 4 to 0, 8 to 5
    // and 12 to 9 of factor_b. A product is therefore ready three steps
    // after its operands are chosen. Every product fits in 30 bits, so the
    // high partial product keeps only its low 21 bits.
    reg  signed [18:0] factor_a;
    reg  signed [12:0] factor_b;
    reg  signed [24:0] partial_low;
    reg  signed [23:0] partial_middle;
    reg  signed [20:0] partial_high;

    wire signed [5:0]  factor_b_low = {1'b0, factor_b[4:0]};
    wire signed [4:0]  factor_b_middle = {1'b0, factor_b[8:5]};
    wire signed [3:0]  factor_b_high = factor_b[12:9];
    wire signed [22:0] high_full = factor_a * factor_b_high;
    wire signed [29:0] partial_sum = {{5{partial_low[24]}}, partial_low}
                                     + {partial_middle[23], partial_middle, 5'd0}
                                     + {partial_high, 9'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_a <= 19'sd0;
            factor_b <= 13'sd0;
            partial_low <= 25'sd0;
            partial_middle <= 24'sd0;
            partial_high <= 21'sd0;
            product <= 30'sd0;
        end else begin
            factor_a <= operand_a;
            factor_b <= operand_b;
            partial_low <= factor_a * factor_b_low;
            partial_middle <= factor_a * factor_b_middle;
            partial_high <= high_full[20:0];
            product <= partial_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Determinants
    // ------------------------------------------------------------------------

    reg  signed [25:0] denominator;
    reg  signed [25:0] numerator;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            denominator <= 26'sd0;
            numerator <= 26'sd0;
        end else begin
            case (step)
                6'd3: denominator <= product[25:0];
                6'd4: denominator <= denominator - product[25:0];
                6'd5: numerator <= product[25:0];
                6'd6: numerator <= numerator - product[25:0];
                6'd7: numerator <= product[25:0];
                6'd8: numerator <= numerator - product[25:0];
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Sequential dividers
    // ------------------------------------------------------------------------

    // g and h have a divider each, because their 19 steps apiece do not fit
    // one after the other before the coefficient products. Steps 7 and 9
    // load g and h, and the 19 steps after each form one quotient bit
    // apiece. Both numerators share one register, so no multiplexer stands
    // before the negation. Step 7 loads g in the cycle that the first
    // product of h overwrites it.
    reg         load_g;
    reg         load_h;
    wire        store_g = (step == 6'd27);
    wire        store_h = (step == 6'd29);

    wire [25:0] dividend_magnitude = (numerator ^ {26{numerator[25]}}) + {25'd0, numerator[25]};
    wire [25:0] divisor_magnitude = denominator[25] ? -denominator : denominator;

    reg  [25:0] divisor;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divisor <= 26'd0;
        end else if (load_g) begin
            divisor <= divisor_magnitude;
        end
    end

    // Non-restoring division by eight times the divisor, so the choice of
    // adding or subtracting comes from the sign bit of a register and no
    // multiplexer follows the adder. Its quotient bits equal those of
    // restoring division. The first bit is set when the magnitude of the
    // quotient is 4 or more, and a magnitude of 3 or more saturates. The
    // determinant is below 2^23 in magnitude, so 28 bits hold twice the
    // wide divisor.
    wire signed [27:0] divisor_wide = {divisor[24:0], 3'b000};
    wire [1:0]  load_term = {load_h, load_g};
    wire [37:0] quotients;

    genvar term;
    generate
        for (term = 0; term < 2; term = term + 1) begin : dividers
            reg  signed [27:0] partial;
            reg  [18:0] quotient;
            reg         negative;

            wire signed [27:0] partial_doubled = partial <<< 1;
            wire signed [27:0] partial_next = partial[27] ? partial_doubled + divisor_wide : partial_doubled - divisor_wide;
            wire        saturated = quotient[18] || (quotient[17:16] == 2'b11);
            wire [17:0] magnitude = saturated ? 18'h2FFFF : quotient[17:0];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    partial <= 28'sd0;
                    quotient <= 19'd0;
                    negative <= 1'b0;
                end else if (load_term[term]) begin
                    partial <= {2'b00, dividend_magnitude};
                    quotient <= 19'd0;
                    negative <= numerator[25] ^ denominator[25];
                end else begin
                    partial <= partial_next;
                    quotient <= {quotient[17:0], !partial_next[27]};
                end
            end

            assign quotients[19*term +: 19] = negative ? -{1'b0, magnitude} : {1'b0, magnitude};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------

    wire signed [29:0] rounded = (product + 30'sd128) >>> 8;
    wire signed [21:0] rounded_step = rounded[21:0];
    wire signed [12:0] edge_x1 = sx1 - sx0;
    wire signed [12:0] edge_y1 = sy1 - sy0;
    wire signed [12:0] edge_x3 = sx3 - sx0;
    wire signed [12:0] edge_y3 = sy3 - sy0;
    wire signed [21:0] span_x1 = {edge_x1[12], edge_x1, 8'd0};
    wire signed [21:0] span_y1 = {edge_y1[12], edge_y1, 8'd0};
    wire signed [21:0] span_x3 = {edge_x3[12], edge_x3, 8'd0};
    wire signed [21:0] span_y3 = {edge_y3[12], edge_y3, 8'd0};

    wire signed [19:0] sum_gh = step_g + step_h;

    // Sums and walk terms are registered ahead of the steps that store
    // them. The steps and corners they read are final by then, because
    // corners are not written while the setup is busy.
    reg  signed [22:0] sum_ab;
    reg  signed [22:0] sum_de;
    reg  signed [12:0] ux;
    reg  signed [12:0] uy;
    reg         vx_negative;
    reg         vy_negative;
    reg         walk_transposed;
    reg         walk_x_negative;
    reg         walk_y_negative;

    wire [12:0] ux_magnitude = ux[12] ? -ux : ux;
    wire [12:0] uy_magnitude = uy[12] ? -uy : uy;
    wire        walk_columns = (uy_magnitude > ux_magnitude);
    wire signed [12:0] vx = edge_x3 + (sx2 - sx1);
    wire signed [12:0] vy = edge_y3 + (sy2 - sy1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_ab <= 23'sd0;
            sum_de <= 23'sd0;
            ux <= 13'sd0;
            uy <= 13'sd0;
            vx_negative <= 1'b0;
            vy_negative <= 1'b0;
            walk_transposed <= 1'b0;
            walk_x_negative <= 1'b0;
            walk_y_negative <= 1'b0;
        end else begin
            sum_ab <= step_a + step_b;
            sum_de <= step_d + step_e;
            ux <= edge_x1 + (sx2 - sx3);
            uy <= edge_y1 + (sy2 - sy3);
            vx_negative <= vx[12];
            vy_negative <= vy[12];
            walk_transposed <= walk_columns;
            walk_x_negative <= walk_columns ? vx_negative : ux[12];
            walk_y_negative <= walk_columns ? vy_negative : uy[12];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_a <= 22'sd0;
            step_b <= 22'sd0;
            step_d <= 22'sd0;
            step_e <= 22'sd0;
            step_g <= 19'sd0;
            step_h <= 19'sd0;
            start_x <= 29'd0;
            start_y <= 29'd0;
            start_w <= 26'd0;
            transpose <= 1'b0;
            x_negative <= 1'b0;
            y_negative <= 1'b0;
            symbol_size <= 7'd0;
        end else begin
            if (store_g) begin
                step_g <= quotients[18:0];
            end
            if (store_h) begin
                step_h <= quotients[37:19];
            end
            case (step)
                6'd43: step_a <= span_x1 + rounded_step;
                6'd44: step_d <= span_y1 + rounded_step;
                6'd45: step_b <= span_x3 + rounded_step;
                6'd46: step_e <= span_y3 + rounded_step;
                6'd47: start_x <= {product[20:0], 8'd0} + {{7{sum_ab[22]}}, sum_ab[22:1]};
                6'd48: begin
                    start_y <= {product[20:0], 8'd0} + {{7{sum_de[22]}}, sum_de[22:1]};
                    start_w <= {3'b000, size, 16'd0} + {{7{sum_gh[19]}}, sum_gh[19:1]};
                    transpose <= walk_transposed;
                    x_negative <= walk_x_negative;
                    y_negative <= walk_y_negative;
                    symbol_size <= size;
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // The divider loads are decoded a step early.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_g <= 1'b0;
            load_h <= 1'b0;
        end else begin
            load_g <= (step == 6'd6);
            load_h <= (step == 6'd8);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 6'd0;
        end else if (start && !busy) begin
            busy <= 1'b1;
            step <= 6'd0;
        end else if (busy) begin
            busy <= (step != LAST_STEP);
            step <= step + 6'd1;
        end
    end

endmodule
