// Datapath of one lane, from the ADC input register to the timing loop and adaptation.
module lane_datapath #(
    parameter FFE_TAPS = 3
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [47:0] adc_data,
    input  wire        adc_valid,
    input  wire [3:0]  kp_mant,
    input  wire [3:0]  kp_shift,
    input  wire [3:0]  ki_mant,
    input  wire [3:0]  ki_shift,
    input  wire        loop_freeze,
    input  wire [4:0]  adapt_freeze,
    input  wire [19:0] adapt_step,
    input  wire [4:0]  tap_write,
    input  wire [7:0]  tap_wdata,
    input  wire        locked,
    input  wire [1:0]  pattern,
    input  wire        host_write,
    output wire [47:0] adc_word,
    output wire        adc_word_valid,
    output wire [15:0] dec_bits,
    output wire        dec_valid,
    output wire [7:0]  phase_index,
    output wire [23:0] phase_acc,
    output wire [7:0]  tap_pre,
    output wire [7:0]  tap_main,
    output wire [7:0]  tap_post2,
    output wire [7:0]  tap_post3,
    output wire [7:0]  tap_h1,
    output wire        search_restart,
    output wire [4:0]  acquisition_state,      // no eye, walk, measure, search
    output wire        offset_on
);

    wire [31:0] coefficients;
    wire [63:0] y;
    wire        y_valid;
    wire [63:0] z;
    wire        z_valid;
    wire [9:0]  h1_triple;
    wire [63:0] error;
    wire [63:0] z_aligned;
    wire [13:0] ted;
    wire        ted_valid;
    wire        loop_valid;
    wire        searching;
    wire        measuring;
    wire        track;
    wire [13:0] offset_negative;
    wire        search_entry;
    wire        search_step;
    wire        search_shift;
    wire        search_back;
    wire        search_centre;
    wire [3:0]  centre_width;
    wire        integral_clear;
    wire        preset;
    wire [2:0]  preset_select;
    wire [1:0]  walk_state;
    wire        no_eye;
    wire        signal;
    wire        loop_track;

    // INTERPOLATOR
    lane_interpolator u_interpolator (
        .clk          (clk),
        .reset        (reset),
        .adc_data     (adc_data),
        .adc_valid    (adc_valid),
        .base         (phase_acc[23:22]),
        .coefficients (coefficients),
        .word         (adc_word),
        .word_valid   (adc_word_valid),
        .y            (y),
        .y_valid      (y_valid)
    );

    // FFE
    lane_ffe #(.FFE_TAPS(FFE_TAPS)) u_ffe (
        .clk       (clk),
        .reset     (reset),
        .y         (y),
        .y_valid   (y_valid),
        .tap_pre   (tap_pre),
        .tap_main  (tap_main),
        .tap_post2 (tap_post2),
        .tap_post3 (tap_post3),
        .z         (z),
        .z_valid   (z_valid)
    );

    // DFE
    lane_dfe u_dfe (
        .clk            (clk),
        .reset          (reset),
        .z              (z),
        .z_valid        (z_valid),
        .h1             (tap_h1),
        .h1_triple      (h1_triple),
        .decision       (dec_bits),
        .error          (error),
        .z_aligned      (z_aligned),
        .decision_valid (dec_valid)
    );

    // SIGNAL DETECTOR
    lane_signal_detector u_signal (
        .clk        (clk),
        .reset      (reset),
        .word       (adc_word),
        .word_valid (adc_word_valid),
        .signal     (signal)
    );

    // TIMING LOOP
    // Without a signal the loop holds its phase and integral as it does
    // outside tracking.
    assign loop_track = track & signal;

    lane_timing_detector u_detector (
        .clk             (clk),
        .reset           (reset),
        .z               (z_aligned),
        .decision        (dec_bits),
        .decision_valid  (dec_valid),
        .track           (loop_track),
        .offset_on       (offset_on),
        .offset_negative (offset_negative),
        .ted             (ted),
        .ted_valid       (ted_valid),
        .loop_valid      (loop_valid)
    );

    lane_loop_filter u_loop_filter (
        .clk            (clk),
        .reset          (reset),
        .ted            (ted),
        .ted_valid      (loop_valid),
        .kp_mant        (kp_mant),
        .kp_shift       (kp_shift),
        .ki_mant        (ki_mant),
        .ki_shift       (ki_shift),
        .loop_freeze    (loop_freeze),
        .locked         (locked),
        .track          (loop_track),
        .search_entry   (search_entry),
        .search_step    (search_step),
        .search_shift   (search_shift),
        .search_back    (search_back),
        .search_centre  (search_centre),
        .centre_width   (centre_width),
        .integral_clear (integral_clear),
        .phase          (phase_acc),
        .coefficients   (coefficients)
    );

    // SEARCH FOR THE EYE
    lane_acquisition u_acquisition (
        .clk             (clk),
        .reset           (reset),
        .ted             (ted),
        .ted_valid       (ted_valid),
        .locked          (locked),
        .loop_freeze     (loop_freeze),
        .pattern         (pattern),
        .host_write      (host_write),
        .signal          (signal),
        .searching       (searching),
        .measuring       (measuring),
        .track           (track),
        .offset_on       (offset_on),
        .offset_negative (offset_negative),
        .search_entry    (search_entry),
        .search_step     (search_step),
        .search_shift    (search_shift),
        .search_back     (search_back),
        .search_centre   (search_centre),
        .width           (centre_width),
        .integral_clear  (integral_clear),
        .checker_restart (search_restart),
        .preset          (preset),
        .preset_select   (preset_select),
        .walk_state      (walk_state),
        .no_eye          (no_eye)
    );

    assign acquisition_state = {no_eye, walk_state, measuring, searching};

    assign phase_index = phase_acc[23:16];

    // ADAPTATION
    lane_adaptation #(.FFE_TAPS(FFE_TAPS)) u_adaptation (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .decision       (dec_bits),
        .error          (error),
        .decision_valid (dec_valid),
        .locked         (locked),
        .signal         (signal),
        .loop_freeze    (loop_freeze),
        .adapt_freeze   (adapt_freeze),
        .adapt_step     (adapt_step),
        .tap_write      (tap_write),
        .tap_wdata      (tap_wdata),
        .searching      (searching),
        .preset         (preset),
        .preset_select  (preset_select),
        .tap_pre        (tap_pre),
        .tap_main       (tap_main),
        .tap_post2      (tap_post2),
        .tap_post3      (tap_post3),
        .tap_h1         (tap_h1),
        .h1_triple      (h1_triple)
    );

endmodule
