// ==============================================================
// nbldpc_slice_normalize.sv   subtract minimum and saturate to 6 bits
// ==============================================================

module nbldpc_slice_normalize #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,
    input  logic                 in_valid,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [15:0][8:0]     in_cost,
    output logic                 out_valid,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic [15:0][5:0]     out_metric
);

    logic [8:0]           level1 [8];
    logic [8:0]           level2 [4];
    logic [8:0]           level3 [2];
    logic [8:0]           minimum;

    logic                 middle_valid;
    logic [TAG_WIDTH-1:0] middle_tag;
    logic [15:0][8:0]     middle_cost;
    logic [8:0]           middle_minimum;
    logic [15:0][8:0]     excess;
    logic [15:0][5:0]     metric;

    // minimum tree
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            level1[i] = (in_cost[2*i+1] < in_cost[2*i]) ? in_cost[2*i+1] : in_cost[2*i];
        end
        for (int i = 0; i < 4; i++) begin
            level2[i] = (level1[2*i+1] < level1[2*i]) ? level1[2*i+1] : level1[2*i];
        end
        for (int i = 0; i < 2; i++) begin
            level3[i] = (level2[2*i+1] < level2[2*i]) ? level2[2*i+1] : level2[2*i];
        end
        minimum = (level3[1] < level3[0]) ? level3[1] : level3[0];
    end

    // subtract and saturate
    always_comb begin
        for (int b = 0; b < 16; b++) begin
            excess[b] = middle_cost[b] - middle_minimum;
            metric[b] = (excess[b][8:2] > 7'd63) ? 6'd63 : excess[b][7:2];
        end
    end

    // stage registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            middle_valid <= 1'b0;
            out_valid    <= 1'b0;
        end else begin
            middle_valid <= in_valid;
            out_valid    <= middle_valid;
        end
    end

    nbldpc_slice_stage #(
        .WIDTH (TAG_WIDTH + 16 * 9 + 9)
    ) u_middle_stage (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (in_valid),
        .d           ({in_tag, in_cost, minimum}),
        .q           ({middle_tag, middle_cost, middle_minimum})
    );

    nbldpc_slice_stage #(
        .WIDTH (TAG_WIDTH + 16 * 6)
    ) u_output_stage (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (middle_valid),
        .d           ({middle_tag, metric}),
        .q           ({out_tag, out_metric})
    );

endmodule
