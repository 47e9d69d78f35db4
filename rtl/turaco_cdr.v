// Eight-lane PAM4 clock-recovery receiver with its shared logic and register port.
module turaco_cdr (
    input  wire         clk,
    input  wire [383:0] adc_data,
    input  wire [7:0]   adc_valid,

    output reg  [127:0] rx_dec,
    output reg  [127:0] rx_err,
    output reg  [7:0]   rx_valid,
    output reg  [7:0]   rx_lock,
    output reg  [63:0]  rx_phase,
    output reg          rx_trig,

    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [36:0]  scan_in,
    output wire [36:0]  scan_out
);

    // Must match the default of cdr_lane, which is never overridden.
    localparam FFE_TAPS = 2;

    // RESETS
    // The lanes register rst_n once more at their pin, so the top's own
    // registers take the core reset one relay later and the whole core
    // leaves reset on the same edge.
    wire core_sync_n;
    wire reg_sync_n;
    wire reg_sync_clk_n;
    reg  core_relay1_n;
    reg  core_relay2_n;
    reg  reg_relay1_n;
    reg  reg_relay2_n;
    reg  core_reset;                   // every clk register of the top
    reg  port_reset;                   // clk half of the crossing, either reset

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_sync_n (core_sync_n)
    );

    reset_sync u_reg_reset_sync (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .rst_sync_n (reg_sync_n)
    );

    sync_bit u_reg_reset_clk_sync (
        .clk      (clk),
        .data_in  (reg_rst_n),
        .data_out (reg_sync_clk_n)
    );

    always @(posedge clk) begin
        core_relay1_n <= core_sync_n;
        core_relay2_n <= core_relay1_n;
        core_reset <= ~core_relay2_n;
        reg_relay1_n <= reg_sync_clk_n;
        reg_relay2_n <= reg_relay1_n;
        port_reset <= ~core_relay2_n | ~reg_relay2_n;
    end

    wire reg_reset = ~reg_sync_n;

    // LANES
    wire [127:0] lane_dec;
    wire [127:0] lane_err;
    wire [7:0]   lane_valid;
    wire [7:0]   lane_lock;
    wire [63:0]  lane_phase;
    wire [7:0]   cfg_req;
    wire [7:0]   cfg_we;
    wire [95:0]  cfg_addr;
    wire [255:0] cfg_wdata;
    wire [7:0]   cfg_ack;
    wire [255:0] cfg_rdata;

    cdr_lane u_lane0 (
        .adc_data  (adc_data[47:0]),
        .adc_valid (adc_valid[0]),
        .clk       (clk),
        .rst_n     (core_relay2_n),
        .rx_dec    (lane_dec[15:0]),
        .rx_err    (lane_err[15:0]),
        .rx_valid  (lane_valid[0]),
        .rx_lock   (lane_lock[0]),
        .rx_phase  (lane_phase[7:0]),
        .cfg_req   (cfg_req[0]),
        .cfg_we    (cfg_we[0]),
        .cfg_addr  (cfg_addr[11:0]),
        .cfg_wdata (cfg_wdata[31:0]),
        .cfg_ack   (cfg_ack[0]),
        .cfg_rdata (cfg_rdata[31:0]),
        .trig_in   (rx_trig),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[3:0]),
        .scan_out  (scan_out[3:0])
    );

    cdr_lane u_lane1 (
        .adc_data  (adc_data[95:48]),
        .adc_valid (adc_valid[1]),
        .clk       (clk),
        .rst_n     (core_relay2_n),
        .rx_dec    (lane_dec[31:16]),
        .rx_err    (lane_err[31:16]),
        .rx_valid  (lane_valid[1]),
        .rx_lock   (lane_lock[1]),
        .rx_phase  (lane_phase[15:8]),
        .cfg_req   (cfg_req[1]),
        .cfg_we    (cfg_we[1]),
        .cfg_addr  (cfg_addr[23:12]),
        .cfg_wdata (cfg_wdata[63:32]),
        .cfg_ack   (cfg_ack[1]),
        .cfg_rdata (cfg_rdata[63:32]),
        .trig_in   (rx_trig),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_out[7:4])
    );

    cdr_lane u_lane2 (
        .adc_data  (adc_data[143:96]),
        .adc_valid (adc_valid[2]),
        .clk       (clk),
        .rst_n     (core_relay2_n),
        .rx_dec    (lane_dec[47:32]),
        .rx_err    (lane_err[47:32]),
        .rx_valid  (lane_valid[2]),
        .rx_lock   (lane_lock[2]),
        .rx_phase  (lane_phase[23:16]),
        .cfg_req   (cfg_req[2]),
        .cfg_we    (cfg_we[2]),
        .cfg_addr  (cfg_addr[35:24]),
        .cfg_wdata (cfg_wdata[95:64]),
        .cfg_ack   (cfg_ack[2]),
        .cfg_rdata (cfg_rdata[95:64]),
        .trig_in   (rx_trig),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_out[11:8])
    );

    cdr_lane u_lane3 (
        .adc_data  (adc_data[191:144]),
        .adc_valid (adc_valid[3]),
        .clk       (clk),
        .rst_n     (core_relay2_n),
        .rx_dec    (lane_dec[63:48]),
        .rx_err    (lane_err[63:48]),
        .rx_valid  (lane_valid[3]),
        .rx_lock   (lane_lock[3]),
        .rx_phase  (lane_phase[31:24]),
        .cfg_req   (cfg_req[3]),
        .cfg_we    (cfg_we[3]),
        .cfg_addr  (cfg_addr[47:36]),
        .cfg_wdata (cfg_wdata[127:96]),
        .cfg_ack   (cfg_ack[3]),
        .cfg_rdata (cfg_rdata[127:96]),
        .trig_in   (rx_trig),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_out[15:12])
    );

    cdr_lane u_lane4 (
        .adc_data  (adc_data[239:192]),
        .adc_valid (adc_valid[4]),
        .clk       (clk),
        .rst_n     (core_relay2_n),
        .rx_dec    (lane_dec[79:64]),
        .rx_err    (lane_err[79:64]),
        .rx_valid  (lane_valid[4]),
        .rx_lock   (lane_lock[4]),
        .rx_phase  (lane_phase[39:32]),
        .cfg_req   (cfg_req[4]),
        .cfg_we    (cfg_we[4]),
        .cfg_addr  (cfg_addr[59:48]),
        .cfg_wdata (cfg_wdata[159:128]),
        .cfg_ack   (cfg_ack[4]),
        .cfg_rdata (cfg_rdata[159:128]),
        .trig_in   (rx_trig),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[19:16]),
        .scan_out  (scan_out[19:16])
    );

    cdr_lane u_lane5 (
        .adc_data  (adc_data[287:240]),
        .adc_valid (adc_valid[5]),
        .clk       (clk),
        .rst_n     (core_relay2_n),
        .rx_dec    (lane_dec[95:80]),
        .rx_err    (lane_err[95:80]),
        .rx_valid  (lane_valid[5]),
        .rx_lock   (lane_lock[5]),
        .rx_phase  (lane_phase[47:40]),
        .cfg_req   (cfg_req[5]),
        .cfg_we    (cfg_we[5]),
        .cfg_addr  (cfg_addr[71:60]),
        .cfg_wdata (cfg_wdata[191:160]),
        .cfg_ack   (cfg_ack[5]),
        .cfg_rdata (cfg_rdata[191:160]),
        .trig_in   (rx_trig),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[23:20]),
        .scan_out  (scan_out[23:20])
    );

    cdr_lane u_lane6 (
        .adc_data  (adc_data[335:288]),
        .adc_valid (adc_valid[6]),
        .clk       (clk),
        .rst_n     (core_relay2_n),
        .rx_dec    (lane_dec[111:96]),
        .rx_err    (lane_err[111:96]),
        .rx_valid  (lane_valid[6]),
        .rx_lock   (lane_lock[6]),
        .rx_phase  (lane_phase[55:48]),
        .cfg_req   (cfg_req[6]),
        .cfg_we    (cfg_we[6]),
        .cfg_addr  (cfg_addr[83:72]),
        .cfg_wdata (cfg_wdata[223:192]),
        .cfg_ack   (cfg_ack[6]),
        .cfg_rdata (cfg_rdata[223:192]),
        .trig_in   (rx_trig),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[27:24]),
        .scan_out  (scan_out[27:24])
    );

    cdr_lane u_lane7 (
        .adc_data  (adc_data[383:336]),
        .adc_valid (adc_valid[7]),
        .clk       (clk),
        .rst_n     (core_relay2_n),
        .rx_dec    (lane_dec[127:112]),
        .rx_err    (lane_err[127:112]),
        .rx_valid  (lane_valid[7]),
        .rx_lock   (lane_lock[7]),
        .rx_phase  (lane_phase[63:56]),
        .cfg_req   (cfg_req[7]),
        .cfg_we    (cfg_we[7]),
        .cfg_addr  (cfg_addr[95:84]),
        .cfg_wdata (cfg_wdata[255:224]),
        .cfg_ack   (cfg_ack[7]),
        .cfg_rdata (cfg_rdata[255:224]),
        .trig_in   (rx_trig),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[31:28]),
        .scan_out  (scan_out[31:28])
    );

    assign scan_out[36:32] = 5'd0;

    // PORT REGISTERS
    always @(posedge clk) begin
        if (core_reset) begin
            rx_dec <= 128'd0;
            rx_err <= 128'd0;
            rx_valid <= 8'd0;
            rx_lock <= 8'd0;
            rx_phase <= 64'd0;
        end else begin
            rx_dec <= lane_dec;
            rx_err <= lane_err;
            rx_valid <= lane_valid;
            rx_lock <= lane_lock;
            rx_phase <= lane_phase;
        end
    end

    // REGISTER CROSSING
    wire        request_level;
    wire        held_we;
    wire [15:0] held_addr;
    wire [31:0] held_wdata;
    wire        response_level;
    wire        ready_level;
    wire [31:0] read_hold;

    wire        start_bus;
    wire        start_top;
    wire        cmd_we;
    wire [15:0] cmd_addr;
    wire [31:0] cmd_wdata;
    wire        bus_busy;
    wire        bus_done;
    wire [31:0] bus_rdata;
    wire        top_done;
    wire [31:0] top_rdata;

    reg_crossing_port u_reg_port (
        .reg_clk        (reg_clk),
        .reset          (reg_reset),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .request_level  (request_level),
        .held_we        (held_we),
        .held_addr      (held_addr),
        .held_wdata     (held_wdata),
        .response_level (response_level),
        .ready_level    (ready_level),
        .read_hold      (read_hold)
    );

    reg_crossing_core u_reg_core (
        .clk            (clk),
        .reset          (port_reset),
        .scan_en        (scan_en),
        .request_level  (request_level),
        .held_we        (held_we),
        .held_addr      (held_addr),
        .held_wdata     (held_wdata),
        .response_level (response_level),
        .ready_level    (ready_level),
        .read_hold      (read_hold),
        .start_bus      (start_bus),
        .start_top      (start_top),
        .cmd_we         (cmd_we),
        .cmd_addr       (cmd_addr),
        .cmd_wdata      (cmd_wdata),
        .bus_busy       (bus_busy),
        .bus_done       (bus_done),
        .bus_rdata      (bus_rdata),
        .top_done       (top_done),
        .top_rdata      (top_rdata)
    );

    // LANE REGISTER BUS
    // Requests enter beside lane 7 and run north, responses run back south.
    wire [8:0]   request_valid;        // index n feeds the stage of lane n
    wire [8:0]   request_broadcast;
    wire [26:0]  request_lane;
    wire [26:0]  request_delay;
    wire [8:0]   request_we;
    wire [107:0] request_addr;
    wire [287:0] request_wdata;
    wire [31:0]  response_count;       // index n is the output of lane n's stage
    wire [255:0] response_rdata;

    cfg_bus_control u_bus_control (
        .clk               (clk),
        .reset             (core_reset),
        .start             (start_bus),
        .cmd_we            (cmd_we),
        .cmd_addr          (cmd_addr),
        .cmd_wdata         (cmd_wdata),
        .request_valid     (request_valid[8]),
        .request_broadcast (request_broadcast[8]),
        .request_lane      (request_lane[26:24]),
        .request_delay     (request_delay[26:24]),
        .request_we        (request_we[8]),
        .request_addr      (request_addr[107:96]),
        .request_wdata     (request_wdata[287:256]),
        .response_count    (response_count[31:28]),
        .response_rdata    (response_rdata[255:224]),
        .busy              (bus_busy),
        .done              (bus_done),
        .rdata             (bus_rdata)
    );

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_bus
            wire [31:0] response_rdata_north;
            wire [3:0]  response_count_north;

            if (n == 0) begin : g_north
                assign response_count_north = 4'd0;
                assign response_rdata_north = 32'd0;
            end else begin : g_chain
                assign response_count_north = response_count[4*n-1 -: 4];
                assign response_rdata_north = response_rdata[32*n-1 -: 32];
            end

            cfg_bus_stage #(
                .LANE (n)
            ) u_stage (
                .clk                   (clk),
                .reset                 (core_reset),
                .scan_en               (scan_en),
                .request_valid_in      (request_valid[n+1]),
                .request_broadcast_in  (request_broadcast[n+1]),
                .request_lane_in       (request_lane[3*n+5 -: 3]),
                .request_delay_in      (request_delay[3*n+5 -: 3]),
                .request_we_in         (request_we[n+1]),
                .request_addr_in       (request_addr[12*n+23 -: 12]),
                .request_wdata_in      (request_wdata[32*n+63 -: 32]),
                .request_valid_out     (request_valid[n]),
                .request_broadcast_out (request_broadcast[n]),
                .request_lane_out      (request_lane[3*n+2 -: 3]),
                .request_delay_out     (request_delay[3*n+2 -: 3]),
                .request_we_out        (request_we[n]),
                .request_addr_out      (request_addr[12*n+11 -: 12]),
                .request_wdata_out     (request_wdata[32*n+31 -: 32]),
                .cfg_req               (cfg_req[n]),
                .cfg_ack               (cfg_ack[n]),
                .cfg_rdata             (cfg_rdata[32*n+31 -: 32]),
                .response_count_in     (response_count_north),
                .response_rdata_in     (response_rdata_north),
                .response_count_out    (response_count[4*n+3 -: 4]),
                .response_rdata_out    (response_rdata[32*n+31 -: 32])
            );

            assign cfg_we[n] = request_we[n];
            assign cfg_addr[12*n+11 -: 12] = request_addr[12*n+11 -: 12];
            assign cfg_wdata[32*n+31 -: 32] = request_wdata[32*n+31 -: 32];
        end
    endgenerate

    // TOP REGISTERS
    wire         snapshot;
    wire         clear;
    wire [7:0]   preset_strobe;
    wire [2:0]   preset_index;
    wire [31:0]  preset_data;
    wire         read_strobe;
    wire [5:0]   read_index;
    wire [255:0] counter_read_word;
    wire [31:0]  histogram_read_word;
    wire [7:0]   trigger_mask;
    wire         block_trigger_on;
    wire [4:0]   block_limit;
    wire [7:0]   lanes_in_use;
    wire [3:0]   rs_size;
    wire [11:0]  block_rows;
    wire         histogram_restart;

    top_registers #(
        .FFE_TAPS (FFE_TAPS)
    ) u_top_registers (
        .clk                 (clk),
        .reset               (core_reset),
        .scan_en             (scan_en),
        .start               (start_top),
        .cmd_we              (cmd_we),
        .cmd_index           (cmd_addr[11:0]),
        .cmd_wdata           (cmd_wdata),
        .done                (top_done),
        .rdata               (top_rdata),
        .snapshot            (snapshot),
        .clear               (clear),
        .preset_strobe       (preset_strobe),
        .preset_index        (preset_index),
        .preset_data         (preset_data),
        .read_strobe         (read_strobe),
        .read_index          (read_index),
        .counter_read_word   (counter_read_word),
        .histogram_read_word (histogram_read_word),
        .trigger_mask        (trigger_mask),
        .block_trigger_on    (block_trigger_on),
        .block_limit         (block_limit),
        .lanes_in_use        (lanes_in_use),
        .rs_size             (rs_size),
        .block_rows          (block_rows),
        .histogram_restart   (histogram_restart)
    );

    // COUNTERS
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_counters
            error_counters u_counters (
                .clk           (clk),
                .reset         (core_reset),
                .scan_en       (scan_en),
                .rx_err        (rx_err[16*n+15 -: 16]),
                .rx_valid      (rx_valid[n]),
                .rx_lock       (rx_lock[n]),
                .snapshot      (snapshot),
                .clear         (clear),
                .preset_strobe (preset_strobe[n]),
                .preset_index  (preset_index),
                .preset_data   (preset_data),
                .read_strobe   (read_strobe),
                .read_index    (read_index[2:0]),
                .read_word     (counter_read_word[32*n+31 -: 32])
            );
        end
    endgenerate

    // HISTOGRAM
    wire block_trigger;

    rs_histogram u_histogram (
        .clk              (clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .rx_err           (rx_err),
        .rx_valid         (rx_valid),
        .rx_lock          (rx_lock),
        .lanes_in_use     (lanes_in_use),
        .rs_size          (rs_size),
        .block_rows       (block_rows),
        .block_trigger_on (block_trigger_on),
        .block_limit      (block_limit),
        .restart          (histogram_restart),
        .clear            (clear),
        .snapshot         (snapshot),
        .read_strobe      (read_strobe),
        .read_index       (read_index),
        .read_word        (histogram_read_word),
        .block_trigger    (block_trigger)
    );

    // TRIGGER
    reg [7:0] lane_error_hit;
    integer lane;

    always @(posedge clk) begin
        if (core_reset) begin
            lane_error_hit <= 8'd0;
            rx_trig <= 1'b0;
        end else begin
            for (lane = 0; lane < 8; lane = lane + 1)
                lane_error_hit[lane] <= trigger_mask[lane] & (|rx_err[16*lane +: 16]);
            rx_trig <= (|lane_error_hit) | block_trigger;
        end
    end

endmodule
