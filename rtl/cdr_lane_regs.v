// Lane register block, cfg bus slave and memory window.
module cdr_lane_regs (
    input  wire        clk,
    input  wire        reset,

    // cfg bus pins
    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,

    // LANE_CTRL and datapath settings
    output reg         lane_enable,
    output reg  [1:0]  pattern,
    output reg         loop_freeze,
    output wire        checker_restart,
    output wire        lane_write,         // any write, to a register or a memory window
    output reg  [15:0] loop_gain,
    output reg  [4:0]  adapt_freeze,
    output reg  [19:0] adapt_step,
    output reg  [4:0]  tap_write,
    output reg  [7:0]  tap_wdata,
    input  wire [7:0]  tap_pre,
    input  wire [7:0]  tap_main,
    input  wire [7:0]  tap_post2,
    input  wire [7:0]  tap_post3,
    input  wire [7:0]  tap_h1,
    input  wire [23:0] phase_acc,

    // checker
    output reg  [7:0]  lock_run,
    output reg  [7:0]  loss_count,
    output reg  [15:0] loss_window,
    output reg  [8:0]  pat_last,
    input  wire [1:0]  checker_state,
    input  wire [4:0]  acquisition_state,      // no eye, walk, measure, search
    input  wire        offset_on,

    // capture
    output wire        cap_arm,
    output wire        cap_force,
    output reg  [8:0]  post_count,
    input  wire        cap_armed,
    input  wire        cap_triggered,
    input  wire        cap_done,
    input  wire [8:0]  cap_stop_ptr,

    // error log
    output reg         log_enable,
    output reg         log_wrap,
    output wire        log_clear,
    input  wire [7:0]  log_count,
    input  wire        log_full,
    input  wire [6:0]  log_write_ptr,

    // memory window
    output wire        cap_req,
    output wire        pat_req,
    output wire        log_req,
    output wire        host_we,
    output wire [8:0]  host_word,
    output wire [63:0] host_wdata,
    input  wire        cap_grant,
    input  wire        pat_grant,
    input  wire        log_grant,
    input  wire [63:0] cap_rdata,
    input  wire [63:0] pat_rdata,
    input  wire [63:0] log_rdata
);

    localparam LANE_CTRL    = 12'h000;
    localparam LOOP_GAIN    = 12'h001;
    localparam ADAPT_FREEZE = 12'h002;
    localparam ADAPT_STEP   = 12'h003;
    localparam TAP_PRE      = 12'h004;
    localparam TAP_MAIN     = 12'h005;
    localparam TAP_POST2    = 12'h006;
    localparam TAP_POST3    = 12'h007;
    localparam TAP_H1       = 12'h008;
    localparam PHASE        = 12'h009;
    localparam LOCK_CTRL    = 12'h00a;
    localparam STATUS       = 12'h00b;
    localparam CAP_CTRL     = 12'h00c;
    localparam CAP_STATUS   = 12'h00d;
    localparam LOG_CTRL     = 12'h00e;
    localparam LOG_STATUS   = 12'h00f;
    localparam PAT_LEN      = 12'h010;
    localparam WIN_ADDR     = 12'h011;
    localparam WIN_DATA     = 12'h012;

    // Loop gains at reset: Kp = 10 << 4, Ki = 7 << 1.
    localparam LOOP_GAIN_RESET = 16'h174a;

    localparam MEM_CAPTURE = 2'd0;
    localparam MEM_PATTERN = 2'd1;
    localparam MEM_LOG     = 2'd2;

    // PIN REGISTERS
    // Address and data load only with a request, so they stay put while a window access waits.
    reg        req_q;
    reg        we_q;
    reg [11:0] addr_q;
    reg [31:0] wdata_q;

    always @(posedge clk) begin
        if (reset)
            req_q <= 1'b0;
        else
            req_q <= cfg_req;
    end

    always @(posedge clk) begin
        if (reset) begin
            we_q <= 1'b0;
            addr_q <= 12'd0;
            wdata_q <= 32'd0;
        end else if (cfg_req) begin
            we_q <= cfg_we;
            addr_q <= cfg_addr;
            wdata_q <= cfg_wdata;
        end
    end

    wire write = req_q & we_q;

    assign lane_write = write;

    wire write_lane_ctrl = write & (addr_q == LANE_CTRL);
    wire write_pat_len = write & (addr_q == PAT_LEN);
    wire write_cap_ctrl = write & (addr_q == CAP_CTRL);
    wire write_log_ctrl = write & (addr_q == LOG_CTRL);
    wire window_access = req_q & (addr_q == WIN_DATA);

    // STROBES
    assign checker_restart = (write_lane_ctrl & (wdata_q[4] | (wdata_q[2:1] != pattern))) | write_pat_len;
    assign cap_arm = write_cap_ctrl & wdata_q[0];
    assign cap_force = write_cap_ctrl & wdata_q[1];
    assign log_clear = write_log_ctrl & wdata_q[2];

    // SETTINGS
    reg  [9:0] pat_len;
    reg  [8:0] win_word;
    reg        win_half;
    reg  [1:0] win_mem;

    wire       pat_len_full = (wdata_q[9:0] == 10'd0) | (wdata_q[9:0] > 10'd512);
    wire [9:0] pat_len_less = wdata_q[9:0] - 10'd1;

    always @(posedge clk) begin
        if (reset) begin
            lane_enable <= 1'b1;
            pattern <= 2'd0;
            loop_freeze <= 1'b0;
            loop_gain <= LOOP_GAIN_RESET;
            adapt_freeze <= 5'h01;
            adapt_step <= 20'h44444;
            lock_run <= 8'd32;
            loss_count <= 8'd16;
            loss_window <= 16'd256;
            post_count <= 9'd256;
            log_enable <= 1'b0;
            log_wrap <= 1'b0;
            pat_len <= 10'd512;
            pat_last <= 9'd511;
        end else if (write) begin
            case (addr_q)
                LANE_CTRL: begin
                    lane_enable <= wdata_q[0];
                    pattern <= wdata_q[2:1];
                    loop_freeze <= wdata_q[3];
                end
                LOOP_GAIN:
                    loop_gain <= wdata_q[15:0];
                ADAPT_FREEZE:
                    adapt_freeze <= wdata_q[4:0];
                ADAPT_STEP:
                    adapt_step <= wdata_q[19:0];
                LOCK_CTRL: begin
                    lock_run <= wdata_q[7:0];
                    loss_count <= wdata_q[15:8];
                    loss_window <= wdata_q[31:16];
                end
                CAP_CTRL:
                    post_count <= wdata_q[24:16];
                LOG_CTRL: begin
                    log_enable <= wdata_q[0];
                    log_wrap <= wdata_q[1];
                end
                PAT_LEN: begin
                    pat_len <= wdata_q[9:0];
                    pat_last <= pat_len_full ? 9'd511 : pat_len_less[8:0];
                end
                default: begin
                end
            endcase
        end
    end

    // TAP WRITES
    always @(posedge clk) begin
        if (reset) begin
            tap_write <= 5'd0;
            tap_wdata <= 8'd0;
        end else begin
            tap_write[0] <= write & (addr_q == TAP_PRE);
            tap_write[1] <= write & (addr_q == TAP_MAIN);
            tap_write[2] <= write & (addr_q == TAP_POST2);
            tap_write[3] <= write & (addr_q == TAP_POST3);
            tap_write[4] <= write & (addr_q == TAP_H1);
            tap_wdata <= wdata_q[7:0];
        end
    end

    // WINDOW ADDRESS
    // Every WIN_DATA access steps the address, and the log window wraps after word 127.
    wire       win_last = (win_mem == MEM_LOG) ? (win_word[6:0] == 7'd127) : (win_word == 9'd511);
    reg [31:0] low_hold;

    always @(posedge clk) begin
        if (reset) begin
            win_word <= 9'd0;
            win_half <= 1'b0;
            win_mem <= 2'd0;
        end else if (write & (addr_q == WIN_ADDR)) begin
            win_half <= wdata_q[0];
            win_word <= wdata_q[9:1];
            win_mem <= wdata_q[13:12];
        end else if (window_access) begin
            win_half <= ~win_half;
            if (win_half)
                win_word <= win_last ? 9'd0 : win_word + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (window_access & we_q & ~win_half)
            low_hold <= wdata_q;
    end

    // WINDOW ACCESS
    // Accesses that touch no memory still take the pending slot, so every window
    // access is answered on the same schedule.
    reg       pend;
    reg       pend_idle;
    reg [1:0] pend_mem;
    reg       pend_half;
    reg [8:0] pend_word;
    reg       done;
    reg       done_read;
    reg       done_half;
    reg [1:0] done_mem;

    wire idle_write = we_q & ((win_mem != MEM_PATTERN) | ~win_half);
    wire idle_read = ~we_q & ((win_mem == 2'd3) | ((win_mem == MEM_LOG) & log_enable));
    wire pend_busy = pend & ~pend_idle;

    assign cap_req = pend_busy & (pend_mem == MEM_CAPTURE);
    assign pat_req = pend_busy & (pend_mem == MEM_PATTERN);
    assign log_req = pend_busy & (pend_mem == MEM_LOG);
    assign host_we = we_q;
    assign host_word = pend_word;
    assign host_wdata = {wdata_q, low_hold};

    wire grant = pend & (pend_idle | (cap_req & cap_grant) | (pat_req & pat_grant) | (log_req & log_grant));

    always @(posedge clk) begin
        if (reset)
            pend <= 1'b0;
        else if (window_access)
            pend <= 1'b1;
        else if (grant)
            pend <= 1'b0;
    end

    always @(posedge clk) begin
        if (window_access) begin
            pend_idle <= idle_write | idle_read;
            pend_mem <= win_mem;
            pend_half <= win_half;
            pend_word <= win_word;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            done <= 1'b0;
            done_read <= 1'b0;
        end else begin
            done <= grant;
            done_read <= grant & ~we_q & ~pend_idle;
        end
    end

    always @(posedge clk) begin
        done_half <= pend_half;
        done_mem <= pend_mem;
    end

    // READ MUX
    reg [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        case (addr_q)
            LANE_CTRL:
                read_data[3:0] = {loop_freeze, pattern, lane_enable};
            LOOP_GAIN:
                read_data[15:0] = loop_gain;
            ADAPT_FREEZE:
                read_data[4:0] = adapt_freeze;
            ADAPT_STEP:
                read_data[19:0] = adapt_step;
            TAP_PRE:
                read_data[7:0] = tap_pre;
            TAP_MAIN:
                read_data[7:0] = tap_main;
            TAP_POST2:
                read_data[7:0] = tap_post2;
            TAP_POST3:
                read_data[7:0] = tap_post3;
            TAP_H1:
                read_data[7:0] = tap_h1;
            PHASE:
                read_data[23:0] = phase_acc;
            LOCK_CTRL:
                read_data = {loss_window, loss_count, lock_run};
            STATUS:
                read_data[12:0] = {acquisition_state[4:2], offset_on, acquisition_state[1:0], log_full, cap_done, cap_triggered, cap_armed, checker_state == 2'd2, checker_state};
            CAP_CTRL:
                read_data = {7'd0, post_count, 15'd0, cap_armed};
            CAP_STATUS:
                read_data = {15'd0, cap_done, 7'd0, cap_stop_ptr};
            LOG_CTRL:
                read_data[1:0] = {log_wrap, log_enable};
            LOG_STATUS:
                read_data = {9'd0, log_write_ptr, 7'd0, log_full, log_count};
            PAT_LEN:
                read_data[9:0] = pat_len;
            WIN_ADDR:
                read_data = {18'd0, win_mem, 2'd0, win_word, win_half};
            default: begin
            end
        endcase
    end

    reg [63:0] window_word;

    always @(*) begin
        case (done_mem)
            MEM_CAPTURE: window_word = cap_rdata;
            MEM_PATTERN: window_word = pat_rdata;
            default:     window_word = log_rdata;
        endcase
    end

    // RESPONSE REGISTERS
    // Read data is 0 outside a read acknowledge, so the lane bus can OR the lanes.
    wire register_access = req_q & (addr_q != WIN_DATA);

    always @(posedge clk) begin
        if (reset) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ack <= register_access | done;
            if (register_access & ~we_q)
                cfg_rdata <= read_data;
            else if (done_read)
                cfg_rdata <= done_half ? window_word[63:32] : window_word[31:0];
            else
                cfg_rdata <= 32'd0;
        end
    end

endmodule
