// ==============================================================
// nbldpc_scan_tb.sv   scan shift and capture through every chain
// ==============================================================

module nbldpc_scan_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ==========================================================
    // Constants
    // ==========================================================

    localparam real SHIFT_PERIOD_NS = 40.0;
    localparam int  EXTRA_CYCLES    = 64;
    localparam int  MAX_REPORTS     = 8;

`ifdef SCAN_TOP
    localparam int CHAINS = 30;
`else
    localparam int CHAINS = 6;
`endif

    // ==========================================================
    // Design
    // ==========================================================

    logic              clk = 1'b0;
    logic              scan_en;
    logic              scan_mode;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

    // Functional inputs stay at 0 and the reset pin stays released,
    // since in scan mode it drives the flops' clears directly.
`ifdef SCAN_TOP
    nbldpc_top dut (
        .in_data      ('0),
        .in_config    (1'b0),
        .in_phase     (1'b0),
        .in_valid     (1'b0),
        .in_ready     (),
        .clk_core     (clk),
        .rst_core_n   (1'b1),
        .clk_framer   (clk),
        .rst_framer_n (1'b1),
        .out_data     (),
        .out_status   (),
        .out_valid    (),
        .out_ready    (1'b0),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`else
    nbldpc_slice dut (
        .clk_core   (clk),
        .rst_core_n (1'b1),
        .chk_valid  (1'b0),
        .chk_addr   ('0),
        .chk_coef   ('0),
        .chk_busy   (),
        .rd_valid   (1'b0),
        .rd_addr    ('0),
        .rd_data    (),
        .wr_valid   (1'b0),
        .wr_addr    ('0),
        .wr_data    ('0),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    // ==========================================================
    // Chains
    // ==========================================================

    int chain_count;
    int length [CHAINS];
    bit invert [CHAINS];
    int longest;
    int errors;
    bit broken [CHAINS];

    bit            pattern  [CHAINS][$];
    logic          unloaded [CHAINS][$];

    task automatic read_chains();
        if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
            $fatal(1, "FAIL scan shift: +chains=%0d does not match the %0d scan ports", chain_count, CHAINS);
        end
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            int value;
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
                $fatal(1, "FAIL scan shift: no length for chain %0d", k);
            end
            invert[k] = $value$plusargs($sformatf("invert%0d=%%d", k), value) && value != 0;
            if (length[k] > longest) begin
                longest = length[k];
            end
        end
    endtask

    // Inputs change and outputs are read at the falling edge, half a
    // period away from the zero-delay flops.
    task automatic shift(int cycles);
        for (int k = 0; k < CHAINS; k++) begin
            pattern[k].delete();
            unloaded[k].delete();
        end
        for (int n = 0; n < cycles; n++) begin
            @(negedge clk);
            for (int k = 0; k < CHAINS; k++) begin
                bit value = 1'($urandom);
                unloaded[k].push_back(scan_out[k]);
                pattern[k].push_back(value);
                scan_in[k] = value;
            end
        end
        @(negedge clk);
        for (int k = 0; k < CHAINS; k++) begin
            unloaded[k].push_back(scan_out[k]);
        end
    endtask

    task automatic check_pattern(string step);
        for (int k = 0; k < CHAINS; k++) begin
            for (int n = length[k]; n < unloaded[k].size(); n++) begin
                logic expected = pattern[k][n - length[k]] ^ invert[k];
                if (unloaded[k][n] !== expected) begin
                    errors++;
                    broken[k] = 1'b1;
                    if (errors <= MAX_REPORTS) begin
                        $display("%s: chain %0d bit %0d is %b, expected %b", step, k, n, unloaded[k][n], expected);
                    end
                end
            end
        end
    endtask

    // ==========================================================
    // Sequence
    // ==========================================================

    initial begin
        int captured_changes;
        int captured_unknown;
        bit loaded [CHAINS][$];

        read_chains();
        errors = 0;
        scan_in = '0;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        repeat (2) @(negedge clk);

        // Shift
        shift(longest + EXTRA_CYCLES);
        check_pattern("shift");
        for (int k = 0; k < CHAINS; k++) begin
            loaded[k] = pattern[k][pattern[k].size() - length[k] : $];
        end

        // Capture
        scan_en = 1'b0;
        @(negedge clk);
        scan_en = 1'b1;

        // Unload and load again
        shift(longest + EXTRA_CYCLES);
        check_pattern("unload");
        captured_changes = 0;
        captured_unknown = 0;
        for (int k = 0; k < CHAINS; k++) begin
            for (int n = 0; n < length[k]; n++) begin
                automatic logic held = loaded[k][length[k] - 1 - n] ^ invert[k];
                if ($isunknown(unloaded[k][n])) begin
                    captured_unknown++;
                end else if (unloaded[k][n] !== held) begin
                    captured_changes++;
                end
            end
        end
        $display("capture: %0d bits changed, %0d unknown", captured_changes, captured_unknown);

        // A capture that changes nothing means the flops never left shift.
        if (captured_changes + captured_unknown == 0) begin
            $error("FAIL scan shift: the capture cycle changed no flop");
        end else if (errors != 0) begin
            $error("FAIL scan shift: %0d bits wrong in %0d of %0d chains", errors,
                   broken.sum() with (int'(item)), CHAINS);
        end else begin
            $display("PASS scan shift: %0d chains of %0d to %0d flops shifted, captured and unloaded",
                     CHAINS, length.min()[0], longest);
        end
        $finish;
    end

    // Watchdog
    initial begin
        wait (longest > 0);
        #(SHIFT_PERIOD_NS * (2 * (longest + EXTRA_CYCLES) + 16));
        $fatal(1, "FAIL scan shift: watchdog");
    end

endmodule
