// ==============================================================
// nbldpc_vnu_node.sv   one variable node, sums to normalized messages
// ==============================================================

module nbldpc_vnu_node (
    input  logic             clk_input,
    input  logic             clk_sum,
    input  logic             clk_minimum,
    input  logic             clk_normalize,

    input  logic             zero_messages,
    input  logic [15:0][5:0] metric,
    input  logic [95:0]      message_lower,
    input  logic [95:0]      message_upper,

    output logic [95:0]      update_lower,
    output logic [95:0]      update_upper,
    output logic [3:0]       decision
);

    // ----------------------------------------------------------
    // Message registers
    // ----------------------------------------------------------

    // The channel metric has no register here. It comes straight from
    // the capture flops at the channel-store macros, one cycle after
    // the messages.
    logic [15:0][5:0] lower_q;
    logic [15:0][5:0] upper_q;

    always_ff @(posedge clk_input) begin
        lower_q <= zero_messages ? '0 : message_lower;
        upper_q <= zero_messages ? '0 : message_upper;
    end

    // ----------------------------------------------------------
    // Sums
    // ----------------------------------------------------------

    // Each outgoing message leaves out the message of its own edge, so
    // the lower edge gets channel plus upper and the upper edge gets
    // channel plus lower.
    logic [15:0][6:0] toward_lower;
    logic [15:0][6:0] toward_upper;
    logic [15:0][7:0] total;

    always_ff @(posedge clk_sum) begin
        for (int a = 0; a < 16; a++) begin
            toward_lower[a] <= 7'(metric[a]) + 7'(upper_q[a]);
            toward_upper[a] <= 7'(metric[a]) + 7'(lower_q[a]);
            total[a]        <= 8'(metric[a]) + 8'(lower_q[a]) + 8'(upper_q[a]);
        end
    end

    // ----------------------------------------------------------
    // Minimum trees
    // ----------------------------------------------------------

    // Three levels of each tree fit here. The last comparison, between
    // the two halves, is left to the next stage, ahead of the
    // subtraction.
    logic [1:0][6:0]  lower_half;
    logic [1:0][6:0]  upper_half;
    logic [1:0][7:0]  total_half;
    logic [1:0][3:0]  symbol_half;
    logic [15:0][6:0] toward_lower_q;
    logic [15:0][6:0] toward_upper_q;
    logic [1:0][6:0]  lower_half_q;
    logic [1:0][6:0]  upper_half_q;
    logic [1:0][7:0]  total_half_q;
    logic [1:0][3:0]  symbol_half_q;

    nbldpc_vnu_minimum #(.WIDTH(7)) u_lower_minimum (
        .values  (toward_lower),
        .minimum (lower_half)
    );

    nbldpc_vnu_minimum #(.WIDTH(7)) u_upper_minimum (
        .values  (toward_upper),
        .minimum (upper_half)
    );

    nbldpc_vnu_decision u_decision (
        .sums    (total),
        .minimum (total_half),
        .symbol  (symbol_half)
    );

    always_ff @(posedge clk_minimum) begin
        toward_lower_q <= toward_lower;
        toward_upper_q <= toward_upper;
        lower_half_q   <= lower_half;
        upper_half_q   <= upper_half;
        total_half_q   <= total_half;
        symbol_half_q  <= symbol_half;
    end

    // ----------------------------------------------------------
    // Normalization, saturation and hard decision
    // ----------------------------------------------------------

    logic [6:0]       lower_minimum;
    logic [6:0]       upper_minimum;
    logic [15:0][6:0] lower_difference;
    logic [15:0][6:0] upper_difference;

    // ties between the halves go to the lower symbol values
    assign lower_minimum = lower_half_q[1] < lower_half_q[0] ? lower_half_q[1] : lower_half_q[0];
    assign upper_minimum = upper_half_q[1] < upper_half_q[0] ? upper_half_q[1] : upper_half_q[0];

    always_comb begin
        for (int a = 0; a < 16; a++) begin
            lower_difference[a] = toward_lower_q[a] - lower_minimum;
            upper_difference[a] = toward_upper_q[a] - upper_minimum;
        end
    end

    always_ff @(posedge clk_normalize) begin
        for (int a = 0; a < 16; a++) begin
            update_lower[6 * a +: 6] <= lower_difference[a][6] ? 6'd63 : lower_difference[a][5:0];
            update_upper[6 * a +: 6] <= upper_difference[a][6] ? 6'd63 : upper_difference[a][5:0];
        end
        decision <= total_half_q[1] < total_half_q[0] ? symbol_half_q[1] : symbol_half_q[0];
    end

endmodule
