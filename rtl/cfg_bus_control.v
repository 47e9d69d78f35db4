// Entry and collector of the lane register bus.
module cfg_bus_control (
    input  wire        clk,
    input  wire        reset,

    input  wire        start,
    input  wire        cmd_we,
    input  wire [15:0] cmd_addr,
    input  wire [31:0] cmd_wdata,

    output wire        request_valid,
    output wire        request_broadcast,
    output wire [2:0]  request_lane,
    output wire [2:0]  request_delay,
    output wire        request_we,
    output wire [11:0] request_addr,
    output wire [31:0] request_wdata,

    input  wire [3:0]  response_count,
    input  wire [31:0] response_rdata,

    output reg         busy,
    output reg         done,
    output reg  [31:0] rdata
);

    reg       broadcast;
    reg [3:0] ack_count;

    // ENTRY
    assign request_valid = start;
    assign request_broadcast = cmd_addr[15];
    assign request_lane = cmd_addr[14:12];
    assign request_delay = cmd_addr[15] ? 3'd7 : 3'd0;
    assign request_we = cmd_we;
    assign request_addr = cmd_addr[11:0];
    assign request_wdata = cmd_wdata;

    // COLLECTOR
    wire [3:0] ack_total = ack_count + response_count;
    wire [3:0] ack_expected = broadcast ? 4'd8 : 4'd1;
    wire       complete = busy && ack_total == ack_expected;

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            done <= 1'b0;
            broadcast <= 1'b0;
            ack_count <= 4'd0;
        end else begin
            done <= complete;

            if (start) begin
                busy <= 1'b1;
                broadcast <= request_broadcast;
                ack_count <= 4'd0;
            end else if (complete) begin
                busy <= 1'b0;
                ack_count <= 4'd0;
            end else if (busy) begin
                ack_count <= ack_total;
            end
        end
    end

    always @(posedge clk) begin
        if (response_count != 4'd0)
            rdata <= response_rdata;
    end

endmodule
