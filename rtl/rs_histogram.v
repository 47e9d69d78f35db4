// Cross-lane histogram of errored RS symbols per block.
module rs_histogram (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [127:0] rx_err,          // top port registers
    input  wire [7:0]   rx_valid,
    input  wire [7:0]   rx_lock,

    input  wire [7:0]   lanes_in_use,
    input  wire [3:0]   rs_size,         // 4 to 8
    input  wire [11:0]  block_rows,
    input  wire         block_trigger_on,
    input  wire [4:0]   block_limit,

    input  wire         restart,
    input  wire         clear,
    input  wire         snapshot,
    input  wire         read_strobe,
    input  wire [5:0]   read_index,
    output reg  [31:0]  read_word,
    output reg          block_trigger
);

    wire flush = reset | clear | restart;

    // SYMBOL FLAGS
    reg [63:0] symbol_error;           // lane n symbol k in bit 8n+k
    reg [7:0]  lane_ready;
    integer n;
    integer k;

    always @(posedge clk) begin
        if (reset) begin
            symbol_error <= 64'd0;
            lane_ready <= 8'd0;
        end else begin
            for (n = 0; n < 8; n = n + 1) begin
                lane_ready[n] <= rx_valid[n] & rx_lock[n];
                for (k = 0; k < 8; k = k + 1)
                    symbol_error[8*n+k] <= rx_err[16*n+2*k] | rx_err[16*n+2*k+1];
            end
        end
    end

    // ROW SPLIT
    // The first row always ends in this word because an RS symbol is at most
    // eight PAM4 symbols long. A second row ends here when its end fits too.
    reg [2:0] phase;                   // PAM4 symbols already in the open RS symbol
    reg [7:0] carry;                   // the open RS symbol of each lane has an error

    wire       advance = lanes_in_use != 8'd0 && (lane_ready | ~lanes_in_use) == 8'hFF;
    wire [4:0] first_end = {1'b0, rs_size} - {2'd0, phase};
    wire [4:0] second_end = first_end + {1'b0, rs_size};
    wire       two_rows = second_end <= 5'd8;
    wire [4:0] last_end = two_rows ? second_end : first_end;
    wire [4:0] phase_left = 5'd8 - last_end;
    wire [2:0] next_phase = phase_left[2:0];

    reg [7:0] below_first;
    reg [7:0] below_last;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            below_first[k] = k < first_end;
            below_last[k] = k < last_end;
        end
    end

    wire [7:0] row_a_mask = below_first;
    wire [7:0] row_b_mask = two_rows ? below_last & ~below_first : 8'd0;
    wire [7:0] tail_mask = ~below_last;

    reg [7:0] row_a_error;
    reg [7:0] row_b_error;
    reg [7:0] tail_error;

    always @(*) begin
        for (n = 0; n < 8; n = n + 1) begin
            row_a_error[n] = carry[n] | (|(symbol_error[8*n +: 8] & row_a_mask));
            row_b_error[n] = |(symbol_error[8*n +: 8] & row_b_mask);
            tail_error[n] = |(symbol_error[8*n +: 8] & tail_mask);
        end
    end

    reg [7:0] row_a;
    reg [7:0] row_b;
    reg [1:0] row_count;

    always @(posedge clk) begin
        if (flush) begin
            phase <= 3'd0;
            carry <= 8'd0;
            row_a <= 8'd0;
            row_b <= 8'd0;
            row_count <= 2'd0;
        end else if (advance) begin
            phase <= next_phase;
            carry <= tail_error;
            row_a <= row_a_error & lanes_in_use;
            row_b <= row_b_error & lanes_in_use;
            row_count <= two_rows ? 2'd2 : 2'd1;
        end else begin
            row_count <= 2'd0;
        end
    end

    // ROW COUNTS
    reg [3:0] ones_a;
    reg [3:0] ones_b;

    always @(*) begin
        ones_a = 4'd0;
        ones_b = 4'd0;
        for (n = 0; n < 8; n = n + 1) begin
            ones_a = ones_a + {3'd0, row_a[n]};
            ones_b = ones_b + {3'd0, row_b[n]};
        end
    end

    reg [3:0] count_a;
    reg [3:0] count_b;
    reg [1:0] rows;

    always @(posedge clk) begin
        if (flush) begin
            count_a <= 4'd0;
            count_b <= 4'd0;
            rows <= 2'd0;
        end else begin
            count_a <= ones_a;
            count_b <= ones_b;
            rows <= row_count;
        end
    end

    // BLOCK ACCOUNTING
    // The error sum saturates at 32 so that any limit up to 31 is still compared exactly.
    reg [11:0] rows_left;
    reg [5:0]  errors;
    reg        block_end;
    reg [5:0]  block_errors;

    wire [11:0] rows_per_block = block_rows < 12'd2 ? 12'd2 : block_rows;
    wire [6:0]  raw_a = {1'b0, errors} + {3'd0, count_a};
    wire [6:0]  raw_ab = raw_a + {3'd0, count_b};
    wire [5:0]  sum_a = raw_a > 7'd32 ? 6'd32 : raw_a[5:0];
    wire [5:0]  sum_ab = raw_ab > 7'd32 ? 6'd32 : raw_ab[5:0];

    always @(posedge clk) begin
        if (flush) begin
            rows_left <= rows_per_block;
            errors <= 6'd0;
            block_end <= 1'b0;
            block_errors <= 6'd0;
        end else if (rows != 2'd0 && rows_left == 12'd1) begin
            block_end <= 1'b1;
            block_errors <= sum_a;
            errors <= rows == 2'd2 ? {2'd0, count_b} : 6'd0;
            rows_left <= rows == 2'd2 ? rows_per_block - 12'd1 : rows_per_block;
        end else if (rows == 2'd2 && rows_left == 12'd2) begin
            block_end <= 1'b1;
            block_errors <= sum_ab;
            errors <= 6'd0;
            rows_left <= rows_per_block;
        end else if (rows != 2'd0) begin
            block_end <= 1'b0;
            errors <= rows == 2'd2 ? sum_ab : sum_a;
            rows_left <= rows_left - {10'd0, rows};
        end else begin
            block_end <= 1'b0;
        end
    end

    // BIN SELECT
    reg [16:0] bin_hit;
    wire [4:0] bin_index = block_errors > 6'd16 ? 5'd16 : block_errors[4:0];

    always @(posedge clk) begin
        if (flush) begin
            bin_hit <= 17'd0;
            block_trigger <= 1'b0;
        end else begin
            bin_hit <= {17{block_end}} & (17'd1 << bin_index);
            block_trigger <= block_end & block_trigger_on & (block_errors > {1'b0, block_limit});
        end
    end

    // BINS
    // The bin_values share one incrementer, and each bin has its own clock gate.
    wire [815:0] bin_values;
    reg  [47:0]  selected;

    always @(*) begin
        selected = 48'd0;
        for (n = 0; n < 17; n = n + 1)
            selected = selected | (bin_values[48*n +: 48] & {48{bin_hit[n]}});
    end

    wire [47:0] incremented = selected + 48'd1;

    genvar b;
    generate
        for (b = 0; b < 17; b = b + 1) begin : g_bin
            wire        bin_clk;
            reg  [47:0] count;

            clock_gate u_bin_gate (
                .clk         (clk),
                .enable      (bin_hit[b] | clear),
                .reset       (reset),
                .test_enable (scan_en),
                .gated_clk   (bin_clk)
            );

            always @(posedge bin_clk) begin
                if (reset || clear)
                    count <= 48'd0;
                else
                    count <= incremented;
            end

            assign bin_values[48*b +: 48] = count;
        end
    endgenerate

    // SNAPSHOT
    wire        snapshot_clk;
    reg [815:0] held;

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    // No reset term here. The gate is open during reset, so the snapshot copies
    // the cleared counts from the second reset cycle on.
    always @(posedge snapshot_clk) begin
        held <= bin_values;
    end

    // READ
    reg [47:0] read_bin;

    always @(*) begin
        read_bin = 48'd0;
        for (n = 0; n < 17; n = n + 1)
            read_bin = read_bin | (held[48*n +: 48] & {48{read_index[5:1] == n}});
    end

    always @(posedge clk) begin
        if (read_strobe) begin
            if (read_index[5:1] > 5'd16)
                read_word <= 32'd0;
            else if (read_index[0])
                read_word <= {16'd0, read_bin[47:32]};
            else
                read_word <= read_bin[31:0];
        end
    end

endmodule
