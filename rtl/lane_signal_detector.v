// Detector of a signal at the lane input, counted in blocks of raw ADC words.
module lane_signal_detector (
    input  wire        clk,
    input  wire        reset,
    input  wire [47:0] word,
    input  wire        word_valid,
    output reg         signal
);

    // HIGH WORD
    // A sample of 16 or more, or of -17 or less, has bits 5 and 4 unequal.
    wire [7:0] high;

    genvar sample;
    generate
        for (sample = 0; sample < 8; sample = sample + 1) begin : samples
            assign high[sample] = word[6 * sample + 5] ^ word[6 * sample + 4];
        end
    endgenerate

    wire high_word = |high;

    // BLOCK COUNT
    // The signal returns as soon as a block has 8 high words, so that the loop
    // runs again before the checker can relock. A loss is taken only at the end
    // of a block.
    reg  [4:0] block;
    reg  [3:0] high_count;             // saturates at 8
    wire [3:0] count = (high_word && !high_count[3]) ? high_count + 4'd1 : high_count;

    always @(posedge clk) begin
        if (reset) begin
            block      <= 5'd0;
            high_count <= 4'd0;
            signal     <= 1'b1;
        end else if (word_valid) begin
            block <= block + 5'd1;
            if (block == 5'd31) begin
                high_count <= 4'd0;
                signal     <= count[3];
            end else begin
                high_count <= count;
                if (count[3])
                    signal <= 1'b1;
            end
        end
    end

endmodule
