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

    localparam int SIDE_WIDTH = TAG_WIDTH + 2;

    // Slots hold entries 1 to 15, each as its sign, its zero flag and its
    // log magnitude below that of entry 0. The total holds the sum of all
    // four edges, the XOR of their signs and their zero flags counted up
    // to 2.
    logic [15:1][10:0]     incoming;
    logic [15:1][10:0]     own [4];
    logic [3:0]            own_enable;
    logic [15:1][9:0]      sum_next;
    logic [15:1]           sign_next;
    logic [15:1][2:0]      zero_count;
    logic [15:1][1:0]      count_next;
    logic [15:1][9:0]      total_sum;
    logic [15:1]           total_sign;
    logic [15:1][1:0]      total_count;

    logic [3:0]            wait_valid;
    logic [SIDE_WIDTH-1:0] wait_side [4];

    logic [TAG_WIDTH-1:0]  select_tag;
    logic [1:0]            select_position;
    logic [15:1][10:0]     select_own;
    logic [15:1][9:0]      difference;
    logic [15:1]           sign;
    logic [15:1]           zero;

    always_comb begin
        for (int k = 1; k < 16; k++) begin
            incoming[k] = {in_sign[k], in_zero[k], in_log[0] - in_log[k]};
        end
    end

    // own slots
    for (genvar n = 0; n < 4; n++) begin : g_own
        assign own_enable[n] = in_valid && in_position == 2'(n);

        nbldpc_slice_stage #(
            .WIDTH (15 * 11)
        ) u_own (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (own_enable[n]),
            .d           (incoming),
            .q           (own[n])
        );
    end

    // The total is taken as edge 3 enters. Its sum wraps at 10 bits, as
    // the output does, so the total less own is still the exact sum of
    // the other three.
    always_comb begin
        for (int k = 1; k < 16; k++) begin
            sum_next[k]   = 10'(own[0][k][8:0]) + 10'(own[1][k][8:0]) + 10'(own[2][k][8:0])
                          + 10'(incoming[k][8:0]);
            sign_next[k]  = own[0][k][10] ^ own[1][k][10] ^ own[2][k][10] ^ incoming[k][10];
            zero_count[k] = 3'(own[0][k][9]) + 3'(own[1][k][9]) + 3'(own[2][k][9]) + 3'(incoming[k][9]);
            count_next[k] = (zero_count[k] >= 3'd2) ? 2'd2 : zero_count[k][1:0];
        end
    end

    nbldpc_slice_stage #(
        .WIDTH (15 * 13)
    ) u_total (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (own_enable[3]),
        .d           ({sum_next, sign_next, count_next}),
        .q           ({total_sum, total_sign, total_count})
    );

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
        .d           ({in_tag, in_position}),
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

    // total less own
    // Edge n leaves 4 cycles after it entered. Edge n of the next check
    // enters in that cycle at the earliest, and its edge 3 in the cycle of
    // the last output of this check, so one set of slots and one total
    // suffice. Both are overwritten only at the end of the cycle that reads
    // them.
    assign {select_tag, select_position} = wait_side[3];
    assign select_own = own[select_position];

    always_comb begin
        for (int k = 1; k < 16; k++) begin
            difference[k] = total_sum[k] - 10'(select_own[k][8:0]);
            sign[k]       = total_sign[k] ^ select_own[k][10];
            zero[k]       = (total_count[k] == 2'd2) || (total_count[k] == 2'd1 && !select_own[k][9]);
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
