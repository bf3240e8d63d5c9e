// ==============================================================
// nbldpc_vnu_minimum.sv   minimum of each half of 16 entries
// ==============================================================

module nbldpc_vnu_minimum #(
    parameter int WIDTH = 7
) (
    input  logic [15:0][WIDTH-1:0] values,
    output logic [1:0][WIDTH-1:0]  minimum
);

    logic [7:0][WIDTH-1:0] value8;
    logic [3:0][WIDTH-1:0] value4;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            value8[i] = values[2 * i + 1] < values[2 * i] ? values[2 * i + 1] : values[2 * i];
        end
        for (int i = 0; i < 4; i++) begin
            value4[i] = value8[2 * i + 1] < value8[2 * i] ? value8[2 * i + 1] : value8[2 * i];
        end
        for (int i = 0; i < 2; i++) begin
            minimum[i] = value4[2 * i + 1] < value4[2 * i] ? value4[2 * i + 1] : value4[2 * i];
        end
    end

endmodule
