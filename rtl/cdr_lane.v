// One PAM4 receive lane with its control, checker and memories.
module cdr_lane #(
    parameter FFE_TAPS = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [47:0] adc_data,
    input  wire        adc_valid,

    output reg  [15:0] rx_dec,
    output reg  [15:0] rx_err,
    output reg         rx_valid,
    output reg         rx_lock,
    output reg  [7:0]  rx_phase,

    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,

    input  wire        trig_in,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    assign scan_out = 4'b0000;

    // RESET PIN REGISTER
    reg reset;

    always @(posedge clk) begin
        reset <= ~rst_n;
    end

    // REGISTER BLOCK
    wire        lane_enable;
    wire [1:0]  pattern;
    wire        loop_freeze;
    wire        checker_restart;
    wire [15:0] loop_gain;
    wire [4:0]  adapt_freeze;
    wire [19:0] adapt_step;
    wire [4:0]  tap_write;
    wire [7:0]  tap_wdata;
    wire [7:0]  tap_pre;
    wire [7:0]  tap_main;
    wire [7:0]  tap_post2;
    wire [7:0]  tap_post3;
    wire [7:0]  tap_h1;
    wire [23:0] phase_acc;
    wire [7:0]  lock_run;
    wire [7:0]  loss_count;
    wire [15:0] loss_window;
    wire [8:0]  pat_last;
    wire [1:0]  checker_state;
    wire        cap_arm;
    wire        cap_force;
    wire [8:0]  post_count;
    wire        cap_armed;
    wire        cap_triggered;
    wire        cap_done;
    wire [8:0]  cap_stop_ptr;
    wire        log_enable;
    wire        log_wrap;
    wire        log_clear;
    wire [7:0]  log_count;
    wire        log_full;
    wire [6:0]  log_write_ptr;
    wire        cap_req;
    wire        pat_req;
    wire        log_req;
    wire        host_we;
    wire [8:0]  host_word;
    wire [63:0] host_wdata;
    wire        cap_grant;
    wire        pat_grant;
    wire        log_grant;
    wire [63:0] cap_rdata;
    wire [63:0] pat_rdata;
    wire [63:0] log_rdata;
    wire        host_write;
    wire [4:0]  acquisition_state;
    wire        offset_on;

    cdr_lane_regs u_regs (
        .clk             (clk),
        .reset           (reset),
        .cfg_req         (cfg_req),
        .cfg_we          (cfg_we),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .lane_enable     (lane_enable),
        .pattern         (pattern),
        .loop_freeze     (loop_freeze),
        .checker_restart (checker_restart),
        .loop_gain       (loop_gain),
        .adapt_freeze    (adapt_freeze),
        .adapt_step      (adapt_step),
        .tap_write       (tap_write),
        .tap_wdata       (tap_wdata),
        .tap_pre         (tap_pre),
        .tap_main        (tap_main),
        .tap_post2       (tap_post2),
        .tap_post3       (tap_post3),
        .tap_h1          (tap_h1),
        .phase_acc       (phase_acc),
        .lock_run        (lock_run),
        .loss_count      (loss_count),
        .loss_window     (loss_window),
        .pat_last        (pat_last),
        .checker_state   (checker_state),
        .acquisition_state (acquisition_state),
        .offset_on       (offset_on),
        .lane_write      (host_write),
        .cap_arm         (cap_arm),
        .cap_force       (cap_force),
        .post_count      (post_count),
        .cap_armed       (cap_armed),
        .cap_triggered   (cap_triggered),
        .cap_done        (cap_done),
        .cap_stop_ptr    (cap_stop_ptr),
        .log_enable      (log_enable),
        .log_wrap        (log_wrap),
        .log_clear       (log_clear),
        .log_count       (log_count),
        .log_full        (log_full),
        .log_write_ptr   (log_write_ptr),
        .cap_req         (cap_req),
        .pat_req         (pat_req),
        .log_req         (log_req),
        .host_we         (host_we),
        .host_word       (host_word),
        .host_wdata      (host_wdata),
        .cap_grant       (cap_grant),
        .pat_grant       (pat_grant),
        .log_grant       (log_grant),
        .cap_rdata       (cap_rdata),
        .pat_rdata       (pat_rdata),
        .log_rdata       (log_rdata)
    );

    // DATAPATH CLOCK GATE
    // The gate opens during reset so that every datapath register sees it.
    wire datapath_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // DATAPATH
    wire [47:0] adc_word;
    wire        adc_word_valid;
    wire [15:0] dec_bits;
    wire        dec_valid;
    wire [7:0]  phase_index;
    wire        locked = (checker_state == 2'd2);
    wire        search_restart;

    lane_datapath #(
        .FFE_TAPS (FFE_TAPS)
    ) u_datapath (
        .clk               (datapath_clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .adc_data          (adc_data),
        .adc_valid         (adc_valid),
        .kp_mant           (loop_gain[3:0]),
        .kp_shift          (loop_gain[7:4]),
        .ki_mant           (loop_gain[11:8]),
        .ki_shift          (loop_gain[15:12]),
        .loop_freeze       (loop_freeze),
        .adapt_freeze      (adapt_freeze),
        .adapt_step        (adapt_step),
        .tap_write         (tap_write),
        .tap_wdata         (tap_wdata),
        .locked            (locked),
        .pattern           (pattern),
        .host_write        (host_write),
        .adc_word          (adc_word),
        .adc_word_valid    (adc_word_valid),
        .dec_bits          (dec_bits),
        .dec_valid         (dec_valid),
        .phase_index       (phase_index),
        .phase_acc         (phase_acc),
        .tap_pre           (tap_pre),
        .tap_main          (tap_main),
        .tap_post2         (tap_post2),
        .tap_post3         (tap_post3),
        .tap_h1            (tap_h1),
        .search_restart    (search_restart),
        .acquisition_state (acquisition_state),
        .offset_on         (offset_on)
    );

    // CHECKER AND PATTERN MEMORY
    wire [1:0]  check_ce;
    wire [7:0]  check_addr0;
    wire [7:0]  check_addr1;
    wire [63:0] check_data0;
    wire [63:0] check_data1;
    wire [15:0] check_err;
    wire [15:0] check_dec;
    wire        check_valid;

    cdr_checker u_checker (
        .clk         (clk),
        .reset       (reset),
        .enable      (lane_enable),
        .restart     (checker_restart | search_restart),
        .mode        (pattern),
        .lock_run    (lock_run),
        .loss_count  (loss_count),
        .loss_window (loss_window),
        .pat_last    (pat_last),
        .dec_bits    (dec_bits),
        .dec_valid   (dec_valid),
        .pat_ce      (check_ce),
        .pat_addr0   (check_addr0),
        .pat_addr1   (check_addr1),
        .pat_data0   (check_data0),
        .pat_data1   (check_data1),
        .err         (check_err),
        .dec_out     (check_dec),
        .valid_out   (check_valid),
        .state       (checker_state)
    );

    cdr_pattern_mem u_pattern (
        .clk         (clk),
        .reset       (reset),
        .check_ce    (check_ce),
        .check_addr0 (check_addr0),
        .check_addr1 (check_addr1),
        .check_data0 (check_data0),
        .check_data1 (check_data1),
        .host_req    (pat_req),
        .host_we     (host_we),
        .host_word   (host_word),
        .host_wdata  (host_wdata),
        .host_grant  (pat_grant),
        .host_rdata  (pat_rdata)
    );

    // LANE OUTPUTS
    // rx_valid, rx_err and rx_lock stay on the free clock and fall in the cycle after a disable.
    always @(posedge clk) begin
        if (reset) begin
            rx_dec <= 16'd0;
            rx_err <= 16'd0;
            rx_valid <= 1'b0;
            rx_lock <= 1'b0;
            rx_phase <= 8'd0;
        end else begin
            rx_dec <= check_dec;
            rx_err <= lane_enable ? check_err : 16'd0;
            rx_valid <= lane_enable & check_valid;
            rx_lock <= lane_enable & locked;
            rx_phase <= phase_index;
        end
    end

    // SAMPLE BUFFER
    cdr_capture u_capture (
        .clk           (clk),
        .reset         (reset),
        .arm           (cap_arm),
        .force_trigger (cap_force),
        .post_count    (post_count),
        .trig_in       (trig_in),
        .adc_word      (adc_word),
        .dec_word      (rx_dec),
        .host_req      (cap_req),
        .host_word     (host_word),
        .host_grant    (cap_grant),
        .host_rdata    (cap_rdata),
        .armed         (cap_armed),
        .triggered     (cap_triggered),
        .done          (cap_done),
        .write_ptr     (cap_stop_ptr)
    );

    // ERROR LOG
    cdr_error_log u_log (
        .clk        (clk),
        .reset      (reset),
        .enable     (log_enable),
        .wrap       (log_wrap),
        .clear      (log_clear),
        .rx_err     (rx_err),
        .rx_valid   (rx_valid),
        .rx_lock    (rx_lock),
        .host_req   (log_req),
        .host_word  (host_word[6:0]),
        .host_grant (log_grant),
        .host_rdata (log_rdata),
        .count      (log_count),
        .full       (log_full),
        .write_ptr  (log_write_ptr)
    );

endmodule
