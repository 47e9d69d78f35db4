// Top register file: control registers, counter access and read selection.
module top_registers #(
    parameter FFE_TAPS = 2
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         start,
    input  wire         cmd_we,
    input  wire [11:0]  cmd_index,
    input  wire [31:0]  cmd_wdata,
    output reg          done,
    output reg  [31:0]  rdata,

    output reg          snapshot,
    output reg          clear,
    output reg  [7:0]   preset_strobe,     // one per lane
    output reg  [2:0]   preset_index,
    output reg  [31:0]  preset_data,
    output reg          read_strobe,
    output reg  [5:0]   read_index,
    input  wire [255:0] counter_read_word, // one word per lane
    input  wire [31:0]  histogram_read_word,

    output reg  [7:0]   trigger_mask,
    output reg          block_trigger_on,
    output reg  [4:0]   block_limit,
    output reg  [7:0]   lanes_in_use,
    output reg  [3:0]   rs_size,
    output reg  [11:0]  block_rows,
    output reg          histogram_restart
);

    localparam REGION_ZERO    = 2'd0;
    localparam REGION_COUNTER = 2'd1;
    localparam REGION_BIN     = 2'd2;
    localparam REGION_CONTROL = 2'd3;

    // DECODE
    wire write = start & cmd_we;
    wire read = start & ~cmd_we;

    wire is_info = cmd_index == 12'h000;
    wire is_count_ctrl = cmd_index == 12'h001;
    wire is_trig_ctrl = cmd_index == 12'h002;
    wire is_hist_ctrl = cmd_index == 12'h003;
    wire is_counter = cmd_index[11:6] == 6'b000100 && cmd_index[2:0] < 3'd6;
    wire is_bin = cmd_index[11:6] == 6'b001000 && cmd_index[5:0] < 6'd34;

    wire [3:0] size_written = cmd_wdata[11:8];
    wire [3:0] size_clamped = size_written < 4'd4 ? 4'd4 : size_written > 4'd8 ? 4'd8 : size_written;

    reg  [1:0] read_region;
    reg  [1:0] read_region_late;
    reg  [2:0] read_lane;
    reg  [2:0] read_lane_late;
    reg  [1:0] control_select;
    reg  [31:0] control_word;
    reg  [1:0] done_delay;

    // STROBES
    always @(posedge clk) begin
        if (reset) begin
            snapshot <= 1'b0;
            clear <= 1'b0;
            preset_strobe <= 8'd0;
            read_strobe <= 1'b0;
            histogram_restart <= 1'b0;
            done_delay <= 2'd0;
            done <= 1'b0;
        end else begin
            snapshot <= write & is_count_ctrl & cmd_wdata[0];
            clear <= write & is_count_ctrl & cmd_wdata[1];
            preset_strobe <= {8{write & is_counter}} & (8'd1 << cmd_index[5:3]);
            read_strobe <= read;
            histogram_restart <= write & is_hist_ctrl;
            done_delay <= {done_delay[0], start};
            done <= done_delay[1];
        end
    end

    always @(posedge clk) begin
        if (start) begin
            preset_index <= cmd_index[2:0];
            preset_data <= cmd_wdata;
            read_index <= cmd_index[5:0];
            read_lane <= cmd_index[5:3];
            read_region <= is_counter ? REGION_COUNTER : is_bin ? REGION_BIN : (is_info | is_trig_ctrl | is_hist_ctrl) ? REGION_CONTROL : REGION_ZERO;
            control_select <= cmd_index[1:0];
        end
    end

    // CONTROL REGISTERS
    wire trig_clk;
    wire hist_clk;

    clock_gate u_trig_gate (
        .clk         (clk),
        .enable      (write & is_trig_ctrl),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (trig_clk)
    );

    clock_gate u_hist_gate (
        .clk         (clk),
        .enable      (write & is_hist_ctrl),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (hist_clk)
    );

    always @(posedge trig_clk) begin
        if (reset) begin
            trigger_mask <= 8'hFF;
            block_trigger_on <= 1'b0;
            block_limit <= 5'd15;
        end else begin
            trigger_mask <= cmd_wdata[7:0];
            block_trigger_on <= cmd_wdata[8];
            block_limit <= cmd_wdata[20:16];
        end
    end

    always @(posedge hist_clk) begin
        if (reset) begin
            lanes_in_use <= 8'hFF;
            rs_size <= 4'd5;
            block_rows <= 12'd68;
        end else begin
            lanes_in_use <= cmd_wdata[7:0];
            rs_size <= size_clamped;
            block_rows <= cmd_wdata[27:16];
        end
    end

    // READ SELECT
    always @(posedge clk) begin
        if (read_strobe) begin
            read_region_late <= read_region;
            read_lane_late <= read_lane;
            case (control_select)
                2'd0: control_word <= {20'd0, FFE_TAPS[3:0], 4'd0, 4'd8};
                2'd2: control_word <= {11'd0, block_limit, 7'd0, block_trigger_on, trigger_mask};
                2'd3: control_word <= {4'd0, block_rows, 4'd0, rs_size, lanes_in_use};
                default: control_word <= 32'd0;
            endcase
        end
    end

    reg [31:0] counter_word;
    integer lane;

    always @(*) begin
        counter_word = 32'd0;
        for (lane = 0; lane < 8; lane = lane + 1)
            counter_word = counter_word | (counter_read_word[32*lane +: 32] & {32{read_lane_late == lane}});
    end

    always @(posedge clk) begin
        case (read_region_late)
            REGION_COUNTER: rdata <= counter_word;
            REGION_BIN: rdata <= histogram_read_word;
            REGION_CONTROL: rdata <= control_word;
            default: rdata <= 32'd0;
        endcase
    end

endmodule
