// ==============================================================
// nbldpc_output.sv   framer-side reader of decisions and status
// ==============================================================

module nbldpc_output (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              req,
    output logic              ack,
    output logic              done,
    input  logic [31:0][31:0] words,
    input  logic [31:0]       status,

    output logic [31:0]       out_data,
    output logic              out_status,
    output logic              out_valid,
    input  logic              out_ready
);

    localparam logic [5:0] LAST_WORD = 6'd32;

    // ----------------------------------------------------------
    // Request
    // ----------------------------------------------------------

    logic req_sync;

    nbldpc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // ----------------------------------------------------------
    // Word sequence
    // ----------------------------------------------------------

    // Word 0 is the status word and word w + 1 holds symbols 8w to
    // 8w + 7. The buffer and status are read directly, because the core
    // does not write them while ack or done is high.
    logic [5:0]  word;
    logic        load;
    logic        sent;
    logic [31:0] next_data;

    assign load      = !out_valid || out_ready;
    assign sent      = word > LAST_WORD;
    assign next_data = word == 6'd0 ? status : words[5'(word - 6'd1)];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack        <= 1'b0;
            done       <= 1'b0;
            word       <= '0;
            out_data   <= '0;
            out_status <= 1'b0;
            out_valid  <= 1'b0;
        end else if (ack) begin
            if (load) begin
                if (sent) begin
                    ack       <= 1'b0;
                    done      <= 1'b1;
                    out_valid <= 1'b0;
                end else begin
                    word       <= word + 6'd1;
                    out_data   <= next_data;
                    out_status <= word == 6'd0;
                    out_valid  <= 1'b1;
                end
            end
        end else if (done) begin
            if (!req_sync) begin
                done <= 1'b0;
            end
        end else if (req_sync) begin
            ack  <= 1'b1;
            word <= '0;
        end
    end

endmodule
