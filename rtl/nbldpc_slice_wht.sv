// ==============================================================
// nbldpc_slice_wht.sv   16-point Walsh-Hadamard transform, two stages
// ==============================================================

module nbldpc_slice_wht #(
    parameter int IN_WIDTH  = 17,
    parameter int TAG_WIDTH = 1,
    localparam int MID_WIDTH = IN_WIDTH + 2,
    localparam int OUT_WIDTH = IN_WIDTH + 4
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       test_enable,
    input  logic                       in_valid,
    input  logic [TAG_WIDTH-1:0]       in_tag,
    input  logic [15:0][IN_WIDTH-1:0]  in_value,
    output logic                       out_valid,
    output logic [TAG_WIDTH-1:0]       out_tag,
    output logic [15:0][OUT_WIDTH-1:0] out_value
);

    // each butterfly adds one bit
    logic signed [IN_WIDTH:0]    first_input   [16];
    logic signed [IN_WIDTH:0]    first_middle  [16];
    logic signed [MID_WIDTH-1:0] first_output  [16];
    logic signed [OUT_WIDTH-2:0] second_input  [16];
    logic signed [OUT_WIDTH-2:0] second_middle [16];
    logic signed [OUT_WIDTH-1:0] second_output [16];

    logic                        middle_valid;
    logic [TAG_WIDTH-1:0]        middle_tag;
    logic [15:0][MID_WIDTH-1:0]  middle_value;
    logic [15:0][MID_WIDTH-1:0]  first_packed;
    logic [15:0][OUT_WIDTH-1:0]  second_packed;

    // butterflies 0 and 1
    always_comb begin
        for (int b = 0; b < 16; b++) begin
            first_input[b] = (IN_WIDTH + 1)'(signed'(in_value[b]));
        end

        for (int b = 0; b < 16; b++) begin
            if ((b & 1) == 0) begin
                first_middle[b] = first_input[b] + first_input[b ^ 1];
            end else begin
                first_middle[b] = first_input[b ^ 1] - first_input[b];
            end
        end

        for (int b = 0; b < 16; b++) begin
            if ((b & 2) == 0) begin
                first_output[b] = MID_WIDTH'(first_middle[b]) + MID_WIDTH'(first_middle[b ^ 2]);
            end else begin
                first_output[b] = MID_WIDTH'(first_middle[b ^ 2]) - MID_WIDTH'(first_middle[b]);
            end
            first_packed[b] = first_output[b];
        end
    end

    // butterflies 2 and 3
    always_comb begin
        for (int b = 0; b < 16; b++) begin
            second_input[b] = (OUT_WIDTH - 1)'(signed'(middle_value[b]));
        end

        for (int b = 0; b < 16; b++) begin
            if ((b & 4) == 0) begin
                second_middle[b] = second_input[b] + second_input[b ^ 4];
            end else begin
                second_middle[b] = second_input[b ^ 4] - second_input[b];
            end
        end

        for (int b = 0; b < 16; b++) begin
            if ((b & 8) == 0) begin
                second_output[b] = OUT_WIDTH'(second_middle[b]) + OUT_WIDTH'(second_middle[b ^ 8]);
            end else begin
                second_output[b] = OUT_WIDTH'(second_middle[b ^ 8]) - OUT_WIDTH'(second_middle[b]);
            end
            second_packed[b] = second_output[b];
        end
    end

    // stage registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            middle_valid <= 1'b0;
            out_valid    <= 1'b0;
        end else begin
            middle_valid <= in_valid;
            out_valid    <= middle_valid;
        end
    end

    nbldpc_slice_stage #(
        .WIDTH (TAG_WIDTH + 16 * MID_WIDTH)
    ) u_middle_stage (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (in_valid),
        .d           ({in_tag, first_packed}),
        .q           ({middle_tag, middle_value})
    );

    nbldpc_slice_stage #(
        .WIDTH (TAG_WIDTH + 16 * OUT_WIDTH)
    ) u_output_stage (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (middle_valid),
        .d           ({middle_tag, second_packed}),
        .q           ({out_tag, out_value})
    );

endmodule
