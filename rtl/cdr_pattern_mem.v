// User-pattern memory, two banks interleaved on word address bit 0.
module cdr_pattern_mem (
    input  wire        clk,
    input  wire        reset,

    // checker port, always served
    input  wire [1:0]  check_ce,        // one per bank
    input  wire [7:0]  check_addr0,
    input  wire [7:0]  check_addr1,
    output wire [63:0] check_data0,
    output wire [63:0] check_data1,

    // host window port
    input  wire        host_req,
    input  wire        host_we,
    input  wire [8:0]  host_word,
    input  wire [63:0] host_wdata,
    output wire        host_grant,
    output wire [63:0] host_rdata
);

    // HOST ARBITRATION
    // The host takes a bank only in a cycle that the checker leaves free.
    wire host_bank = host_word[0];
    wire host_busy = host_bank ? check_ce[1] : check_ce[0];

    assign host_grant = host_req & ~host_busy;

    wire host_use0 = host_grant & ~host_bank;
    wire host_use1 = host_grant & host_bank;

    reg host_bank_q;

    always @(posedge clk) begin
        if (reset)
            host_bank_q <= 1'b0;
        else if (host_grant)
            host_bank_q <= host_bank;
    end

    wire [63:0] data0;
    wire [63:0] data1;

    assign host_rdata = host_bank_q ? data1 : data0;
    assign check_data0 = data0;
    assign check_data1 = data1;

    // BANKS
    sram_256x64 u_bank0 (
        .clk   (clk),
        .ce    (check_ce[0] | host_use0),
        .we    (host_use0 & host_we),
        .addr  (check_ce[0] ? check_addr0 : host_word[8:1]),
        .wdata (host_wdata),
        .rdata (data0)
    );

    sram_256x64 u_bank1 (
        .clk   (clk),
        .ce    (check_ce[1] | host_use1),
        .we    (host_use1 & host_we),
        .addr  (check_ce[1] ? check_addr1 : host_word[8:1]),
        .wdata (host_wdata),
        .rdata (data1)
    );

endmodule
