// ==============================================================
// nbldpc_syndrome.sv   check syndromes and unsatisfied-check count
// ==============================================================

module nbldpc_syndrome
    import nbldpc_schedule_pkg::*;
    import nbldpc_gf16_pkg::*;
(
    input  logic            clk,
    input  logic            scan_en,

    input  logic            clear,
    input  logic [1:0]      prepare_pair,
    input  logic [4:0]      prepare_index,
    input  logic            update_valid,
    input  logic [1:0][3:0] decision,

    output logic [7:0]      unsatisfied
);

    logic [3:0][31:0][3:0] syndrome;
    logic [3:0][5:0]       bank_count;

    for (genvar slice = 0; slice < 4; slice++) begin : gen_bank

        // ------------------------------------------------------
        // Edge of this block row
        // ------------------------------------------------------

        logic [6:0] address;
        logic [4:0] check;
        logic [3:0] coefficient;
        logic       odd;
        logic [3:0] product;

        assign address = edge_address(2'(slice), prepare_pair, prepare_index);

        always_ff @(posedge clk) begin
            check       <= address[6:2];
            coefficient <= edge_coefficient(2'(slice), address);
            odd         <= port_of_slice(2'(slice), prepare_pair) >= 2'd2;
        end

        assign product = gf16_multiply(coefficient, odd ? decision[1] : decision[0]);

        // ------------------------------------------------------
        // Check registers
        // ------------------------------------------------------

        for (genvar row = 0; row < 32; row++) begin : gen_check
            logic       check_clk;
            logic [3:0] value;

            nbldpc_clock_gate u_gate (
                .clk         (clk),
                .enable      (clear || (update_valid && check == 5'(row))),
                .test_enable (scan_en),
                .gated_clk   (check_clk)
            );

            always_ff @(posedge check_clk) begin
                if (clear) begin
                    value <= '0;
                end else begin
                    value <= value ^ product;
                end
            end

            assign syndrome[slice][row] = value;
        end

        // ------------------------------------------------------
        // Count of the bank
        // ------------------------------------------------------

        logic [31:0] nonzero;
        logic [5:0]  count;

        always_comb begin
            count = '0;
            for (int row = 0; row < 32; row++) begin
                nonzero[row] = syndrome[slice][row] != 4'd0;
                count        = count + 6'(nonzero[row]);
            end
        end

        always_ff @(posedge clk) begin
            bank_count[slice] <= count;
        end

    end

    // ----------------------------------------------------------
    // Total
    // ----------------------------------------------------------

    always_ff @(posedge clk) begin
        unsatisfied <= 8'(bank_count[0]) + 8'(bank_count[1])
                       + 8'(bank_count[2]) + 8'(bank_count[3]);
    end

endmodule
