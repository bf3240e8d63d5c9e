// ==============================================================
// nbldpc_slice.sv   check-node slice with its edge store
// ==============================================================

module nbldpc_slice (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        chk_valid,
    input  logic [6:0]  chk_addr,
    input  logic [3:0]  chk_coef,
    output logic        chk_busy,
    input  logic        rd_valid,
    input  logic [6:0]  rd_addr,
    output logic [95:0] rd_data,
    input  logic        wr_valid,
    input  logic [6:0]  wr_addr,
    input  logic [95:0] wr_data,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [5:0]  scan_in,
    output logic [5:0]  scan_out
);

    // --------------------------------------------------------------
    // Latency
    // --------------------------------------------------------------

    // SRAM read edge to SRAM write edge, by unit
    localparam int READ_TO_WRITE_LATENCY =
        1 +     // capture at the macro
        1 +     // read permutation and log to linear
        2 +     // transform
        1 +     // sign, zero and log magnitude
        5 +     // combiner
        1 +     // back to linear
        2 +     // inverse transform
        1 +     // linear to log
        2 +     // normalization
        1 +     // write permutation and launch
        1;      // SRAM write edge
    localparam int MAX_LATENCY = 20;

    // tag: coefficient, edge address
    localparam int TAG_WIDTH = 11;

    logic rst_n;

    // --------------------------------------------------------------
    // Reset and scan
    // --------------------------------------------------------------

    nbldpc_reset_sync u_reset_sync (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_n)
    );

    // chains are stitched after synthesis
    assign scan_out = '0;

    // --------------------------------------------------------------
    // Port registers
    // --------------------------------------------------------------

    logic                 chk_valid_q;
    logic [6:0]           chk_addr_q;
    logic [3:0]           chk_coef_q;
    logic                 rd_valid_q;
    logic [6:0]           rd_addr_q;
    logic                 wr_valid_q;
    logic [6:0]           wr_addr_q;
    logic [95:0]          wr_data_q;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            chk_valid_q <= 1'b0;
            rd_valid_q  <= 1'b0;
            wr_valid_q  <= 1'b0;
        end else begin
            chk_valid_q <= chk_valid;
            rd_valid_q  <= rd_valid;
            wr_valid_q  <= wr_valid;
        end
    end

    nbldpc_slice_stage #(
        .WIDTH (7 + 4)
    ) u_chk_port (
        .clk         (clk_core),
        .test_enable (scan_en),
        .enable      (chk_valid),
        .d           ({chk_addr, chk_coef}),
        .q           ({chk_addr_q, chk_coef_q})
    );

    nbldpc_slice_stage #(
        .WIDTH (7)
    ) u_rd_port (
        .clk         (clk_core),
        .test_enable (scan_en),
        .enable      (rd_valid),
        .d           (rd_addr),
        .q           (rd_addr_q)
    );

    nbldpc_slice_stage #(
        .WIDTH (7 + 96)
    ) u_wr_port (
        .clk         (clk_core),
        .test_enable (scan_en),
        .enable      (wr_valid),
        .d           ({wr_addr, wr_data}),
        .q           ({wr_addr_q, wr_data_q})
    );

    // --------------------------------------------------------------
    // Edge store
    // --------------------------------------------------------------

    logic                 store_read_enable;
    logic [7:0]           store_read_row;
    logic [95:0]          store_read_data;
    logic                 store_write_enable;
    logic [7:0]           store_write_row;
    logic [95:0]          store_write_data;

    logic                 normal_valid;
    logic [TAG_WIDTH-1:0] normal_tag;
    logic [15:0][5:0]     normal_metric;
    logic [15:0][5:0]     write_message;

    // check phase reads bank 0, variable phase reads bank 1
    assign store_read_enable = chk_valid_q || rd_valid_q;
    assign store_read_row    = chk_valid_q ? {1'b0, chk_addr_q} : {1'b1, rd_addr_q};

    // check phase writes bank 1, variable phase writes bank 0
    assign store_write_enable = normal_valid || wr_valid_q;
    assign store_write_row    = normal_valid ? {1'b1, normal_tag[6:0]} : {1'b0, wr_addr_q};
    assign store_write_data   = normal_valid ? write_message : wr_data_q;

    nbldpc_edge_store u_edge_store (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .test_enable  (scan_en),
        .read_enable  (store_read_enable),
        .read_row     (store_read_row),
        .read_data    (store_read_data),
        .write_enable (store_write_enable),
        .write_row    (store_write_row),
        .write_data   (store_write_data)
    );

    assign rd_data = store_read_data;

    // --------------------------------------------------------------
    // Tag through the SRAM read
    // --------------------------------------------------------------

    logic                 issue_valid;
    logic [TAG_WIDTH-1:0] issue_tag;
    logic                 sample_valid;
    logic [TAG_WIDTH-1:0] sample_tag;
    logic                 capture_valid;
    logic [TAG_WIDTH-1:0] capture_tag;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid   <= 1'b0;
            sample_valid  <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            issue_valid   <= chk_valid_q;
            sample_valid  <= issue_valid;
            capture_valid <= sample_valid;
        end
    end

    nbldpc_slice_stage #(
        .WIDTH (TAG_WIDTH)
    ) u_issue_stage (
        .clk         (clk_core),
        .test_enable (scan_en),
        .enable      (chk_valid_q),
        .d           ({chk_coef_q, chk_addr_q}),
        .q           (issue_tag)
    );

    nbldpc_slice_stage #(
        .WIDTH (TAG_WIDTH)
    ) u_sample_stage (
        .clk         (clk_core),
        .test_enable (scan_en),
        .enable      (issue_valid),
        .d           (issue_tag),
        .q           (sample_tag)
    );

    nbldpc_slice_stage #(
        .WIDTH (TAG_WIDTH)
    ) u_capture_stage (
        .clk         (clk_core),
        .test_enable (scan_en),
        .enable      (sample_valid),
        .d           (sample_tag),
        .q           (capture_tag)
    );

    // --------------------------------------------------------------
    // Read permutation, log to linear and transform
    // --------------------------------------------------------------

    logic [15:0][5:0]     permute_message;
    logic                 linear_valid;
    logic [TAG_WIDTH-1:0] linear_tag;
    logic [15:0][15:0]    linear_value;
    logic [15:0][16:0]    linear_signed;
    logic                 transform_valid;
    logic [TAG_WIDTH-1:0] transform_tag;
    logic [15:0][20:0]    transform_value;

    nbldpc_slice_read_permute u_read_permute (
        .coefficient (capture_tag[10:7]),
        .in_message  (store_read_data),
        .out_message (permute_message)
    );

    nbldpc_slice_to_linear #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_to_linear (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .in_valid    (capture_valid),
        .in_tag      (capture_tag),
        .in_metric   (permute_message),
        .out_valid   (linear_valid),
        .out_tag     (linear_tag),
        .out_linear  (linear_value)
    );

    always_comb begin
        for (int b = 0; b < 16; b++) begin
            linear_signed[b] = {1'b0, linear_value[b]};
        end
    end

    nbldpc_slice_wht #(
        .IN_WIDTH  (17),
        .TAG_WIDTH (TAG_WIDTH)
    ) u_transform (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .in_valid    (linear_valid),
        .in_tag      (linear_tag),
        .in_value    (linear_signed),
        .out_valid   (transform_valid),
        .out_tag     (transform_tag),
        .out_value   (transform_value)
    );

    // --------------------------------------------------------------
    // Combiner
    // --------------------------------------------------------------

    logic                 magnitude_valid;
    logic [TAG_WIDTH-1:0] magnitude_tag;
    logic [15:1]          magnitude_sign;
    logic [15:1]          magnitude_zero;
    logic [15:0][8:0]     magnitude_log;
    logic                 combine_valid;
    logic [TAG_WIDTH-3:0] combine_upper;
    logic [1:0]           combine_position;
    logic [TAG_WIDTH-1:0] combine_tag;
    logic [15:1][9:0]     combine_difference;
    logic [15:1]          combine_sign;
    logic [15:1]          combine_zero;

    nbldpc_slice_log_magnitude #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_log_magnitude (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .in_valid    (transform_valid),
        .in_tag      (transform_tag),
        .in_value    (transform_value),
        .out_valid   (magnitude_valid),
        .out_tag     (magnitude_tag),
        .out_sign    (magnitude_sign),
        .out_zero    (magnitude_zero),
        .out_log     (magnitude_log)
    );

    // the position within the check travels beside the rest of the tag
    nbldpc_slice_combiner #(
        .TAG_WIDTH (TAG_WIDTH - 2)
    ) u_combiner (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .test_enable    (scan_en),
        .in_valid       (magnitude_valid),
        .in_tag         (magnitude_tag[10:2]),
        .in_position    (magnitude_tag[1:0]),
        .in_sign        (magnitude_sign),
        .in_zero        (magnitude_zero),
        .in_log         (magnitude_log),
        .out_valid      (combine_valid),
        .out_tag        (combine_upper),
        .out_position   (combine_position),
        .out_difference (combine_difference),
        .out_sign       (combine_sign),
        .out_zero       (combine_zero)
    );

    assign combine_tag = {combine_upper, combine_position};

    // --------------------------------------------------------------
    // Inverse transform and normalization
    // --------------------------------------------------------------

    logic                 extrinsic_valid;
    logic [TAG_WIDTH-1:0] extrinsic_tag;
    logic [15:0][17:0]    extrinsic_value;
    logic                 inverse_valid;
    logic [TAG_WIDTH-1:0] inverse_tag;
    logic [15:0][21:0]    inverse_value;
    logic                 cost_valid;
    logic [TAG_WIDTH-1:0] cost_tag;
    logic [15:0][8:0]     cost;

    nbldpc_slice_from_log #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_from_log (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .test_enable   (scan_en),
        .in_valid      (combine_valid),
        .in_tag        (combine_tag),
        .in_difference (combine_difference),
        .in_sign       (combine_sign),
        .in_zero       (combine_zero),
        .out_valid     (extrinsic_valid),
        .out_tag       (extrinsic_tag),
        .out_value     (extrinsic_value)
    );

    nbldpc_slice_wht #(
        .IN_WIDTH  (18),
        .TAG_WIDTH (TAG_WIDTH)
    ) u_inverse_transform (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .in_valid    (extrinsic_valid),
        .in_tag      (extrinsic_tag),
        .in_value    (extrinsic_value),
        .out_valid   (inverse_valid),
        .out_tag     (inverse_tag),
        .out_value   (inverse_value)
    );

    nbldpc_slice_to_log #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_to_log (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .in_valid    (inverse_valid),
        .in_tag      (inverse_tag),
        .in_value    (inverse_value),
        .out_valid   (cost_valid),
        .out_tag     (cost_tag),
        .out_cost    (cost)
    );

    nbldpc_slice_normalize #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_normalize (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .in_valid    (cost_valid),
        .in_tag      (cost_tag),
        .in_cost     (cost),
        .out_valid   (normal_valid),
        .out_tag     (normal_tag),
        .out_metric  (normal_metric)
    );

    // --------------------------------------------------------------
    // Write permutation
    // --------------------------------------------------------------

    nbldpc_slice_write_permute u_write_permute (
        .coefficient (normal_tag[10:7]),
        .in_message  (normal_metric),
        .out_message (write_message)
    );

    // --------------------------------------------------------------
    // Busy flag
    // --------------------------------------------------------------

    // An edge counts from the cycle after its port register to the cycle
    // after its write launch, so chk_busy falls with the SRAM write edge.
    logic       write_launched;
    logic [4:0] in_flight;
    logic [4:0] in_flight_next;

    assign in_flight_next = in_flight + 5'(chk_valid_q) - 5'(write_launched);

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            write_launched <= 1'b0;
            in_flight      <= '0;
            chk_busy       <= 1'b0;
        end else begin
            write_launched <= normal_valid;
            in_flight      <= in_flight_next;
            chk_busy       <= (in_flight_next != '0);
        end
    end

    // --------------------------------------------------------------
    // Assertions
    // --------------------------------------------------------------

    initial assert (READ_TO_WRITE_LATENCY <= MAX_LATENCY);

    // Properties are written without implication, which some synthesis
    // front ends do not read. Each request reaches the macro pins through
    // one launch register, so request to request equals SRAM edge to
    // SRAM edge.
    assert property (@(posedge clk_core) disable iff (!rst_n)
        !normal_valid
        || ($past(chk_valid_q, READ_TO_WRITE_LATENCY)
            && $past(chk_addr_q, READ_TO_WRITE_LATENCY) == normal_tag[6:0]));

    // A reset clears edges in flight, and the specified minimum reset is
    // longer than the latency, so this holds across resets of that length.
    assert property (@(posedge clk_core) disable iff (!rst_n)
        !$past(chk_valid_q, READ_TO_WRITE_LATENCY) || normal_valid);

    // the four edges of a check on consecutive cycles
    assert property (@(posedge clk_core) disable iff (!rst_n)
        !$past(chk_valid_q && chk_addr_q[1:0] != 2'd3)
        || (chk_valid_q && chk_addr_q == $past(chk_addr_q) + 7'd1));

    assert property (@(posedge clk_core) disable iff (!rst_n)
        !(chk_valid_q && chk_addr_q[1:0] != 2'd0)
        || ($past(chk_valid_q) && $past(chk_addr_q) == chk_addr_q - 7'd1));

    // phases never overlap at a port of the store
    assert property (@(posedge clk_core) disable iff (!rst_n)
        !(chk_valid_q && rd_valid_q));

    assert property (@(posedge clk_core) disable iff (!rst_n)
        !(normal_valid && wr_valid_q));

endmodule
