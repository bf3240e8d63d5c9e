// ==============================================================
// nbldpc_slice_to_log.sv   inverse transform output to log metrics
// ==============================================================

module nbldpc_slice_to_log #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,
    input  logic                 in_valid,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [15:0][21:0]    in_value,
    output logic                 out_valid,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic [15:0][8:0]     out_cost
);

    logic [15:0]      positive;
    logic [15:0][8:0] logarithm;
    logic [15:0][8:0] cost;

    for (genvar b = 0; b < 16; b++) begin : g_entry
        nbldpc_slice_logarithm #(
            .WIDTH (21)
        ) u_logarithm (
            .value     (in_value[b][20:0]),
            .logarithm (logarithm[b])
        );
    end

    // 511 - log, and 511 for values of zero or below
    always_comb begin
        for (int b = 0; b < 16; b++) begin
            positive[b] = !in_value[b][21] && (in_value[b][20:0] != '0);
            cost[b]     = positive[b] ? ~logarithm[b] : 9'd511;
        end
    end

    // stage register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    nbldpc_slice_stage #(
        .WIDTH (TAG_WIDTH + 16 * 9)
    ) u_stage (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (in_valid),
        .d           ({in_tag, cost}),
        .q           ({out_tag, out_cost})
    );

endmodule
