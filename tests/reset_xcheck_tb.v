`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam IDLE_CYCLES   = 100;
    localparam RANDOM_CYCLES = 100;
    localparam SETTLE_CYCLES = 40;        // clk cycles after release before checking
    localparam RESET_HOLD    = 41.3;      // ns, 20 ns minimum plus margin
    localparam ERROR_LIMIT   = 10;

    // CLOCKS
    reg clk     = 1'b0;
    reg reg_clk = 1'b0;

    always #0.625 clk = ~clk;

    // The register clock starts 3.37 ns late so that no reg_clk edge meets a clk edge.
    initial begin
        #3.37;
        forever #5.0 reg_clk = ~reg_clk;
    end

    // INPUTS
    reg [383:0] adc_data  = 384'd0;
    reg [7:0]   adc_valid = 8'd0;
    reg         rst_n     = 1'b0;
    reg         reg_rst_n = 1'b0;
    reg         reg_req   = 1'b0;
    reg         reg_we    = 1'b0;
    reg [15:0]  reg_addr  = 16'd0;
    reg [31:0]  reg_wdata = 32'd0;
    reg         scan_en   = 1'b0;
    reg         test_mode = 1'b0;
    reg [36:0]  scan_in   = 37'd0;

    // OUTPUTS
    wire [127:0] rx_dec;
    wire [127:0] rx_err;
    wire [7:0]   rx_valid;
    wire [7:0]   rx_lock;
    wire [63:0]  rx_phase;
    wire         rx_trig;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [36:0]  scan_out;

    turaco_cdr dut (
        .clk       (clk),
        .adc_data  (adc_data),
        .adc_valid (adc_valid),
        .rx_dec    (rx_dec),
        .rx_err    (rx_err),
        .rx_valid  (rx_valid),
        .rx_lock   (rx_lock),
        .rx_phase  (rx_phase),
        .rx_trig   (rx_trig),
        .rst_n     (rst_n),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // CHECKER
    // Outputs are sampled on the falling edge of clk, half a cycle after they
    // move, which also samples the reg_clk outputs eight times per reg_clk period.
    reg     checking = 1'b0;
    integer errors   = 0;
    integer samples  = 0;

    task report;
        input [8*9-1:0] name;
        input [127:0]   value;
        begin
            errors = errors + 1;
            if (errors <= ERROR_LIMIT)
                $display("reset_xcheck: %0.3f ns %0s = %0h", $realtime, name, value);
            else if (errors == ERROR_LIMIT + 1)
                $display("reset_xcheck: further errors not shown");
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            samples = samples + 1;
            if (^rx_valid === 1'bx)  report("rx_valid", rx_valid);
            if (^rx_lock === 1'bx)   report("rx_lock", rx_lock);
            if (^rx_trig === 1'bx)   report("rx_trig", rx_trig);
            if (^reg_ack === 1'bx)   report("reg_ack", reg_ack);
            if (rx_err !== 128'd0)   report("rx_err", rx_err);
            if (reg_rdata !== 32'd0) report("reg_rdata", reg_rdata);
        end
    end

    // STIMULUS
    integer cycle;
    integer word;
    integer seed = 32'h7a2c_0d15;

    initial begin
        #(RESET_HOLD);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;

        // Inputs change on the falling edge of clk, away from the edge the design samples on.
        for (cycle = 0; cycle < IDLE_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle == SETTLE_CYCLES)
                checking = 1'b1;
        end

        adc_valid = 8'hff;
        for (cycle = 0; cycle < RANDOM_CYCLES; cycle = cycle + 1) begin
            for (word = 0; word < 12; word = word + 1)
                adc_data[32*word +: 32] = $random(seed);
            @(negedge clk);
        end

        adc_valid = 8'd0;
        adc_data = 384'd0;
        repeat (20) @(negedge clk);

        #0.1;
        if (errors == 0 && samples > 0) begin
            $display("reset_xcheck: PASS %0d samples with every control output known and rx_err, reg_rdata 0",
                     samples);
            $finish;
        end else begin
            $display("reset_xcheck: FAIL %0d errors in %0d samples", errors, samples);
            $fatal(1, "reset_xcheck failed");
        end
    end

endmodule
