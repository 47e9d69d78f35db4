// Sign-sign LMS adaptation of the FFE taps and the DFE tap.
module lane_adaptation #(
    parameter FFE_TAPS = 3
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [15:0] decision,
    input  wire [63:0] error,
    input  wire        decision_valid,
    input  wire        locked,
    input  wire        signal,         // taps hold while no signal is seen
    input  wire        loop_freeze,
    input  wire [4:0]  adapt_freeze,   // pre, main, post2, post3, h1
    input  wire [19:0] adapt_step,
    input  wire [4:0]  tap_write,
    input  wire [7:0]  tap_wdata,
    input  wire        searching,
    input  wire        preset,
    input  wire [2:0]  preset_select,
    output wire [7:0]  tap_pre,
    output wire [7:0]  tap_main,
    output wire [7:0]  tap_post2,
    output wire [7:0]  tap_post3,
    output wire [7:0]  tap_h1,
    output wire [9:0]  h1_triple
);

    function [3:0] count_ones;
        input [7:0] bits;
        integer index;
        begin
            count_ones = 4'd0;
            for (index = 0; index < 8; index = index + 1)
                count_ones = count_ones + bits[index];
        end
    endfunction

    // HISTORY
    // Votes are taken over the previous valid word, because the precursor vote
    // of its last symbol needs the first decision of the current word.
    reg [15:0] prior_decision;
    reg [7:0]  prior_error_sign;
    reg [2:0]  older_sign;             // signs of symbols 5 to 7 two words back

    always @(posedge clk) begin
        if (reset) begin
            prior_decision   <= 16'd0;
            prior_error_sign <= 8'd0;
            older_sign       <= 3'd0;
        end else if (decision_valid) begin
            prior_decision   <= decision;
            prior_error_sign <= {error[63], error[55], error[47], error[39], error[31], error[23], error[15], error[7]};
            older_sign       <= {prior_decision[15], prior_decision[13], prior_decision[11]};
        end
    end

    // VOTES
    // Index 3 + i of sign_sequence is the sign of decision i of the vote word (1 positive).
    wire [11:0] sign_sequence = {decision[1],
                                 prior_decision[15], prior_decision[13], prior_decision[11], prior_decision[9],
                                 prior_decision[7], prior_decision[5], prior_decision[3], prior_decision[1],
                                 older_sign};

    wire [7:0] vote_pre;
    wire [7:0] vote_main;
    wire [7:0] vote_post2;
    wire [7:0] vote_post3;
    wire [7:0] vote_h1;
    wire [7:0] inner;

    genvar symbol;
    generate
        for (symbol = 0; symbol < 8; symbol = symbol + 1) begin : symbols
            wire negative = prior_error_sign[symbol];

            assign vote_pre[symbol]   = ~(negative ^ sign_sequence[symbol + 4]);
            assign vote_main[symbol]  = ~(negative ^ sign_sequence[symbol + 3]);
            assign vote_post2[symbol] = ~(negative ^ sign_sequence[symbol + 1]);
            assign vote_post3[symbol] = ~(negative ^ sign_sequence[symbol]);
            assign vote_h1[symbol]    = negative ^ sign_sequence[symbol + 2];
            assign inner[symbol]      = prior_decision[2 * symbol];
        end
    endgenerate

    // MAIN TAP STEERING
    wire [3:0] inner_count = count_ones(inner);
    wire       steer_up    = !locked && (inner_count >= 4'd7);
    wire       steer_down  = !locked && (inner_count <= 4'd1);

    reg [3:0] count_pre;
    reg [3:0] count_main;
    reg [3:0] count_h1;
    reg       count_valid;

    always @(posedge clk) begin
        count_pre  <= count_ones(vote_pre);
        count_main <= steer_up ? 4'd8 : steer_down ? 4'd0 : count_ones(vote_main);
        count_h1   <= count_ones(vote_h1);
    end

    always @(posedge clk) begin
        if (reset)
            count_valid <= 1'b0;
        else
            count_valid <= decision_valid;
    end

    // SEARCH PRESETS AND STEPS
    // A preset loads the accumulator as a host write does. A host write ends
    // the search a cycle before its tap write arrives, so the two never meet.
    reg [7:0] preset_main;
    reg [7:0] preset_h1;

    always @(*) begin
        case (preset_select)
            3'd0: begin
                preset_main = 8'd64;
                preset_h1   = 8'd0;
            end
            3'd1: begin
                preset_main = 8'd88;
                preset_h1   = 8'd12;
            end
            3'd2: begin
                preset_main = 8'd128;
                preset_h1   = 8'd20;
            end
            3'd3: begin
                preset_main = 8'd168;
                preset_h1   = 8'd28;
            end
            default: begin
                preset_main = 8'd208;
                preset_h1   = 8'd36;
            end
        endcase
    end

    wire       main_write = tap_write[1] | preset;
    wire       h1_write   = tap_write[4] | preset;
    wire [7:0] main_data  = preset ? preset_main : tap_wdata;
    wire [7:0] h1_data    = preset ? preset_h1 : tap_wdata;
    wire [3:0] main_step  = searching ? 4'd5 : adapt_step[7:4];
    wire [3:0] h1_step    = searching ? 4'd5 : adapt_step[19:16];

    // TAPS
    lane_adapt_tap #(.RESET_VALUE(8'd0)) u_pre (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .adapt              (count_valid && signal && !adapt_freeze[0] && loop_freeze),
        .votes              (count_pre),
        .step               (adapt_step[3:0]),
        .write              (tap_write[0]),
        .write_data         (tap_wdata),
        .coefficient        (tap_pre),
        .coefficient_triple ()
    );

    lane_adapt_tap #(.RESET_VALUE(8'd64), .UNSIGNED(1)) u_main (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .adapt              (count_valid && signal && !adapt_freeze[1]),
        .votes              (count_main),
        .step               (main_step),
        .write              (main_write),
        .write_data         (main_data),
        .coefficient        (tap_main),
        .coefficient_triple ()
    );

    generate
        if (FFE_TAPS >= 3) begin : post2
            reg [3:0] count;

            always @(posedge clk)
                count <= count_ones(vote_post2);

            lane_adapt_tap #(.RESET_VALUE(8'd0)) u_post2 (
                .clk                (clk),
                .reset              (reset),
                .scan_en            (scan_en),
                .adapt              (count_valid && signal && !adapt_freeze[2]),
                .votes              (count),
                .step               (adapt_step[11:8]),
                .write              (tap_write[2]),
                .write_data         (tap_wdata),
                .coefficient        (tap_post2),
                .coefficient_triple ()
            );
        end else begin : no_post2
            assign tap_post2 = 8'd0;
        end

        if (FFE_TAPS >= 4) begin : post3
            reg [3:0] count;

            always @(posedge clk)
                count <= count_ones(vote_post3);

            lane_adapt_tap #(.RESET_VALUE(8'd0)) u_post3 (
                .clk                (clk),
                .reset              (reset),
                .scan_en            (scan_en),
                .adapt              (count_valid && signal && !adapt_freeze[3]),
                .votes              (count),
                .step               (adapt_step[15:12]),
                .write              (tap_write[3]),
                .write_data         (tap_wdata),
                .coefficient        (tap_post3),
                .coefficient_triple ()
            );
        end else begin : no_post3
            assign tap_post3 = 8'd0;
        end
    endgenerate

    lane_adapt_tap #(.RESET_VALUE(8'd0), .TRIPLE(1)) u_h1 (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .adapt              (count_valid && signal && !adapt_freeze[4]),
        .votes              (count_h1),
        .step               (h1_step),
        .write              (h1_write),
        .write_data         (h1_data),
        .coefficient        (tap_h1),
        .coefficient_triple (h1_triple)
    );

endmodule
