// Proportional-integral loop filter, phase accumulator and coefficient registers.
module lane_loop_filter (
    input  wire               clk,
    input  wire               reset,
    input  wire signed [13:0] ted,
    input  wire               ted_valid,
    input  wire [3:0]         kp_mant,
    input  wire [3:0]         kp_shift,
    input  wire [3:0]         ki_mant,
    input  wire [3:0]         ki_shift,
    input  wire               loop_freeze,
    input  wire               locked,
    output reg  signed [23:0] phase,
    output reg  [31:0]        coefficients     // c(-1) in [7:0] to c(2) in [31:24]
);

    // COEFFICIENT TABLE
    // Cubic Lagrange weights at mu = m/64, scaled by 64 and rounded half away from zero.
    function [7:0] lagrange;
        input integer numerator;
        input integer denominator;
        integer magnitude;
        begin
            magnitude = (numerator < 0) ? -numerator : numerator;
            magnitude = (2 * magnitude + denominator) / (2 * denominator);
            lagrange  = (numerator < 0) ? -magnitude : magnitude;
        end
    endfunction

    function [2047:0] coefficient_table;
        input integer sets;
        integer m;
        begin
            coefficient_table = 2048'd0;
            for (m = 0; m < sets; m = m + 1) begin
                coefficient_table[32 * m +: 8]      = lagrange(-m * (m - 64) * (m - 128), 24576);
                coefficient_table[32 * m + 8 +: 8]  = lagrange((m + 64) * (m - 64) * (m - 128), 8192);
                coefficient_table[32 * m + 16 +: 8] = lagrange(-(m + 64) * m * (m - 128), 8192);
                coefficient_table[32 * m + 24 +: 8] = lagrange((m + 64) * m * (m - 64), 24576);
            end
        end
    endfunction

    localparam [2047:0] TABLE       = coefficient_table(64);
    localparam [31:0]   FIRST_SET   = TABLE[31:0];
    localparam [31:0]   LAST_SET    = TABLE[2047:2016];

    localparam signed [34:0] UI         = 35'sd4194304;
    localparam signed [34:0] WRAP_LIMIT = 35'sd3145728;     // 0.75 UI
    localparam signed [34:0] PHASE_MAX  = 35'sd8388607;
    localparam signed [34:0] PHASE_MIN  = -35'sd8388608;

    // LOOP GAIN
    wire signed [4:0]  kp_value         = {1'b0, kp_mant};
    wire signed [4:0]  ki_value         = {1'b0, ki_mant};
    wire signed [17:0] prop_product     = ted * kp_value;
    wire signed [17:0] integral_product = ted * ki_value;
    wire signed [32:0] prop_term        = prop_product <<< kp_shift;
    wire signed [32:0] integral_step    = integral_product <<< ki_shift;

    reg signed [32:0] prop;
    reg signed [31:0] integral;
    reg               prop_valid;

    always @(posedge clk)
        prop <= prop_term;

    always @(posedge clk) begin
        if (reset)
            prop_valid <= 1'b0;
        else
            prop_valid <= ted_valid;
    end

    // INTEGRAL PATH
    wire signed [33:0] integral_sum = integral + integral_step;

    always @(posedge clk) begin
        if (reset)
            integral <= 32'sd0;
        else if (ted_valid && !loop_freeze)
            integral <= (integral_sum > 34'sd2147483647) ? 32'h7fffffff :
                        (integral_sum < -34'sd2147483648) ? 32'h80000000 : integral_sum[31:0];
    end

    // PHASE UPDATE
    wire signed [23:0] integral_part = integral[31:8];
    wire signed [34:0] phase_sum     = phase + prop + integral_part;

    // Unlocked, the phase moves by one UI past +-0.75 UI and can only saturate
    // when a single step is larger than about two UI.
    wire wrap_back    = !locked && (phase_sum > WRAP_LIMIT);
    wire wrap_forward = !locked && (phase_sum < -WRAP_LIMIT);
    wire high = locked ? (phase_sum > PHASE_MAX) : (phase_sum > PHASE_MAX + UI);
    wire low  = locked ? (phase_sum < PHASE_MIN) : (phase_sum < PHASE_MIN - UI);

    wire [1:0] whole = phase_sum[23:22] - wrap_back + wrap_forward;

    // COEFFICIENT LOOKUP
    // The wrap never changes bits 21:0, so the set is looked up from the raw sum
    // in parallel with the wrap and saturation logic.
    wire [31:0] set = TABLE[32 * phase_sum[21:16] +: 32];

    always @(posedge clk) begin
        if (reset) begin
            phase        <= 24'sd0;
            coefficients <= FIRST_SET;
        end else if (prop_valid && !loop_freeze) begin
            if (high) begin
                phase        <= PHASE_MAX[23:0];
                coefficients <= LAST_SET;
            end else if (low) begin
                phase        <= PHASE_MIN[23:0];
                coefficients <= FIRST_SET;
            end else begin
                phase        <= {whole, phase_sum[21:0]};
                coefficients <= set;
            end
        end
    end

endmodule
