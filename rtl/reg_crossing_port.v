// Register port half of the crossing, clocked by reg_clk.
module reg_crossing_port (
    input  wire        reg_clk,
    input  wire        reset,           // reg_clk reset, active high

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output reg         request_level,
    output reg         held_we,
    output reg  [15:0] held_addr,
    output reg  [31:0] held_wdata,
    input  wire        response_level,  // from clk
    input  wire        ready_level,     // from clk
    input  wire [31:0] read_hold        // from clk, stable while response_level is 1
);

    wire response_sync;
    wire ready_sync;
    reg  request_seen_low;

    // SYNCHRONIZERS
    sync_bit u_response_sync (
        .clk      (reg_clk),
        .data_in  (response_level),
        .data_out (response_sync)
    );

    sync_bit u_ready_sync (
        .clk      (reg_clk),
        .data_in  (ready_level),
        .data_out (ready_sync)
    );

    // HANDSHAKE
    // A request that was already taken when the reset came is not taken again,
    // but one raised after reg_req was low in reset waits and is then taken.
    wire accept = reg_req & request_seen_low & ~reg_ack & ~request_level & ready_sync & ~response_sync;
    wire finish = request_level & response_sync;

    always @(posedge reg_clk) begin
        if (reset) begin
            request_seen_low <= !reg_req || (request_seen_low && !reg_ack && !request_level);
            request_level <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            if (!reg_req)
                request_seen_low <= 1'b1;
            else if (accept)
                request_seen_low <= 1'b0;

            if (accept)
                request_level <= 1'b1;
            else if (finish)
                request_level <= 1'b0;

            if (finish)
                reg_ack <= 1'b1;
            else if (!reg_req)
                reg_ack <= 1'b0;

            if (finish && !held_we)
                reg_rdata <= read_hold;
            else if (!reg_req)
                reg_rdata <= 32'd0;
        end
    end

    // HELD REQUEST
    // Not reset, so that the clk half never sees a request change under it.
    always @(posedge reg_clk) begin
        if (accept && !reset) begin
            held_we <= reg_we;
            held_addr <= reg_addr;
            held_wdata <= reg_wdata;
        end
    end

endmodule
