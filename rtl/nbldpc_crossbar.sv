// ==============================================================
// nbldpc_crossbar.sv   edge routing and slice port registers
// ==============================================================

module nbldpc_crossbar
    import nbldpc_schedule_pkg::*;
    import nbldpc_code_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             check_valid,
    input  logic [6:0]       check_address,
    output logic [3:0]       check_busy,

    input  logic             read_valid,
    input  logic [1:0]       read_pair,
    input  logic [4:0]       read_index,
    input  logic [1:0]       capture_pair,
    input  logic [1:0]       next_write_pair,
    input  logic             write_valid,
    input  logic [1:0]       write_pair,
    input  logic [4:0]       write_index,
    output logic [3:0][95:0] port_message,
    input  logic [3:0][95:0] port_update,

    output logic [3:0]       slice_chk_valid,
    output logic [3:0][6:0]  slice_chk_addr,
    output logic [3:0][3:0]  slice_chk_coef,
    input  logic [3:0]       slice_chk_busy,
    output logic [3:0]       slice_rd_valid,
    output logic [3:0][6:0]  slice_rd_addr,
    input  logic [3:0][95:0] slice_rd_data,
    output logic [3:0]       slice_wr_valid,
    output logic [3:0][6:0]  slice_wr_addr,
    output logic [3:0][95:0] slice_wr_data
);

    logic [3:0][95:0] read_data;

    for (genvar slice = 0; slice < 4; slice++) begin : gen_slice

        // ------------------------------------------------------
        // Registers at the slice ports
        // ------------------------------------------------------

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slice_chk_valid[slice] <= 1'b0;
                slice_rd_valid[slice]  <= 1'b0;
                slice_wr_valid[slice]  <= 1'b0;
                check_busy[slice]      <= 1'b0;
            end else begin
                slice_chk_valid[slice] <= check_valid;
                slice_rd_valid[slice]  <= read_valid;
                slice_wr_valid[slice]  <= write_valid;
                check_busy[slice]      <= slice_chk_busy[slice];
            end
        end

        // The command and read addresses load only with their valids.
        // Loaded every cycle, the check address's top bits and the read
        // address's position bits came from equal registers, and synthesis
        // drove four slice pins from one flop.
        always_ff @(posedge clk) begin
            if (check_valid) begin
                slice_chk_addr[slice] <= check_address;
                slice_chk_coef[slice] <= edge_coefficient(2'(slice), check_address);
            end
            if (read_valid) begin
                slice_rd_addr[slice] <= edge_address(2'(slice), read_pair, read_index);
            end
            read_data[slice] <= slice_rd_data[slice];
        end

        // ------------------------------------------------------
        // Write registers
        // ------------------------------------------------------

        logic        write_clk;
        logic [1:0]  write_port;
        logic [6:0]  write_address;
        logic [95:0] write_data;

        // The port select is registered here a cycle ahead, so that it
        // does not travel from the sequencer with a fan-out of 96.
        always_ff @(posedge clk) begin
            write_port <= port_of_slice(2'(slice), next_write_pair);
        end

        nbldpc_clock_gate u_write_gate (
            .clk         (clk),
            .enable      (write_valid),
            .test_enable (scan_en),
            .gated_clk   (write_clk)
        );

        always_ff @(posedge write_clk) begin
            write_address <= edge_address(2'(slice), write_pair, write_index);
            write_data    <= port_update[write_port];
        end

        assign slice_wr_addr[slice] = write_address;
        assign slice_wr_data[slice] = write_data;

    end

    // ----------------------------------------------------------
    // Read routing
    // ----------------------------------------------------------

    // The table is indexed in place, not through slice_of_port: with line
    // coverage on, the simulator evaluated that call in a continuous
    // assignment out of order and swapped the ports of a new column pair.
    for (genvar port = 0; port < 4; port++) begin : gen_port
        assign port_message[port] = read_data[COLUMN_ROW[2 * int'(capture_pair) + port / 2][port % 2]];
    end

endmodule
