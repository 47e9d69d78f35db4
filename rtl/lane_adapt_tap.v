// Sign-sign LMS accumulator of one equalizer tap.
module lane_adapt_tap #(
    parameter [7:0] RESET_VALUE = 8'd0,
    parameter       TRIPLE      = 0,
    parameter       UNSIGNED    = 0        // coefficient 0 to 255
) (
    input  wire       clk,
    input  wire       reset,
    input  wire       scan_en,
    input  wire       adapt,
    input  wire [3:0] votes,            // number of +1 votes, 0 to 8
    input  wire [3:0] step,
    input  wire       write,
    input  wire [7:0] write_data,
    output wire [7:0] coefficient,
    output wire [9:0] coefficient_triple
);

    localparam signed [21:0] ACCUMULATOR_MAX = UNSIGNED ? 22'sd1048575 : 22'sd524287;
    localparam signed [21:0] ACCUMULATOR_MIN = UNSIGNED ? 22'sd0 : -22'sd524288;

    // CLOCK GATE
    wire gated_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (adapt | write),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // UPDATE
    reg signed [19:0] accumulator;

    wire        [3:0]  shift     = (step > 4'd9) ? 4'd9 : step;
    wire signed [4:0]  half_sum  = {1'b0, votes} - 5'sd4;
    wire signed [21:0] increment = half_sum <<< (shift + 4'd1);
    wire signed [21:0] current   = {(UNSIGNED ? 2'b00 : {2{accumulator[19]}}), accumulator};
    wire signed [21:0] total     = current + increment;

    wire signed [19:0] saturated = (total > ACCUMULATOR_MAX) ? ACCUMULATOR_MAX[19:0] :
                                   (total < ACCUMULATOR_MIN) ? ACCUMULATOR_MIN[19:0] : total[19:0];

    // The gate opens only for reset, a write or an update, so the last case needs no enable.
    wire [19:0] next = reset ? {RESET_VALUE, 12'd0} :
                       write ? {write_data, 12'd0} : saturated;

    always @(posedge gated_clk)
        accumulator <= next;

    assign coefficient = accumulator[19:12];

    // TRIPLE FOR THE DFE
    generate
        if (TRIPLE) begin : triple
            wire signed [7:0] next_coefficient = next[19:12];
            reg  signed [9:0] value;

            always @(posedge gated_clk)
                value <= next_coefficient + (next_coefficient <<< 1);

            assign coefficient_triple = value;
        end else begin : no_triple
            assign coefficient_triple = 10'd0;
        end
    endgenerate

endmodule
