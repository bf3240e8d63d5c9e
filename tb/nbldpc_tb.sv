// ==============================================================
// nbldpc_tb.sv   self-checking testbench of the decoder top
// ==============================================================

module nbldpc_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ==========================================================
    // Constants
    // ==========================================================

    localparam real FRAMER_PERIOD_NS    = 20.0;
    localparam real FRAMER_PHASE_NS     = 3.1;
    localparam real RESET_NS            = 160.0;
    localparam real TICK_NS             = 0.05;

    localparam int SYMBOLS          = 256;
    localparam int FRAME_LINES      = 257;
    localparam int EXPECT_LINES     = 33;
    localparam int MAX_FRAME_CYCLES = 4642;
    localparam int MAX_MISMATCHES   = 8;
    localparam int DRAIN_CYCLES     = 150;

    localparam int SET_NOISY    = 0;
    localparam int SET_CLEAN    = 1;
    localparam int SET_CONFIG   = 2;
    localparam int SET_TIED     = 3;
    localparam int SET_WORKLOAD = 4;
    localparam int SET_MARGINAL = 5;
    localparam int SET_ZEROFLAG = 6;
    localparam int SETS         = 7;

    localparam int NOISY_FRAMES    = 6;
    localparam int CLEAN_FRAMES    = 4;
    localparam int CONFIG_FRAMES   = 4;
    localparam int TIED_FRAMES     = 3;
    localparam int WORKLOAD_FRAMES = 4;
    localparam int MARGINAL_FRAMES = 2;
    localparam int ZEROFLAG_FRAMES = 8;
    localparam int MAX_FRAMES      = 8;

    // Sentinels mark lines that $readmemh did not fill, because a short
    // or missing file is only a warning in some simulators.
    localparam logic [95:0] BEAT_SENTINEL = 96'h5eed_0bad_c0de_dead_beef_f00d;
    localparam logic [31:0] WORD_SENTINEL = 32'h5eed_0bad;

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;

    localparam longint UNLIMITED = 64'h7fff_ffff_ffff_ffff;

    // ==========================================================
    // Types
    // ==========================================================

    typedef struct packed {
        logic        is_config;
        logic [95:0] data;
        logic        last;
        logic [3:0]  set;
        logic [3:0]  frame;
    } beat_t;

    typedef struct packed {
        logic [3:0]  set;
        logic [3:0]  frame;
        logic [15:0] number;
        logic        lost;
        logic        optional;
        logic        duplicate;
        logic        resent;
    } frame_t;

    // ==========================================================
    // Clocks, resets and ports
    // ==========================================================

    real core_period_ns = 7.35;

    logic clk_core     = 1'b0;
    logic clk_framer   = 1'b0;
    logic rst_core_n   = 1'b1;
    logic rst_framer_n = 1'b1;
    logic in_phase     = 1'b0;

    logic [95:0] in_data   = '0;
    logic        in_config = 1'b0;
    logic        in_valid  = 1'b0;
    logic        in_ready;
    logic [31:0] out_data;
    logic        out_status;
    logic        out_valid;
    logic        out_ready = 1'b0;
    logic [29:0] scan_out;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever begin
            #(core_period_ns / 2.0);
            clk_core = !clk_core;
        end
    end

    // framer clock, asynchronous to the core clock
    initial begin
        #(FRAMER_PHASE_NS);
        forever begin
            #(FRAMER_PERIOD_NS / 2.0);
            clk_framer = !clk_framer;
        end
    end

    // demodulator phase, the core clock divided by two
    always @(posedge clk_core) begin
        in_phase <= !in_phase;
    end

    longint core_cycle = 0;
    real    core_edge_ns = 0.0;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
        core_edge_ns = $realtime;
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
        .scan_in      (30'd0),
        .scan_out     (scan_out)
    );

    // ==========================================================
    // Common helpers
    // ==========================================================

    string test_name = "";
    int    watchdog_cycles = 20000;

    task automatic fail(string message);
        $display("BENCH FAIL: %s (time %0.3f ns, core cycle %0d)", message, $realtime, core_cycle);
        $fatal(1, "%s", message);
    endtask

    function automatic logic [31:0] xorshift(logic [31:0] state);
        logic [31:0] next;
        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    logic [31:0] source_random = 32'h1;
    logic [31:0] ready_random  = 32'h2;
    logic [31:0] test_random   = 32'h3;

    function automatic int draw_source(int low, int high);
        source_random = xorshift(source_random);
        return low + int'(source_random % (high - low + 1));
    endfunction

    function automatic int draw_ready(int low, int high);
        ready_random = xorshift(ready_random);
        return low + int'(ready_random % (high - low + 1));
    endfunction

    function automatic int draw_test(int low, int high);
        test_random = xorshift(test_random);
        return low + int'(test_random % (high - low + 1));
    endfunction

    function automatic logic [95:0] draw_wide();
        logic [95:0] value;
        for (int part = 0; part < 3; part++) begin
            test_random = xorshift(test_random);
            value[32*part +: 32] = test_random;
        end
        return value;
    endfunction

    task automatic core_tick();
        @(posedge clk_core);
        #(TICK_NS);
    endtask

    task automatic framer_tick();
        @(posedge clk_framer);
        #(TICK_NS);
    endtask

    task automatic wait_core_cycles(int count);
        repeat (count) core_tick();
    endtask

    // asynchronous assertion somewhere inside the current core cycle
    task automatic wait_core_fraction();
        #(core_period_ns * real'(draw_test(10, 80)) / 100.0);
    endtask

    // watchdog
    always @(posedge clk_core) begin
        if (core_cycle > longint'(watchdog_cycles)) begin
            fail($sformatf("watchdog: run %s exceeded %0d core cycles", test_name, watchdog_cycles));
        end
    end

    // ==========================================================
    // Case data
    // ==========================================================

    logic [95:0] noisy_beats    [NOISY_FRAMES*FRAME_LINES];
    logic [95:0] clean_beats    [CLEAN_FRAMES*FRAME_LINES];
    logic [95:0] config_beats   [CONFIG_FRAMES*FRAME_LINES];
    logic [95:0] tied_beats     [TIED_FRAMES*FRAME_LINES];
    logic [95:0] workload_beats [WORKLOAD_FRAMES*FRAME_LINES];
    logic [95:0] marginal_beats [MARGINAL_FRAMES*FRAME_LINES];
    logic [95:0] zeroflag_beats [ZEROFLAG_FRAMES*FRAME_LINES];

    logic [31:0] noisy_words    [NOISY_FRAMES*EXPECT_LINES];
    logic [31:0] clean_words    [CLEAN_FRAMES*EXPECT_LINES];
    logic [31:0] config_words   [CONFIG_FRAMES*EXPECT_LINES];
    logic [31:0] tied_words     [TIED_FRAMES*EXPECT_LINES];
    logic [31:0] workload_words [WORKLOAD_FRAMES*EXPECT_LINES];
    logic [31:0] marginal_words [MARGINAL_FRAMES*EXPECT_LINES];
    logic [31:0] zeroflag_words [ZEROFLAG_FRAMES*EXPECT_LINES];

    int effective_limit [SETS][MAX_FRAMES];

    function automatic string set_name(int set);
        case (set)
            SET_NOISY:    return "noisy";
            SET_CLEAN:    return "clean";
            SET_CONFIG:   return "config";
            SET_TIED:     return "tied";
            SET_WORKLOAD: return "workload";
            SET_MARGINAL: return "marginal";
            SET_ZEROFLAG: return "zeroflag";
            default:      return "unknown";
        endcase
    endfunction

    function automatic int set_frames(int set);
        case (set)
            SET_NOISY:    return NOISY_FRAMES;
            SET_CLEAN:    return CLEAN_FRAMES;
            SET_CONFIG:   return CONFIG_FRAMES;
            SET_TIED:     return TIED_FRAMES;
            SET_WORKLOAD: return WORKLOAD_FRAMES;
            SET_MARGINAL: return MARGINAL_FRAMES;
            SET_ZEROFLAG: return ZEROFLAG_FRAMES;
            default:      return 0;
        endcase
    endfunction

    function automatic logic [95:0] case_beat(int set, int frame, int line);
        int index;
        index = frame * FRAME_LINES + line;
        case (set)
            SET_NOISY:    return noisy_beats[index];
            SET_CLEAN:    return clean_beats[index];
            SET_CONFIG:   return config_beats[index];
            SET_TIED:     return tied_beats[index];
            SET_MARGINAL: return marginal_beats[index];
            SET_ZEROFLAG: return zeroflag_beats[index];
            default:      return workload_beats[index];
        endcase
    endfunction

    function automatic logic [31:0] case_word(int set, int frame, int line);
        int index;
        index = frame * EXPECT_LINES + line;
        case (set)
            SET_NOISY:    return noisy_words[index];
            SET_CLEAN:    return clean_words[index];
            SET_CONFIG:   return config_words[index];
            SET_TIED:     return tied_words[index];
            SET_MARGINAL: return marginal_words[index];
            SET_ZEROFLAG: return zeroflag_words[index];
            default:      return workload_words[index];
        endcase
    endfunction

    task automatic load_cases();
        foreach (noisy_beats[i])    noisy_beats[i]    = BEAT_SENTINEL;
        foreach (clean_beats[i])    clean_beats[i]    = BEAT_SENTINEL;
        foreach (config_beats[i])   config_beats[i]   = BEAT_SENTINEL;
        foreach (tied_beats[i])     tied_beats[i]     = BEAT_SENTINEL;
        foreach (workload_beats[i]) workload_beats[i] = BEAT_SENTINEL;
        foreach (marginal_beats[i]) marginal_beats[i] = BEAT_SENTINEL;
        foreach (zeroflag_beats[i]) zeroflag_beats[i] = BEAT_SENTINEL;
        foreach (noisy_words[i])    noisy_words[i]    = WORD_SENTINEL;
        foreach (clean_words[i])    clean_words[i]    = WORD_SENTINEL;
        foreach (config_words[i])   config_words[i]   = WORD_SENTINEL;
        foreach (tied_words[i])     tied_words[i]     = WORD_SENTINEL;
        foreach (workload_words[i]) workload_words[i] = WORD_SENTINEL;
        foreach (marginal_words[i]) marginal_words[i] = WORD_SENTINEL;
        foreach (zeroflag_words[i]) zeroflag_words[i] = WORD_SENTINEL;

        $readmemh("tests/cases/noisy.frames.hex",    noisy_beats);
        $readmemh("tests/cases/clean.frames.hex",    clean_beats);
        $readmemh("tests/cases/config.frames.hex",   config_beats);
        $readmemh("tests/cases/tied.frames.hex",     tied_beats);
        $readmemh("tests/cases/workload.frames.hex", workload_beats);
        $readmemh("tests/cases/marginal.frames.hex", marginal_beats);
        $readmemh("tests/cases/zeroflag.frames.hex", zeroflag_beats);
        $readmemh("tests/cases/noisy.expect.hex",    noisy_words);
        $readmemh("tests/cases/clean.expect.hex",    clean_words);
        $readmemh("tests/cases/config.expect.hex",   config_words);
        $readmemh("tests/cases/tied.expect.hex",     tied_words);
        $readmemh("tests/cases/workload.expect.hex", workload_words);
        $readmemh("tests/cases/marginal.expect.hex", marginal_words);
        $readmemh("tests/cases/zeroflag.expect.hex", zeroflag_words);

        // every line present, status words with a zero frame number and bit 7 clear
        for (int set = 0; set < SETS; set++) begin
            int limit;
            limit = 10;
            for (int frame = 0; frame < set_frames(set); frame++) begin
                for (int line = 0; line < FRAME_LINES; line++) begin
                    if (case_beat(set, frame, line) === BEAT_SENTINEL) begin
                        fail($sformatf("tests/cases/%s.frames.hex: line %0d of frame %0d missing",
                                       set_name(set), line, frame));
                    end
                end
                for (int line = 0; line < EXPECT_LINES; line++) begin
                    if (case_word(set, frame, line) === WORD_SENTINEL) begin
                        fail($sformatf("tests/cases/%s.expect.hex: line %0d of frame %0d missing",
                                       set_name(set), line, frame));
                    end
                end
                if (case_word(set, frame, 0) >> 16 != 0) begin
                    fail($sformatf("tests/cases/%s.expect.hex: frame %0d status has a frame number",
                                   set_name(set), frame));
                end
                if (case_word(set, frame, 0) & 32'h80) begin
                    fail($sformatf("tests/cases/%s.expect.hex: frame %0d status has bit 7 set",
                                   set_name(set), frame));
                end

                // limit in force as the model saw it, starting from the reset value
                if ((case_beat(set, frame, 0) & 96'hf) != 0) begin
                    limit = int'(case_beat(set, frame, 0) & 96'hf);
                end
                effective_limit[set][frame] = limit;
            end
        end
    endtask

    // ==========================================================
    // Source on the demodulator phase
    // ==========================================================

    beat_t  source_queue [$];
    beat_t  offered_beat = '0;
    int     source_gap_percent   = 0;
    int     source_gap_max       = 1;
    int     source_stall_percent = 0;
    int     source_stall_max     = 1;
    int     gap_left             = 0;

    // input framing as the block must see it
    logic   input_synced  = 1'b0;
    int     input_symbol  = 0;
    int     frame_number  = 0;

    // frame lost flag, from the stimulus alone
    logic   lost_pending     = 1'b0;
    logic   receiving_lost   = 1'b0;
    longint frames_discarded = 0;

    longint beats_offered    = 0;
    longint beats_accepted   = 0;
    longint beats_dropped    = 0;
    longint stall_edges      = 0;
    longint discard_stall_edges = 0;
    longint last_input_cycle = 0;
    int     core_edges_since_release = 0;
    int     core_edges_in_reset      = 0;
    int     framer_edges_in_reset    = 0;

    frame_t expected_queue [$];

    task automatic accept_beat(beat_t beat);
        beats_accepted++;
        if (beat.is_config) begin
            if (input_synced && input_symbol > 0) begin
                lost_pending = 1'b1;
                frames_discarded++;
            end
            input_synced = 1'b1;
            input_symbol = 0;
        end else if (!input_synced) begin
            beats_dropped++;
        end else begin
            if (input_symbol == 0) begin
                receiving_lost = lost_pending;
                lost_pending = 1'b0;
            end
            input_symbol++;
            if (input_symbol == SYMBOLS) begin
                if (!beat.last) begin
                    fail("bench framing out of step: 256 beats without a frame end");
                end
                expected_queue.push_back({beat.set, beat.frame, 16'(frame_number), receiving_lost,
                                          1'b0, 1'b0, 1'b0});
                frame_number++;
                last_input_cycle = core_cycle;
                input_symbol = 0;
            end else if (beat.last) begin
                fail("bench framing out of step: frame end before beat 256");
            end
        end
    endtask

    function automatic logic [95:0] draw_noise();
        logic [95:0] value;
        for (int part = 0; part < 3; part++) begin
            source_random = xorshift(source_random);
            value[32*part +: 32] = source_random;
        end
        return value;
    endfunction

    task automatic offer_next_beat();
        if (gap_left == 0 && source_queue.size() > 0) begin
            offered_beat = source_queue.pop_front();
            beats_offered++;
            in_valid  <= 1'b1;
            in_data   <= offered_beat.data;
            in_config <= offered_beat.is_config;
            if (draw_source(1, 100) <= source_stall_percent) begin
                gap_left = draw_source(1, source_stall_max);
            end else if (draw_source(1, 100) <= source_gap_percent) begin
                gap_left = draw_source(1, source_gap_max);
            end
        end else begin
            if (gap_left > 0) begin
                gap_left--;
            end

            // idle bus carries noise, which the block must ignore
            in_valid  <= 1'b0;
            in_data   <= draw_noise();
            in_config <= 1'(draw_source(0, 1));
        end
    endtask

    always @(posedge clk_core) begin
        // in_ready stays low in reset and until the synchronizer releases
        // The first edge in reset is not judged. From a random start the
        // reset synchronizer can already be low, so the port flop sees no
        // reset edge and takes its reset at this clock edge.
        if (rst_core_n !== 1'b1) begin
            core_edges_since_release = 0;
            if (core_edges_in_reset > 0 && in_ready !== 1'b0) begin
                fail("in_ready not low during a core reset");
            end
            core_edges_in_reset++;
            input_synced = 1'b0;
            input_symbol = 0;
            frame_number = 0;
            lost_pending = 1'b0;
        end else begin
            core_edges_in_reset = 0;
            core_edges_since_release++;
            if (core_edges_since_release <= 2 && in_ready !== 1'b0) begin
                fail("in_ready high before the core reset synchronizer released");
            end
            if (core_edges_since_release == 7 && in_ready !== 1'b1) begin
                fail("in_ready still low at the seventh core edge after a core reset");
            end
            if ($isunknown(in_ready)) begin
                fail("in_ready unknown after reset");
            end
        end

        // demodulator edge
        if (in_phase) begin
            if (in_valid && in_ready === 1'b1) begin
                accept_beat(offered_beat);
            end else if (in_valid && rst_core_n === 1'b1) begin
                stall_edges++;
                if (offered_beat.is_config && input_synced && input_symbol > 0) begin
                    discard_stall_edges++;
                end
            end
            if (!in_valid || in_ready === 1'b1) begin
                offer_next_beat();
            end
        end
    end

    // in_ready may change only at edges that close an in_phase cycle
    logic sampled_ready    = 1'b0;
    logic sampled_phase    = 1'b0;
    logic sampled_in_reset = 1'b1;

    always @(negedge clk_core) begin
        if (rst_core_n === 1'b1 && !sampled_in_reset && !sampled_phase && in_ready !== sampled_ready) begin
            fail("in_ready changed at an edge that does not close an in_phase cycle");
        end
        sampled_ready    = in_ready;
        sampled_phase    = in_phase;
        sampled_in_reset = rst_core_n !== 1'b1;
    end

    task automatic queue_config(logic [95:0] data);
        source_queue.push_back({1'b1, data, 1'b0, 4'd0, 4'd0});
    endtask

    task automatic queue_metric_beats(int set, int frame, int count);
        for (int symbol = 0; symbol < count; symbol++) begin
            source_queue.push_back({1'b0, case_beat(set, frame, symbol + 1), symbol == SYMBOLS - 1,
                                    4'(set), 4'(frame)});
        end
    endtask

    // configuration of a frame as the model decoded it
    function automatic logic [95:0] frame_config(int set, int frame);
        logic [95:0] data;
        data = case_beat(set, frame, 0);
        data[3:0] = 4'(effective_limit[set][frame]);
        return data;
    endfunction

    task automatic queue_frame(int set, int frame);
        queue_config(frame_config(set, frame));
        queue_metric_beats(set, frame, SYMBOLS);
    endtask

    // the first beats of a frame, which the next packet discards
    task automatic queue_discarded(int set, int frame, int count);
        queue_config(frame_config(set, frame));
        queue_metric_beats(set, frame, count);
    endtask

    task automatic wait_source_idle();
        while (source_queue.size() > 0 || in_valid === 1'b1 || gap_left > 0) begin
            core_tick();
        end
    endtask

    // ==========================================================
    // Output checker and ready driver
    // ==========================================================

    int     ready_mode       = READY_ALWAYS;
    longint ready_word_limit = UNLIMITED;
    int     ready_low_min    = 1;
    int     ready_low_max    = 1;
    int     ready_high_max   = 1;
    int     ready_left       = 0;
    logic   ready_level      = 1'b1;

    int     word_index       = 0;
    logic   head_presented   = 1'b0;
    int     frame_mismatches = 0;
    longint words_accepted   = 0;
    longint words_checked    = 0;
    longint frames_checked   = 0;
    longint lost_frames_checked  = 0;
    longint lost_resends_checked = 0;
    longint completion_cycles [$];
    frame_t last_completed   = '0;
    real    last_completion_ns = -1.0e9;
    logic   completed_any    = 1'b0;
    logic   framer_reset_seen = 1'b0;
    int     framer_edges_since_release = 0;
    logic   hold_pending     = 1'b0;
    logic [31:0] held_data   = '0;
    logic   held_status      = 1'b0;

    real framer_reset_ns = 0.0;

    always @(negedge rst_framer_n) begin
        framer_reset_ns = $realtime;
    end

    function automatic real duplicate_window_ns();
        return FRAMER_PERIOD_NS + 2.0 * core_period_ns;
    endfunction

    function automatic logic [31:0] expected_word(frame_t entry, int index);
        logic [31:0] word;
        word = case_word(entry.set, entry.frame, index);
        if (index == 0) begin
            word[31:16] = entry.number;
            word[7]     = entry.lost;
        end
        return word;
    endfunction

    function automatic string word_name(int index);
        if (index == 0) begin
            return "status word";
        end
        return $sformatf("data word %0d", index - 1);
    endfunction

    function automatic int mandatory_frames();
        int count;
        count = 0;
        foreach (expected_queue[i]) begin
            if (!expected_queue[i].optional) count++;
        end
        return count;
    endfunction

    task automatic report_skipped(frame_t entry);
        if (entry.duplicate) begin
            $display("note: frame %0d (%s frame %0d) not sent a second time", entry.number,
                     set_name(entry.set), entry.frame);
        end else begin
            $display("note: frame %0d (%s frame %0d) lost in a reset", entry.number,
                     set_name(entry.set), entry.frame);
        end
    endtask

    task automatic check_word(logic status, logic [31:0] data);
        frame_t      head;
        logic [31:0] expected;

        // a frame that a reset may have lost is skipped if another one comes
        while (expected_queue.size() > 0 && word_index == 0 && expected_queue[0].optional
               && !(status && data == expected_word(expected_queue[0], 0))) begin
            head = expected_queue.pop_front();
            report_skipped(head);
        end
        if (expected_queue.size() == 0) begin
            fail($sformatf("unexpected output word %08h (out_status %0b) with no frame due", data, status));
        end
        if (word_index == 0 && expected_queue[0].optional) begin
            head = expected_queue.pop_front();
            if (head.duplicate) begin
                $display("note: frame %0d (%s frame %0d) sent a second time after a framer reset",
                         head.number, set_name(head.set), head.frame);
            end
            head.optional = 1'b0;
            expected_queue.push_front(head);
        end

        head = expected_queue[0];
        expected = expected_word(head, word_index);
        if (status !== (word_index == 0) || data !== expected) begin
            $display("MISMATCH frame %0d (%s frame %0d), %s: expected %08h out_status %0b, got %08h out_status %0b",
                     head.number, set_name(head.set), head.frame, word_name(word_index),
                     expected, word_index == 0, data, status);
            frame_mismatches++;
            if (frame_mismatches >= MAX_MISMATCHES) begin
                fail($sformatf("frame %0d (%s frame %0d): output words differ from the model",
                               head.number, set_name(head.set), head.frame));
            end
        end
        word_index++;
        words_checked++;

        if (word_index == EXPECT_LINES) begin
            void'(expected_queue.pop_front());
            if (frame_mismatches > 0) begin
                fail($sformatf("frame %0d (%s frame %0d): %0d output words differ from the model",
                               head.number, set_name(head.set), head.frame, frame_mismatches));
            end
            word_index = 0;
            head_presented = 1'b0;
            frames_checked++;
            if (head.lost) begin
                lost_frames_checked++;
                if (head.duplicate || head.resent) begin
                    lost_resends_checked++;
                end
            end
            completion_cycles.push_back(core_cycle);
            last_completed = head;
            last_completion_ns = $realtime;
            completed_any = 1'b1;
        end
    endtask

    always @(posedge clk_framer) begin
        frame_t head;
        logic   next_ready;

        // frames that each reset loses or sends again
        if (rst_framer_n !== 1'b1 && rst_core_n !== 1'b1) begin
            expected_queue.delete();
            word_index = 0;
            head_presented = 1'b0;
        end else if (rst_framer_n !== 1'b1) begin
            // A framer reset between the last word and the core seeing done
            // sends the frame a second time, which the block is allowed to do.
            // The window closes at the first core edge after done has risen,
            // at most one framer cycle after the last word.
            if (!framer_reset_seen && word_index == 0 && completed_any
                && framer_reset_ns - last_completion_ns < duplicate_window_ns()) begin
                head = last_completed;
                head.optional = 1'b1;
                head.duplicate = 1'b1;
                expected_queue.push_front(head);
            end else if (expected_queue.size() > 0 && (word_index > 0 || head_presented)) begin
                head = expected_queue.pop_front();
                head.resent = 1'b1;
                expected_queue.push_front(head);
            end
            word_index = 0;
            head_presented = 1'b0;
        end else if (rst_core_n !== 1'b1) begin
            // only a frame that the output has taken survives a core reset
            if (expected_queue.size() > 0) begin
                head = expected_queue[0];
                if (!head_presented && word_index == 0) begin
                    head.optional = 1'b1;
                end
                expected_queue.delete();
                expected_queue.push_back(head);
            end
        end
        framer_reset_seen = rst_framer_n !== 1'b1;

        // output protocol
        if (rst_framer_n !== 1'b1) begin
            framer_edges_since_release = 0;
            hold_pending = 1'b0;
            if (framer_edges_in_reset > 0 && (out_valid !== 1'b0 || out_status !== 1'b0 || out_data !== '0)) begin
                fail("output not low during a framer reset");
            end
            framer_edges_in_reset++;
        end else begin
            framer_edges_in_reset = 0;
            framer_edges_since_release++;
            if (framer_edges_since_release <= 2 && out_valid !== 1'b0) begin
                fail("out_valid high before the framer reset synchronizer released");
            end
            if ($isunknown(out_valid)) begin
                fail("out_valid unknown after reset");
            end
            if (out_valid === 1'b1 && $isunknown({out_status, out_data})) begin
                fail($sformatf("unknown bits on the output while out_valid is high: out_data %h out_status %b",
                               out_data, out_status));
            end
            if (hold_pending && (out_valid !== 1'b1 || out_data !== held_data || out_status !== held_status)) begin
                fail($sformatf("output changed while stalled: %08h/%0b became %08h/%0b valid %0b",
                               held_data, held_status, out_data, out_status, out_valid));
            end
            if (out_valid === 1'b1 && expected_queue.size() > 0) begin
                head_presented = 1'b1;
            end
            if (out_valid === 1'b1 && out_ready) begin
                words_accepted++;
                check_word(out_status, out_data);
            end
            hold_pending = out_valid === 1'b1 && !out_ready;
            held_data = out_data;
            held_status = out_status;
        end

        // out_ready for the next edge
        next_ready = 1'b1;
        if (ready_mode == READY_RANDOM) begin
            if (ready_left == 0) begin
                ready_level = !ready_level;
                if (ready_level) begin
                    ready_left = draw_ready(1, ready_high_max);
                end else begin
                    ready_left = draw_ready(ready_low_min, ready_low_max);
                end
            end
            ready_left--;
            next_ready = ready_level;
        end
        if (words_accepted >= ready_word_limit) begin
            next_ready = 1'b0;
        end
        out_ready <= next_ready;
    end

    task automatic wait_frames_done();
        while (mandatory_frames() > 0) begin
            framer_tick();
        end
    endtask

    task automatic wait_output_idle();
        wait_source_idle();
        wait_frames_done();
        repeat (DRAIN_CYCLES) framer_tick();
        while (expected_queue.size() > 0 && expected_queue[0].optional && word_index == 0) begin
            frame_t lost;
            lost = expected_queue.pop_front();
            report_skipped(lost);
        end
        if (expected_queue.size() > 0) begin
            fail($sformatf("%0d frames expected but not sent", expected_queue.size()));
        end
        if (out_valid !== 1'b0) begin
            fail("out_valid high with no frame due");
        end
    endtask

    task automatic expect_lost_frames(longint start, int count, string what);
        if (lost_frames_checked - start != longint'(count)) begin
            fail($sformatf("%s: %0d frames checked with bit 7 set, %0d expected", what,
                           lost_frames_checked - start, count));
        end
        $display("%s: %0d frames checked with bit 7 set", what, count);
    endtask

    // ==========================================================
    // Resets
    // ==========================================================

    task automatic release_ready();
        ready_word_limit = UNLIMITED;
    endtask

    task automatic hold_ready();
        ready_word_limit = words_accepted;
    endtask

    task automatic pulse_core_reset();
        rst_core_n = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
    endtask

    task automatic pulse_framer_reset();
        rst_framer_n = 1'b0;
        #(RESET_NS);
        rst_framer_n = 1'b1;
    endtask

    task automatic pulse_both_resets();
        rst_core_n = 1'b0;
        rst_framer_n = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_framer_n = 1'b1;
    endtask

    // ==========================================================
    // Runs
    // ==========================================================

    // Noisy codewords, one of which does not converge, then frames near
    // the threshold whose unsatisfied counts hang on single quantization
    // steps of the check nodes.
    task automatic run_noisy();
        watchdog_cycles = 36000;
        for (int frame = 0; frame < NOISY_FRAMES; frame++) begin
            queue_frame(SET_NOISY, frame);
        end
        for (int frame = 0; frame < MARGINAL_FRAMES; frame++) begin
            queue_frame(SET_MARGINAL, frame);
        end
        wait_output_idle();
    endtask

    // Error-free codewords back to back with early stop on. The first
    // frame after each reset must not go out with stale decisions.
    task automatic run_clean();
        watchdog_cycles = 12000;
        for (int frame = 0; frame < CLEAN_FRAMES; frame++) begin
            queue_frame(SET_CLEAN, frame);
        end
        wait_output_idle();

        wait_core_fraction();
        queue_frame(SET_CLEAN, 1);
        queue_frame(SET_CLEAN, 0);
        pulse_core_reset();
        wait_output_idle();
    endtask

    // Tied, uniform and single-peak vectors through the slices, then
    // single iterations whose decisions hang on one transform zero flag
    // of each entry in each slice.
    task automatic run_tied();
        watchdog_cycles = 20000;
        for (int frame = 0; frame < TIED_FRAMES; frame++) begin
            queue_frame(SET_TIED, frame);
        end
        for (int frame = 0; frame < ZEROFLAG_FRAMES; frame++) begin
            queue_frame(SET_ZEROFLAG, frame);
        end
        wait_output_idle();
    endtask

    // random source gaps and stalls, long output back-pressure
    task automatic run_stalls();
        int order [CLEAN_FRAMES];
        watchdog_cycles = 40000;
        source_gap_percent   = 30;
        source_gap_max       = 4;
        source_stall_percent = 1;
        source_stall_max     = 150;
        ready_mode     = READY_RANDOM;
        ready_low_min  = 20;
        ready_low_max  = 400;
        ready_high_max = 40;

        foreach (order[i]) order[i] = i;
        for (int i = CLEAN_FRAMES - 1; i > 0; i--) begin
            int pick;
            int swap;
            pick = draw_test(0, i);
            swap = order[i];
            order[i] = order[pick];
            order[pick] = swap;
        end
        queue_frame(SET_CLEAN, order[0]);
        queue_frame(SET_NOISY, draw_test(0, 4));
        queue_frame(SET_CLEAN, order[1]);
        queue_frame(SET_TIED, draw_test(0, TIED_FRAMES - 1));
        queue_frame(SET_CLEAN, order[2]);
        queue_frame(SET_CLEAN, order[3]);
        wait_output_idle();

        if (beats_accepted != beats_offered) begin
            fail($sformatf("%0d beats offered but %0d accepted", beats_offered, beats_accepted));
        end
        $display("%0d beats accepted once each, %0d demodulator cycles stalled by in_ready",
                 beats_accepted, stall_edges);
        if (stall_edges == 0) begin
            fail("the source was never stalled");
        end
    endtask

    // cycles from the last metric beat to the status word on the output
    longint handoff_latency = 0;

    task automatic measure_handoff_latency();
        longint start;
        queue_frame(SET_CLEAN, 0);
        wait_source_idle();
        start = last_input_cycle;
        while (out_valid !== 1'b1) begin
            core_tick();
        end
        handoff_latency = core_cycle - start;
        $display("handoff latency: status word %0d core cycles after the last metric beat", handoff_latency);
        wait_output_idle();
    endtask

    localparam int POINT_BEFORE_TAKE = 0;
    localparam int POINT_STALLED     = 1;
    localparam int POINT_AFTER_LAST  = 2;

    function automatic string point_name(int kind, int value);
        case (kind)
            POINT_BEFORE_TAKE: return $sformatf("%0d core cycles from the expected status word", value);
            POINT_STALLED:     return $sformatf("stalled after %0d words", value);
            default:           return $sformatf("%0d core edges after the last word", value);
        endcase
    endfunction

    // Core reset, or both resets, at one step of the output hand-off of
    // frame N, then frame M. A core reset alone comes while out_ready is
    // held low, and M decodes before the output is released.
    task automatic handoff_point(logic both, int kind, int value, int index);
        int     frame_n;
        int     frame_m;
        longint target;
        longint checked_before;

        frame_n = index % CLEAN_FRAMES;
        frame_m = (index + 1) % CLEAN_FRAMES;
        checked_before = frames_checked;

        case (kind)
            POINT_BEFORE_TAKE: hold_ready();
            POINT_STALLED:     ready_word_limit = words_accepted + value;
            default:           ready_word_limit = words_accepted + EXPECT_LINES;
        endcase

        // frame N goes out with bit 7 set
        queue_discarded(SET_CLEAN, frame_m, 1 + frame_number % 32);
        queue_frame(SET_CLEAN, frame_n);
        wait_source_idle();

        case (kind)
            POINT_BEFORE_TAKE: begin
                target = last_input_cycle + handoff_latency + value;
                while (core_cycle < target) core_tick();
            end
            POINT_STALLED: begin
                while (words_accepted < ready_word_limit || out_valid !== 1'b1) core_tick();
                wait_core_cycles(1 + index % 4);
            end
            default: begin
                while (words_accepted < ready_word_limit) core_tick();
                wait_core_cycles(value);
            end
        endcase

        // frame M is offered from the reset on
        wait_core_fraction();
        queue_frame(SET_CLEAN, frame_m);
        if (both) begin
            rst_core_n = 1'b0;
            rst_framer_n = 1'b0;
            release_ready();
            #(RESET_NS);
            rst_core_n = 1'b1;
            rst_framer_n = 1'b1;
        end else begin
            pulse_core_reset();

            // M decodes while the output still holds N
            wait_source_idle();
            wait_core_cycles(int'(handoff_latency) + 200);
            release_ready();
        end
        wait_output_idle();
        $display("%s %s: frame N %s, frame M sent once", both ? "both resets" : "core reset",
                 point_name(kind, value), frames_checked - checked_before == 2 ? "sent in full" : "not sent");
    endtask

    task automatic run_handoff_reset();
        int stalled [4] = '{1, 2, 17, 32};
        int index;
        watchdog_cycles = 130000;
        measure_handoff_latency();
        index = 0;

        // every core cycle around the request crossing and the acknowledge
        for (int offset = -14; offset <= 2; offset++) begin
            handoff_point(1'b0, POINT_BEFORE_TAKE, offset, index++);
        end
        foreach (stalled[i]) begin
            handoff_point(1'b0, POINT_STALLED, stalled[i], index++);
        end

        // every core cycle of the done and request release
        for (int offset = 0; offset <= 12; offset++) begin
            handoff_point(1'b0, POINT_AFTER_LAST, offset, index++);
        end
    endtask

    // Core reset at beat 100 with the source running. Metric beats before
    // the first configuration packet are dropped, after power-up as well,
    // and no frame of the run reports a loss.
    task automatic run_core_reset();
        longint target;
        longint lost_before;
        watchdog_cycles = 24000;

        // beats dropped before the first packet are no lost frame
        lost_before = lost_frames_checked;
        queue_metric_beats(SET_NOISY, 5, 12);
        queue_frame(SET_CLEAN, 0);
        wait_output_idle();

        queue_frame(SET_NOISY, 0);
        queue_config(frame_config(SET_NOISY, 1));
        queue_metric_beats(SET_NOISY, 1, SYMBOLS);
        target = beats_accepted + FRAME_LINES + 1 + 100;
        while (beats_accepted < target) core_tick();
        wait_core_fraction();
        queue_frame(SET_CLEAN, 1);
        queue_frame(SET_NOISY, 2);
        pulse_core_reset();
        wait_output_idle();
        if (beats_dropped < 12 + SYMBOLS - 100) begin
            fail($sformatf("only %0d beats dropped", beats_dropped));
        end

        // A core reset clears a pending loss. The wait lets the packet
        // pass the pin registers, which the reset would otherwise clear.
        queue_discarded(SET_CLEAN, 2, 30);
        queue_config(frame_config(SET_CLEAN, 3));
        wait_source_idle();
        wait_core_cycles(4);
        if (!lost_pending) begin
            fail("no loss pending before the core reset");
        end
        wait_core_fraction();
        pulse_core_reset();
        queue_frame(SET_CLEAN, 3);
        wait_output_idle();
        expect_lost_frames(lost_before, 0, "first frames after a core reset");
    endtask

    // Framer reset alone at one step of the hand-off; the frame is sent
    // again from its status word.
    task automatic framer_reset_point(int kind, int value, int frame);
        longint target;
        real    next_edge_ns;
        real    margin_ns;
        logic   before_first_edge;
        longint checked_before;
        checked_before = frames_checked;
        before_first_edge = 1'b0;

        case (kind)
            POINT_BEFORE_TAKE: ready_word_limit = UNLIMITED;
            POINT_STALLED:     ready_word_limit = words_accepted + value;
            default:           ready_word_limit = UNLIMITED;
        endcase

        // the frame, and any copy sent again, carries bit 7 set
        queue_discarded(SET_CLEAN, (frame + 1) % CLEAN_FRAMES, 1 + frame_number % 32);
        queue_frame(SET_CLEAN, frame);
        wait_source_idle();

        case (kind)
            POINT_BEFORE_TAKE: begin
                target = last_input_cycle + handoff_latency + value;
                while (core_cycle < target) core_tick();
                wait_core_fraction();
            end
            POINT_STALLED: begin
                while (words_accepted < ready_word_limit || out_valid !== 1'b1) framer_tick();
                repeat (value % 3) framer_tick();
            end
            default: begin
                target = frames_checked + 1;
                while (frames_checked < target) framer_tick();

                // a core edge in the tick after the last word is already past
                before_first_edge = core_edge_ns < last_completion_ns;
                next_edge_ns = core_edge_ns + core_period_ns;
                margin_ns = (next_edge_ns - $realtime) / 2.0;
                if (margin_ns > 0.5) begin
                    margin_ns = 0.5;
                end
                #(next_edge_ns + real'(value - 1) * core_period_ns - margin_ns - $realtime);
            end
        endcase
        if (kind == POINT_STALLED) begin
            #(real'(draw_test(1, 15)));
        end
        rst_framer_n = 1'b0;
        release_ready();
        #(RESET_NS);
        rst_framer_n = 1'b1;
        wait_output_idle();
        $display("framer reset %s: %0d copies of the frame received", point_name(kind, value),
                 frames_checked - checked_before);

        // before the core can have seen done, the frame must go out again
        if (kind == POINT_AFTER_LAST && value == 1 && before_first_edge && frames_checked - checked_before != 2) begin
            fail("framer reset after the last word, before done crossed: frame not sent a second time");
        end
    endtask

    task automatic run_framer_reset();
        longint target;
        longint lost_before;
        watchdog_cycles = 60000;
        measure_handoff_latency();

        // A framer reset leaves a pending loss in place, so the frame
        // after it still reports the discard.
        lost_before = lost_frames_checked;
        queue_discarded(SET_CLEAN, 3, 40);
        queue_config(frame_config(SET_CLEAN, 1));
        wait_source_idle();
        if (!lost_pending) begin
            fail("no loss pending before the framer reset");
        end
        pulse_framer_reset();
        queue_metric_beats(SET_CLEAN, 1, SYMBOLS);
        queue_frame(SET_CLEAN, 2);
        wait_output_idle();
        expect_lost_frames(lost_before, 1, "loss pending across a framer reset");

        // streaming, reset right after word k
        queue_frame(SET_CLEAN, 1);
        queue_frame(SET_CLEAN, 2);
        target = words_accepted + draw_test(1, 31);
        while (words_accepted < target) framer_tick();
        #(real'(draw_test(1, 15)));
        pulse_framer_reset();
        wait_output_idle();

        framer_reset_point(POINT_STALLED, 0, 3);
        framer_reset_point(POINT_STALLED, draw_test(1, 31), 0);
        framer_reset_point(POINT_STALLED, 32, 1);

        // every core cycle around the request crossing
        for (int offset = -12; offset <= 3; offset++) begin
            framer_reset_point(POINT_BEFORE_TAKE, offset, (offset + 16) % CLEAN_FRAMES);
        end

        // just before each core edge of the done and request release
        for (int offset = 1; offset <= 8; offset++) begin
            framer_reset_point(POINT_AFTER_LAST, offset, offset % CLEAN_FRAMES);
        end

        $display("%0d frames with bit 7 set sent again after a framer reset", lost_resends_checked);
        if (lost_resends_checked == 0) begin
            fail("no frame with bit 7 set was sent again after a framer reset");
        end
    endtask

    // both resets together from random points of random traffic
    task automatic run_both_resets(int first);
        longint target;
        int     index;
        watchdog_cycles = 60000;
        source_gap_percent = 20;
        source_gap_max     = 3;
        ready_mode     = READY_RANDOM;
        ready_low_min  = 5;
        ready_low_max  = 60;
        ready_high_max = 30;

        queue_frame(SET_CLEAN, 0);
        queue_frame(SET_NOISY, draw_test(0, 4));
        queue_frame(SET_CLEAN, 1);
        queue_frame(SET_CLEAN, 2);
        target = core_cycle + draw_test(700, 3500);
        while (core_cycle < target) core_tick();
        wait_core_fraction();
        $display("both resets at core cycle %0d, %0d beats and %0d words accepted",
                 core_cycle, beats_accepted, words_accepted);
        queue_frame(SET_CLEAN, 3);
        queue_frame(SET_TIED, draw_test(0, TIED_FRAMES - 1));
        queue_frame(SET_CLEAN, 0);
        ready_mode = READY_ALWAYS;
        pulse_both_resets();
        ready_mode = READY_RANDOM;

        target = core_cycle + draw_test(300, 1500);
        while (core_cycle < target) core_tick();
        wait_core_fraction();
        $display("both resets at core cycle %0d, %0d beats and %0d words accepted",
                 core_cycle, beats_accepted, words_accepted);
        queue_frame(SET_CLEAN, 2);
        queue_frame(SET_CLEAN, 1);
        ready_mode = READY_ALWAYS;
        pulse_both_resets();
        wait_output_idle();

        // every second core cycle of the hand-off, the seed picks odd or even
        source_gap_percent = 0;
        measure_handoff_latency();
        index = 0;
        for (int offset = -14 + first; offset <= 2; offset += 2) begin
            handoff_point(1'b1, POINT_BEFORE_TAKE, offset, index++);
        end
        handoff_point(1'b1, POINT_STALLED, draw_test(1, 32), index++);
        for (int offset = first; offset <= 10; offset += 2) begin
            handoff_point(1'b1, POINT_AFTER_LAST, offset, index++);
        end
    endtask

    // Iteration limits 1 and 15, limit 0 keeping the one in force,
    // reserved bits set, packets back to back and a packet mid-frame,
    // then the frame lost flag (status bit 7) after discards.
    task automatic run_config();
        logic [95:0] own;
        logic [95:0] extra;
        longint      lost_before;
        longint      stalls_before;
        watchdog_cycles = 80000;
        lost_before = lost_frames_checked;

        // back to back, the second packet wins
        own = case_beat(SET_CONFIG, 0, 0);
        extra = draw_wide();
        extra[4:0] = {!own[4], 4'd15};
        queue_config(extra);
        queue_config(own);
        queue_metric_beats(SET_CONFIG, 0, SYMBOLS);

        // limit 15 set, a packet mid-frame drops 50 beats, limit 0 keeps 15
        own = case_beat(SET_CONFIG, 1, 0);
        queue_config(own);
        queue_metric_beats(SET_CONFIG, 1, 50);
        extra = draw_wide();
        extra[4:0] = {own[4], 4'd0};
        queue_config(extra);
        queue_metric_beats(SET_CONFIG, 1, SYMBOLS);

        // frame packet as generated
        queue_config(case_beat(SET_CONFIG, 2, 0));
        queue_metric_beats(SET_CONFIG, 2, SYMBOLS);

        // limit 0 ahead of the frame packet
        own = case_beat(SET_CONFIG, 3, 0);
        extra = draw_wide();
        extra[4:0] = {!own[4], 4'd0};
        queue_config(extra);
        queue_config(own);
        queue_metric_beats(SET_CONFIG, 3, SYMBOLS);
        wait_output_idle();

        // A frame of 15 iterations is followed by one with another limit
        // or early-stop bit. The second frame's packet and all but its
        // last two beats arrive while the first frame decodes.
        queue_frame(SET_CONFIG, 1);
        queue_frame(SET_CONFIG, 0);
        queue_frame(SET_CONFIG, 1);
        queue_frame(SET_CONFIG, 2);
        queue_frame(SET_CONFIG, 1);
        queue_frame(SET_CONFIG, 3);
        wait_output_idle();

        // frame lost flag, first from the packet mid-frame above
        expect_lost_frames(lost_before, 1, "packet after 50 beats");

        // discards after beats 0 and 254
        lost_before = lost_frames_checked;
        queue_discarded(SET_CLEAN, 2, 1);
        queue_frame(SET_CLEAN, 0);
        queue_discarded(SET_CLEAN, 1, SYMBOLS - 1);
        queue_frame(SET_CLEAN, 3);
        wait_output_idle();
        expect_lost_frames(lost_before, 2, "discards after beats 0 and 254");

        // a packet right after beat 255 discards nothing
        lost_before = lost_frames_checked;
        queue_frame(SET_CLEAN, 2);
        extra = draw_wide();
        extra[3:0] = 4'd0;
        queue_config(extra);
        queue_frame(SET_CLEAN, 1);
        wait_output_idle();
        expect_lost_frames(lost_before, 0, "packets after beat 255");

        // two discards before one symbol 0, then a frame without
        lost_before = lost_frames_checked;
        queue_discarded(SET_CLEAN, 0, 17);
        queue_discarded(SET_CLEAN, 3, 200);
        queue_frame(SET_CLEAN, 2);
        queue_frame(SET_CLEAN, 0);
        wait_output_idle();
        expect_lost_frames(lost_before, 1, "two discards before one frame");

        // While frame 1 decodes 15 iterations with the other buffer filled
        // to beat 254, in_ready holds back beat 255, so the packet that
        // discards the frame waits with in_ready low.
        lost_before = lost_frames_checked;
        stalls_before = discard_stall_edges;
        queue_frame(SET_CONFIG, 1);
        queue_discarded(SET_CLEAN, 2, SYMBOLS - 1);
        queue_frame(SET_CLEAN, 3);
        wait_output_idle();
        if (discard_stall_edges == stalls_before) begin
            fail("the discarding packet was never stalled by in_ready");
        end
        $display("discarding packet stalled for %0d demodulator cycles", discard_stall_edges - stalls_before);
        expect_lost_frames(lost_before, 1, "discard during an input stall");

        // limit 0 as the first packet after reset keeps the reset value 10
        own = case_beat(SET_WORKLOAD, 0, 0);
        extra = draw_wide();
        extra[4:0] = {own[4], 4'd0};
        if (effective_limit[SET_WORKLOAD][0] != 10) begin
            fail("workload frame 0 is not decoded at the reset limit");
        end
        wait_core_fraction();
        queue_config(extra);
        queue_metric_beats(SET_WORKLOAD, 0, SYMBOLS);
        pulse_core_reset();
        wait_output_idle();
    endtask

    // Sustained workload, input always offered and output always ready.
    // The slice's assertion on the read-to-write-back latency (at most 20
    // cycles) is active in this run as in every other.
    task automatic run_workload();
        real mean_cycles;
        int  frame_cycles;
        watchdog_cycles = 20000;
        for (int frame = 0; frame < WORKLOAD_FRAMES; frame++) begin
            queue_frame(SET_WORKLOAD, frame);
        end
        wait_output_idle();

        // steady state, from the first completion on
        if (completion_cycles.size() != WORKLOAD_FRAMES) begin
            fail($sformatf("%0d frames completed, %0d expected", completion_cycles.size(), WORKLOAD_FRAMES));
        end
        mean_cycles = real'(completion_cycles[WORKLOAD_FRAMES-1] - completion_cycles[0])
                      / real'(WORKLOAD_FRAMES - 1);
        frame_cycles = int'(mean_cycles);
        $display("frame completions at core cycles %0d %0d %0d %0d", completion_cycles[0],
                 completion_cycles[1], completion_cycles[2], completion_cycles[3]);
        $display("FIGURE frame_cycles %0d", frame_cycles);
        if (frame_cycles > MAX_FRAME_CYCLES) begin
            fail($sformatf("%0d core cycles per frame, limit %0d", frame_cycles, MAX_FRAME_CYCLES));
        end
    endtask

    // ==========================================================
    // Main
    // ==========================================================

    initial begin
        int unsigned seed;

        load_cases();
        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no +test= given");
        end
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        source_random = xorshift(32'h9e37_79b9 ^ seed) | 32'h1;
        ready_random  = xorshift(32'h85eb_ca6b ^ seed) | 32'h1;
        test_random   = xorshift(32'hc2b2_ae35 ^ seed) | 32'h1;
        $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);

        // power-up reset of both domains, with the first beats offered during it
        #1.0;
        rst_core_n = 1'b0;
        rst_framer_n = 1'b0;
        fork
            begin
                #(RESET_NS);
                rst_core_n = 1'b1;
                rst_framer_n = 1'b1;
            end
        join_none

        case (test_name)
            "noisy":         run_noisy();
            "clean":         run_clean();
            "tied":          run_tied();
            "stalls":        run_stalls();
            "handoff_reset": run_handoff_reset();
            "core_reset":    run_core_reset();
            "framer_reset":  run_framer_reset();
            "both_resets":   run_both_resets(int'(seed % 2));
            "config":        run_config();
            "workload":      run_workload();
            default:         fail($sformatf("unknown run %s", test_name));
        endcase

        wait_output_idle();
        if (frames_checked == 0) begin
            fail("no frame was checked");
        end
        $display("run %s: %0d frames and %0d words checked, %0d beats accepted (%0d dropped), %0d core cycles",
                 test_name, frames_checked, words_checked, beats_accepted, beats_dropped, core_cycle);
        $display("run %s: %0d frames discarded, %0d frames checked with bit 7 set (%0d sent again)",
                 test_name, frames_discarded, lost_frames_checked, lost_resends_checked);
        $display("BENCH PASS");
        $finish;
    end

endmodule
