// ============================================================================
// pixel_capture.v   Sensor bus capture and FIFO entry forming
// ============================================================================

module pixel_capture (
    input  wire        pixel_clock,
    input  wire        write_reset_n,
    input  wire        write_running,
    input  wire [9:0]  pix_data,
    input  wire        pix_fval,
    input  wire        pix_lval,
    input  wire        fifo_full,
    output wire        push,
    output wire [13:0] entry
);

    reg  [9:0] data_q;
    reg        fval_q;
    reg        lval_q;
    reg        fval_d;
    reg        lval_d;
    reg        writing;
    reg        first_pending;
    reg        lost_pending;

    wire pixel_now;
    wire pixel_before;
    wire frame_rise;
    wire frame_fall;
    wire line_end;
    wire active;
    wire pixel_attempt;
    wire marker_attempt;
    wire attempt;
    wire lost;

    // Input registers on the falling edge of pix_clk
    always @(posedge pixel_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            data_q <= 10'd0;
            fval_q <= 1'b0;
            lval_q <= 1'b0;
            fval_d <= 1'b0;
            lval_d <= 1'b0;
        end else begin
            data_q <= pix_data;
            fval_q <= pix_fval;
            lval_q <= pix_lval;
            fval_d <= fval_q;
            lval_d <= lval_q;
        end
    end

    // Frame and line edges
    assign pixel_now    = fval_q & lval_q;
    assign pixel_before = fval_d & lval_d;
    assign frame_rise   = fval_q & ~fval_d;
    assign frame_fall   = fval_d & ~fval_q;
    assign line_end     = pixel_before & ~pixel_now;

    assign active         = writing | (frame_rise & write_running);
    assign pixel_attempt  = active & pixel_now;
    assign marker_attempt = writing & (line_end | frame_fall);
    assign attempt        = pixel_attempt | marker_attempt;
    assign lost           = attempt & fifo_full;
    assign push           = attempt & ~fifo_full;

    assign entry = pixel_attempt ? {1'b0, first_pending | frame_rise, ~pixel_before, lost_pending, data_q}
                                 : {1'b1, frame_fall, line_end, lost_pending, 10'd0};

    // Frame state
    always @(posedge pixel_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            writing       <= 1'b0;
            first_pending <= 1'b0;
            lost_pending  <= 1'b0;
        end else begin
            if (lost) begin
                writing <= 1'b0;
            end else if (frame_fall) begin
                writing <= 1'b0;
            end else if (frame_rise & write_running) begin
                writing <= 1'b1;
            end

            if (lost | push) begin
                first_pending <= 1'b0;
            end else if (frame_rise & write_running) begin
                first_pending <= 1'b1;
            end

            if (lost) begin
                lost_pending <= 1'b1;
            end else if (push) begin
                lost_pending <= 1'b0;
            end
        end
    end

endmodule
