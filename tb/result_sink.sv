// ============================================================================
// result_sink.sv   Host side of the result port
// ============================================================================

module result_sink (
    input  logic       res_clk,
    input  logic [7:0] res_data,
    input  logic       res_valid,
    input  logic       res_last,
    output logic       res_ready
);

    logic [7:0] bytes [$];
    bit         lasts [$];
    real        times [$];
    int         after_stop;
    int         worst_after_stop;
    int         symbols;
    bit         stopped;

    initial begin
        res_ready = 1'b1;
        stopped = 1'b0;
        after_stop = 0;
        worst_after_stop = 0;
        symbols = 0;
    end

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    always @(posedge res_clk) begin
        if (res_valid) begin
            bytes.push_back(res_data);
            lasts.push_back(res_last);
            times.push_back($realtime);
            if (res_last)
                symbols++;
            if (stopped) begin
                after_stop++;
                if (after_stop > worst_after_stop)
                    worst_after_stop = after_stop;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Flow control
    // ------------------------------------------------------------------------

    // res_ready is asynchronous to the chip, so it moves on the bench's own
    // schedule, here a quarter period after the capture edge.
    task automatic stop();
        @(posedge res_clk);
        #1;
        res_ready = 1'b0;
        stopped = 1'b1;
        after_stop = 0;
    endtask

    task automatic resume();
        @(posedge res_clk);
        #3;
        res_ready = 1'b1;
        stopped = 1'b0;
    endtask

    task automatic clear();
        bytes.delete();
        lasts.delete();
        times.delete();
        symbols = 0;
        worst_after_stop = 0;
    endtask

endmodule
