// ==============================================================
// nbldpc_top.sv   GF(16) LDPC decoder top level
// ==============================================================

module nbldpc_top (
    input  logic [95:0] in_data,
    input  logic        in_config,
    input  logic        in_phase,
    input  logic        in_valid,
    output logic        in_ready,

    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        clk_framer,
    input  logic        rst_framer_n,

    output logic [31:0] out_data,
    output logic        out_status,
    output logic        out_valid,
    input  logic        out_ready,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [29:0] scan_in,
    output logic [29:0] scan_out
);

    // ----------------------------------------------------------
    // Resets
    // ----------------------------------------------------------

    logic core_rst_n;
    logic framer_rst_n;

    nbldpc_reset_sync u_core_reset_sync (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_rst_n)
    );

    nbldpc_reset_sync u_framer_reset_sync (
        .clk        (clk_framer),
        .rst_n      (rst_framer_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (framer_rst_n)
    );

    // ----------------------------------------------------------
    // Input and channel store
    // ----------------------------------------------------------

    logic            store_read;
    logic            store_buffer;
    logic [1:0]      store_pair;
    logic [4:0]      store_index;
    logic            store_write;
    logic            store_write_buffer;
    logic [7:0]      store_symbol;
    logic [95:0]     store_data;
    logic            release_valid;
    logic            release_buffer;
    logic [1:0]      buffer_full;
    logic [1:0][3:0] frame_limit;
    logic [1:0]      frame_early_stop;
    logic [95:0]     even_metric;
    logic [95:0]     odd_metric;

    nbldpc_input u_input (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .in_data          (in_data),
        .in_config        (in_config),
        .in_phase         (in_phase),
        .in_valid         (in_valid),
        .in_ready         (in_ready),
        .store_read       (store_read),
        .store_write      (store_write),
        .store_buffer     (store_write_buffer),
        .store_symbol     (store_symbol),
        .store_data       (store_data),
        .release_valid    (release_valid),
        .release_buffer   (release_buffer),
        .buffer_full      (buffer_full),
        .frame_limit      (frame_limit),
        .frame_early_stop (frame_early_stop)
    );

    nbldpc_channel_store u_channel_store (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .read         (store_read),
        .read_buffer  (store_buffer),
        .read_pair    (store_pair),
        .read_index   (store_index),
        .write        (store_write),
        .write_buffer (store_write_buffer),
        .write_symbol (store_symbol),
        .write_data   (store_data),
        .even_metric  (even_metric),
        .odd_metric   (odd_metric)
    );

    // ----------------------------------------------------------
    // Sequencer
    // ----------------------------------------------------------

    logic        first_phase;
    logic        read_valid;
    logic [1:0]  read_pair;
    logic [4:0]  read_index;
    logic        capture_valid;
    logic [1:0]  capture_pair;
    logic        sum_valid;
    logic        minimum_valid;
    logic        normalize_valid;
    logic [1:0]  normalize_pair;
    logic [4:0]  normalize_index;
    logic        write_valid;
    logic [1:0]  write_pair;
    logic [4:0]  write_index;
    logic        check_valid;
    logic [6:0]  check_address;
    logic [3:0]  check_busy;
    logic        syndrome_clear;
    logic [7:0]  unsatisfied;
    logic        writable;
    logic        status_write;
    logic [31:0] status_data;

    nbldpc_sequencer u_sequencer (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .buffer_full      (buffer_full),
        .frame_limit      (frame_limit),
        .frame_early_stop (frame_early_stop),
        .release_valid    (release_valid),
        .release_buffer   (release_buffer),
        .store_read       (store_read),
        .store_buffer     (store_buffer),
        .store_pair       (store_pair),
        .store_index      (store_index),
        .first_phase      (first_phase),
        .read_valid       (read_valid),
        .read_pair        (read_pair),
        .read_index       (read_index),
        .capture_valid    (capture_valid),
        .capture_pair     (capture_pair),
        .sum_valid        (sum_valid),
        .minimum_valid    (minimum_valid),
        .normalize_valid  (normalize_valid),
        .normalize_pair   (normalize_pair),
        .normalize_index  (normalize_index),
        .write_valid      (write_valid),
        .write_pair       (write_pair),
        .write_index      (write_index),
        .check_valid      (check_valid),
        .check_address    (check_address),
        .check_busy       (check_busy),
        .syndrome_clear   (syndrome_clear),
        .unsatisfied      (unsatisfied),
        .writable         (writable),
        .status_write     (status_write),
        .status_data      (status_data)
    );

    // ----------------------------------------------------------
    // Crossbar and slices
    // ----------------------------------------------------------

    logic [3:0][95:0] port_message;
    logic [3:0][95:0] port_update;
    logic [3:0]       slice_chk_valid;
    logic [3:0][6:0]  slice_chk_addr;
    logic [3:0][3:0]  slice_chk_coef;
    logic [3:0]       slice_chk_busy;
    logic [3:0]       slice_rd_valid;
    logic [3:0][6:0]  slice_rd_addr;
    logic [3:0][95:0] slice_rd_data;
    logic [3:0]       slice_wr_valid;
    logic [3:0][6:0]  slice_wr_addr;
    logic [3:0][95:0] slice_wr_data;

    nbldpc_crossbar u_crossbar (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .check_valid     (check_valid),
        .check_address   (check_address),
        .check_busy      (check_busy),
        .read_valid      (read_valid),
        .read_pair       (read_pair),
        .read_index      (read_index),
        .capture_pair    (capture_pair),
        .next_write_pair (normalize_pair),
        .write_valid     (write_valid),
        .write_pair      (write_pair),
        .write_index     (write_index),
        .port_message    (port_message),
        .port_update     (port_update),
        .slice_chk_valid (slice_chk_valid),
        .slice_chk_addr  (slice_chk_addr),
        .slice_chk_coef  (slice_chk_coef),
        .slice_chk_busy  (slice_chk_busy),
        .slice_rd_valid  (slice_rd_valid),
        .slice_rd_addr   (slice_rd_addr),
        .slice_rd_data   (slice_rd_data),
        .slice_wr_valid  (slice_wr_valid),
        .slice_wr_addr   (slice_wr_addr),
        .slice_wr_data   (slice_wr_data)
    );

    // Each slice synchronizes rst_core_n itself, and scan passes
    // straight through to its six chains.
    nbldpc_slice u_slice0 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .chk_valid  (slice_chk_valid[0]),
        .chk_addr   (slice_chk_addr[0]),
        .chk_coef   (slice_chk_coef[0]),
        .chk_busy   (slice_chk_busy[0]),
        .rd_valid   (slice_rd_valid[0]),
        .rd_addr    (slice_rd_addr[0]),
        .rd_data    (slice_rd_data[0]),
        .wr_valid   (slice_wr_valid[0]),
        .wr_addr    (slice_wr_addr[0]),
        .wr_data    (slice_wr_data[0]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[11:6]),
        .scan_out   (scan_out[11:6])
    );

    nbldpc_slice u_slice1 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .chk_valid  (slice_chk_valid[1]),
        .chk_addr   (slice_chk_addr[1]),
        .chk_coef   (slice_chk_coef[1]),
        .chk_busy   (slice_chk_busy[1]),
        .rd_valid   (slice_rd_valid[1]),
        .rd_addr    (slice_rd_addr[1]),
        .rd_data    (slice_rd_data[1]),
        .wr_valid   (slice_wr_valid[1]),
        .wr_addr    (slice_wr_addr[1]),
        .wr_data    (slice_wr_data[1]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[17:12]),
        .scan_out   (scan_out[17:12])
    );

    nbldpc_slice u_slice2 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .chk_valid  (slice_chk_valid[2]),
        .chk_addr   (slice_chk_addr[2]),
        .chk_coef   (slice_chk_coef[2]),
        .chk_busy   (slice_chk_busy[2]),
        .rd_valid   (slice_rd_valid[2]),
        .rd_addr    (slice_rd_addr[2]),
        .rd_data    (slice_rd_data[2]),
        .wr_valid   (slice_wr_valid[2]),
        .wr_addr    (slice_wr_addr[2]),
        .wr_data    (slice_wr_data[2]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[23:18]),
        .scan_out   (scan_out[23:18])
    );

    nbldpc_slice u_slice3 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .chk_valid  (slice_chk_valid[3]),
        .chk_addr   (slice_chk_addr[3]),
        .chk_coef   (slice_chk_coef[3]),
        .chk_busy   (slice_chk_busy[3]),
        .rd_valid   (slice_rd_valid[3]),
        .rd_addr    (slice_rd_addr[3]),
        .rd_data    (slice_rd_data[3]),
        .wr_valid   (slice_wr_valid[3]),
        .wr_addr    (slice_wr_addr[3]),
        .wr_data    (slice_wr_data[3]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[29:24]),
        .scan_out   (scan_out[29:24])
    );

    // The top's own chains 0 to 5 are stitched by the flow.
    assign scan_out[5:0] = '0;

    // ----------------------------------------------------------
    // Variable-node unit and syndrome
    // ----------------------------------------------------------

    logic [1:0][3:0] decision;

    nbldpc_vnu u_vnu (
        .clk             (clk_core),
        .scan_en         (scan_en),
        .input_valid     (capture_valid),
        .first_phase     (first_phase),
        .sum_valid       (sum_valid),
        .minimum_valid   (minimum_valid),
        .normalize_valid (normalize_valid),
        .even_metric     (even_metric),
        .odd_metric      (odd_metric),
        .port_message    (port_message),
        .port_update     (port_update),
        .decision        (decision)
    );

    nbldpc_syndrome u_syndrome (
        .clk           (clk_core),
        .scan_en       (scan_en),
        .clear         (syndrome_clear),
        .prepare_pair  (normalize_pair),
        .prepare_index (normalize_index),
        .update_valid  (write_valid && !first_phase),
        .decision      (decision),
        .unsatisfied   (unsatisfied)
    );

    // ----------------------------------------------------------
    // Hard-decision buffer and output
    // ----------------------------------------------------------

    logic [255:0][3:0] symbols;
    logic [31:0]       status;
    logic              req;
    logic              ack;
    logic              done;

    nbldpc_hd_buffer u_hd_buffer (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .write        (write_valid && !first_phase),
        .write_pair   (write_pair),
        .write_index  (write_index),
        .decision     (decision),
        .status_write (status_write),
        .status_data  (status_data),
        .symbols      (symbols),
        .status       (status),
        .req          (req),
        .ack          (ack),
        .done         (done),
        .writable     (writable)
    );

    nbldpc_output u_output (
        .clk        (clk_framer),
        .rst_n      (framer_rst_n),
        .req        (req),
        .ack        (ack),
        .done       (done),
        .words      (symbols),
        .status     (status),
        .out_data   (out_data),
        .out_status (out_status),
        .out_valid  (out_valid),
        .out_ready  (out_ready)
    );

endmodule
