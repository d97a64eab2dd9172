// ============================================================================
// sram_macros.v   SRAM macro models with a stuck-at fault option
// ============================================================================

module sram_macro_core #(
    parameter ADDRESS_WIDTH = 9,
    parameter DATA_WIDTH    = 32
) (
    input  wire                     clk,
    input  wire                     enable,
    input  wire                     write,
    input  wire                     read,
    input  wire [ADDRESS_WIDTH-1:0] address,
    input  wire [DATA_WIDTH-1:0]    write_data,
    input  wire [DATA_WIDTH-1:0]    write_mask,
    output wire [DATA_WIDTH-1:0]    read_data
);

    localparam WORDS = 1 << ADDRESS_WIDTH;

    reg [DATA_WIDTH-1:0] memory [0:WORDS-1];
    reg [DATA_WIDTH-1:0] read_word;

    // ------------------------------------------------------------------------
    // Fault selection
    // ------------------------------------------------------------------------

    // A run may name a stuck bit in each of two memories, as
    // +sram_fault=NAME:ADDRESS:BIT:VALUE (u_tile2:300:17:0) and the same
    // with +sram_fault_2. NAME is matched against whole segments of the
    // instance path, so it works alike on the RTL and on a flat netlist,
    // whose macro names carry the hierarchy as one escaped identifier.
    bit    fault_on;
    int    fault_address;
    int    fault_bit;
    int    fault_value;
    string setting;
    string path;

    function automatic bit boundary(input byte character);
        return character == "." || character == "\\" || character == " ";
    endfunction

    function automatic bit names(input string path, input string name);
        int last;

        last = path.len() - name.len();
        for (int start = 0; start <= last; start++) begin
            if (path.substr(start, start + name.len() - 1) == name
                && (start == 0 || boundary(path.getc(start - 1)))
                && (start == last || boundary(path.getc(start + name.len()))))
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // The fields must give back the whole setting, so that text after the
    // fourth field, a list in one setting for example, is an error too.
    task automatic take_fault(input string key, input string text);
        string fields;
        string name;
        int    address;
        int    bit_number;
        int    value;

        fields = text;
        for (int i = 0; i < fields.len(); i++)
            if (fields.getc(i) == ":")
                fields.putc(i, " ");
        if ($sscanf(fields, "%s %d %d %d", name, address, bit_number, value) != 4
            || $sformatf("%s:%0d:%0d:%0d", name, address, bit_number, value) != text)
            $error("%s: cannot read '%s', expected NAME:ADDRESS:BIT:VALUE", key, text);
        else if (names(path, name)) begin
            if (address < 0 || address >= WORDS || bit_number < 0 || bit_number >= DATA_WIDTH
                || value < 0 || value > 1)
                $error("%s: word %0d bit %0d value %0d is outside %s", key, address, bit_number, value, path);
            else if (fault_on)
                $error("%s: %s already holds a stuck bit", key, path);
            else begin
                fault_on = 1'b1;
                fault_address = address;
                fault_bit = bit_number;
                fault_value = value;
                $display("%s: %s word %0d bit %0d stuck at %0d", key, path, address, bit_number, value);
            end
        end
    endtask

    initial begin
        fault_on = 1'b0;
        path = $sformatf("%m");
        if ($value$plusargs("sram_fault=%s", setting))
            take_fault("sram_fault", setting);
        if ($value$plusargs("sram_fault_2=%s", setting))
            take_fault("sram_fault_2", setting);
    end

    // The stuck cell holds its value in every write and every read, also in
    // a word that the simulator filled before the first write.
    function automatic [DATA_WIDTH-1:0] stored(input [ADDRESS_WIDTH-1:0] word_address,
                                               input [DATA_WIDTH-1:0] word);
        stored = word;
        if (fault_on && word_address == fault_address)
            stored[fault_bit] = fault_value[0];
    endfunction

    // ------------------------------------------------------------------------
    // Array
    // ------------------------------------------------------------------------

    wire [DATA_WIDTH-1:0] merged;

    assign merged = (memory[address] & ~write_mask) | (write_data & write_mask);

    // A read together with a write returns the written word.
    always @(posedge clk) begin
        if (enable && write) begin
            memory[address] <= stored(address, merged);
            if (read)
                read_word <= stored(address, merged);
        end else if (enable && read) begin
            read_word <= stored(address, memory[address]);
        end
    end

    assign read_data = read_word;

endmodule

// ----------------------------------------------------------------------------
// Macros by kit name
// ----------------------------------------------------------------------------

// A_BIST_EN selects every input of the BIST port, its clock included.
// A_DLY only trims the read timing and has no function here. Each module
// statement is written out, because sign-off finds a macro's model by it.
`define SRAM_PORTS_AND_ARRAY(ADDRESS_BITS, DATA_BITS)    \
(                                                        \
    input  wire                    A_CLK,                \
    input  wire                    A_MEN,                \
    input  wire                    A_WEN,                \
    input  wire                    A_REN,                \
    input  wire [ADDRESS_BITS-1:0] A_ADDR,               \
    input  wire [DATA_BITS-1:0]    A_DIN,                \
    input  wire                    A_DLY,                \
    output wire [DATA_BITS-1:0]    A_DOUT,               \
    input  wire [DATA_BITS-1:0]    A_BM,                 \
    input  wire                    A_BIST_CLK,           \
    input  wire                    A_BIST_EN,            \
    input  wire                    A_BIST_MEN,           \
    input  wire                    A_BIST_WEN,           \
    input  wire                    A_BIST_REN,           \
    input  wire [ADDRESS_BITS-1:0] A_BIST_ADDR,          \
    input  wire [DATA_BITS-1:0]    A_BIST_DIN,           \
    input  wire [DATA_BITS-1:0]    A_BIST_BM             \
);                                                       \
    sram_macro_core #(                                   \
        .ADDRESS_WIDTH (ADDRESS_BITS),                   \
        .DATA_WIDTH    (DATA_BITS)                       \
    ) u_array (                                          \
        .clk        (A_BIST_EN ? A_BIST_CLK : A_CLK),    \
        .enable     (A_BIST_EN ? A_BIST_MEN : A_MEN),    \
        .write      (A_BIST_EN ? A_BIST_WEN : A_WEN),    \
        .read       (A_BIST_EN ? A_BIST_REN : A_REN),    \
        .address    (A_BIST_EN ? A_BIST_ADDR : A_ADDR),  \
        .write_data (A_BIST_EN ? A_BIST_DIN : A_DIN),    \
        .write_mask (A_BIST_EN ? A_BIST_BM : A_BM),      \
        .read_data  (A_DOUT)                             \
    );                                                   \
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist `SRAM_PORTS_AND_ARRAY(9, 32)
module RM_IHPSG13_1P_256x64_c2_bm_bist `SRAM_PORTS_AND_ARRAY(8, 64)
module RM_IHPSG13_1P_512x64_c2_bm_bist `SRAM_PORTS_AND_ARRAY(9, 64)
module RM_IHPSG13_1P_256x48_c2_bm_bist `SRAM_PORTS_AND_ARRAY(8, 48)
module RM_IHPSG13_1P_256x16_c2_bm_bist `SRAM_PORTS_AND_ARRAY(8, 16)

`undef SRAM_PORTS_AND_ARRAY
