// ==============================================================
// nbldpc_channel_store.sv   channel metrics of two frames
// ==============================================================

module nbldpc_channel_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        read,
    input  logic        read_buffer,
    input  logic [1:0]  read_pair,
    input  logic [4:0]  read_index,

    input  logic        write,
    input  logic        write_buffer,
    input  logic [7:0]  write_symbol,
    input  logic [95:0] write_data,

    output logic [95:0] even_metric,
    output logic [95:0] odd_metric
);

    // ----------------------------------------------------------
    // Row address and bank select
    // ----------------------------------------------------------

    // Symbol n sits in column n[7:5], so n[5] selects the even or odd
    // macros and the row is {buffer, pair, index}.
    logic [7:0] read_address;
    logic [7:0] write_address;
    logic [7:0] address;
    logic       write_parity;

    assign read_address  = {read_buffer, read_pair, read_index};
    assign write_address = {write_buffer, write_symbol[7:6], write_symbol[4:0]};
    assign address       = read ? read_address : write_address;
    assign write_parity  = write_symbol[5];

    // ----------------------------------------------------------
    // Macros
    // ----------------------------------------------------------

    logic [3:0][47:0] read_data;

    nbldpc_channel_ram u_channel_ram0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (read || (write && !write_parity)),
        .write      (!read),
        .address    (address),
        .write_data (write_data[47:0]),
        .read_data  (read_data[0])
    );

    nbldpc_channel_ram u_channel_ram1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (read || (write && write_parity)),
        .write      (!read),
        .address    (address),
        .write_data (write_data[47:0]),
        .read_data  (read_data[1])
    );

    nbldpc_channel_ram u_channel_ram2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (read || (write && !write_parity)),
        .write      (!read),
        .address    (address),
        .write_data (write_data[95:48]),
        .read_data  (read_data[2])
    );

    nbldpc_channel_ram u_channel_ram3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (read || (write && write_parity)),
        .write      (!read),
        .address    (address),
        .write_data (write_data[95:48]),
        .read_data  (read_data[3])
    );

    assign even_metric = {read_data[2], read_data[0]};
    assign odd_metric  = {read_data[3], read_data[1]};

    // the input unit writes only in cycles without a read
    assert property (@(posedge clk) disable iff (!rst_n) !(read && write));

endmodule
