// ==============================================================
// nbldpc_x_tb.sv   unknown outputs after reset, four-state
// ==============================================================

module nbldpc_x_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ==========================================================
    // Constants
    // ==========================================================

    localparam real CORE_PERIOD_NS   = 7.35;
    localparam real FRAMER_PERIOD_NS = 20.0;
    localparam real FRAMER_PHASE_NS  = 3.1;
    localparam real RESET_NS         = 160.0;
    localparam real FRAMER_LAG_NS    = 23.0;

    localparam int CLEAN_FRAMES   = 4;
    localparam int FRAME_LINES    = 257;
    localparam int EXPECT_LINES   = 33;
    localparam int TIMEOUT_CYCLES = 20000;
    localparam int MAX_REPORTS    = 8;

    localparam logic [95:0] BEAT_SENTINEL = 96'h5eed_0bad_c0de_dead_beef_f00d;
    localparam logic [31:0] WORD_SENTINEL = 32'h5eed_0bad;

    // ==========================================================
    // Design
    // ==========================================================

    logic        clk_core     = 1'b0;
    logic        clk_framer   = 1'b0;
    logic        rst_core_n   = 1'b1;
    logic        rst_framer_n = 1'b1;

    logic [95:0] in_data      = '0;
    logic        in_config    = 1'b0;
    logic        in_phase     = 1'b0;
    logic        in_valid     = 1'b0;
    logic        in_ready;
    logic [31:0] out_data;
    logic        out_status;
    logic        out_valid;
    logic        out_ready    = 1'b1;

    // Scan inputs are unknown to show that functional mode never reads them.
    logic [29:0] scan_in      = 'x;
    logic [29:0] scan_out;

    always #(CORE_PERIOD_NS / 2) clk_core = !clk_core;

    initial begin
        #(FRAMER_PHASE_NS);
        forever #(FRAMER_PERIOD_NS / 2) clk_framer = !clk_framer;
    end

    always @(posedge clk_core) begin
        in_phase <= !in_phase;
    end

    nbldpc_top dut (
        .in_data      (in_data),
        .in_config    (in_config),
        .in_phase     (in_phase),
        .in_valid     (in_valid),
        .in_ready     (in_ready),
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .clk_framer   (clk_framer),
        .rst_framer_n (rst_framer_n),
        .out_data     (out_data),
        .out_status   (out_status),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ==========================================================
    // Unknown outputs
    // ==========================================================

    bit checking = 1'b0;
    int unknowns = 0;

    task automatic report_unknown(string name, logic [31:0] value);
        unknowns++;
        if (unknowns <= MAX_REPORTS) begin
            $display("%0.2f ns: %s is %h", $realtime, name, value);
        end
    endtask

    always @(posedge clk_core) begin
        if (checking && $isunknown(in_ready)) begin
            report_unknown("in_ready", 32'(in_ready));
        end
    end

    always @(posedge clk_framer) begin
        if (checking) begin
            if ($isunknown(out_valid)) begin
                report_unknown("out_valid", 32'(out_valid));
            end
            if ($isunknown(out_status)) begin
                report_unknown("out_status", 32'(out_status));
            end
            if (out_valid !== 1'b0 && $isunknown(out_data)) begin
                report_unknown("out_data", out_data);
            end
        end
    end

    // ==========================================================
    // Output words
    // ==========================================================

    logic [31:0] expected [CLEAN_FRAMES * EXPECT_LINES];
    int          received = 0;
    int          mismatches = 0;

    always @(posedge clk_framer) begin
        if (checking && out_valid === 1'b1 && out_ready && received < EXPECT_LINES) begin
            if (out_data !== expected[received] || out_status !== (received == 0)) begin
                mismatches++;
                if (mismatches <= MAX_REPORTS) begin
                    $display("word %0d: %h status %b, expected %h", received, out_data, out_status,
                             expected[received]);
                end
            end
            received++;
        end
    end

    // ==========================================================
    // Sequence
    // ==========================================================

    logic [95:0] beats [CLEAN_FRAMES * FRAME_LINES];

    task automatic send_beat(logic [95:0] data, logic is_config);
        in_data   <= data;
        in_config <= is_config;
        in_valid  <= 1'b1;
        do begin
            @(posedge clk_core);
        end while (!(in_phase && in_ready === 1'b1));
    endtask

    initial begin
        int cycles;

        foreach (beats[n]) beats[n] = BEAT_SENTINEL;
        foreach (expected[n]) expected[n] = WORD_SENTINEL;
        $readmemh("tests/cases/clean.frames.hex", beats);
        $readmemh("tests/cases/clean.expect.hex", expected);
        if (beats[FRAME_LINES - 1] === BEAT_SENTINEL || expected[EXPECT_LINES - 1] === WORD_SENTINEL) begin
            $fatal(1, "FAIL x check: tests/cases/clean.frames.hex or clean.expect.hex is missing or short");
        end

        // Both resets at their minimum length, released apart
        #1;
        rst_core_n   = 1'b0;
        rst_framer_n = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
        #(FRAMER_LAG_NS);
        rst_framer_n = 1'b1;
        checking = 1'b1;

        // Configuration packet and one frame
        @(posedge clk_core iff in_phase);
        for (int n = 0; n < FRAME_LINES; n++) begin
            send_beat(beats[n], n == 0);
        end
        in_valid  <= 1'b0;
        in_config <= 1'b0;

        cycles = 0;
        while (received < EXPECT_LINES && cycles < TIMEOUT_CYCLES) begin
            @(posedge clk_core);
            cycles++;
        end
        repeat (8) @(posedge clk_framer);

        if (received < EXPECT_LINES) begin
            $error("FAIL x check: %0d of %0d words received before the timeout", received, EXPECT_LINES);
        end else if (unknowns != 0) begin
            $error("FAIL x check: %0d unknown output samples after reset", unknowns);
        end else if (mismatches != 0) begin
            $error("FAIL x check: %0d words of the first frame differ from clean.expect.hex", mismatches);
        end else begin
            $display("PASS x check: no unknown control output after reset, first frame of %0d words known",
                     EXPECT_LINES);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(CORE_PERIOD_NS * (TIMEOUT_CYCLES + 4 * FRAME_LINES));
        $fatal(1, "FAIL x check: watchdog, %0d words received", received);
    end

endmodule
