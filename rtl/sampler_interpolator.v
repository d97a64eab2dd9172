// ============================================================================
// sampler_interpolator.v   Pixel selection and bilinear sample of one lane
// ============================================================================

module sampler_interpolator (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          in_valid,
    input  wire          in_target,
    input  wire [2:0]    in_offset_x,
    input  wire [1:0]    in_offset_y,
    input  wire [3:0]    in_fraction_x,
    input  wire [3:0]    in_fraction_y,
    input  wire [5:0]    in_row,
    input  wire [5:0]    in_column,
    input  wire [255:0]  region0,
    input  wire [255:0]  region1,
    input  wire [5:0]    last_column,
    output reg  [7:0]    out_sample,
    output reg  [5:0]    out_row,
    output reg  [5:0]    out_column,
    output reg           out_first,
    output reg           out_complete,
    output reg  [7:0]    out_byte
);

    // ------------------------------------------------------------------------
    // Wait for the region
    // ------------------------------------------------------------------------

    // Four stages cover the issue-to-load time of the tile fetch, so the
    // select stage reads the region register after its load.
    localparam WIDTH = 27;

    wire [WIDTH-1:0] in_word;
    reg  [WIDTH-1:0] wait1;
    reg  [WIDTH-1:0] wait2;
    reg  [WIDTH-1:0] wait3;
    reg  [WIDTH-1:0] wait4;

    assign in_word = {in_valid, in_target, in_offset_x, in_offset_y,
                      in_fraction_x, in_fraction_y, in_row, in_column};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait1 <= {WIDTH{1'b0}};
            wait2 <= {WIDTH{1'b0}};
            wait3 <= {WIDTH{1'b0}};
            wait4 <= {WIDTH{1'b0}};
        end else begin
            wait1 <= in_word;
            wait2 <= wait1;
            wait3 <= wait2;
            wait4 <= wait3;
        end
    end

    wire        wait_target;
    wire [2:0]  wait_offset_x;
    wire [1:0]  wait_offset_y;

    assign wait_target = wait3[25];
    assign wait_offset_x = wait3[24:22];
    assign wait_offset_y = wait3[21:20];

    // The row and column choices are decoded one stage early, so every
    // select line of the pixel multiplexer comes straight from a register.
    reg  [7:0]  select_rows;
    reg  [7:0]  select_columns;
    wire [7:0]  decoded_rows;
    wire [7:0]  decoded_columns;

    genvar choice;
    generate
        for (choice = 0; choice < 8; choice = choice + 1) begin : decode
            assign decoded_rows[choice] = ({wait_target, wait_offset_y} == choice);
            assign decoded_columns[choice] = (wait_offset_x == choice);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_rows <= 8'd0;
            select_columns <= 8'd0;
        end else begin
            select_rows <= decoded_rows;
            select_columns <= decoded_columns;
        end
    end

    wire        select_valid;
    wire [3:0]  select_fraction_x;
    wire [3:0]  select_fraction_y;
    wire [5:0]  select_row;
    wire [5:0]  select_column;

    assign select_valid = wait4[26];
    assign {select_fraction_x, select_fraction_y, select_row, select_column} = wait4[19:0];

    // ------------------------------------------------------------------------
    // Select the 2 x 2 pixels
    // ------------------------------------------------------------------------

    // Rows past the region read as zero, as a shift would give.
    wire [767:0] padded;
    reg  [127:0] rows;
    wire [71:0]  top_row;
    wire [71:0]  bottom_row;
    reg  [15:0]  top_pair;
    reg  [15:0]  bottom_pair;
    integer      pick;
    integer      column_pick;

    assign padded = {128'd0, region1, 128'd0, region0};

    always @(*) begin
        rows = 128'd0;
        for (pick = 0; pick < 8; pick = pick + 1) begin
            if (select_rows[pick]) begin
                rows = rows | padded[384*(pick/4) + 64*(pick%4) +: 128];
            end
        end
    end

    assign top_row = {8'd0, rows[63:0]};
    assign bottom_row = {8'd0, rows[127:64]};

    always @(*) begin
        top_pair = 16'd0;
        bottom_pair = 16'd0;
        for (column_pick = 0; column_pick < 8; column_pick = column_pick + 1) begin
            if (select_columns[column_pick]) begin
                top_pair = top_pair | top_row[8*column_pick +: 16];
                bottom_pair = bottom_pair | bottom_row[8*column_pick +: 16];
            end
        end
    end

    reg         pixel_valid;
    reg  [7:0]  pixel00;
    reg  [7:0]  pixel01;
    reg  [7:0]  pixel10;
    reg  [7:0]  pixel11;
    reg  [3:0]  pixel_fraction_x;
    reg  [3:0]  pixel_fraction_y;
    reg  [5:0]  pixel_row;
    reg  [5:0]  pixel_column;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
            pixel00 <= 8'd0;
            pixel01 <= 8'd0;
            pixel10 <= 8'd0;
            pixel11 <= 8'd0;
            pixel_fraction_x <= 4'd0;
            pixel_fraction_y <= 4'd0;
            pixel_row <= 6'd0;
            pixel_column <= 6'd0;
        end else begin
            pixel_valid <= select_valid;
            pixel00 <= top_pair[7:0];
            pixel01 <= top_pair[15:8];
            pixel10 <= bottom_pair[7:0];
            pixel11 <= bottom_pair[15:8];
            pixel_fraction_x <= select_fraction_x;
            pixel_fraction_y <= select_fraction_y;
            pixel_row <= select_row;
            pixel_column <= select_column;
        end
    end

    // ------------------------------------------------------------------------
    // Horizontal interpolation
    // ------------------------------------------------------------------------

    wire [4:0]  weight_left;
    wire [11:0] top;
    wire [11:0] bottom;

    assign weight_left = 5'd16 - pixel_fraction_x;
    assign top = pixel00 * weight_left + pixel01 * pixel_fraction_x;
    assign bottom = pixel10 * weight_left + pixel11 * pixel_fraction_x;

    reg         lerp_valid;
    reg  [11:0] lerp_top;
    reg  [11:0] lerp_bottom;
    reg  [3:0]  lerp_fraction_y;
    reg  [5:0]  lerp_row;
    reg  [5:0]  lerp_column;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lerp_valid <= 1'b0;
            lerp_top <= 12'd0;
            lerp_bottom <= 12'd0;
            lerp_fraction_y <= 4'd0;
            lerp_row <= 6'd0;
            lerp_column <= 6'd0;
        end else begin
            lerp_valid <= pixel_valid;
            lerp_top <= top;
            lerp_bottom <= bottom;
            lerp_fraction_y <= pixel_fraction_y;
            lerp_row <= pixel_row;
            lerp_column <= pixel_column;
        end
    end

    // ------------------------------------------------------------------------
    // Vertical interpolation and rounding
    // ------------------------------------------------------------------------

    wire [4:0]  weight_top;
    wire [15:0] blend;

    assign weight_top = 5'd16 - lerp_fraction_y;
    assign blend = lerp_top * weight_top + lerp_bottom * lerp_fraction_y + 16'd128;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_sample <= 8'd0;
            out_row <= 6'd0;
            out_column <= 6'd0;
            out_first <= 1'b0;
            out_complete <= 1'b0;
            out_byte <= 8'd0;
        end else begin
            out_sample <= blend[15:8];
            out_row <= lerp_row;
            out_column <= lerp_column;
            out_first <= lerp_valid && (lerp_column[2:0] == 3'd0);
            out_complete <= lerp_valid && ((lerp_column[2:0] == 3'd7) || (lerp_column == last_column));
            out_byte <= {7'd0, lerp_valid} << lerp_column[2:0];
        end
    end

endmodule
