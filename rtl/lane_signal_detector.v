// Detector of a signal at the lane input, counted in blocks of raw ADC words.
module lane_signal_detector (
    input  wire        clk,
    input  wire        reset,
    input  wire [47:0] word,
    input  wire        word_valid,
    output reg         signal
);

    localparam [7:0] SIGNAL_SAMPLES = 8'd140;  // in a block of 64 words
    localparam [5:0] HALF_SAMPLES   = 6'd56;   // in each half of it

    // LARGE SAMPLES
    // A sample is large at 6 or more, or at -7 or less. The one's complement
    // magnitude keeps this to a few gates and treats both signs alike.
    wire [7:0] large_sample;

    genvar sample;
    generate
        for (sample = 0; sample < 8; sample = sample + 1) begin : samples
            wire [4:0] magnitude = word[6 * sample +: 5] ^ {5{word[6 * sample + 5]}};
            assign large_sample[sample] = magnitude[4] | magnitude[3] | (magnitude[2] & magnitude[1]);
        end
    endgenerate

    wire [1:0] pair0 = large_sample[0] + large_sample[1];
    wire [1:0] pair1 = large_sample[2] + large_sample[3];
    wire [1:0] pair2 = large_sample[4] + large_sample[5];
    wire [1:0] pair3 = large_sample[6] + large_sample[7];
    wire [3:0] word_count = (pair0 + pair1) + (pair2 + pair3);

    // BLOCK AND HALF COUNTS
    // The signal returns in the word that brings its block to 140 large
    // samples, so that the loop runs again before the checker can relock. It
    // is lost at the end of a half block below 56, which sees a loss within
    // 32 to 64 words, or at the end of a block below 140.
    reg  [5:0] block;
    reg  [7:0] block_count;            // saturates at 140
    reg  [5:0] half_count;             // saturates at 56

    wire [8:0] block_sum    = block_count + word_count;
    wire       block_enough = (block_sum >= {1'b0, SIGNAL_SAMPLES});
    wire [6:0] half_sum     = half_count + word_count;
    wire       half_enough  = (half_sum >= {1'b0, HALF_SAMPLES});
    wire       half_end     = (block[4:0] == 5'd31);
    wire       block_end    = (block == 6'd63);

    wire present = (signal | block_enough) & (half_enough | !half_end) & (block_enough | !block_end);

    always @(posedge clk) begin
        if (reset) begin
            block       <= 6'd0;
            block_count <= 8'd0;
            half_count  <= 6'd0;
            signal      <= 1'b1;
        end else if (word_valid) begin
            block  <= block + 6'd1;
            signal <= present;

            if (block_end)
                block_count <= 8'd0;
            else
                block_count <= block_enough ? SIGNAL_SAMPLES : block_sum[7:0];

            if (half_end)
                half_count <= 6'd0;
            else
                half_count <= half_enough ? HALF_SAMPLES : half_sum[5:0];
        end
    end

endmodule
