// ============================================================================
// reader_position.v   Function modules, data mask and region mapping
// ============================================================================

module reader_position (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       flush,
    input  wire       advance,
    input  wire       symbology,
    input  wire [6:0] size,
    input  wire [2:0] mask,
    input  wire       position_valid,
    input  wire [5:0] position_row,
    input  wire [5:0] position_column,
    output reg        module_valid,
    output reg        module_data,
    output reg        module_mask,
    output reg  [5:0] module_row,
    output reg  [5:0] module_column
);

    wire [5:0] r;
    wire [5:0] c;

    assign r = position_row;
    assign c = position_column;

    // QR pattern limits
    wire [5:0] far_edge;
    wire [5:0] version_edge;
    wire [5:0] last_centre;
    wire [5:0] middle_centre;
    wire       has_alignment;
    wire       has_version;

    assign far_edge      = size[5:0] - 6'd8;
    assign version_edge  = size[5:0] - 6'd11;
    assign last_centre   = size[5:0] - 6'd7;
    assign middle_centre = size[6:1];
    assign has_alignment = (size >= 7'd25);
    assign has_version   = (size >= 7'd45);

    // QR function modules
    wire finder_area;
    wire timing;
    wire version_area;

    assign finder_area = ((r < 6'd9) && (c < 6'd9)) ||
                         ((r < 6'd9) && (c >= far_edge)) ||
                         ((r >= far_edge) && (c < 6'd9));
    assign timing      = (r == 6'd6) || (c == 6'd6);
    assign version_area = has_version &&
                          (((r < 6'd6) && (c >= version_edge) && (c < far_edge)) ||
                           ((c < 6'd6) && (r >= version_edge) && (r < far_edge)));

    wire [5:0] row_from_middle;
    wire [5:0] column_from_middle;
    wire [5:0] row_from_last;
    wire [5:0] column_from_last;
    wire       row_first;
    wire       row_middle;
    wire       row_last;
    wire       column_first;
    wire       column_middle;
    wire       column_last;
    wire       alignment;

    assign row_from_middle    = r - middle_centre + 6'd2;
    assign column_from_middle = c - middle_centre + 6'd2;
    assign row_from_last      = r - last_centre + 6'd2;
    assign column_from_last   = c - last_centre + 6'd2;

    assign row_first     = (r >= 6'd4) && (r <= 6'd8);
    assign row_middle    = has_version && (row_from_middle < 6'd5);
    assign row_last      = (row_from_last < 6'd5);
    assign column_first  = (c >= 6'd4) && (c <= 6'd8);
    assign column_middle = has_version && (column_from_middle < 6'd5);
    assign column_last   = (column_from_last < 6'd5);

    // every centre pair but the three finder corners
    assign alignment = has_alignment &&
                       ((row_first && column_middle) ||
                        (row_middle && (column_first || column_middle || column_last)) ||
                        (row_last && (column_middle || column_last)));

    wire qr_function;

    assign qr_function = finder_area || timing || version_area || alignment;

    // QR data mask
    wire [5:0] row_remainder;
    wire [5:0] column_remainder;
    wire [1:0] row_mod3;
    wire [1:0] column_mod3;
    wire [2:0] sum_mod3;
    wire [1:0] product_mod3;
    wire       sum_even;
    wire       product_odd;
    wire       column_third_odd;
    reg        mask_bit;

    assign row_remainder    = r % 6'd3;
    assign column_remainder = c % 6'd3;
    assign row_mod3         = row_remainder[1:0];
    assign column_mod3      = column_remainder[1:0];
    assign sum_mod3         = ({1'b0, row_mod3} + {1'b0, column_mod3}) % 3'd3;
    assign product_mod3     = (row_mod3 == 2'd0 || column_mod3 == 2'd0) ? 2'd0 :
                              (row_mod3 == column_mod3) ? 2'd1 : 2'd2;
    assign sum_even         = !(r[0] ^ c[0]);
    assign product_odd      = r[0] & c[0];
    assign column_third_odd = ((c / 6'd3) & 6'd1) != 6'd0;

    always @(*) begin
        case (mask)
            3'd0:    mask_bit = sum_even;
            3'd1:    mask_bit = !r[0];
            3'd2:    mask_bit = (column_mod3 == 2'd0);
            3'd3:    mask_bit = (sum_mod3 == 3'd0);
            3'd4:    mask_bit = !(r[1] ^ column_third_odd);
            3'd5:    mask_bit = !product_odd && (product_mod3 == 2'd0);
            3'd6:    mask_bit = !(product_odd ^ (product_mod3 == 2'd1));
            default: mask_bit = !(!sum_even ^ (product_mod3 == 2'd1));
        endcase
    end

    // Data Matrix region mapping, one region border pair per region passed
    wire       one_region;
    wire       four_regions;
    wire [5:0] region_size;
    wire [5:0] row_border;
    wire [5:0] column_border;
    wire [5:0] mapped_row;
    wire [5:0] mapped_column;

    assign one_region   = (size <= 7'd26);
    assign four_regions = size[6];
    assign region_size  = size[6:1] - 6'd2;

    assign row_border = one_region   ? 6'd0 :
                        four_regions ? ((r >= 6'd42) ? 6'd6 : (r >= 6'd28) ? 6'd4 : (r >= 6'd14) ? 6'd2 : 6'd0) :
                        ((r >= region_size) ? 6'd2 : 6'd0);
    assign column_border = one_region   ? 6'd0 :
                           four_regions ? ((c >= 6'd42) ? 6'd6 : (c >= 6'd28) ? 6'd4 : (c >= 6'd14) ? 6'd2 : 6'd0) :
                           ((c >= region_size) ? 6'd2 : 6'd0);

    assign mapped_row    = r + row_border + 6'd1;
    assign mapped_column = c + column_border + 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            module_valid  <= 1'b0;
            module_data   <= 1'b0;
            module_mask   <= 1'b0;
            module_row    <= 6'd0;
            module_column <= 6'd0;
        end else if (flush) begin
            module_valid <= 1'b0;
        end else if (advance) begin
            module_valid  <= position_valid;
            module_data   <= symbology || !qr_function;
            module_mask   <= !symbology && mask_bit;
            module_row    <= symbology ? mapped_row : r;
            module_column <= symbology ? mapped_column : c;
        end
    end

endmodule
