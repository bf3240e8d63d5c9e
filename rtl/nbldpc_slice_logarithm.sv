// ==============================================================
// nbldpc_slice_logarithm.sv   base-2 logarithm in 1/16 steps
// ==============================================================

module nbldpc_slice_logarithm #(
    parameter int WIDTH = 20
) (
    input  logic [WIDTH-1:0] value,
    output logic [8:0]       logarithm
);

    // round(16 * log2(1 + f/16))
    function automatic logic [3:0] fraction_to_log(
        input logic [3:0] fraction
    );
        logic [3:0] result;

        case (fraction)
            4'd0:    result = 4'd0;
            4'd1:    result = 4'd1;
            4'd2:    result = 4'd3;
            4'd3:    result = 4'd4;
            4'd4:    result = 4'd5;
            4'd5:    result = 4'd6;
            4'd6:    result = 4'd7;
            4'd7:    result = 4'd8;
            4'd8:    result = 4'd9;
            4'd9:    result = 4'd10;
            4'd10:   result = 4'd11;
            4'd11:   result = 4'd12;
            4'd12:   result = 4'd13;
            4'd13:   result = 4'd14;
            default: result = 4'd15;
        endcase

        return result;
    endfunction

    logic [WIDTH+3:0] padded;
    logic [WIDTH-1:0] leading;
    logic [WIDTH-1:0] higher;
    logic [4:0]       exponent;
    logic [3:0]       fraction;

    assign padded = {value, 4'b0000};

    // one-hot leading one
    always_comb begin
        higher[WIDTH-1] = 1'b0;
        for (int i = WIDTH - 2; i >= 0; i--) begin
            higher[i] = higher[i+1] | value[i+1];
        end
        leading = value & ~higher;
    end

    // exponent and the four bits below the leading one
    always_comb begin
        exponent = '0;
        fraction = '0;
        for (int i = 0; i < WIDTH; i++) begin
            if (leading[i]) begin
                exponent = exponent | 5'(i);
                fraction = fraction | padded[i +: 4];
            end
        end
    end

    // a zero value gives 0
    assign logarithm = {exponent, fraction_to_log(fraction)};

endmodule
