// ==============================================================
// nbldpc_vnu.sv   variable-node unit, two variables per cycle
// ==============================================================

module nbldpc_vnu (
    input  logic             clk,
    input  logic             scan_en,

    input  logic             input_valid,
    input  logic             first_phase,
    input  logic             sum_valid,
    input  logic             minimum_valid,
    input  logic             normalize_valid,

    input  logic [95:0]      even_metric,
    input  logic [95:0]      odd_metric,
    input  logic [3:0][95:0] port_message,

    output logic [3:0][95:0] port_update,
    output logic [1:0][3:0]  decision
);

    // ----------------------------------------------------------
    // Stage clocks
    // ----------------------------------------------------------

    logic clk_input;
    logic clk_sum;
    logic clk_minimum;
    logic clk_normalize;

    nbldpc_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (input_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_input)
    );

    nbldpc_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_sum)
    );

    nbldpc_clock_gate u_minimum_gate (
        .clk         (clk),
        .enable      (minimum_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_minimum)
    );

    nbldpc_clock_gate u_normalize_gate (
        .clk         (clk),
        .enable      (normalize_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_normalize)
    );

    // ----------------------------------------------------------
    // Variables of the even and odd column
    // ----------------------------------------------------------

    // In the first variable phase of a frame the check-to-variable
    // messages are taken as zero.
    nbldpc_vnu_node u_even_node (
        .clk_input     (clk_input),
        .clk_sum       (clk_sum),
        .clk_minimum   (clk_minimum),
        .clk_normalize (clk_normalize),
        .zero_messages (first_phase),
        .metric        (even_metric),
        .message_lower (port_message[0]),
        .message_upper (port_message[1]),
        .update_lower  (port_update[0]),
        .update_upper  (port_update[1]),
        .decision      (decision[0])
    );

    nbldpc_vnu_node u_odd_node (
        .clk_input     (clk_input),
        .clk_sum       (clk_sum),
        .clk_minimum   (clk_minimum),
        .clk_normalize (clk_normalize),
        .zero_messages (first_phase),
        .metric        (odd_metric),
        .message_lower (port_message[2]),
        .message_upper (port_message[3]),
        .update_lower  (port_update[2]),
        .update_upper  (port_update[3]),
        .decision      (decision[1])
    );

endmodule
