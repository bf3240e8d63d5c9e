// ==============================================================
// nbldpc_slice_combiner.sv   check-node combination of the other edges
// ==============================================================

module nbldpc_slice_combiner #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,
    input  logic                 in_valid,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [1:0]           in_position,
    input  logic [15:1]          in_sign,
    input  logic [15:1]          in_zero,
    input  logic [15:0][8:0]     in_log,
    output logic                 out_valid,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic [1:0]           out_position,
    output logic [15:1][9:0]     out_difference,
    output logic [15:1]          out_sign,
    output logic [15:1]          out_zero
);

    localparam int SIDE_WIDTH = TAG_WIDTH + 3;

    // Slots hold entries 1 to 15, each as its sign, its zero flag and its
    // log magnitude below that of entry 0. Summed over the other three
    // edges this is the difference to entry 0 of the output.
    logic [15:1][10:0]     incoming;
    logic [15:1][10:0]     slot [8];
    logic [7:0]            slot_enable;
    logic                  fill_bank;

    logic [3:0]            wait_valid;
    logic [SIDE_WIDTH-1:0] wait_side [4];

    logic [TAG_WIDTH-1:0]  select_tag;
    logic [1:0]            select_position;
    logic                  select_bank;
    logic [2:0]            index_a;
    logic [2:0]            index_b;
    logic [2:0]            index_c;
    logic [15:1][10:0]     operand_a;
    logic [15:1][10:0]     operand_b;
    logic [15:1][10:0]     operand_c;
    logic [15:1][9:0]      difference;
    logic [15:1]           sign;
    logic [15:1]           zero;

    always_comb begin
        for (int k = 1; k < 16; k++) begin
            incoming[k] = {in_sign[k], in_zero[k], in_log[0] - in_log[k]};
        end
    end

    // two banks of four slots, filled alternately by whole checks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_bank <= 1'b0;
        end else if (in_valid && in_position == 2'd3) begin
            fill_bank <= ~fill_bank;
        end
    end

    for (genvar s = 0; s < 8; s++) begin : g_slot
        assign slot_enable[s] = in_valid && ({fill_bank, in_position} == 3'(s));

        nbldpc_slice_stage #(
            .WIDTH (15 * 11)
        ) u_slot (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (slot_enable[s]),
            .d           (incoming),
            .q           (slot[s])
        );
    end

    // wait for the last edge of the check
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid <= '0;
            out_valid  <= 1'b0;
        end else begin
            wait_valid <= {wait_valid[2:0], in_valid};
            out_valid  <= wait_valid[3];
        end
    end

    nbldpc_slice_stage #(
        .WIDTH (SIDE_WIDTH)
    ) u_wait_first (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (in_valid),
        .d           ({in_tag, in_position, fill_bank}),
        .q           (wait_side[0])
    );

    for (genvar i = 1; i < 4; i++) begin : g_wait
        nbldpc_slice_stage #(
            .WIDTH (SIDE_WIDTH)
        ) u_wait (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (wait_valid[i-1]),
            .d           (wait_side[i-1]),
            .q           (wait_side[i])
        );
    end

    // the other three slots of the check
    assign {select_tag, select_position, select_bank} = wait_side[3];

    assign index_a = {select_bank, (select_position == 2'd0) ? 2'd1 : 2'd0};
    assign index_b = {select_bank, (select_position <= 2'd1) ? 2'd2 : 2'd1};
    assign index_c = {select_bank, (select_position == 2'd3) ? 2'd2 : 2'd3};

    assign operand_a = slot[index_a];
    assign operand_b = slot[index_b];
    assign operand_c = slot[index_c];

    // direct sums of the other three edges
    always_comb begin
        for (int k = 1; k < 16; k++) begin
            difference[k] = 10'(operand_a[k][8:0]) + 10'(operand_b[k][8:0]) + 10'(operand_c[k][8:0]);
            sign[k]       = operand_a[k][10] ^ operand_b[k][10] ^ operand_c[k][10];
            zero[k]       = operand_a[k][9] | operand_b[k][9] | operand_c[k][9];
        end
    end

    // output register
    nbldpc_slice_stage #(
        .WIDTH (TAG_WIDTH + 2 + 15 * 12)
    ) u_output_stage (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (wait_valid[3]),
        .d           ({select_tag, select_position, difference, sign, zero}),
        .q           ({out_tag, out_position, out_difference, out_sign, out_zero})
    );

endmodule
