// ============================================================================
// finder_runs.v   Binarizer, run tracking and pattern checks
// ============================================================================

module finder_runs (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          clear,

    // pixel stages
    input  wire          read_valid,
    input  wire [6:0]    read_x,
    input  wire          pixel_valid,
    input  wire [7:0]    pixel,
    input  wire [6:0]    pixel_x,
    input  wire [6:0]    pixel_y,
    input  wire          row_first,
    input  wire          row_last,
    input  wire          column_first,
    input  wire          column_last,

    // column state memory
    output wire          col_select,
    output wire          col_write,
    output wire          col_read,
    output wire [7:0]    col_address,
    output reg  [47:0]   col_write_data,
    output wire [47:0]   col_write_mask,
    input  wire [47:0]   col_read_data,

    // confirmed pattern centres
    output reg           hit_valid,
    output reg  [7:0]    hit_centre,
    output reg  [6:0]    hit_row,
    output reg  [8:0]    hit_total,
    output reg  [6:0]    hit_module,
    output reg           token_valid,
    output reg           token_row_first,
    output reg  [6:0]    token_row,

    // longest dark runs
    output reg  [6:0]    row_edge_length,
    output reg  [6:0]    row_edge_line,
    output reg  [6:0]    row_edge_end,
    output reg  [5:0]    row_edge_count,
    output reg  [6:0]    column_edge_length,
    output reg  [6:0]    column_edge_line,
    output reg  [6:0]    column_edge_end,

    output wire          busy
);

    // ------------------------------------------------------------------------
    // Threshold stage
    // ------------------------------------------------------------------------

    reg          s3_valid;
    reg  [7:0]   s3_pixel;
    reg  [6:0]   s3_x;
    reg  [6:0]   s3_y;
    reg          s3_row_first;
    reg          s3_row_last;
    reg          s3_column_first;
    reg          s3_column_last;
    reg  [47:0]  s3_column;
    reg  [11:0]  row_mean;
    reg  [10:0]  row_light_level;
    reg  [10:0]  row_dark_level;

    localparam [8:0] LEVEL_MARGIN = 9'd20;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_pixel <= 8'd0;
            s3_x <= 7'd0;
            s3_y <= 7'd0;
            s3_row_first <= 1'b0;
            s3_row_last <= 1'b0;
            s3_column_first <= 1'b0;
            s3_column_last <= 1'b0;
            s3_column <= 48'd0;
        end else begin
            s3_valid <= pixel_valid;
            if (pixel_valid) begin
                s3_pixel <= pixel;
                s3_x <= pixel_x;
                s3_y <= pixel_y;
                s3_row_first <= row_first;
                s3_row_last <= row_last;
                s3_column_first <= column_first;
                s3_column_last <= column_last;
                s3_column <= col_read_data;
            end
        end
    end

    wire [9:0]   column_mean;
    wire [11:0]  row_mean_used;
    wire [12:0]  local_mean_sum;
    wire [10:0]  pixel_level;
    wire [10:0]  light_level_used;
    wire [10:0]  dark_level_used;
    wire         below_mean;
    wire         below_light;
    wire         near_dark;
    wire         dark;
    wire [12:0]  row_step;
    wire [11:0]  row_mean_next;
    wire [10:0]  column_step;
    wire [9:0]   column_mean_next;

    assign column_mean      = s3_column_first ? 10'd512 : s3_column[47:38];
    assign row_mean_used    = s3_row_first ? 12'd2048 : row_mean;
    assign local_mean_sum   = {1'b0, row_mean_used} + {1'b0, column_mean, 2'b00};
    assign pixel_level      = {s3_pixel, 3'b000};
    assign light_level_used = s3_row_first ? pixel_level : row_light_level;
    assign dark_level_used  = s3_row_first ? pixel_level : row_dark_level;
    assign below_mean       = s3_pixel <= local_mean_sum[12:5];
    assign below_light      = {1'b0, s3_pixel} + LEVEL_MARGIN <= {1'b0, light_level_used[10:3]};
    assign near_dark        = {1'b0, s3_pixel} <= {1'b0, dark_level_used[10:3]} + LEVEL_MARGIN;
    assign dark             = below_light & (below_mean | near_dark);

    // Both means move by an eighth of the difference, rounded down
    assign row_step         = {1'b0, s3_pixel, 4'b0000} - {1'b0, row_mean_used};
    assign row_mean_next    = row_mean_used + {{3{row_step[12]}}, row_step[11:3]};
    assign column_step      = {1'b0, s3_pixel, 2'b00} - {1'b0, column_mean};
    assign column_mean_next = column_mean + {{3{column_step[10]}}, column_step[9:3]};

    // The light and dark levels jump to a pixel beyond them and otherwise
    // move towards it by 1/8 grey level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_mean <= 12'd2048;
            row_light_level <= 11'd0;
            row_dark_level <= 11'd0;
        end else if (s3_valid) begin
            row_mean <= row_mean_next;
            row_light_level <= (pixel_level >= light_level_used) ? pixel_level : light_level_used - 11'd1;
            row_dark_level <= (pixel_level <= dark_level_used) ? pixel_level : dark_level_used + 11'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Run stage
    // ------------------------------------------------------------------------

    reg          s4_valid;
    reg          s4_dark;
    reg  [6:0]   s4_x;
    reg  [6:0]   s4_y;
    reg          s4_row_first;
    reg          s4_row_last;
    reg          s4_column_first;
    reg          s4_column_last;
    reg  [37:0]  s4_column;
    reg  [9:0]   s4_column_mean;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
            s4_dark <= 1'b0;
            s4_x <= 7'd0;
            s4_y <= 7'd0;
            s4_row_first <= 1'b0;
            s4_row_last <= 1'b0;
            s4_column_first <= 1'b0;
            s4_column_last <= 1'b0;
            s4_column <= 38'd0;
            s4_column_mean <= 10'd0;
        end else begin
            s4_valid <= s3_valid;
            if (s3_valid) begin
                s4_dark <= dark;
                s4_x <= s3_x;
                s4_y <= s3_y;
                s4_row_first <= s3_row_first;
                s4_row_last <= s3_row_last;
                s4_column_first <= s3_column_first;
                s4_column_last <= s3_column_last;
                s4_column <= s3_column[37:0];
                s4_column_mean <= column_mean_next;
            end
        end
    end

    // row state
    reg          row_dark;
    reg  [6:0]   row_open;
    reg  [5:0]   row_run1;
    reg  [5:0]   row_run2;
    reg  [5:0]   row_run3;
    reg  [5:0]   row_run4;

    wire         row_same;
    wire         row_change;
    wire         row_new_dark;
    wire [6:0]   row_new_open;
    wire [5:0]   row_new_run1;
    wire [5:0]   row_new_run2;
    wire [5:0]   row_new_run3;
    wire [5:0]   row_new_run4;
    wire [6:0]   row_open_count;
    wire [5:0]   row_open_run;

    assign row_same       = ~s4_row_first & (s4_dark == row_dark);
    assign row_change     = ~s4_row_first & (s4_dark != row_dark);
    assign row_open_count = (row_open == 7'd127) ? row_open : row_open + 7'd1;
    assign row_open_run   = (row_open > 7'd63) ? 6'd63 : row_open[5:0];

    assign row_new_dark = s4_dark;
    assign row_new_open = row_same ? row_open_count : 7'd1;
    assign row_new_run1 = s4_row_first ? 6'd0 : (row_change ? row_open_run : row_run1);
    assign row_new_run2 = s4_row_first ? 6'd0 : (row_change ? row_run1 : row_run2);
    assign row_new_run3 = s4_row_first ? 6'd0 : (row_change ? row_run2 : row_run3);
    assign row_new_run4 = s4_row_first ? 6'd0 : (row_change ? row_run3 : row_run4);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_dark <= 1'b0;
            row_open <= 7'd0;
            row_run1 <= 6'd0;
            row_run2 <= 6'd0;
            row_run3 <= 6'd0;
            row_run4 <= 6'd0;
        end else if (s4_valid) begin
            row_dark <= row_new_dark;
            row_open <= row_new_open;
            row_run1 <= row_new_run1;
            row_run2 <= row_new_run2;
            row_run3 <= row_new_run3;
            row_run4 <= row_new_run4;
        end
    end

    // column state
    wire         column_dark;
    wire [6:0]   column_open;
    wire [5:0]   column_run1;
    wire [5:0]   column_run2;
    wire [5:0]   column_run3;
    wire [5:0]   column_run4;
    wire [5:0]   column_count;

    assign column_dark  = s4_column[0];
    assign column_open  = s4_column[7:1];
    assign column_run1  = s4_column[13:8];
    assign column_run2  = s4_column[19:14];
    assign column_run3  = s4_column[25:20];
    assign column_run4  = s4_column[31:26];
    assign column_count = s4_column[37:32];

    wire         column_same;
    wire         column_change;
    wire [6:0]   column_new_open;
    wire [5:0]   column_new_run1;
    wire [5:0]   column_new_run2;
    wire [5:0]   column_new_run3;
    wire [5:0]   column_new_run4;
    wire [5:0]   column_new_count;
    wire [6:0]   column_open_count;
    wire [5:0]   column_open_run;
    wire [5:0]   column_count_next;

    assign column_same       = ~s4_column_first & (s4_dark == column_dark);
    assign column_change     = ~s4_column_first & (s4_dark != column_dark);
    assign column_open_count = (column_open == 7'd127) ? column_open : column_open + 7'd1;
    assign column_open_run   = (column_open > 7'd63) ? 6'd63 : column_open[5:0];
    assign column_count_next = (column_count == 6'd63) ? column_count : column_count + 6'd1;

    assign column_new_open  = column_same ? column_open_count : 7'd1;
    assign column_new_run1  = s4_column_first ? 6'd0 : (column_change ? column_open_run : column_run1);
    assign column_new_run2  = s4_column_first ? 6'd0 : (column_change ? column_run1 : column_run2);
    assign column_new_run3  = s4_column_first ? 6'd0 : (column_change ? column_run2 : column_run3);
    assign column_new_run4  = s4_column_first ? 6'd0 : (column_change ? column_run3 : column_run4);
    assign column_new_count = s4_column_first ? 6'd1 : (column_change ? column_count_next : column_count);

    // ended dark runs
    wire         row_ended;
    wire         row_flush;
    wire         column_ended;
    wire         column_flush;

    assign row_ended    = row_change & row_dark;
    assign row_flush    = ~row_ended & s4_row_last & s4_dark;
    assign column_ended = column_change & column_dark;
    assign column_flush = ~column_ended & s4_column_last & s4_dark;

    // A run that ends at the row end was counted in this column, one that
    // ends on a change of colour in the previous column.
    reg  [5:0]   previous_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_count <= 6'd0;
        end else if (s4_valid) begin
            previous_count <= column_new_count;
        end
    end

    // ------------------------------------------------------------------------
    // Column write buffer
    // ------------------------------------------------------------------------

    // The write waits one cycle when the input stage reads in the same
    // cycle. Pixels are at least two cycles apart, so it never waits longer.
    reg          write_pending;
    reg  [6:0]   write_x;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_x <= 7'd0;
            col_write_data <= 48'd0;
        end else if (s4_valid) begin
            write_pending <= 1'b1;
            write_x <= s4_x;
            col_write_data <= {s4_column_mean, column_new_count, column_new_run4, column_new_run3,
                               column_new_run2, column_new_run1, column_new_open, s4_dark};
        end else if (!read_valid) begin
            write_pending <= 1'b0;
        end
    end

    assign col_select     = read_valid | write_pending;
    assign col_read       = read_valid;
    assign col_write      = write_pending & ~read_valid;
    assign col_address    = {1'b0, read_valid ? read_x : write_x};
    assign col_write_mask = {48{1'b1}};

    // ------------------------------------------------------------------------
    // Pending row hits
    // ------------------------------------------------------------------------

    // A row hit waits for the next row to pass its centre column, where the
    // column state read from memory shows the rows above it.
    reg  [7:0]   pending_centre [0:3];
    reg  [8:0]   pending_total  [0:3];
    reg          pending_parity [0:3];
    reg  [2:0]   pending_count;
    reg  [1:0]   pending_read;
    reg  [1:0]   pending_write;

    wire [7:0]   head_centre;
    wire         head_parity;
    wire         head_match;
    wire [8:0]   head_total;
    wire [10:0]  head_total_3;
    wire [9:0]   head_total_2;
    wire [9:0]   open_7;
    wire [9:0]   run1_14;
    wire [9:0]   run2_14;
    wire         column_fits;
    wire         pop;

    assign head_centre  = pending_centre[pending_read];
    assign head_total   = pending_total[pending_read];
    assign head_parity  = pending_parity[pending_read];
    assign head_match   = (pending_count != 3'd0) &
                          (head_centre[7:1] == s4_x) &
                          (head_parity != s4_y[0]);
    assign head_total_3 = {2'b00, head_total} + {1'b0, head_total, 1'b0};
    assign head_total_2 = {head_total, 1'b0};
    assign open_7       = {column_open, 3'b000} - {3'b000, column_open};
    assign run1_14      = {column_run1, 4'b0000} - {3'b000, column_run1, 1'b0};
    assign run2_14      = {column_run2, 4'b0000} - {3'b000, column_run2, 1'b0};

    assign column_fits = column_dark &
                         ({1'b0, open_7} <= {head_total_2, 1'b0}) &
                         ({1'b0, run1_14} >= {2'b00, head_total}) &
                         ({1'b0, run1_14} <= head_total_3) &
                         ({1'b0, run2_14} >= {2'b00, head_total}) &
                         ({1'b0, run2_14} <= head_total_3);

    assign pop = s4_valid & head_match;

    // ------------------------------------------------------------------------
    // Sum stage
    // ------------------------------------------------------------------------

    reg          s5_valid;
    reg  [6:0]   s5_x;
    reg  [6:0]   s5_y;
    reg          s5_row_ended;
    reg  [5:0]   s5_run4;
    reg  [5:0]   s5_run3;
    reg  [5:0]   s5_run2;
    reg  [5:0]   s5_run1;
    reg  [6:0]   s5_run0;
    reg  [6:0]   s5_row_end;
    reg  [5:0]   s5_row_count;
    reg          s5_column_ended;
    reg  [6:0]   s5_column_length;
    reg  [6:0]   s5_column_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
            s5_x <= 7'd0;
            s5_y <= 7'd0;
            s5_row_ended <= 1'b0;
            s5_run4 <= 6'd0;
            s5_run3 <= 6'd0;
            s5_run2 <= 6'd0;
            s5_run1 <= 6'd0;
            s5_run0 <= 7'd0;
            s5_row_end <= 7'd0;
            s5_row_count <= 6'd0;
            s5_column_ended <= 1'b0;
            s5_column_length <= 7'd0;
            s5_column_end <= 7'd0;
        end else begin
            s5_valid <= s4_valid;
            s5_row_ended <= s4_valid & (row_ended | row_flush);
            s5_column_ended <= s4_valid & (column_ended | column_flush);
            if (s4_valid) begin
                s5_x <= s4_x;
                s5_y <= s4_y;
                if (row_ended) begin
                    s5_run4 <= row_run4;
                    s5_run3 <= row_run3;
                    s5_run2 <= row_run2;
                    s5_run1 <= row_run1;
                    s5_run0 <= row_open;
                    s5_row_end <= s4_x - 7'd1;
                    s5_row_count <= previous_count;
                end else begin
                    s5_run4 <= row_new_run4;
                    s5_run3 <= row_new_run3;
                    s5_run2 <= row_new_run2;
                    s5_run1 <= row_new_run1;
                    s5_run0 <= row_new_open;
                    s5_row_end <= s4_x;
                    s5_row_count <= column_new_count;
                end
                if (column_ended) begin
                    s5_column_length <= column_open;
                    s5_column_end <= s4_y - 7'd1;
                end else begin
                    s5_column_length <= column_new_open;
                    s5_column_end <= s4_y;
                end
            end
        end
    end

    // confirmed centre
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_valid <= 1'b0;
            hit_centre <= 8'd0;
            hit_row <= 7'd0;
            hit_total <= 9'd0;
            hit_module <= 7'd0;
            token_valid <= 1'b0;
            token_row_first <= 1'b0;
            token_row <= 7'd0;
        end else begin
            hit_valid <= pop & column_fits;
            token_valid <= s4_valid;
            if (s4_valid) begin
                token_row_first <= s4_row_first;
                token_row <= s4_y;
            end
            if (pop) begin
                hit_centre <= head_centre;
                hit_row <= s4_y - 7'd1;
                hit_total <= head_total;
                hit_module <= module_of(head_total);
            end
        end
    end

    function [6:0] module_of;
        input [8:0] total;
        reg   [12:0] scaled;
        begin
            scaled = {total, 3'b000} + {4'b0000, total} + 13'd16;
            module_of = scaled[11:5];
        end
    endfunction

    wire [8:0]   row_total;
    wire [8:0]   row_centre;

    assign row_total  = {3'b000, s5_run4} + {3'b000, s5_run3} + {3'b000, s5_run2} +
                        {3'b000, s5_run1} + {2'b00, s5_run0};
    assign row_centre = {1'b0, s5_row_end, 1'b1} - {1'b0, s5_run0, 1'b0} -
                        {2'b00, s5_run1, 1'b0} - {3'b000, s5_run2};

    // longest edges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_edge_length <= 7'd0;
            row_edge_line <= 7'd0;
            row_edge_end <= 7'd0;
            row_edge_count <= 6'd0;
        end else if (clear) begin
            row_edge_length <= 7'd0;
            row_edge_line <= 7'd0;
            row_edge_end <= 7'd0;
            row_edge_count <= 6'd0;
        end else if (s5_row_ended && s5_run0 >= row_edge_length) begin
            row_edge_length <= s5_run0;
            row_edge_line <= s5_y;
            row_edge_end <= s5_row_end;
            row_edge_count <= s5_row_count;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_edge_length <= 7'd0;
            column_edge_line <= 7'd0;
            column_edge_end <= 7'd0;
        end else if (clear) begin
            column_edge_length <= 7'd0;
            column_edge_line <= 7'd0;
            column_edge_end <= 7'd0;
        end else if (s5_column_ended && s5_column_length > column_edge_length) begin
            column_edge_length <= s5_column_length;
            column_edge_line <= s5_x;
            column_edge_end <= s5_column_end;
        end
    end

    // ------------------------------------------------------------------------
    // Check stage
    // ------------------------------------------------------------------------

    reg          s6_valid;
    reg          s6_candidate;
    reg  [6:0]   s6_y;
    reg  [8:0]   s6_total;
    reg  [8:0]   s6_centre;
    reg  [5:0]   s6_run4;
    reg  [5:0]   s6_run3;
    reg  [5:0]   s6_run2;
    reg  [5:0]   s6_run1;
    reg  [6:0]   s6_run0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_valid <= 1'b0;
            s6_candidate <= 1'b0;
            s6_y <= 7'd0;
            s6_total <= 9'd0;
            s6_centre <= 9'd0;
            s6_run4 <= 6'd0;
            s6_run3 <= 6'd0;
            s6_run2 <= 6'd0;
            s6_run1 <= 6'd0;
            s6_run0 <= 7'd0;
        end else begin
            s6_valid <= s5_valid;
            s6_candidate <= s5_row_ended;
            if (s5_row_ended) begin
                s6_y <= s5_y;
                s6_total <= row_total;
                s6_centre <= row_centre;
                s6_run4 <= s5_run4;
                s6_run3 <= s5_run3;
                s6_run2 <= s5_run2;
                s6_run1 <= s5_run1;
                s6_run0 <= s5_run0;
            end
        end
    end

    function outer_fits;
        input [6:0] run;
        input [8:0] total;
        reg   [10:0] run_14;
        reg   [10:0] total_3;
        begin
            run_14 = {run, 4'b0000} - {3'b000, run, 1'b0};
            total_3 = {2'b00, total} + {1'b0, total, 1'b0};
            outer_fits = (run_14 >= {2'b00, total}) & (run_14 <= total_3);
        end
    endfunction

    wire [9:0]   centre_7;
    wire         pattern_fits;
    wire         push;

    assign centre_7 = {1'b0, s6_run2, 3'b000} - {4'b0000, s6_run2};

    assign pattern_fits = outer_fits({1'b0, s6_run4}, s6_total) &
                          outer_fits({1'b0, s6_run3}, s6_total) &
                          outer_fits({1'b0, s6_run1}, s6_total) &
                          outer_fits(s6_run0, s6_total) &
                          ({1'b0, centre_7} >= {1'b0, s6_total, 1'b0}) &
                          ({1'b0, centre_7} <= {s6_total, 2'b00});

    assign push = s6_candidate & pattern_fits;

    // ------------------------------------------------------------------------
    // Queue write stage
    // ------------------------------------------------------------------------

    // A row hit is written one cycle after its check. The full test counts
    // the hit still in this stage.
    reg          s7_push;
    reg  [7:0]   s7_centre;
    reg  [8:0]   s7_total;
    reg          s7_parity;

    wire [2:0]   pending_held;

    assign pending_held = pending_count + {2'b00, s7_push};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s7_push <= 1'b0;
            s7_centre <= 8'd0;
            s7_total <= 9'd0;
            s7_parity <= 1'b0;
        end else begin
            s7_push <= push & ~clear & (pending_held != 3'd4);
            if (push) begin
                s7_centre <= s6_centre[7:0];
                s7_total <= s6_total;
                s7_parity <= s6_y[0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pending queue
    // ------------------------------------------------------------------------

    // Entries stay where they were written and a pop only advances the read
    // pointer, so the entry write enables do not wait for the column check.
    integer index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_count <= 3'd0;
            pending_read <= 2'd0;
            pending_write <= 2'd0;
            for (index = 0; index < 4; index = index + 1) begin
                pending_centre[index] <= 8'd0;
                pending_total[index] <= 9'd0;
                pending_parity[index] <= 1'b0;
            end
        end else if (clear) begin
            pending_count <= 3'd0;
            pending_read <= 2'd0;
            pending_write <= 2'd0;
        end else begin
            pending_count <= pending_count - {2'b00, pop} + {2'b00, s7_push};
            if (pop) begin
                pending_read <= pending_read + 2'd1;
            end
            if (s7_push) begin
                pending_centre[pending_write] <= s7_centre;
                pending_total[pending_write] <= s7_total;
                pending_parity[pending_write] <= s7_parity;
                pending_write <= pending_write + 2'd1;
            end
        end
    end

    assign busy = s3_valid | s4_valid | s5_valid | s6_valid | s7_push | hit_valid |
                  token_valid;

endmodule
