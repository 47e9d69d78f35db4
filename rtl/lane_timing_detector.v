// Mueller-Muller timing error detector on the equalized samples before the DFE.
module lane_timing_detector (
    input  wire               clk,
    input  wire               reset,
    input  wire [63:0]        z,
    input  wire [15:0]        decision,
    input  wire               decision_valid,
    input  wire               track,
    input  wire               offset_on,
    input  wire signed [13:0] offset_negative,
    output reg  signed [13:0] ted,
    output reg                ted_valid,
    output reg                loop_valid      // a word for the loop filter, taken while tracking
);

    // Product of a sample with a decision level, given as a Gray code.
    function signed [9:0] scale;
        input signed [7:0] sample;
        input        [1:0] gray;
        reg   signed [9:0] magnitude;
        begin
            magnitude = gray[0] ? sample : sample + (sample <<< 1);
            scale     = gray[1] ? magnitude : -magnitude;
        end
    endfunction

    // HISTORY
    reg [7:0] prior_z;                 // symbol 7 of the previous valid word
    reg [1:0] prior_decision;
    reg       term_valid;

    always @(posedge clk) begin
        if (reset) begin
            prior_z        <= 8'd0;
            prior_decision <= 2'b00;
        end else if (decision_valid) begin
            prior_z        <= z[63:56];
            prior_decision <= decision[15:14];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            term_valid <= 1'b0;
            ted_valid  <= 1'b0;
            loop_valid <= 1'b0;
        end else begin
            term_valid <= decision_valid;
            ted_valid  <= term_valid;
            loop_valid <= term_valid & track;
        end
    end

    // TERMS
    wire [71:0] z_sequence        = {z, prior_z};
    wire [17:0] decision_sequence = {decision, prior_decision};

    wire signed [10:0] term [0:7];

    genvar symbol;
    generate
        for (symbol = 0; symbol < 8; symbol = symbol + 1) begin : symbols
            wire signed [7:0] z_current  = z_sequence[8 * symbol + 8 +: 8];
            wire signed [7:0] z_previous = z_sequence[8 * symbol +: 8];
            wire        [1:0] d_current  = decision_sequence[2 * symbol + 2 +: 2];
            wire        [1:0] d_previous = decision_sequence[2 * symbol +: 2];

            reg signed [10:0] value;

            always @(posedge clk)
                value <= scale(z_current, d_previous) - scale(z_previous, d_current);

            assign term[symbol] = value;
        end
    endgenerate

    // SUM
    // The offset enters the adder tree as a ninth operand, so that the loop
    // gets no further register stage. Outside tracking the word is the raw
    // sum, which the search measures.
    wire               centre      = track & offset_on;
    wire signed [13:0] offset_term = centre ? offset_negative : 14'sd0;
    wire signed [14:0] sum         = term[0] + term[1] + term[2] + term[3] + term[4] + term[5] + term[6] + term[7] + offset_term;
    wire signed [14:0] eighth      = sum >>> 3;

    always @(posedge clk)
        ted <= centre ? eighth[13:0] : sum[13:0];

endmodule
