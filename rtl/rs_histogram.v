// Cross-lane histogram of errored RS symbols per block.
//
// The word at the top's port registers is split into rows, counted and added
// to the open block in the same cycle, so that a block that ends above the
// limit sets block_trigger on the next edge and rx_trig follows one edge later,
// two cycles after the port registers (the lane-mask trigger's cycle). The bin
// of a block is selected one edge after its end and counted one edge after that.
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

    // A restart (HIST_CTRL write) drops the open block and the word at the port
    // registers in the cycle in which it acts. A clear drops only the open block,
    // and that word starts the next one, because it is the first word that the
    // counters count after the clear. A block that ended before keeps its
    // trigger, and after a restart its bin too.
    wire drop = reset | restart;

    integer n;
    integer k;

    // SYMBOL FLAGS
    wire [63:0] symbol_error;          // lane n symbol k in bit 8n+k
    wire [7:0]  lane_ready = rx_valid & rx_lock;

    genvar s;
    generate
        for (s = 0; s < 64; s = s + 1) begin : g_symbol
            assign symbol_error[s] = rx_err[2*s] | rx_err[2*s+1];
        end
    endgenerate

    wire advance = lanes_in_use != 8'd0 && (lane_ready | ~lanes_in_use) == 8'hFF;

    // ROW SPLIT
    // The first row always ends in this word because an RS symbol is at most
    // eight PAM4 symbols long. A second row ends here when its end fits too.
    // The masks of the split are registered beside the phase that they follow,
    // from the phase's next value and rs_size. rs_size changes only in reset or
    // with a restart, which also sets the phase to 0, so the masks always match
    // the phase and rs_size of the cycle in which they are used. A clear selects
    // the masks of phase 0, which are registered beside them.
    reg [2:0] phase;                   // PAM4 symbols already in the open RS symbol
    reg [7:0] carry;                   // the open RS symbol of each lane has an error
    reg [7:0] row_a_mask;
    reg [7:0] row_b_mask;
    reg [7:0] tail_mask;
    reg       two_rows;
    reg [7:0] start_a_mask;
    reg [7:0] start_b_mask;
    reg [7:0] start_tail_mask;
    reg       start_two_rows;

    wire [2:0] phase_in = clear ? 3'd0 : phase;
    wire [7:0] carry_in = clear ? 8'd0 : carry;
    wire [7:0] a_mask = clear ? start_a_mask : row_a_mask;
    wire [7:0] b_mask = clear ? start_b_mask : row_b_mask;
    wire [7:0] t_mask = clear ? start_tail_mask : tail_mask;
    wire       split_two = clear ? start_two_rows : two_rows;

    wire [4:0] first_end = {1'b0, rs_size} - {2'd0, phase_in};
    wire [4:0] second_end = first_end + {1'b0, rs_size};
    wire       two_rows_now = second_end <= 5'd8;
    wire [4:0] last_end = two_rows_now ? second_end : first_end;
    wire [4:0] phase_left = 5'd8 - last_end;
    wire [2:0] next_phase = phase_left[2:0];
    wire [2:0] phase_d = drop ? 3'd0 : advance ? next_phase : phase_in;

    wire [4:0] first_end_d = {1'b0, rs_size} - {2'd0, phase_d};
    wire [4:0] second_end_d = first_end_d + {1'b0, rs_size};
    wire       two_rows_d = second_end_d <= 5'd8;
    wire [4:0] last_end_d = two_rows_d ? second_end_d : first_end_d;

    wire [4:0] second_end_0 = {rs_size, 1'b0};
    wire       two_rows_0 = second_end_0 <= 5'd8;
    wire [4:0] last_end_0 = two_rows_0 ? second_end_0 : {1'b0, rs_size};

    reg [7:0] below_first_d;
    reg [7:0] below_last_d;
    reg [7:0] below_first_0;
    reg [7:0] below_last_0;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            below_first_d[k] = k < first_end_d;
            below_last_d[k] = k < last_end_d;
            below_first_0[k] = k < rs_size;
            below_last_0[k] = k < last_end_0;
        end
    end

    reg [7:0] row_a_error;
    reg [7:0] row_b_error;
    reg [7:0] tail_error;

    always @(*) begin
        for (n = 0; n < 8; n = n + 1) begin
            row_a_error[n] = lanes_in_use[n] & (carry_in[n] | (|(symbol_error[8*n +: 8] & a_mask)));
            row_b_error[n] = lanes_in_use[n] & (|(symbol_error[8*n +: 8] & b_mask));
            tail_error[n] = |(symbol_error[8*n +: 8] & t_mask);
        end
    end

    always @(posedge clk) begin
        phase <= phase_d;
        row_a_mask <= below_first_d;
        row_b_mask <= two_rows_d ? below_last_d & ~below_first_d : 8'd0;
        tail_mask <= ~below_last_d;
        two_rows <= two_rows_d;
        start_a_mask <= below_first_0;
        start_b_mask <= two_rows_0 ? below_last_0 & ~below_first_0 : 8'd0;
        start_tail_mask <= ~below_last_0;
        start_two_rows <= two_rows_0;
        if (drop)
            carry <= 8'd0;
        else if (advance)
            carry <= tail_error;
        else
            carry <= carry_in;
    end

    // ROW COUNTS
    reg [3:0] count_a;
    reg [3:0] count_b;

    always @(*) begin
        count_a = 4'd0;
        count_b = 4'd0;
        for (n = 0; n < 8; n = n + 1) begin
            count_a = count_a + {3'd0, row_a_error[n]};
            count_b = count_b + {3'd0, row_b_error[n]};
        end
    end

    wire [4:0] count_ab = {1'b0, count_a} + {1'b0, count_b};

    // BLOCK ACCOUNTING
    // The error sum saturates at 32 so that any limit up to 31 is still compared exactly.
    // The trigger compares the word's counts with the room that the open block
    // leaves under the limit, which the registers give before the word arrives.
    reg [11:0] rows_left;
    reg [5:0]  errors;
    reg        block_end;
    reg [5:0]  block_errors;

    wire [11:0] rows_per_block = block_rows < 12'd2 ? 12'd2 : block_rows;
    wire [11:0] rows_left_in = clear ? rows_per_block : rows_left;
    wire [5:0]  errors_in = clear ? 6'd0 : errors;
    wire [6:0]  raw_a = {1'b0, errors_in} + {3'd0, count_a};
    wire [6:0]  raw_ab = {1'b0, errors_in} + {2'd0, count_ab};
    wire [5:0]  sum_a = raw_a > 7'd32 ? 6'd32 : raw_a[5:0];
    wire [5:0]  sum_ab = raw_ab > 7'd32 ? 6'd32 : raw_ab[5:0];

    wire       end_a = rows_left_in == 12'd1;               // the block ends with the first row
    wire       end_b = split_two && rows_left_in == 12'd2;  // the block ends with the second row
    wire [6:0] room = {2'd0, block_limit} - {1'b0, errors_in}; // two's complement, negative once over
    wire       over_a = $signed({3'd0, count_a}) > $signed(room);
    wire       over_ab = $signed({2'd0, count_ab}) > $signed(room);

    always @(posedge clk) begin
        if (drop) begin
            rows_left <= rows_per_block;
            errors <= 6'd0;
            block_end <= 1'b0;
            block_errors <= 6'd0;
            block_trigger <= 1'b0;
        end else if (advance && end_a) begin
            block_end <= 1'b1;
            block_errors <= sum_a;
            block_trigger <= block_trigger_on & over_a;
            errors <= split_two ? {2'd0, count_b} : 6'd0;
            rows_left <= split_two ? rows_per_block - 12'd1 : rows_per_block;
        end else if (advance && end_b) begin
            block_end <= 1'b1;
            block_errors <= sum_ab;
            block_trigger <= block_trigger_on & over_ab;
            errors <= 6'd0;
            rows_left <= rows_per_block;
        end else if (advance) begin
            block_end <= 1'b0;
            block_trigger <= 1'b0;
            errors <= split_two ? sum_ab : sum_a;
            rows_left <= rows_left_in - (split_two ? 12'd2 : 12'd1);
        end else begin
            block_end <= 1'b0;
            block_trigger <= 1'b0;
            errors <= errors_in;
            rows_left <= rows_left_in;
        end
    end

    // BIN SELECT
    reg [16:0] bin_hit;
    wire [4:0] bin_index = block_errors > 6'd16 ? 5'd16 : block_errors[4:0];

    always @(posedge clk) begin
        if (reset || clear)
            bin_hit <= 17'd0;
        else
            bin_hit <= {17{block_end}} & (17'd1 << bin_index);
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
