// Error log of time-stamped errored words.
module cdr_error_log (
    input  wire        clk,
    input  wire        reset,
    input  wire        enable,
    input  wire        wrap,
    input  wire        clear,            // LOG_CTRL write with clear set
    input  wire [15:0] rx_err,
    input  wire        rx_valid,
    input  wire        rx_lock,

    input  wire        host_req,
    input  wire [6:0]  host_word,
    output wire        host_grant,
    output wire [63:0] host_rdata,

    output reg  [7:0]  count,
    output reg         full,
    output reg  [6:0]  write_ptr
);

    // TIME STAMP
    // The upper 32 bits step on a flag registered one cycle ahead of the lower wrap,
    // which keeps the carry out of the 48-bit path.
    reg [15:0] stamp_low;
    reg [31:0] stamp_high;
    reg        stamp_carry;

    always @(posedge clk) begin
        if (reset) begin
            stamp_low <= 16'd0;
            stamp_high <= 32'd0;
            stamp_carry <= 1'b0;
        end else begin
            stamp_low <= stamp_low + 16'd1;
            stamp_carry <= (stamp_low == 16'hfffe);
            if (stamp_carry)
                stamp_high <= stamp_high + 32'd1;
        end
    end

    // LOGGING
    wire errored = rx_valid & rx_lock & (|rx_err);
    wire log_write = enable & errored & ~clear & (wrap | ~full);

    always @(posedge clk) begin
        if (reset | clear) begin
            count <= 8'd0;
            full <= 1'b0;
            write_ptr <= 7'd0;
        end else if (log_write) begin
            write_ptr <= write_ptr + 7'd1;
            if (!count[7])
                count <= count + 8'd1;
            if (count == 8'd127)
                full <= 1'b1;
        end
    end

    // HOST PORT
    wire [63:0] ram_data;

    assign host_grant = host_req & ~log_write;
    assign host_rdata = ram_data;

    sram_128x64 u_ram (
        .clk   (clk),
        .ce    (log_write | host_grant),
        .we    (log_write),
        .addr  (log_write ? write_ptr : host_word),
        .wdata ({rx_err, stamp_high, stamp_low}),
        .rdata (ram_data)
    );

endmodule
