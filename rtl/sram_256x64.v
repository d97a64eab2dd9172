// ============================================================================
// sram_256x64.v   Single-port 256x64 SRAM with BIST port
// ============================================================================

module sram_256x64 (
    input  wire          clk,
    input  wire          scan_en,
    input  wire          select,
    input  wire          write,
    input  wire          read,
    input  wire [7:0]    address,
    input  wire [63:0]   write_data,
    input  wire [63:0]   write_mask,
    output wire [63:0]   read_data,
    input  wire          bist_enable,
    input  wire          bist_select,
    input  wire          bist_write,
    input  wire          bist_read,
    input  wire [7:0]    bist_address,
    input  wire [63:0]   bist_write_data,
    input  wire [63:0]   bist_write_mask
);

    wire memory_clock;
    wire clock_enable;

    assign clock_enable = select | bist_select;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clock (memory_clock)
    );

    // A_DLY high, as the macro datasheet asks
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (memory_clock),
        .A_MEN       (select),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (memory_clock),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_select),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   (bist_write_mask)
    );

endmodule
