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
    output reg  signed [20:0]  step_a,
    output reg  signed [20:0]  step_b,
    output reg  signed [20:0]  step_d,
    output reg  signed [20:0]  step_e,
    output reg  signed [16:0]  step_g,
    output reg  signed [16:0]  step_h,
    output reg  signed [28:0]  start_x,
    output reg  signed [28:0]  start_y,
    output reg  signed [24:0]  start_w,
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

    reg  signed [16:0] operand_a;
    reg  signed [12:0] operand_b;
    reg  signed [29:0] product;

    always @(*) begin
        case (step)
            6'd0:    {operand_a, operand_b} = {{4{dx1[12]}}, dx1, dy2};
            6'd1:    {operand_a, operand_b} = {{4{dx2[12]}}, dx2, dy1};
            6'd2:    {operand_a, operand_b} = {{4{dx3[12]}}, dx3, dy2};
            6'd3:    {operand_a, operand_b} = {{4{dx2[12]}}, dx2, dy3};
            6'd4:    {operand_a, operand_b} = {{4{dx1[12]}}, dx1, dy3};
            6'd5:    {operand_a, operand_b} = {{4{dx3[12]}}, dx3, dy1};
            6'd41:   {operand_a, operand_b} = {step_g, sx1};
            6'd42:   {operand_a, operand_b} = {step_g, sy1};
            6'd43:   {operand_a, operand_b} = {step_h, sx3};
            6'd44:   {operand_a, operand_b} = {step_h, sy3};
            6'd45:   {operand_a, operand_b} = {10'd0, size, sx0};
            6'd46:   {operand_a, operand_b} = {10'd0, size, sy0};
            default: {operand_a, operand_b} = 30'd0;
        endcase
    end

    // Operands are registered before the multiplier, so a product is
    // ready two steps after its operands are chosen.
    reg  signed [16:0] factor_a;
    reg  signed [12:0] factor_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_a <= 17'sd0;
            factor_b <= 13'sd0;
            product <= 30'sd0;
        end else begin
            factor_a <= operand_a;
            factor_b <= operand_b;
            product <= factor_a * factor_b;
        end
    end

    // ------------------------------------------------------------------------
    // Determinants
    // ------------------------------------------------------------------------

    reg  signed [25:0] denominator;
    reg  signed [25:0] g_numerator;
    reg  signed [25:0] h_numerator;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            denominator <= 26'sd0;
            g_numerator <= 26'sd0;
            h_numerator <= 26'sd0;
        end else begin
            case (step)
                6'd2: denominator <= product[25:0];
                6'd3: denominator <= denominator - product[25:0];
                6'd4: g_numerator <= product[25:0];
                6'd5: g_numerator <= g_numerator - product[25:0];
                6'd6: h_numerator <= product[25:0];
                6'd7: h_numerator <= h_numerator - product[25:0];
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Sequential divider
    // ------------------------------------------------------------------------

    // Steps 7 and 24 load g and h, and the 16 steps after each form one
    // quotient bit apiece. Step 7 still sees h_numerator unfinished, which
    // is why g goes first.
    wire        load_g = (step == 6'd7);
    wire        load_h = (step == 6'd24);
    wire        store_g = (step == 6'd24);
    wire        store_h = (step == 6'd41);

    wire signed [25:0] dividend = load_g ? g_numerator : h_numerator;
    wire [25:0] dividend_magnitude = dividend[25] ? -dividend : dividend;
    wire [25:0] divisor_magnitude = denominator[25] ? -denominator : denominator;

    reg  [25:0] remainder;
    reg  [25:0] divisor;
    reg  [15:0] quotient;
    reg         overflow;
    reg         negative;

    wire [26:0] doubled = {remainder, 1'b0};
    wire        subtract = (doubled >= {1'b0, divisor});
    wire [26:0] reduced = doubled - {1'b0, divisor};
    wire [15:0] magnitude = overflow ? 16'hFFFF : quotient;
    wire [16:0] quotient_signed = negative ? -{1'b0, magnitude} : {1'b0, magnitude};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 26'd0;
            divisor <= 26'd0;
            quotient <= 16'd0;
            overflow <= 1'b0;
            negative <= 1'b0;
        end else if (load_g || load_h) begin
            remainder <= dividend_magnitude;
            divisor <= divisor_magnitude;
            quotient <= 16'd0;
            overflow <= (dividend_magnitude >= divisor_magnitude);
            negative <= dividend[25] ^ denominator[25];
        end else begin
            remainder <= subtract ? reduced[25:0] : doubled[25:0];
            quotient <= {quotient[14:0], subtract};
        end
    end

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------

    wire signed [29:0] rounded = (product + 30'sd128) >>> 8;
    wire signed [20:0] rounded_step = rounded[20:0];
    wire signed [12:0] edge_x1 = sx1 - sx0;
    wire signed [12:0] edge_y1 = sy1 - sy0;
    wire signed [12:0] edge_x3 = sx3 - sx0;
    wire signed [12:0] edge_y3 = sy3 - sy0;
    wire signed [20:0] span_x1 = {edge_x1, 8'd0};
    wire signed [20:0] span_y1 = {edge_y1, 8'd0};
    wire signed [20:0] span_x3 = {edge_x3, 8'd0};
    wire signed [20:0] span_y3 = {edge_y3, 8'd0};

    wire signed [21:0] sum_ab = step_a + step_b;
    wire signed [21:0] sum_de = step_d + step_e;
    wire signed [17:0] sum_gh = step_g + step_h;

    wire signed [12:0] ux = edge_x1 + (sx2 - sx3);
    wire signed [12:0] uy = edge_y1 + (sy2 - sy3);
    wire signed [12:0] vx = edge_x3 + (sx2 - sx1);
    wire signed [12:0] vy = edge_y3 + (sy2 - sy1);
    wire [12:0] ux_magnitude = ux[12] ? -ux : ux;
    wire [12:0] uy_magnitude = uy[12] ? -uy : uy;
    wire        walk_columns = (uy_magnitude > ux_magnitude);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_a <= 21'sd0;
            step_b <= 21'sd0;
            step_d <= 21'sd0;
            step_e <= 21'sd0;
            step_g <= 17'sd0;
            step_h <= 17'sd0;
            start_x <= 29'd0;
            start_y <= 29'd0;
            start_w <= 25'd0;
            transpose <= 1'b0;
            x_negative <= 1'b0;
            y_negative <= 1'b0;
            symbol_size <= 7'd0;
        end else begin
            if (store_g) begin
                step_g <= quotient_signed;
            end
            if (store_h) begin
                step_h <= quotient_signed;
            end
            case (step)
                6'd43: step_a <= span_x1 + rounded_step;
                6'd44: step_d <= span_y1 + rounded_step;
                6'd45: step_b <= span_x3 + rounded_step;
                6'd46: step_e <= span_y3 + rounded_step;
                6'd47: start_x <= {product[20:0], 8'd0} + {{8{sum_ab[21]}}, sum_ab[21:1]};
                6'd48: begin
                    start_y <= {product[20:0], 8'd0} + {{8{sum_de[21]}}, sum_de[21:1]};
                    start_w <= {2'b00, size, 16'd0} + {{8{sum_gh[17]}}, sum_gh[17:1]};
                    transpose <= walk_columns;
                    x_negative <= walk_columns ? vx[12] : ux[12];
                    y_negative <= walk_columns ? vy[12] : uy[12];
                    symbol_size <= size;
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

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
