// Sample buffer capture around a trigger.
module cdr_capture (
    input  wire        clk,
    input  wire        reset,
    input  wire        arm,              // CAP_CTRL write with arm set
    input  wire        force_trigger,    // CAP_CTRL write with force set
    input  wire [8:0]  post_count,
    input  wire        trig_in,
    input  wire [47:0] adc_word,
    input  wire [15:0] dec_word,

    input  wire        host_req,
    input  wire [8:0]  host_word,
    output wire        host_grant,
    output wire [63:0] host_rdata,

    output reg         armed,
    output reg         triggered,
    output reg         done,
    output reg  [8:0]  write_ptr
);

    // PIN REGISTER
    reg trig_q;

    always @(posedge clk) begin
        if (reset)
            trig_q <= 1'b0;
        else
            trig_q <= trig_in;
    end

    // CAPTURE CONTROL
    // A trigger that coincides with an arm write is dropped, as is any trigger once triggered.
    wire trigger = (trig_q | force_trigger) & armed & ~triggered & ~arm;
    reg  [8:0] remaining;

    always @(posedge clk) begin
        if (reset) begin
            armed <= 1'b0;
            triggered <= 1'b0;
            done <= 1'b0;
            write_ptr <= 9'd0;
            remaining <= 9'd0;
        end else if (arm) begin
            armed <= 1'b1;
            triggered <= 1'b0;
            done <= 1'b0;
        end else if (armed) begin
            write_ptr <= write_ptr + 9'd1;
            if (trigger) begin
                triggered <= 1'b1;
                remaining <= post_count;
                if (post_count == 9'd0) begin
                    armed <= 1'b0;
                    done <= 1'b1;
                end
            end else if (triggered) begin
                remaining <= remaining - 9'd1;
                if (remaining == 9'd1) begin
                    armed <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // HOST ARBITRATION
    // The capture writes one bank per cycle, so a host read waits at most one cycle.
    wire write_bank = write_ptr[0];
    wire host_bank = host_word[0];

    assign host_grant = host_req & ~(armed & (write_bank == host_bank));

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

    // BANKS
    wire write0 = armed & ~write_bank;
    wire write1 = armed & write_bank;
    wire [63:0] sample = {dec_word, adc_word};

    sram_256x64 u_bank0 (
        .clk   (clk),
        .ce    (write0 | (host_grant & ~host_bank)),
        .we    (write0),
        .addr  (write0 ? write_ptr[8:1] : host_word[8:1]),
        .wdata (sample),
        .rdata (data0)
    );

    sram_256x64 u_bank1 (
        .clk   (clk),
        .ce    (write1 | (host_grant & host_bank)),
        .we    (write1),
        .addr  (write1 ? write_ptr[8:1] : host_word[8:1]),
        .wdata (sample),
        .rdata (data1)
    );

endmodule
