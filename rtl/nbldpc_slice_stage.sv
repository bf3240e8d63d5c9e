// ==============================================================
// nbldpc_slice_stage.sv   clock-gated pipeline register, no reset
// ==============================================================

module nbldpc_slice_stage #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             test_enable,
    input  logic             enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic gated_clk;

    nbldpc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        q <= d;
    end

endmodule
