// ============================================================================
// grid_control.v   Grid buffer states and SRAM port multiplexer
// ============================================================================

module grid_control (
    input  wire        clk,
    input  wire        rst_n,

    // sampler
    output wire        grid_free,
    input  wire        grid_fill_start,
    input  wire        grid_write,
    input  wire [8:0]  grid_write_address,
    input  wire [63:0] grid_write_data,
    input  wire        grid_fill_done,
    input  wire [6:0]  grid_fill_size,
    input  wire        grid_fill_transpose,

    // host commands
    input  wire        command_valid,
    input  wire        command_buffer,
    input  wire        command_start,
    input  wire        settings_valid,
    output wire [1:0]  start_accepted,
    output wire        command_refused,

    // walk
    input  wire        walk_done,
    input  wire        walk_buffer,
    input  wire        read_request,
    input  wire        read_buffer,
    input  wire [8:0]  read_address,

    // buffer information
    output wire [1:0]  state0,
    output wire [1:0]  state1,
    output reg         next_fill,
    output reg  [6:0]  size0,
    output reg  [6:0]  size1,
    output reg         transpose0,
    output reg         transpose1,

    // GRID0 and GRID1
    output wire        grid0_select,
    output wire        grid0_write,
    output wire        grid0_read,
    output wire [8:0]  grid0_address,
    output wire [63:0] grid0_write_data,
    output wire [63:0] grid0_write_mask,
    output wire        grid1_select,
    output wire        grid1_write,
    output wire        grid1_read,
    output wire [8:0]  grid1_address,
    output wire [63:0] grid1_write_data,
    output wire [63:0] grid1_write_mask
);

    localparam FREE    = 2'd0;
    localparam FILLING = 2'd1;
    localparam FULL    = 2'd2;
    localparam READING = 2'd3;

    reg  [1:0] state [0:1];

    wire       filling0;
    wire       filling1;
    wire       take_fill;
    wire       command_full;

    assign filling0     = (state[0] == FILLING);
    assign filling1     = (state[1] == FILLING);
    assign grid_free    = (state[next_fill] == FREE) && !filling0 && !filling1;
    assign take_fill    = grid_fill_start && grid_free;
    assign command_full = (state[command_buffer] == FULL);

    assign start_accepted[0] = command_valid && command_start && command_full && settings_valid && !command_buffer;
    assign start_accepted[1] = command_valid && command_start && command_full && settings_valid && command_buffer;
    assign command_refused   = command_valid && !(command_full && (settings_valid || !command_start));

    // buffer states
    integer b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state[0]  <= FREE;
            state[1]  <= FREE;
            next_fill <= 1'b0;
        end else begin
            if (take_fill) begin
                next_fill <= !next_fill;
            end
            for (b = 0; b < 2; b = b + 1) begin
                if (take_fill && next_fill == b[0]) begin
                    state[b] <= FILLING;
                end else if (grid_fill_done && state[b] == FILLING) begin
                    state[b] <= FULL;
                end else if (command_valid && command_buffer == b[0] && command_full) begin
                    if (!command_start) begin
                        state[b] <= FREE;
                    end else if (settings_valid) begin
                        state[b] <= READING;
                    end
                end else if (walk_done && walk_buffer == b[0]) begin
                    state[b] <= FREE;
                end
            end
        end
    end

    // sampler size and transpose, kept until the next fill is done
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            size0      <= 7'd0;
            size1      <= 7'd0;
            transpose0 <= 1'b0;
            transpose1 <= 1'b0;
        end else if (grid_fill_done) begin
            if (filling0) begin
                size0      <= grid_fill_size;
                transpose0 <= grid_fill_transpose;
            end
            if (filling1) begin
                size1      <= grid_fill_size;
                transpose1 <= grid_fill_transpose;
            end
        end
    end

    assign state0 = state[0];
    assign state1 = state[1];

    // SRAM ports: the sampler writes only the filling buffer and the
    // reader reads only buffers that are not filling, so they never meet
    wire write0;
    wire write1;
    wire read0;
    wire read1;

    assign write0 = grid_write && filling0;
    assign write1 = grid_write && filling1;
    assign read0  = read_request && !read_buffer;
    assign read1  = read_request && read_buffer;

    assign grid0_select     = write0 || read0;
    assign grid0_write      = write0;
    assign grid0_read       = read0;
    assign grid0_address    = filling0 ? grid_write_address : read_address;
    assign grid0_write_data = grid_write_data;
    assign grid0_write_mask = {64{1'b1}};

    assign grid1_select     = write1 || read1;
    assign grid1_write      = write1;
    assign grid1_read       = read1;
    assign grid1_address    = filling1 ? grid_write_address : read_address;
    assign grid1_write_data = grid_write_data;
    assign grid1_write_mask = {64{1'b1}};

endmodule
