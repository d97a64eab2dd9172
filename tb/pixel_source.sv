// ============================================================================
// pixel_source.sv   Sensor model for the parallel pixel bus
// ============================================================================

module pixel_source (
    input  logic       pix_clk,
    output logic       pix_fval,
    output logic       pix_lval,
    output logic [9:0] pix_data
);

    localparam int MOST_WORDS = 2 + 256 * 128;

    // ------------------------------------------------------------------------
    // Frame store
    // ------------------------------------------------------------------------

    // A case file holds the width, the height and then the pixels in raster
    // order, one hex word a line.
    logic [15:0] frame [0:MOST_WORDS-1];
    int          width;
    int          height;

    int          line_blank  = 24;
    int          frame_blank = 64;
    bit          abort;
    int          frames_sent;
    int          current_line;
    bit          busy;

    initial begin
        pix_fval = 1'b0;
        pix_lval = 1'b0;
        pix_data = 10'd0;
        abort = 1'b0;
        busy = 1'b0;
        frames_sent = 0;
        current_line = 0;
        width = 0;
        height = 0;
    end

    task automatic load(input string path);
        for (int i = 0; i < MOST_WORDS; i++)
            frame[i] = 16'd0;
        $readmemh(path, frame);
        width = frame[0];
        height = frame[1];
        if (width == 0 || height == 0 || width * height + 2 > MOST_WORDS)
            $display("error: %s holds no usable frame (%0d x %0d)", path, width, height);
    endtask

    // Frames drawn by the bench
    task automatic blank(input int columns, input int rows, input logic [9:0] level = 10'd0);
        width = columns;
        height = rows;
        if (columns * rows + 2 > MOST_WORDS)
            $error("a frame of %0d x %0d does not fit the store", columns, rows);
        for (int i = 0; i < columns * rows && i < MOST_WORDS - 2; i++)
            frame[2 + i] = 16'(level);
    endtask

    task automatic put(input int x, input int y, input logic [9:0] level);
        frame[2 + y * width + x] = 16'(level);
    endtask

    // ------------------------------------------------------------------------
    // Frame timing
    // ------------------------------------------------------------------------

    // Outputs change on the rising edge because the chip samples on the
    // falling one. Lines past last_line are not sent, which ends the frame
    // early. A set abort flag ends the line and the frame at once.
    task automatic send(input int last_line = -1);
        int lines;

        lines = (last_line < 0 || last_line > height) ? height : last_line;
        abort = 1'b0;
        busy = 1'b1;
        @(posedge pix_clk);
        pix_fval <= 1'b1;
        repeat (line_blank) @(posedge pix_clk);

        for (int y = 0; y < lines && !abort; y++) begin
            current_line = y;
            for (int x = 0; x < width && !abort; x++) begin
                @(posedge pix_clk);
                pix_lval <= 1'b1;
                pix_data <= frame[2 + y * width + x][9:0];
            end
            @(posedge pix_clk);
            pix_lval <= 1'b0;
            pix_data <= 10'd0;
            repeat (line_blank - 1) @(posedge pix_clk);
        end

        @(posedge pix_clk);
        pix_fval <= 1'b0;
        pix_lval <= 1'b0;
        repeat (frame_blank) @(posedge pix_clk);
        if (!abort)
            frames_sent++;
        busy = 1'b0;
    endtask

    // Random pixels with random line and frame markers
    task automatic noise(input int cycles);
        repeat (cycles) begin
            @(posedge pix_clk);
            pix_fval <= $urandom_range(0, 7) != 0;
            pix_lval <= $urandom_range(0, 3) != 0;
            pix_data <= 10'($urandom);
        end
        @(posedge pix_clk);
        pix_fval <= 1'b0;
        pix_lval <= 1'b0;
    endtask

endmodule
