// ============================================================================
// line_buffers.vh   Line buffers LB0 and LB1 of the front benches
// ============================================================================

// Included inside a bench module that declares clk, ahead of the input
// unit that connects to these wires. The BIST ports are tied off.

    wire        lb0_select;
    wire        lb0_write;
    wire        lb0_read;
    wire [8:0]  lb0_address;
    wire [31:0] lb0_write_data;
    wire [31:0] lb0_write_mask;
    wire [31:0] lb0_read_data;
    wire        lb1_select;
    wire        lb1_write;
    wire        lb1_read;
    wire [8:0]  lb1_address;
    wire [31:0] lb1_write_data;
    wire [31:0] lb1_write_mask;
    wire [31:0] lb1_read_data;

    sram_512x32 u_lb0 (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (lb0_select),
        .write           (lb0_write),
        .read            (lb0_read),
        .address         (lb0_address),
        .write_data      (lb0_write_data),
        .write_mask      (lb0_write_mask),
        .read_data       (lb0_read_data),
        .bist_enable     (1'b0),
        .bist_select     (1'b0),
        .bist_write      (1'b0),
        .bist_read       (1'b0),
        .bist_address    (9'd0),
        .bist_write_data (32'd0),
        .bist_write_mask (32'd0)
    );

    sram_512x32 u_lb1 (
        .clk             (clk),
        .scan_en         (1'b0),
        .select          (lb1_select),
        .write           (lb1_write),
        .read            (lb1_read),
        .address         (lb1_address),
        .write_data      (lb1_write_data),
        .write_mask      (lb1_write_mask),
        .read_data       (lb1_read_data),
        .bist_enable     (1'b0),
        .bist_select     (1'b0),
        .bist_write      (1'b0),
        .bist_read       (1'b0),
        .bist_address    (9'd0),
        .bist_write_data (32'd0),
        .bist_write_mask (32'd0)
    );
