// Four-tap polyphase interpolator over a window of two ADC words.
module lane_interpolator (
    input  wire        clk,
    input  wire        reset,
    input  wire [47:0] adc_data,
    input  wire        adc_valid,
    input  wire [1:0]  base,              // integer part of the phase, -2 to 1
    input  wire [31:0] coefficients,      // c(-1) in [7:0] to c(2) in [31:24]
    output reg  [47:0] word,
    output reg         word_valid,
    output wire [63:0] y,
    output reg         y_valid
);

    // INPUT REGISTERS
    reg [47:0] previous_word;
    reg        previous_valid;
    reg        product_valid;

    always @(posedge clk) begin
        word          <= adc_data;
        previous_word <= word;
    end

    always @(posedge clk) begin
        if (reset) begin
            word_valid     <= 1'b0;
            previous_valid <= 1'b0;
            product_valid  <= 1'b0;
            y_valid        <= 1'b0;
        end else begin
            word_valid     <= adc_valid;
            previous_valid <= word_valid;
            product_valid  <= word_valid & previous_valid;
            y_valid        <= product_valid;
        end
    end

    // BASE SELECT
    wire [95:0] window = {word, previous_word};
    wire [1:0]  offset = {~base[1], base[0]};   // base + 2

    wire signed [7:0] c_before = coefficients[7:0];
    wire signed [7:0] c_center = coefficients[15:8];
    wire signed [7:0] c_after  = coefficients[23:16];
    wire signed [7:0] c_far    = coefficients[31:24];

    genvar symbol;
    generate
        for (symbol = 0; symbol < 8; symbol = symbol + 1) begin : symbols
            wire [41:0] span = window[6 * symbol + 6 +: 42];
            wire [23:0] taps = span[6 * offset +: 24];

            wire signed [5:0] x_before = taps[5:0];
            wire signed [5:0] x_center = taps[11:6];
            wire signed [5:0] x_after  = taps[17:12];
            wire signed [5:0] x_far    = taps[23:18];

            // PRODUCTS
            // The generated table keeps the outer weights within -28..0 and the inner
            // ones within 0..76, so the products are kept at 11 and 13 bits.
            reg signed [10:0] product_before;
            reg signed [12:0] product_center;
            reg signed [12:0] product_after;
            reg signed [10:0] product_far;

            always @(posedge clk) begin
                product_before <= x_before * c_before;
                product_center <= x_center * c_center;
                product_after  <= x_after * c_after;
                product_far    <= x_far * c_far;
            end

            // SUM AND ROUND
            // The weights of every set sum to at most 126 in magnitude, so the
            // result stays within -126..126 and needs no saturation.
            wire signed [13:0] total = product_before + product_center + product_after + product_far + 14'sd16;

            reg [7:0] sample;

            always @(posedge clk)
                sample <= total[12:5];

            assign y[8 * symbol +: 8] = sample;
        end
    endgenerate

endmodule
