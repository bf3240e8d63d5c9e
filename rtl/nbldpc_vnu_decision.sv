// ==============================================================
// nbldpc_vnu_decision.sv   smallest sum entry of each half
// ==============================================================

module nbldpc_vnu_decision (
    input  logic [15:0][7:0] sums,
    output logic [1:0][7:0]  minimum,
    output logic [1:0][3:0]  symbol
);

    logic [7:0][7:0] value8;
    logic [7:0][3:0] symbol8;
    logic [3:0][7:0] value4;
    logic [3:0][3:0] symbol4;

    // The upper entry of a pair wins only when strictly smaller, so a
    // tie keeps the lower symbol value at every level.
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            if (sums[2 * i + 1] < sums[2 * i]) begin
                value8[i]  = sums[2 * i + 1];
                symbol8[i] = 4'(2 * i + 1);
            end else begin
                value8[i]  = sums[2 * i];
                symbol8[i] = 4'(2 * i);
            end
        end

        for (int i = 0; i < 4; i++) begin
            if (value8[2 * i + 1] < value8[2 * i]) begin
                value4[i]  = value8[2 * i + 1];
                symbol4[i] = symbol8[2 * i + 1];
            end else begin
                value4[i]  = value8[2 * i];
                symbol4[i] = symbol8[2 * i];
            end
        end

        for (int i = 0; i < 2; i++) begin
            if (value4[2 * i + 1] < value4[2 * i]) begin
                minimum[i] = value4[2 * i + 1];
                symbol[i]  = symbol4[2 * i + 1];
            end else begin
                minimum[i] = value4[2 * i];
                symbol[i]  = symbol4[2 * i];
            end
        end
    end

endmodule
