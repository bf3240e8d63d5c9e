// ==============================================================
// nbldpc_input.sv   metric stream input and staging
// ==============================================================

module nbldpc_input (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [95:0]      in_data,
    input  logic             in_config,
    input  logic             in_phase,
    input  logic             in_valid,
    output logic             in_ready,

    input  logic             store_read,
    output logic             store_write,
    output logic             store_buffer,
    output logic [7:0]       store_symbol,
    output logic [95:0]      store_data,

    input  logic             release_valid,
    input  logic             release_buffer,
    output logic [1:0]       buffer_full,
    output logic [1:0][3:0]  frame_limit,
    output logic [1:0]       frame_early_stop,
    output logic [1:0]       frame_lost
);

    localparam int DEPTH = 4;

    // ----------------------------------------------------------
    // Pin registers
    // ----------------------------------------------------------

    logic [95:0] pin_data;
    logic        pin_config;
    logic        pin_phase;
    logic        pin_valid;
    logic        pin_ready;
    logic        accepted;

    always_ff @(posedge clk) begin
        pin_data   <= in_data;
        pin_config <= in_config;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_phase <= 1'b0;
            pin_valid <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            pin_phase <= in_phase;
            pin_valid <= in_valid;
            pin_ready <= in_ready;
        end
    end

    assign accepted = pin_phase & pin_valid & pin_ready;

    // ----------------------------------------------------------
    // Configuration and frame position
    // ----------------------------------------------------------

    logic       configured;
    logic [3:0] limit;
    logic       early_stop;
    logic [7:0] symbol;
    logic       fill_buffer;
    logic       push;

    assign push = accepted & !pin_config & configured;

    // A configuration packet is a frame boundary, so the symbol count
    // restarts and a partly received frame is overwritten later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            configured  <= 1'b0;
            limit       <= 4'd10;
            early_stop  <= 1'b1;
            symbol      <= '0;
            fill_buffer <= 1'b0;
        end else if (accepted && pin_config) begin
            configured <= 1'b1;
            symbol     <= '0;
            early_stop <= pin_data[4];
            if (pin_data[3:0] != 4'd0) begin
                limit <= pin_data[3:0];
            end
        end else if (push) begin
            symbol <= symbol + 8'd1;
            if (symbol == 8'd255) begin
                fill_buffer <= !fill_buffer;
            end
        end
    end

    // A configuration packet after at least one beat of a frame
    // discards that frame. The loss is reported with the next frame.
    logic lost_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_pending <= 1'b0;
        end else if (accepted && pin_config) begin
            if (symbol != 8'd0) begin
                lost_pending <= 1'b1;
            end
        end else if (push && symbol == 8'd0) begin
            lost_pending <= 1'b0;
        end
    end

    // frame configuration, taken at symbol 0
    always_ff @(posedge clk) begin
        if (push && symbol == 8'd0) begin
            frame_limit[fill_buffer]      <= limit;
            frame_early_stop[fill_buffer] <= early_stop;
            frame_lost[fill_buffer]       <= lost_pending;
        end
    end

    // ----------------------------------------------------------
    // Staging
    // ----------------------------------------------------------

    logic [DEPTH-1:0][95:0] stage_data;
    logic [DEPTH-1:0][7:0]  stage_symbol;
    logic [DEPTH-1:0]       stage_buffer;
    logic [1:0]             write_pointer;
    logic [1:0]             read_pointer;
    logic [2:0]             count;
    logic                   pop;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_stage
        logic        entry_clk;
        logic [95:0] data;
        logic [7:0]  position;
        logic        buffer;

        nbldpc_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_pointer == 2'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data     <= pin_data;
            position <= symbol;
            buffer   <= fill_buffer;
        end

        assign stage_data[entry]   = data;
        assign stage_symbol[entry] = position;
        assign stage_buffer[entry] = buffer;
    end

    // Writes take the cycles in which the variable phase does not read.
    assign pop = (count != 3'd0) && !store_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (push && !pop) begin
                count <= count + 3'd1;
            end else if (pop && !push) begin
                count <= count - 3'd1;
            end
        end
    end

    assign store_write  = pop;
    assign store_buffer = stage_buffer[read_pointer];
    assign store_symbol = stage_symbol[read_pointer];
    assign store_data   = stage_data[read_pointer];

    // ----------------------------------------------------------
    // Frame buffers
    // ----------------------------------------------------------

    // A buffer is full from the write of its symbol 255 until the
    // sequencer releases it at the end of the decode.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_full <= '0;
        end else begin
            for (int buffer = 0; buffer < 2; buffer++) begin
                if (pop && store_symbol == 8'd255 && store_buffer == 1'(buffer)) begin
                    buffer_full[buffer] <= 1'b1;
                end else if (release_valid && release_buffer == 1'(buffer)) begin
                    buffer_full[buffer] <= 1'b0;
                end
            end
        end
    end

    // ----------------------------------------------------------
    // Ready
    // ----------------------------------------------------------

    // in_ready changes only at edges that close an in_phase cycle. It
    // stays high only if the staging and the frame buffer have room for
    // the beat that may be taken at this edge and for the next one.
    logic       staging_room;
    logic       buffer_room;
    logic       ready_next;
    logic [2:0] reserved;

    assign reserved     = count + 3'(accepted) + 3'(in_ready);
    assign staging_room = reserved <= 3'(DEPTH - 1);
    assign buffer_room  = !buffer_full[fill_buffer]
                          && !(symbol[7:1] == 7'h7f && buffer_full[!fill_buffer]);
    assign ready_next   = staging_room && buffer_room;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
        end else if (in_phase) begin
            in_ready <= ready_next;
        end
    end

    // a beat is never taken without room for it
    assert property (@(posedge clk) disable iff (!rst_n) push |-> count != 3'(DEPTH) || pop);
    assert property (@(posedge clk) disable iff (!rst_n) push |-> !buffer_full[fill_buffer]);

endmodule
