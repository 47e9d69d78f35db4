// One-tap PAM4 decision feedback equalizer with speculative slicing.
module lane_dfe (
    input  wire        clk,
    input  wire        reset,
    input  wire [63:0] z,
    input  wire        z_valid,
    input  wire [7:0]  h1,
    input  wire [9:0]  h1_triple,
    output wire [15:0] decision,       // Gray {b1, b0} per symbol
    output wire [63:0] error,
    output reg  [63:0] z_aligned,      // z of the same word as decision
    output reg         decision_valid
);

    // Decisions travel as Gray codes: 00 is -3, 01 is -1, 11 is +1, 10 is +3.
    // Bit 1 is then the sign of the level and bit 0 marks an inner level.

    // SLICER
    function [9:0] slice;             // {error, decision}
        input signed [10:0] level;
        reg [1:0]          gray;
        reg signed [11:0]  residual;
        begin
            gray[1] = ~level[10];
            gray[0] = (level >= -11'sd32) && (level < 11'sd32);
            case (gray)
                2'b00:   residual = level + 12'sd48;
                2'b01:   residual = level + 12'sd16;
                2'b11:   residual = level - 12'sd16;
                default: residual = level - 12'sd48;
            endcase
            if (residual > 12'sd127)
                slice = {8'h7f, gray};
            else if (residual < -12'sd128)
                slice = {8'h80, gray};
            else
                slice = {residual[7:0], gray};
        end
    endfunction

    reg [63:0] z_delayed;
    reg        candidate_valid;
    reg [1:0]  seed;                   // last decision of the previous valid word

    always @(posedge clk) begin
        z_delayed <= z;
        z_aligned <= z_delayed;
    end

    always @(posedge clk) begin
        if (reset) begin
            candidate_valid <= 1'b0;
            decision_valid  <= 1'b0;
        end else begin
            candidate_valid <= z_valid;
            decision_valid  <= candidate_valid;
        end
    end

    wire signed [7:0] tap      = h1;
    wire signed [9:0] tap_wide = h1_triple;

    wire [1:0] chain [0:8];
    assign chain[0] = seed;

    genvar symbol;
    generate
        for (symbol = 0; symbol < 8; symbol = symbol + 1) begin : symbols
            wire signed [7:0] sample = z[8 * symbol +: 8];

            // SPECULATION
            // One candidate per previous decision, indexed by its Gray code.
            wire signed [10:0] after_minus3 = sample + tap_wide;
            wire signed [10:0] after_minus1 = sample + tap;
            wire signed [10:0] after_plus1  = sample - tap;
            wire signed [10:0] after_plus3  = sample - tap_wide;

            reg [39:0] candidates;

            always @(posedge clk) begin
                candidates[9:0]   <= slice(after_minus3);
                candidates[19:10] <= slice(after_minus1);
                candidates[39:30] <= slice(after_plus1);
                candidates[29:20] <= slice(after_plus3);
            end

            // RESOLUTION
            wire [9:0] chosen = candidates[10 * chain[symbol] +: 10];

            assign chain[symbol + 1] = chosen[1:0];

            reg [9:0] resolved;

            always @(posedge clk)
                resolved <= chosen;

            assign decision[2 * symbol +: 2] = resolved[1:0];
            assign error[8 * symbol +: 8]    = resolved[9:2];
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            seed <= 2'b00;
        else if (candidate_valid)
            seed <= chain[8];
    end

endmodule
