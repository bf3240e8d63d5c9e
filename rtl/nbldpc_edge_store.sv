// ==============================================================
// nbldpc_edge_store.sv   edge message store, three two-port SRAMs
// ==============================================================

module nbldpc_edge_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        read_enable,
    input  logic [7:0]  read_row,
    output logic [95:0] read_data,
    input  logic        write_enable,
    input  logic [7:0]  write_row,
    input  logic [95:0] write_data
);

    logic        read_active;
    logic [7:0]  read_address;
    logic        capture_pending;
    logic [95:0] macro_data;
    logic        write_active;
    logic [7:0]  write_address;
    logic [95:0] write_word;

    // enables
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active     <= 1'b0;
            capture_pending <= 1'b0;
            write_active    <= 1'b0;
        end else begin
            read_active     <= read_enable;
            capture_pending <= read_active;
            write_active    <= write_enable;
        end
    end

    // address and data launch
    nbldpc_slice_stage #(
        .WIDTH (8)
    ) u_read_launch (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (read_enable),
        .d           (read_row),
        .q           (read_address)
    );

    nbldpc_slice_stage #(
        .WIDTH (8 + 96)
    ) u_write_launch (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (write_enable),
        .d           ({write_row, write_data}),
        .q           ({write_address, write_word})
    );

    // Read data is captured at the macro pins with nothing in between,
    // because the aged access time leaves little of the period.
    nbldpc_slice_stage #(
        .WIDTH (96)
    ) u_read_capture (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (capture_pending),
        .d           (macro_data),
        .q           (read_data)
    );

    // bits 31:0, 63:32, 95:64
    RM_IHPSG13_2P_256x32_c2_bm_bist u_edge_ram0 (
        .A_CLK       (clk),
        .A_MEN       (read_active),
        .A_WEN       (1'b0),
        .A_REN       (read_active),
        .A_ADDR      (read_address),
        .A_DIN       (32'h0000_0000),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data[31:0]),
        .A_BM        (32'hffff_ffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (32'h0000_0000),
        .A_BIST_BM   (32'h0000_0000),
        .B_CLK       (clk),
        .B_MEN       (write_active),
        .B_WEN       (write_active),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_word[31:0]),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (32'hffff_ffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'h00),
        .B_BIST_DIN  (32'h0000_0000),
        .B_BIST_BM   (32'h0000_0000)
    );

    RM_IHPSG13_2P_256x32_c2_bm_bist u_edge_ram1 (
        .A_CLK       (clk),
        .A_MEN       (read_active),
        .A_WEN       (1'b0),
        .A_REN       (read_active),
        .A_ADDR      (read_address),
        .A_DIN       (32'h0000_0000),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data[63:32]),
        .A_BM        (32'hffff_ffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (32'h0000_0000),
        .A_BIST_BM   (32'h0000_0000),
        .B_CLK       (clk),
        .B_MEN       (write_active),
        .B_WEN       (write_active),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_word[63:32]),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (32'hffff_ffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'h00),
        .B_BIST_DIN  (32'h0000_0000),
        .B_BIST_BM   (32'h0000_0000)
    );

    RM_IHPSG13_2P_256x32_c2_bm_bist u_edge_ram2 (
        .A_CLK       (clk),
        .A_MEN       (read_active),
        .A_WEN       (1'b0),
        .A_REN       (read_active),
        .A_ADDR      (read_address),
        .A_DIN       (32'h0000_0000),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data[95:64]),
        .A_BM        (32'hffff_ffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (32'h0000_0000),
        .A_BIST_BM   (32'h0000_0000),
        .B_CLK       (clk),
        .B_MEN       (write_active),
        .B_WEN       (write_active),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_word[95:64]),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (32'hffff_ffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'h00),
        .B_BIST_DIN  (32'h0000_0000),
        .B_BIST_BM   (32'h0000_0000)
    );

    // The ports have no conflict handling, so a read and a write of one
    // row in the same cycle would return undefined data.
    assert property (@(posedge clk) disable iff (!rst_n)
        !(read_active && write_active && read_address == write_address));

endmodule
