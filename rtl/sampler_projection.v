// ============================================================================
// sampler_projection.v   Perspective division of one sampler lane
// ============================================================================

module sampler_projection (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    input  wire [28:0]  in_x,
    input  wire [28:0]  in_y,
    input  wire [25:0]  in_w,
    input  wire [5:0]   in_row,
    input  wire [5:0]   in_column,
    output reg          out_valid,
    output reg  [10:0]  out_x,
    output reg  [10:0]  out_y,
    output reg  [5:0]   out_row,
    output reg  [5:0]   out_column
);

    // ------------------------------------------------------------------------
    // Leading one
    // ------------------------------------------------------------------------

    reg  [23:0] w_clamped;
    reg  [3:0]  shift;
    integer     offset;

    // W is clamped to 2048 to 2^24 - 1
    always @(*) begin
        if (in_w[25] || in_w[24:11] == 14'd0) begin
            w_clamped = 24'd2048;
        end else if (in_w[24]) begin
            w_clamped = 24'hFFFFFF;
        end else begin
            w_clamped = in_w[23:0];
        end

        shift = 4'd12;
        for (offset = 0; offset <= 12; offset = offset + 1) begin
            if (w_clamped[11 + offset]) begin
                shift = 4'd12 - offset[3:0];
            end
        end
    end

    reg         lead_valid;
    reg  [23:0] lead_w;
    reg  [3:0]  lead_shift;
    reg  [3:0]  lead_shift_right;
    reg  [28:0] lead_x;
    reg  [28:0] lead_y;
    reg  [5:0]  lead_row;
    reg  [5:0]  lead_column;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_valid <= 1'b0;
            lead_w <= 24'd0;
            lead_shift <= 4'd0;
            lead_shift_right <= 4'd0;
            lead_x <= 29'd0;
            lead_y <= 29'd0;
            lead_row <= 6'd0;
            lead_column <= 6'd0;
        end else begin
            lead_valid <= in_valid;
            lead_w <= w_clamped;
            lead_shift <= shift;
            lead_shift_right <= 4'd12 - shift;
            lead_x <= in_x;
            lead_y <= in_y;
            lead_row <= in_row;
            lead_column <= in_column;
        end
    end

    // ------------------------------------------------------------------------
    // Normalize
    // ------------------------------------------------------------------------

    reg  [23:0] mantissa;
    reg  [28:0] x_shifted;
    reg  [28:0] y_shifted;
    reg  [15:0] x_truncated;
    reg  [15:0] y_truncated;

    always @(*) begin
        mantissa = lead_w << lead_shift;
        x_shifted = $signed(lead_x) >>> lead_shift_right;
        y_shifted = $signed(lead_y) >>> lead_shift_right;

        if (x_shifted[28]) begin
            x_truncated = 16'd0;
        end else if (x_shifted[27:16] != 12'd0) begin
            x_truncated = 16'hFFFF;
        end else begin
            x_truncated = x_shifted[15:0];
        end

        if (y_shifted[28]) begin
            y_truncated = 16'd0;
        end else if (y_shifted[27:16] != 12'd0) begin
            y_truncated = 16'hFFFF;
        end else begin
            y_truncated = y_shifted[15:0];
        end
    end

    reg         norm_valid;
    reg  [15:0] norm_mantissa;
    reg  [15:0] norm_x;
    reg  [15:0] norm_y;
    reg  [5:0]  norm_row;
    reg  [5:0]  norm_column;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            norm_valid <= 1'b0;
            norm_mantissa <= 16'd0;
            norm_x <= 16'd0;
            norm_y <= 16'd0;
            norm_row <= 6'd0;
            norm_column <= 6'd0;
        end else begin
            norm_valid <= lead_valid;
            norm_mantissa <= mantissa[22:7];
            norm_x <= x_truncated;
            norm_y <= y_truncated;
            norm_row <= lead_row;
            norm_column <= lead_column;
        end
    end

    // ------------------------------------------------------------------------
    // Table lookup
    // ------------------------------------------------------------------------

    wire [14:0] base;
    wire [8:0]  slope;

    sampler_reciprocal_table u_table (
        .segment (norm_mantissa[15:10]),
        .base    (base),
        .slope   (slope)
    );

    // The correction is split into two 9 x 5 products in the table stage,
    // which has time to spare after the lookup.
    reg         table_valid;
    reg  [14:0] table_base;
    reg  [13:0] table_correction_low;
    reg  [13:0] table_correction_high;
    reg  [15:0] table_x;
    reg  [15:0] table_y;
    reg  [5:0]  table_row;
    reg  [5:0]  table_column;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_valid <= 1'b0;
            table_base <= 15'd0;
            table_correction_low <= 14'd0;
            table_correction_high <= 14'd0;
            table_x <= 16'd0;
            table_y <= 16'd0;
            table_row <= 6'd0;
            table_column <= 6'd0;
        end else begin
            table_valid <= norm_valid;
            table_base <= base;
            table_correction_low <= slope * norm_mantissa[4:0];
            table_correction_high <= slope * norm_mantissa[9:5];
            table_x <= norm_x;
            table_y <= norm_y;
            table_row <= norm_row;
            table_column <= norm_column;
        end
    end

    // ------------------------------------------------------------------------
    // Reciprocal
    // ------------------------------------------------------------------------

    wire [18:0] correction;
    wire [14:0] reciprocal;

    assign correction = {5'd0, table_correction_low} + {table_correction_high, 5'd0};
    assign reciprocal = table_base - {6'd0, correction[18:10]};

    reg         recip_valid;
    reg  [14:0] recip_value;
    reg  [15:0] recip_x;
    reg  [15:0] recip_y;
    reg  [5:0]  recip_row;
    reg  [5:0]  recip_column;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recip_valid <= 1'b0;
            recip_value <= 15'd0;
            recip_x <= 16'd0;
            recip_y <= 16'd0;
            recip_row <= 6'd0;
            recip_column <= 6'd0;
        end else begin
            recip_valid <= table_valid;
            recip_value <= reciprocal;
            recip_x <= table_x;
            recip_y <= table_y;
            recip_row <= table_row;
            recip_column <= table_column;
        end
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Three 16 x 5 products per coordinate, summed in the position stage
    reg         product_valid;
    reg  [20:0] product_x_low;
    reg  [20:0] product_x_middle;
    reg  [20:0] product_x_high;
    reg  [20:0] product_y_low;
    reg  [20:0] product_y_middle;
    reg  [20:0] product_y_high;
    reg  [5:0]  product_row;
    reg  [5:0]  product_column;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_x_low <= 21'd0;
            product_x_middle <= 21'd0;
            product_x_high <= 21'd0;
            product_y_low <= 21'd0;
            product_y_middle <= 21'd0;
            product_y_high <= 21'd0;
            product_row <= 6'd0;
            product_column <= 6'd0;
        end else begin
            product_valid <= recip_valid;
            product_x_low <= recip_x * recip_value[4:0];
            product_x_middle <= recip_x * recip_value[9:5];
            product_x_high <= recip_x * recip_value[14:10];
            product_y_low <= recip_y * recip_value[4:0];
            product_y_middle <= recip_y * recip_value[9:5];
            product_y_high <= recip_y * recip_value[14:10];
            product_row <= recip_row;
            product_column <= recip_column;
        end
    end

    // ------------------------------------------------------------------------
    // Position
    // ------------------------------------------------------------------------

    wire [30:0] x_full;
    wire [30:0] y_full;
    wire [12:0] x_whole;
    wire [12:0] y_whole;

    assign x_full = {10'd0, product_x_low} + {5'd0, product_x_middle, 5'd0} + {product_x_high, 10'd0};
    assign y_full = {10'd0, product_y_low} + {5'd0, product_y_middle, 5'd0} + {product_y_high, 10'd0};
    assign x_whole = x_full[30:18];
    assign y_whole = y_full[30:18];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_x <= 11'd0;
            out_y <= 11'd0;
            out_row <= 6'd0;
            out_column <= 6'd0;
        end else begin
            out_valid <= product_valid;
            out_x <= (x_whole > 13'd2031) ? 11'd2031 : x_whole[10:0];
            out_y <= (y_whole > 13'd2031) ? 11'd2031 : y_whole[10:0];
            out_row <= product_row;
            out_column <= product_column;
        end
    end

endmodule
