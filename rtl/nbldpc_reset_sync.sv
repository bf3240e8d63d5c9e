// ==============================================================
// nbldpc_reset_sync.sv   reset synchronizer with scan bypass
// ==============================================================

module nbldpc_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

    logic first_stage;
    logic second_stage;

    // asynchronous assert, synchronous release
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // In scan mode the pin drives the reset directly, so that the tester
    // controls every reset flop during shift and capture.
    assign rst_sync_n = scan_mode ? rst_n : second_stage;

endmodule
