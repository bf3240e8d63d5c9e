// ==============================================================
// nbldpc_channel_ram.sv   channel-store SRAM with pin registers
// ==============================================================

module nbldpc_channel_ram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [47:0] write_data,
    output logic [47:0] read_data
);

    // ----------------------------------------------------------
    // Registers at the macro inputs
    // ----------------------------------------------------------

    logic        memory_enable;
    logic        write_enable;
    logic        read_enable;
    logic [7:0]  address_q;
    logic [47:0] data_q;
    logic [47:0] data_out;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            write_enable  <= 1'b0;
            read_enable   <= 1'b0;
        end else begin
            memory_enable <= enable;
            write_enable  <= enable && write;
            read_enable   <= enable && !write;
        end
    end

    logic access_clk;

    nbldpc_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        address_q <= address;
        data_q    <= write_data;
    end

    // ----------------------------------------------------------
    // Macro
    // ----------------------------------------------------------

    RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address_q),
        .A_DIN       (data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (data_out),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

    // The access time leaves little of the period, so the output is
    // captured at the pins with no logic in front.
    always_ff @(posedge clk) begin
        read_data <= data_out;
    end

    // single port
    assert property (@(posedge clk) disable iff (!rst_n) !(write_enable && read_enable));

endmodule
