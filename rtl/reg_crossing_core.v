// Core half of the register crossing, clocked by clk.
module reg_crossing_core (
    input  wire        clk,
    input  wire        reset,           // either reset, three registers after its synchronizer
    input  wire        scan_en,

    input  wire        request_level,   // from reg_clk
    input  wire        held_we,         // from reg_clk, stable while request_level is 1
    input  wire [15:0] held_addr,
    input  wire [31:0] held_wdata,
    output reg         response_level,
    output reg         ready_level,
    output reg  [31:0] read_hold,

    output reg         start_bus,
    output reg         start_top,
    output reg         cmd_we,
    output reg  [15:0] cmd_addr,
    output reg  [31:0] cmd_wdata,
    input  wire        bus_busy,
    input  wire        bus_done,
    input  wire [31:0] bus_rdata,
    input  wire        top_done,
    input  wire [31:0] top_rdata
);

    localparam STATE_SETTLE  = 2'd0;
    localparam STATE_IDLE    = 2'd1;
    localparam STATE_BUSY    = 2'd2;
    localparam STATE_RESPOND = 2'd3;

    wire       request_sync;
    reg  [1:0] state;
    reg  [4:0] settle_count;
    reg        none_done;

    sync_bit u_request_sync (
        .clk      (clk),
        .data_in  (request_level),
        .data_out (request_sync)
    );

    // DECODE
    wire [3:0] field = held_addr[15:12];
    wire       to_bus = ~field[3] | (field == 4'd8 & held_we);
    wire       to_top = field == 4'd15;

    wire settled = state == STATE_SETTLE && settle_count == 5'd31;
    wire take = !reset && state == STATE_IDLE && request_sync && !bus_busy;
    wire done = bus_done | top_done | none_done;
    wire finish = !reset && state == STATE_BUSY && done;

    // After a reset the half waits 32 cycles before it looks at the request.
    // By then any acknowledge that was in flight when the reset hit has reached
    // reg_clk or been lost, so a request still raised can be answered as aborted.
    wire abort = !reset && settled && request_sync;

    // CONTROL
    always @(posedge clk) begin
        if (reset) begin
            state <= STATE_SETTLE;
            settle_count <= 5'd0;
            response_level <= 1'b0;
            ready_level <= 1'b0;
            start_bus <= 1'b0;
            start_top <= 1'b0;
            none_done <= 1'b0;
        end else begin
            ready_level <= state == STATE_IDLE && !bus_busy;
            start_bus <= take & to_bus;
            start_top <= take & to_top;
            none_done <= take & ~to_bus & ~to_top;

            case (state)
                STATE_SETTLE: begin
                    settle_count <= settle_count + 5'd1;
                    if (abort) begin
                        response_level <= 1'b1;
                        state <= STATE_RESPOND;
                    end else if (settled) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_IDLE: begin
                    if (take)
                        state <= STATE_BUSY;
                end
                STATE_BUSY: begin
                    if (done) begin
                        response_level <= 1'b1;
                        state <= STATE_RESPOND;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        response_level <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // COMMAND
    wire command_clk;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (take),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        cmd_we <= held_we;
        cmd_addr <= held_addr;
        cmd_wdata <= held_wdata;
    end

    // READ DATA
    // Held without reset and changed only while reg_clk cannot be sampling it.
    always @(posedge clk) begin
        if (abort)
            read_hold <= 32'd0;
        else if (finish && cmd_we)
            read_hold <= 32'd0;
        else if (finish && bus_done)
            read_hold <= bus_rdata;
        else if (finish && top_done)
            read_hold <= top_rdata;
        else if (finish)
            read_hold <= 32'd0;
    end

endmodule
