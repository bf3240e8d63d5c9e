// ==============================================================
// nbldpc_slice_read_permute.sv   multiply message by edge coefficient
// ==============================================================

module nbldpc_slice_read_permute
    import nbldpc_gf16_pkg::*;
(
    input  logic [3:0]       coefficient,
    input  logic [15:0][5:0] in_message,
    output logic [15:0][5:0] out_message
);

    logic [3:0] shift;
    logic [5:0] rotation [5][15];

    assign shift = gf16_log(coefficient);

    // With entries in order of their logarithm, multiplication by
    // alpha^k is a rotation of the 15 nonzero entries by k places.
    always_comb begin
        for (int j = 0; j < 15; j++) begin
            rotation[0][j] = in_message[gf16_power(4'(j))];
        end

        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 15; j++) begin
                rotation[i+1][j] = shift[i] ? rotation[i][(j + 15 - (1 << i)) % 15] : rotation[i][j];
            end
        end

        out_message[0] = in_message[0];
        for (int j = 0; j < 15; j++) begin
            out_message[gf16_power(4'(j))] = rotation[4][j];
        end
    end

endmodule
