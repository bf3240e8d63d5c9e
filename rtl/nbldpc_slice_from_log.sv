// ==============================================================
// nbldpc_slice_from_log.sv   log differences back to signed linear values
// ==============================================================

module nbldpc_slice_from_log #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,
    input  logic                 in_valid,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [15:1][9:0]     in_difference,
    input  logic [15:1]          in_sign,
    input  logic [15:1]          in_zero,
    output logic                 out_valid,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic [15:0][17:0]    out_value
);

    // round(2^(16 - r/16))
    function automatic logic [16:0] fraction_to_linear(
        input logic [3:0] fraction
    );
        logic [16:0] result;

        case (fraction)
            4'd0:    result = 17'd65536;
            4'd1:    result = 17'd62757;
            4'd2:    result = 17'd60097;
            4'd3:    result = 17'd57549;
            4'd4:    result = 17'd55109;
            4'd5:    result = 17'd52773;
            4'd6:    result = 17'd50535;
            4'd7:    result = 17'd48393;
            4'd8:    result = 17'd46341;
            4'd9:    result = 17'd44376;
            4'd10:   result = 17'd42495;
            4'd11:   result = 17'd40693;
            4'd12:   result = 17'd38968;
            4'd13:   result = 17'd37316;
            4'd14:   result = 17'd35734;
            default: result = 17'd34219;
        endcase

        return result;
    endfunction

    logic [15:1][5:0]  whole;
    logic [15:1][16:0] magnitude;
    logic [15:1][17:0] value;
    logic [15:1][17:0] out_value_upper;

    // A shift of 17 or more clears the 17-bit value, so it needs no test.
    always_comb begin
        for (int k = 1; k < 16; k++) begin
            whole[k] = in_difference[k][9:4];
            if (in_zero[k]) begin
                magnitude[k] = '0;
            end else begin
                magnitude[k] = fraction_to_linear(in_difference[k][3:0]) >> whole[k];
            end
            value[k] = in_sign[k] ? -18'(magnitude[k]) : 18'(magnitude[k]);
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
        .WIDTH (TAG_WIDTH + 15 * 18)
    ) u_stage (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (in_valid),
        .d           ({in_tag, value}),
        .q           ({out_tag, out_value_upper})
    );

    // Entry 0 has a difference of 0 and a positive sign, so it is always 2^16.
    assign out_value = {out_value_upper, 18'sd65536};

endmodule
