// One stage of the lane register bus, placed beside its lane.
module cfg_bus_stage #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        request_valid_in,      // from the south
    input  wire        request_broadcast_in,
    input  wire [2:0]  request_lane_in,
    input  wire [2:0]  request_delay_in,
    input  wire        request_we_in,
    input  wire [11:0] request_addr_in,
    input  wire [31:0] request_wdata_in,

    output reg         request_valid_out,     // to the north, and the lane's cfg_* pins
    output reg         request_broadcast_out,
    output reg  [2:0]  request_lane_out,
    output reg  [2:0]  request_delay_out,
    output reg         request_we_out,
    output reg  [11:0] request_addr_out,
    output reg  [31:0] request_wdata_out,

    output reg         cfg_req,
    input  wire        cfg_ack,
    input  wire [31:0] cfg_rdata,

    input  wire [3:0]  response_count_in,     // from the north
    input  wire [31:0] response_rdata_in,
    output reg  [3:0]  response_count_out,    // to the south
    output reg  [31:0] response_rdata_out
);

    wire for_this_lane = request_broadcast_in | request_lane_in == LANE;
    wire hit = request_valid_in & for_this_lane;
    wire pass = request_valid_in & (request_broadcast_in | request_lane_in != LANE);

    reg       pending;
    reg [2:0] wait_count;

    // REQUEST CONTROL
    // A broadcast carries the number of stages still ahead of it, and every lane
    // waits that many cycles so that all eight take the write on the same edge.
    always @(posedge clk) begin
        if (reset) begin
            request_valid_out <= 1'b0;
            cfg_req <= 1'b0;
            pending <= 1'b0;
            wait_count <= 3'd0;
        end else begin
            request_valid_out <= pass;
            cfg_req <= (hit & request_delay_in == 3'd0) | (pending & wait_count == 3'd1);

            if (hit)
                pending <= request_delay_in != 3'd0;
            else if (wait_count == 3'd1)
                pending <= 1'b0;

            if (hit)
                wait_count <= request_delay_in;
            else if (pending)
                wait_count <= wait_count - 3'd1;
        end
    end

    // REQUEST DATA
    wire request_clk;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_valid_in),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        request_broadcast_out <= request_broadcast_in;
        request_lane_out <= request_lane_in;
        request_delay_out <= request_delay_in - 3'd1;
        request_we_out <= request_we_in;
        request_addr_out <= request_addr_in;
        request_wdata_out <= request_wdata_in;
    end

    // RESPONSE
    always @(posedge clk) begin
        if (reset)
            response_count_out <= 4'd0;
        else
            response_count_out <= response_count_in + {3'd0, cfg_ack};
    end

    // Only one lane answers a read, so the data is merged by OR.
    always @(posedge clk) begin
        response_rdata_out <= response_rdata_in | (cfg_rdata & {32{cfg_ack}});
    end

endmodule
