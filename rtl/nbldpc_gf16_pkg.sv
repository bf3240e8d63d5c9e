// ==============================================================
// nbldpc_gf16_pkg.sv   GF(16) arithmetic for x^4 + x + 1
// ==============================================================

package nbldpc_gf16_pkg;

    function automatic logic [3:0] gf16_multiply(
        input logic [3:0] a,
        input logic [3:0] b
    );
        logic [6:0] product;

        // carry-less product
        product = '0;
        for (int i = 0; i < 4; i++) begin
            if (b[i]) begin
                product = product ^ (7'(a) << i);
            end
        end

        // reduce with x^4 = x + 1
        for (int i = 6; i >= 4; i--) begin
            if (product[i]) begin
                product = product ^ (7'b001_0011 << (i - 4));
            end
        end

        return product[3:0];
    endfunction

    // The inverse of 0 is given as 0, so that an unused coefficient
    // still selects a defined entry.
    function automatic logic [3:0] gf16_inverse(
        input logic [3:0] a
    );
        logic [3:0] inverse;

        case (a)
            4'd1:    inverse = 4'd1;
            4'd2:    inverse = 4'd9;
            4'd3:    inverse = 4'd14;
            4'd4:    inverse = 4'd13;
            4'd5:    inverse = 4'd11;
            4'd6:    inverse = 4'd7;
            4'd7:    inverse = 4'd6;
            4'd8:    inverse = 4'd15;
            4'd9:    inverse = 4'd2;
            4'd10:   inverse = 4'd12;
            4'd11:   inverse = 4'd5;
            4'd12:   inverse = 4'd10;
            4'd13:   inverse = 4'd4;
            4'd14:   inverse = 4'd3;
            4'd15:   inverse = 4'd8;
            default: inverse = 4'd0;
        endcase

        return inverse;
    endfunction

    // power of alpha = x, exponent 0 to 14
    function automatic logic [3:0] gf16_power(
        input logic [3:0] exponent
    );
        logic [3:0] power;

        case (exponent)
            4'd0:    power = 4'd1;
            4'd1:    power = 4'd2;
            4'd2:    power = 4'd4;
            4'd3:    power = 4'd8;
            4'd4:    power = 4'd3;
            4'd5:    power = 4'd6;
            4'd6:    power = 4'd12;
            4'd7:    power = 4'd11;
            4'd8:    power = 4'd5;
            4'd9:    power = 4'd10;
            4'd10:   power = 4'd7;
            4'd11:   power = 4'd14;
            4'd12:   power = 4'd15;
            4'd13:   power = 4'd13;
            4'd14:   power = 4'd9;
            default: power = 4'd1;
        endcase

        return power;
    endfunction

    // The logarithm of 0 is given as 0, like that of 1.
    function automatic logic [3:0] gf16_log(
        input logic [3:0] a
    );
        logic [3:0] exponent;

        case (a)
            4'd2:    exponent = 4'd1;
            4'd3:    exponent = 4'd4;
            4'd4:    exponent = 4'd2;
            4'd5:    exponent = 4'd8;
            4'd6:    exponent = 4'd5;
            4'd7:    exponent = 4'd10;
            4'd8:    exponent = 4'd3;
            4'd9:    exponent = 4'd14;
            4'd10:   exponent = 4'd9;
            4'd11:   exponent = 4'd7;
            4'd12:   exponent = 4'd6;
            4'd13:   exponent = 4'd13;
            4'd14:   exponent = 4'd11;
            4'd15:   exponent = 4'd12;
            default: exponent = 4'd0;
        endcase

        return exponent;
    endfunction

endpackage
