// ============================================================================
// register_access.vh   Unit register port tasks for unit benches
// ============================================================================

// Included inside a bench module that declares clk, reg_write, reg_address,
// reg_write_data and reg_read_data. Both tasks drive on the falling edge.

task write_register;
    input [7:0]  address;
    input [31:0] data;
    begin
        @(negedge clk);
        reg_write      = 1'b1;
        reg_address    = address;
        reg_write_data = data;
        @(negedge clk);
        reg_write = 1'b0;
    end
endtask

// The read port is combinational, so the data is taken 1 time unit later.
task read_register;
    input  [7:0]  address;
    output [31:0] data;
    begin
        @(negedge clk);
        reg_address = address;
        #1;
        data = reg_read_data;
    end
endtask
