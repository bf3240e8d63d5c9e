// ==============================================================
// nbldpc_slice_log_magnitude.sv   transform to sign, zero and log form
// ==============================================================

module nbldpc_slice_log_magnitude #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,
    input  logic                 in_valid,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [15:0][20:0]    in_value,
    output logic                 out_valid,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic [15:1]          out_sign,
    output logic [15:1]          out_zero,
    output logic [15:0][8:0]     out_log
);

    logic [15:0]       sign;
    logic [15:1]       zero;
    logic [15:0][19:0] magnitude;
    logic [15:0][8:0]  logarithm;

    // The sum of 16 linear values reaches 2^19 only in entry 0, where it
    // is positive, so the magnitude always fits in 20 bits. Entry 0 is
    // never negative or zero, and its flags are not passed on.
    always_comb begin
        for (int k = 0; k < 16; k++) begin
            sign[k]      = in_value[k][20];
            magnitude[k] = sign[k] ? 20'(-in_value[k]) : in_value[k][19:0];
        end

        for (int k = 1; k < 16; k++) begin
            zero[k] = (in_value[k] == '0);
        end
    end

    for (genvar k = 0; k < 16; k++) begin : g_entry
        nbldpc_slice_logarithm #(
            .WIDTH (20)
        ) u_logarithm (
            .value     (magnitude[k]),
            .logarithm (logarithm[k])
        );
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
        .WIDTH (TAG_WIDTH + 15 * 2 + 16 * 9)
    ) u_stage (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (in_valid),
        .d           ({in_tag, sign[15:1], zero, logarithm}),
        .q           ({out_tag, out_sign, out_zero, out_log})
    );

endmodule
