// Feed-forward equalizer with a precursor, the main tap and up to two post-cursors.
module lane_ffe #(
    parameter FFE_TAPS = 3
) (
    input  wire        clk,
    input  wire        reset,
    input  wire [63:0] y,
    input  wire        y_valid,
    input  wire [7:0]  tap_pre,
    input  wire [7:0]  tap_main,
    input  wire [7:0]  tap_post2,
    input  wire [7:0]  tap_post3,
    output wire [63:0] z,
    output reg         z_valid
);

    // FRAME
    reg [31:0] y_tail;          // symbols 4 to 7 of the previous word
    reg        y_tail_valid;
    reg        product_valid;

    always @(posedge clk)
        y_tail <= y[63:32];

    always @(posedge clk) begin
        if (reset) begin
            y_tail_valid  <= 1'b0;
            product_valid <= 1'b0;
            z_valid       <= 1'b0;
        end else begin
            y_tail_valid  <= y_valid;
            product_valid <= y_valid & y_tail_valid;
            z_valid       <= product_valid;
        end
    end

    // Index 3 + k is the main cursor of output symbol k.
    wire [95:0] stream = {y, y_tail};

    wire signed [7:0] c_pre   = tap_pre;
    wire signed [8:0] c_main  = {1'b0, tap_main};     // unsigned, 0 to 255
    wire signed [7:0] c_post2 = tap_post2;
    wire signed [7:0] c_post3 = tap_post3;

    genvar symbol;
    generate
        for (symbol = 0; symbol < 8; symbol = symbol + 1) begin : symbols
            wire signed [7:0] s_pre   = stream[8 * symbol + 32 +: 8];
            wire signed [7:0] s_main  = stream[8 * symbol + 24 +: 8];
            wire signed [7:0] s_post2 = stream[8 * symbol + 8 +: 8];
            wire signed [7:0] s_post3 = stream[8 * symbol +: 8];

            // PRODUCTS
            // Interpolated samples stay within -125..123, so 15 bits hold every
            // signed product and 16 bits the product with the unsigned main tap.
            reg  signed [14:0] product_pre;
            reg  signed [15:0] product_main;
            wire signed [14:0] term_post2;
            wire signed [14:0] term_post3;

            always @(posedge clk) begin
                product_pre  <= s_pre * c_pre;
                product_main <= s_main * c_main;
            end

            if (FFE_TAPS >= 3) begin : post2
                reg signed [14:0] product;
                always @(posedge clk)
                    product <= s_post2 * c_post2;
                assign term_post2 = product;
            end else begin : no_post2
                assign term_post2 = 15'sd0;
            end

            if (FFE_TAPS >= 4) begin : post3
                reg signed [14:0] product;
                always @(posedge clk)
                    product <= s_post3 * c_post3;
                assign term_post3 = product;
            end else begin : no_post3
                assign term_post3 = 15'sd0;
            end

            // SUM, ROUND, SATURATE
            wire signed [17:0] total   = product_pre + product_main + term_post2 + term_post3 + 18'sd32;
            wire signed [11:0] rounded = total[17:6];

            reg [7:0] sample;

            always @(posedge clk)
                sample <= (rounded > 12'sd127) ? 8'h7f : (rounded < -12'sd128) ? 8'h80 : rounded[7:0];

            assign z[8 * symbol +: 8] = sample;
        end
    endgenerate

endmodule
