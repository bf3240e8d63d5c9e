// ==============================================================
// nbldpc_hd_buffer.sv   held hard decisions, status and request
// ==============================================================

module nbldpc_hd_buffer (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   write,
    input  logic [1:0]             write_pair,
    input  logic [4:0]             write_index,
    input  logic [1:0][3:0]        decision,

    input  logic                   status_write,
    input  logic [31:0]            status_data,

    output logic [255:0][3:0]      symbols,
    output logic [31:0]            status,

    output logic                   req,
    input  logic                   ack,
    input  logic                   done,
    output logic                   writable
);

    // ----------------------------------------------------------
    // Decisions
    // ----------------------------------------------------------

    // Each write address holds the pair's even symbol 64q + k and odd
    // symbol 64q + 32 + k, and has a clock gate of its own.
    for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
        for (genvar index = 0; index < 32; index++) begin : gen_index
            logic       entry_clk;
            logic [3:0] even_symbol;
            logic [3:0] odd_symbol;

            nbldpc_clock_gate u_gate (
                .clk         (clk),
                .enable      (write && write_pair == 2'(pair) && write_index == 5'(index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                even_symbol <= decision[0];
                odd_symbol  <= decision[1];
            end

            assign symbols[64 * pair + index]      = even_symbol;
            assign symbols[64 * pair + 32 + index] = odd_symbol;
        end
    end

    // ----------------------------------------------------------
    // Status
    // ----------------------------------------------------------

    logic status_clk;

    nbldpc_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (status_write),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        status <= status_data;
    end

    // ----------------------------------------------------------
    // Handshake with the output unit
    // ----------------------------------------------------------

    logic ack_sync;
    logic done_sync;

    // Both copies reset to busy, so that after a core reset the buffer
    // is written only once the framer side is seen idle.
    nbldpc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    nbldpc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_done_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (done),
        .q     (done_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req <= 1'b0;
        end else if (status_write) begin
            req <= 1'b1;
        end else if (done_sync) begin
            req <= 1'b0;
        end
    end

    assign writable = !req && !ack_sync && !done_sync;

    // the framer owns the buffer and status from req until done falls
    assert property (@(posedge clk) disable iff (!rst_n) (write || status_write) |-> writable);

endmodule
