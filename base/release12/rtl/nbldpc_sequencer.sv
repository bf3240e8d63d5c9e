// ==============================================================
// nbldpc_sequencer.sv   frame, iteration and phase control
// ==============================================================

module nbldpc_sequencer
    import nbldpc_schedule_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic [1:0]            buffer_full,
    input  logic [1:0][3:0]       frame_limit,
    input  logic [1:0]            frame_early_stop,
    output logic                  release_valid,
    output logic                  release_buffer,

    output logic                  store_read,
    output logic                  store_buffer,
    output logic [1:0]            store_pair,
    output logic [4:0]            store_index,

    output logic                  first_phase,
    output logic                  read_valid,
    output logic [1:0]            read_pair,
    output logic [4:0]            read_index,
    output logic                  capture_valid,
    output logic [1:0]            capture_pair,
    output logic                  sum_valid,
    output logic                  minimum_valid,
    output logic                  normalize_valid,
    output logic [1:0]            normalize_pair,
    output logic [4:0]            normalize_index,
    output logic                  write_valid,
    output logic [1:0]            write_pair,
    output logic [4:0]            write_index,

    output logic                  check_valid,
    output logic [6:0]            check_address,
    input  logic [3:0]            check_busy,

    output logic                  syndrome_clear,
    input  logic [7:0]            unsatisfied,

    input  logic                  writable,
    output logic                  status_write,
    output logic [31:0]           status_data
);

    // The syndrome count of the last item is read 15 cycles after it
    // is issued, when every write of the phase has reached the slices.
    localparam logic [4:0] VARIABLE_DRAIN_LAST = 5'd14;

    // The registered copy of chk_busy is looked at from 4 cycles after
    // the last chk_valid at the slice ports, which lag the issue by 2.
    localparam logic [4:0] CHECK_DRAIN_FIRST = 5'd5;

    // Each slice releases its own reset synchronizer within this count.
    localparam logic [3:0] START_DELAY = 4'd8;

    typedef enum logic [2:0] {
        IDLE,
        VARIABLE_RUN,
        VARIABLE_DRAIN,
        CHECK_RUN,
        CHECK_DRAIN,
        FINISH
    } state_t;

    state_t      state;
    logic [6:0]  counter;
    logic [4:0]  drain;
    logic [3:0]  iteration;
    logic [3:0]  limit;
    logic        early_stop;
    logic        decode_buffer;
    logic [3:0]  start_count;
    logic [15:0] frame_number;

    // ----------------------------------------------------------
    // Phase decisions
    // ----------------------------------------------------------

    logic started;
    logic frame_start;
    logic syndrome_zero;
    logic stop;
    logic variable_start;

    assign started        = start_count == START_DELAY;
    assign frame_start    = state == IDLE && started && buffer_full[decode_buffer];
    assign syndrome_zero  = unsatisfied == 8'd0;
    assign stop           = iteration != 4'd0
                            && ((early_stop && syndrome_zero) || iteration == limit);
    assign variable_start = frame_start
                            || (state == CHECK_DRAIN && drain >= CHECK_DRAIN_FIRST
                                && check_busy == 4'd0 && writable);

    // ----------------------------------------------------------
    // State
    // ----------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            counter       <= '0;
            drain         <= '0;
            iteration     <= '0;
            limit         <= '0;
            early_stop    <= 1'b0;
            decode_buffer <= 1'b0;
            start_count   <= '0;
            frame_number  <= '0;
        end else begin
            if (!started) begin
                start_count <= start_count + 4'd1;
            end

            unique case (state)
                IDLE: begin
                    if (frame_start) begin
                        limit      <= frame_limit[decode_buffer];
                        early_stop <= frame_early_stop[decode_buffer];
                        iteration  <= '0;
                    end
                end

                VARIABLE_RUN: begin
                    counter <= counter + 7'd1;
                    if (counter == 7'd127) begin
                        state <= VARIABLE_DRAIN;
                        drain <= '0;
                    end
                end

                VARIABLE_DRAIN: begin
                    drain <= drain + 5'd1;
                    if (drain == VARIABLE_DRAIN_LAST) begin
                        if (stop) begin
                            state <= FINISH;
                        end else begin
                            state     <= CHECK_RUN;
                            counter   <= '0;
                            iteration <= iteration + 4'd1;
                        end
                    end
                end

                CHECK_RUN: begin
                    counter <= counter + 7'd1;
                    if (counter == 7'd127) begin
                        state <= CHECK_DRAIN;
                        drain <= '0;
                    end
                end

                CHECK_DRAIN: begin
                    if (drain < CHECK_DRAIN_FIRST) begin
                        drain <= drain + 5'd1;
                    end
                end

                FINISH: begin
                    state         <= IDLE;
                    decode_buffer <= !decode_buffer;
                    frame_number  <= frame_number + 16'd1;
                end
            endcase

            if (variable_start) begin
                state   <= VARIABLE_RUN;
                counter <= '0;
            end
        end
    end

    // ----------------------------------------------------------
    // Variable-phase items
    // ----------------------------------------------------------

    // Item n of the delay line is the item issued n cycles earlier.
    // first_phase changes only at the decision after a drain, so it holds
    // for every item of the phase in flight.
    schedule_item_t        item;
    schedule_item_t [11:1] items;

    assign item.valid  = state == VARIABLE_RUN;
    assign item.pair   = counter[6:5];
    assign item.index  = counter[4:0];
    assign first_phase = iteration == 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            items <= '0;
        end else begin
            items <= {items[10:1], item};
        end
    end

    assign read_valid      = items[1].valid && !first_phase;
    assign read_pair       = items[1].pair;
    assign read_index      = items[1].index;
    assign capture_valid   = items[7].valid;
    assign capture_pair    = items[7].pair;
    assign sum_valid       = items[8].valid;
    assign minimum_valid   = items[9].valid;
    assign normalize_valid = items[10].valid;
    assign normalize_pair  = items[10].pair;
    assign normalize_index = items[10].index;
    assign write_valid     = items[11].valid;
    assign write_pair      = items[11].pair;
    assign write_index     = items[11].index;

    // The channel read lags the slice read by 4 cycles, so that the
    // metric reaches the variable-node unit's sum stage straight from
    // the macro capture flops, a cycle after the messages.
    assign store_read   = items[5].valid;
    assign store_buffer = decode_buffer;
    assign store_pair   = items[5].pair;
    assign store_index  = items[5].index;

    // ----------------------------------------------------------
    // Check-phase commands
    // ----------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid    <= 1'b0;
            check_address  <= '0;
            syndrome_clear <= 1'b0;
        end else begin
            check_valid    <= state == CHECK_RUN;
            check_address  <= counter;
            syndrome_clear <= variable_start;
        end
    end

    // ----------------------------------------------------------
    // Frame end
    // ----------------------------------------------------------

    logic stopped_early;

    assign stopped_early  = early_stop && syndrome_zero && iteration != limit;
    assign status_write   = state == FINISH;
    assign release_valid  = state == FINISH;
    assign release_buffer = decode_buffer;
    assign status_data    = {frame_number, unsatisfied, 1'b0, stopped_early,
                             early_stop, syndrome_zero, iteration};

endmodule
