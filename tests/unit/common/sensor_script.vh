// ============================================================================
// sensor_script.vh   Sensor pins, clocks and step script of front benches
// ============================================================================

// Included inside a bench module that sets SCRIPT_WORDS, declares
// reg_read_data and defines the tasks script_write and dump_registers.

    reg           clk;
    reg           pix_clk;
    reg           rst_n = 1'b0;
    reg           pixel_rst_n;
    reg  [9:0]    pix_data;
    reg           pix_fval;
    reg           pix_lval;
    reg           window_armed;
    reg           reg_write;
    reg  [7:0]    reg_address;
    reg  [31:0]   reg_write_data;

    integer       core_period;
    integer       pixel_period;
    integer       log_file;
    integer       step;
    integer       cycle;
    reg  [31:0]   script [0:SCRIPT_WORDS-1];
    reg  [31:0]   word;
    reg           core_reset_request;
    reg           core_reset_seen;
    integer       power_on = 0;
    reg  [1023:0] script_name;
    reg  [1023:0] log_name;

    `include "tests/unit/common/register_access.vh"

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever begin
            #(core_period / 2) clk = ~clk;
        end
    end

    initial begin
        pix_clk = 1'b0;
        #(pixel_period / 3);
        forever begin
            #(pixel_period / 2) pix_clk = ~pix_clk;
        end
    end

    // Core reset pulse of exactly one clk cycle, released on a clk edge
    always @(posedge clk) begin
        if (power_on < 4) begin
            power_on <= power_on + 1;
            rst_n    <= 1'b0;
        end else if (core_reset_request & ~core_reset_seen) begin
            rst_n           <= 1'b0;
            core_reset_seen <= 1'b1;
        end else begin
            rst_n <= 1'b1;
            if (~core_reset_request) begin
                core_reset_seen <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Script
    // ------------------------------------------------------------------------

    // Step words: 0 pixel step, 1 register write, 2 register dump, 3 core
    // period, 4 wait in clk cycles, F end
    task run_script;
        begin
            if (!$value$plusargs("script=%s", script_name)) begin
                $display("FAIL no script");
                $finish;
            end
            if (!$value$plusargs("log=%s", log_name)) begin
                $display("FAIL no log");
                $finish;
            end
            if (!$value$plusargs("core_period=%d", core_period)) begin
                core_period = 8696;
            end
            if (!$value$plusargs("pixel_period=%d", pixel_period)) begin
                pixel_period = 20000;
            end
            $readmemh(script_name, script);
            log_file = $fopen(log_name, "w");

            cycle              = 0;
            pixel_rst_n        = 1'b0;
            core_reset_request = 1'b0;
            core_reset_seen    = 1'b0;
            pix_data           = 10'd0;
            pix_fval           = 1'b0;
            pix_lval           = 1'b0;
            window_armed       = 1'b0;
            reg_write          = 1'b0;
            reg_address        = 8'd0;
            reg_write_data     = 32'd0;

            repeat (4) @(posedge pix_clk);
            pixel_rst_n = 1'b1;

            step = 0;
            word = script[0];
            while (word[31:28] != 4'hF) begin
                case (word[31:28])
                    4'h0: begin
                        @(posedge pix_clk);
                        pix_data           <= word[9:0];
                        pix_lval           <= word[10];
                        pix_fval           <= word[11];
                        window_armed       <= word[12];
                        core_reset_request <= word[14];
                        @(negedge pix_clk);
                        pixel_rst_n        <= ~word[13];
                    end
                    4'h1: begin
                        script_write(word);
                    end
                    4'h2: begin
                        dump_registers;
                    end
                    4'h3: begin
                        core_period = word[23:0];
                    end
                    4'h4: begin
                        repeat (word[23:0]) @(posedge clk);
                    end
                    default: begin
                        $display("FAIL bad script word %h at %0d", word, step);
                        $finish;
                    end
                endcase
                step = step + 1;
                word = script[step];
            end

            repeat (50) @(posedge clk);
            $fwrite(log_file, "%0d END\n", cycle);
            $fclose(log_file);
            $finish;
        end
    endtask
