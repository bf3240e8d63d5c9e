// ==============================================================
// nbldpc_slice_to_linear.sv   log metrics to linear probabilities
// ==============================================================

module nbldpc_slice_to_linear #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,
    input  logic                 in_valid,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [15:0][5:0]     in_metric,
    output logic                 out_valid,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic [15:0][15:0]    out_linear
);

    // round(2^(15 - m/4))
    function automatic logic [15:0] metric_to_linear(
        input logic [5:0] metric
    );
        logic [15:0] linear;

        case (metric)
            6'd0:    linear = 16'd32768;
            6'd1:    linear = 16'd27554;
            6'd2:    linear = 16'd23170;
            6'd3:    linear = 16'd19484;
            6'd4:    linear = 16'd16384;
            6'd5:    linear = 16'd13777;
            6'd6:    linear = 16'd11585;
            6'd7:    linear = 16'd9742;
            6'd8:    linear = 16'd8192;
            6'd9:    linear = 16'd6889;
            6'd10:   linear = 16'd5793;
            6'd11:   linear = 16'd4871;
            6'd12:   linear = 16'd4096;
            6'd13:   linear = 16'd3444;
            6'd14:   linear = 16'd2896;
            6'd15:   linear = 16'd2435;
            6'd16:   linear = 16'd2048;
            6'd17:   linear = 16'd1722;
            6'd18:   linear = 16'd1448;
            6'd19:   linear = 16'd1218;
            6'd20:   linear = 16'd1024;
            6'd21:   linear = 16'd861;
            6'd22:   linear = 16'd724;
            6'd23:   linear = 16'd609;
            6'd24:   linear = 16'd512;
            6'd25:   linear = 16'd431;
            6'd26:   linear = 16'd362;
            6'd27:   linear = 16'd304;
            6'd28:   linear = 16'd256;
            6'd29:   linear = 16'd215;
            6'd30:   linear = 16'd181;
            6'd31:   linear = 16'd152;
            6'd32:   linear = 16'd128;
            6'd33:   linear = 16'd108;
            6'd34:   linear = 16'd91;
            6'd35:   linear = 16'd76;
            6'd36:   linear = 16'd64;
            6'd37:   linear = 16'd54;
            6'd38:   linear = 16'd45;
            6'd39:   linear = 16'd38;
            6'd40:   linear = 16'd32;
            6'd41:   linear = 16'd27;
            6'd42:   linear = 16'd23;
            6'd43:   linear = 16'd19;
            6'd44:   linear = 16'd16;
            6'd45:   linear = 16'd13;
            6'd46:   linear = 16'd11;
            6'd47:   linear = 16'd10;
            6'd48:   linear = 16'd8;
            6'd49:   linear = 16'd7;
            6'd50:   linear = 16'd6;
            6'd51:   linear = 16'd5;
            6'd52:   linear = 16'd4;
            6'd53:   linear = 16'd3;
            6'd54:   linear = 16'd3;
            6'd55:   linear = 16'd2;
            6'd56:   linear = 16'd2;
            6'd57:   linear = 16'd2;
            6'd58:   linear = 16'd1;
            6'd59:   linear = 16'd1;
            6'd60:   linear = 16'd1;
            6'd61:   linear = 16'd1;
            6'd62:   linear = 16'd1;
            default: linear = 16'd1;
        endcase

        return linear;
    endfunction

    logic [15:0][15:0] linear;

    always_comb begin
        for (int b = 0; b < 16; b++) begin
            linear[b] = metric_to_linear(in_metric[b]);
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
        .WIDTH (TAG_WIDTH + 256)
    ) u_stage (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (in_valid),
        .d           ({in_tag, linear}),
        .q           ({out_tag, out_linear})
    );

endmodule
