// ==============================================================
// nbldpc_slice_tb.sv   port and reset bench of the slice alone
// ==============================================================

module nbldpc_slice_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ==========================================================
    // Constants
    // ==========================================================

    localparam real RESET_NS = 160.0;
    localparam real TICK_NS  = 0.05;

    localparam int BUSY_FIRST     = 2;
    localparam int BUSY_LAST      = 20;
    localparam int READ_LATENCY   = 4;
    localparam int WRITE_TO_CHECK = 4;
    localparam int CHECKS         = 4;
    localparam int ROUNDS         = 3;

    // ==========================================================
    // Clock, reset and ports
    // ==========================================================

    real core_period_ns = 7.35;

    logic        clk_core   = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        chk_valid  = 1'b0;
    logic [6:0]  chk_addr   = '0;
    logic [3:0]  chk_coef   = 4'd1;
    logic        chk_busy;
    logic        rd_valid   = 1'b0;
    logic [6:0]  rd_addr    = '0;
    logic [95:0] rd_data;
    logic        wr_valid   = 1'b0;
    logic [6:0]  wr_addr    = '0;
    logic [95:0] wr_data    = '0;
    logic [5:0]  scan_out;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever begin
            #(core_period_ns / 2.0);
            clk_core = !clk_core;
        end
    end

    nbldpc_slice dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .chk_valid  (chk_valid),
        .chk_addr   (chk_addr),
        .chk_coef   (chk_coef),
        .chk_busy   (chk_busy),
        .rd_valid   (rd_valid),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data),
        .wr_valid   (wr_valid),
        .wr_addr    (wr_addr),
        .wr_data    (wr_data),
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (6'd0),
        .scan_out   (scan_out)
    );

    // ==========================================================
    // Helpers
    // ==========================================================

    string  test_name = "";
    longint cycle = 0;
    longint watchdog_cycles = 4000;

    logic [31:0] test_random = 32'h3;

    task automatic fail(string message);
        $display("BENCH FAIL: %s (time %0.3f ns, cycle %0d)", message, $realtime, cycle);
        $fatal(1, "%s", message);
    endtask

    function automatic int draw(int low, int high);
        test_random = test_random ^ (test_random << 13);
        test_random = test_random ^ (test_random >> 17);
        test_random = test_random ^ (test_random << 5);
        return low + int'(test_random % (high - low + 1));
    endfunction

    // Inputs change just after an edge, so a value set now is in the
    // cycle that the next edge closes.
    task automatic tick();
        @(posedge clk_core);
        #(TICK_NS);
    endtask

    function automatic longint this_cycle();
        return cycle + 1;
    endfunction

    // ==========================================================
    // chk_busy against the commands taken
    // ==========================================================

    // At an edge, cycle still counts the edges before it, so the cycle
    // that the edge closes is cycle + 1.
    longint command_cycles [$];
    longint busy_cycles = 0;
    int     checks_taken = 0;

    function automatic logic busy_expected(longint at);
        foreach (command_cycles[i]) begin
            if (at >= command_cycles[i] + BUSY_FIRST && at <= command_cycles[i] + BUSY_LAST) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: run %s exceeded %0d cycles", test_name, watchdog_cycles));
        end
        if (rst_core_n !== 1'b1) begin
            if (chk_busy !== 1'b0 && cycle > 0) begin
                fail("chk_busy not low during a reset");
            end
        end else if (chk_busy !== busy_expected(cycle + 1)) begin
            fail($sformatf("chk_busy %b in cycle %0d, expected %b", chk_busy, cycle + 1, busy_expected(cycle + 1)));
        end
        if (chk_busy === 1'b1) begin
            busy_cycles++;
        end
    end

    // ==========================================================
    // Port sequences
    // ==========================================================

    logic [95:0] message [CHECKS][4];
    logic [3:0]  coef    [CHECKS][4];
    logic [95:0] result  [CHECKS][4];

    task automatic write_row(logic [6:0] address, logic [95:0] data);
        wr_valid = 1'b1;
        wr_addr  = address;
        wr_data  = data;
        tick();
        wr_valid = 1'b0;
        wr_data  = '0;
    endtask

    // the four edges of a check in consecutive cycles
    task automatic issue_check(int check, int slot);
        for (int position = 0; position < 4; position++) begin
            chk_valid = 1'b1;
            chk_addr  = 7'(4 * check + position);
            chk_coef  = coef[slot][position];
            command_cycles.push_back(this_cycle());
            tick();
        end
        chk_valid = 1'b0;
        checks_taken++;
    endtask

    task automatic wait_idle();
        while (chk_busy !== 1'b0 || busy_expected(this_cycle())) begin
            tick();
        end
    endtask

    // One read a cycle, so rd_data holds each row for one cycle only. The
    // edges of the round are read from the last one back, or from the
    // first one on.
    task automatic read_rows(int first, logic backward, output logic [95:0] data [CHECKS][4]);
        fork
            begin
                for (int n = 0; n < 4 * CHECKS; n++) begin
                    int edge_index;
                    edge_index = backward ? 4 * CHECKS - 1 - n : n;
                    rd_valid = 1'b1;
                    rd_addr  = 7'(4 * first + edge_index);
                    tick();
                end
                rd_valid = 1'b0;
                rd_addr  = 7'(draw(0, 127));
            end
            begin
                repeat (READ_LATENCY) tick();
                for (int n = 0; n < 4 * CHECKS; n++) begin
                    int edge_index;
                    edge_index = backward ? 4 * CHECKS - 1 - n : n;
                    data[edge_index / 4][edge_index % 4] = rd_data;
                    tick();
                end
            end
        join
    endtask

    function automatic logic [95:0] random_message();
        logic [95:0] value;
        for (int entry = 0; entry < 16; entry++) begin
            value[6*entry +: 6] = 6'(draw(0, 63));
        end
        value[6*draw(0, 15) +: 6] = '0;
        return value;
    endfunction

    task automatic draw_round(logic uniform);
        for (int slot = 0; slot < CHECKS; slot++) begin
            for (int position = 0; position < 4; position++) begin
                message[slot][position] = uniform ? '0 : random_message();
                coef[slot][position]    = 4'(draw(1, 15));
            end
        end
    endtask

    // Every step sits at the limit of the port rules. The last write is
    // the row of the first command, exactly 4 cycles ahead of it, and the
    // reads start in the cycle after chk_busy falls, with the row of the
    // last command. A second pass in the other order must agree.
    task automatic run_round(int first);
        logic [95:0] again [CHECKS][4];
        for (int slot = CHECKS - 1; slot >= 0; slot--) begin
            for (int position = 3; position >= 0; position--) begin
                write_row(7'(4 * (first + slot) + position), message[slot][position]);
            end
        end
        repeat (WRITE_TO_CHECK - 1) tick();
        for (int slot = 0; slot < CHECKS; slot++) begin
            issue_check(first + slot, slot);
        end
        wait_idle();
        read_rows(first, 1'b1, result);
        read_rows(first, 1'b0, again);
        expect_results(first, again);
    endtask

    task automatic expect_results(int first, logic [95:0] expected [CHECKS][4]);
        for (int slot = 0; slot < CHECKS; slot++) begin
            for (int position = 0; position < 4; position++) begin
                if (result[slot][position] !== expected[slot][position]) begin
                    fail($sformatf("result of row %0d is %h, expected %h", 4 * (first + slot) + position,
                                   result[slot][position], expected[slot][position]));
                end
            end
        end
    endtask

    // Uniform messages (all entries 0) are a fixed point of the check
    // node: every transform entry but the first is exactly zero, so the
    // output is uniform whatever the coefficients.
    task automatic uniform_round(int first);
        logic [95:0] zeros [CHECKS][4];
        foreach (zeros[slot, position]) begin
            zeros[slot][position] = '0;
        end
        draw_round(1'b1);
        run_round(first);
        expect_results(first, zeros);
    endtask

    // Random messages, then uniform ones, then the random ones again, so a
    // result read before its write shows the previous round's value.
    task automatic changing_rounds();
        int          first;
        logic [95:0] saved_message [CHECKS][4];
        logic [3:0]  saved_coef    [CHECKS][4];
        logic [95:0] saved_result  [CHECKS][4];
        logic        changed;
        first = draw(0, 32 - CHECKS);
        draw_round(1'b0);
        run_round(first);
        changed = 1'b0;
        foreach (result[slot, position]) begin
            changed |= result[slot][position] != '0;
        end
        if (!changed) begin
            fail("random messages gave only uniform results");
        end
        saved_message = message;
        saved_coef    = coef;
        saved_result  = result;

        uniform_round(first);

        message = saved_message;
        coef    = saved_coef;
        run_round(first);
        expect_results(first, saved_result);
    endtask

    // Reset of the minimum length, released inside a cycle. The first
    // two edges after the release fall while the two-flop synchronizer
    // still holds the slice, so a check offered across them is ignored.
    task automatic reset_with_held_check();
        int check;
        check = draw(0, 31);
        command_cycles.delete();
        rst_core_n = 1'b0;
        chk_valid = 1'b1;
        chk_addr  = 7'(4 * check);
        #(RESET_NS);
        #(core_period_ns * real'(draw(10, 80)) / 100.0);
        rst_core_n = 1'b1;
        tick();
        chk_addr = 7'(4 * check + 1);
        tick();
        chk_valid = 1'b0;
        repeat (BUSY_LAST + 4) tick();
    endtask

    // ==========================================================
    // Main
    // ==========================================================

    initial begin
        int unsigned seed;
        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no +test= given");
        end
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        test_random = (32'hc2b2_ae35 ^ seed) | 32'h1;
        $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);

        case (test_name)
            "ports": begin
                for (int round = 0; round < ROUNDS; round++) begin
                    reset_with_held_check();
                    uniform_round(draw(0, 32 - CHECKS));
                end
            end
            "busy_window": begin
                reset_with_held_check();
                changing_rounds();
            end
            default: fail($sformatf("unknown run %s", test_name));
        endcase

        if (busy_cycles == 0) begin
            fail("chk_busy never rose");
        end
        $display("run %s: %0d checks, %0d cycles, chk_busy high in %0d",
                 test_name, checks_taken, cycle, busy_cycles);
        $display("BENCH PASS");
        $finish;
    end

endmodule
