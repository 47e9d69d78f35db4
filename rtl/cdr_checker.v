// Pattern checker for PRBS13Q, PRBS31Q and the user pattern.
module cdr_checker (
    input  wire        clk,
    input  wire        reset,
    input  wire        enable,
    input  wire        restart,
    input  wire [1:0]  mode,
    input  wire [7:0]  lock_run,
    input  wire [7:0]  loss_count,
    input  wire [15:0] loss_window,
    input  wire [8:0]  pat_last,         // pattern length in words, less one
    input  wire [15:0] dec_bits,
    input  wire        dec_valid,

    output wire [1:0]  pat_ce,
    output wire [7:0]  pat_addr0,
    output wire [7:0]  pat_addr1,
    input  wire [63:0] pat_data0,
    input  wire [63:0] pat_data1,

    output reg  [15:0] err,
    output reg  [15:0] dec_out,
    output reg         valid_out,
    output reg  [1:0]  state
);

    localparam SEARCH = 2'd0;
    localparam CHECK  = 2'd1;
    localparam LOCKED = 2'd2;

    localparam USER = 2'd2;

    // BIT ORDER AND GENERATORS
    // Swaps b1 and b0 of every symbol, which maps the word format to serial order and back.
    function [15:0] serial_order;
        input [15:0] bits;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                serial_order[2*k] = bits[2*k+1];
                serial_order[2*k+1] = bits[2*k];
            end
        end
    endfunction

    function [15:0] reverse;
        input [15:0] bits;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                reverse[k] = bits[15-k];
        end
    endfunction

    // History bit i is s(n-1-i). The result holds s(n) to s(n+15) in serial order.
    function [15:0] prbs13_bits;
        input [12:0] history;
        reg   [28:0] seq;
        integer t;
        begin
            for (t = 0; t < 13; t = t + 1)
                seq[t] = history[12-t];
            for (t = 13; t < 29; t = t + 1)
                seq[t] = seq[t-1] ^ seq[t-2] ^ seq[t-12] ^ seq[t-13];
            prbs13_bits = seq[28:13];
        end
    endfunction

    function [15:0] prbs31_bits;
        input [30:0] history;
        reg   [46:0] seq;
        integer t;
        begin
            for (t = 0; t < 31; t = t + 1)
                seq[t] = history[30-t];
            for (t = 31; t < 47; t = t + 1)
                seq[t] = seq[t-28] ^ seq[t-31];
            prbs31_bits = seq[46:31];
        end
    endfunction

    function [4:0] lowest_set;
        input [31:0] bits;
        integer k;
        begin
            lowest_set = 5'd0;
            for (k = 31; k >= 0; k = k - 1)
                if (bits[k])
                    lowest_set = k[4:0];
        end
    endfunction

    // INPUT WORD
    wire        hold = restart | ~enable;
    wire        word_in = dec_valid & ~hold;
    wire [15:0] recv_rev = reverse(serial_order(dec_bits));

    reg  [30:0] recv_history;
    reg         have_prev;

    wire [30:0] recv_next = {recv_history[14:0], recv_rev};
    wire [15:0] prev_dec = serial_order(reverse(recv_history[15:0]));

    // EXPECTED WORD
    reg  [30:0] prbs_history;
    reg  [63:0] pattern_a;
    reg  [63:0] pattern_b;
    reg  [4:0]  pattern_off;
    reg  [2:0]  skip;

    wire [15:0]  prbs13_out = prbs13_bits(prbs_history[12:0]);
    wire [15:0]  prbs31_out = prbs31_bits(prbs_history);
    wire [15:0]  prbs_out = mode[0] ? prbs31_out : prbs13_out;
    wire [127:0] pattern_window = {pattern_b, pattern_a} >> {pattern_off, 1'b0};
    wire [15:0]  expected = mode[1] ? pattern_window[15:0] : serial_order(prbs_out);
    wire [15:0]  diff = dec_bits ^ expected;
    wire         errored = |diff;

    // LOCK RULES
    reg  [7:0]  run;
    reg  [15:0] window_count;
    reg  [7:0]  loss_errors;

    wire        searching = (state == SEARCH) & (mode == USER) & ~hold;
    wire        compare = word_in & (state != SEARCH) & (skip == 3'd0);
    wire        seed13_ok = |recv_rev[12:0];
    wire        seed31_ok = have_prev & (|recv_next);
    wire        prbs_seed = word_in & (state == SEARCH) & ~mode[1] & (mode[0] ? seed31_ok : seed13_ok);
    reg         found;
    wire        user_found = found & searching;
    wire [8:0]  run_next = run + 9'd1;
    wire [8:0]  loss_next = loss_errors + errored;
    wire [16:0] window_next = window_count + 17'd1;
    wire        check_fail = compare & (state == CHECK) & errored;
    wire        check_pass = compare & (state == CHECK) & ~errored;
    wire        lose_lock = compare & (state == LOCKED) & errored & (loss_next >= {1'b0, loss_count});
    wire        to_search = hold | check_fail | lose_lock;

    always @(posedge clk) begin
        if (reset | to_search) begin
            state <= SEARCH;
            run <= 8'd0;
            window_count <= 16'd0;
            loss_errors <= 8'd0;
        end else if (prbs_seed | user_found) begin
            state <= CHECK;
            run <= 8'd0;
        end else if (check_pass) begin
            if (run_next >= {1'b0, lock_run}) begin
                state <= LOCKED;
                window_count <= 16'd0;
                loss_errors <= 8'd0;
            end else begin
                run <= run_next[7:0];
            end
        end else if (compare & (state == LOCKED)) begin
            if (window_next >= {1'b0, loss_window}) begin
                window_count <= 16'd0;
                loss_errors <= 8'd0;
            end else begin
                window_count <= window_next[15:0];
                loss_errors <= loss_next[7:0];
            end
        end
    end

    // RECEIVED HISTORY
    always @(posedge clk) begin
        if (reset | to_search)
            have_prev <= 1'b0;
        else if (word_in)
            have_prev <= 1'b1;
    end

    always @(posedge clk) begin
        if (word_in)
            recv_history <= recv_next;
    end

    // PRBS GENERATOR
    always @(posedge clk) begin
        if (prbs_seed)
            prbs_history <= recv_next;
        else if (compare & ~mode[1])
            prbs_history <= {prbs_history[14:0], reverse(prbs_out)};
    end

    // PATTERN REFERENCE
    // The offset counter starts 32 symbols ahead, so that a match points at the
    // fourth word after the one in flight and the two pattern words arrive in time.
    reg  [31:0] reference;
    reg         ref_ready;
    reg  [8:0]  q_word;
    reg  [4:0]  q_off;
    reg  [9:0]  pairs;
    reg         m1_valid;
    reg  [31:0] m1_match;

    wire        ref_load = word_in & searching & have_prev & ~ref_ready;
    wire        refresh = searching & ref_ready & (pairs > {1'b0, pat_last}) & ~(m1_valid & (|m1_match)) & ~found;

    always @(posedge clk) begin
        if (reset | to_search | refresh)
            ref_ready <= 1'b0;
        else if (ref_load)
            ref_ready <= 1'b1;
    end

    always @(posedge clk) begin
        if (ref_load)
            reference <= {dec_bits, prev_dec};
    end

    always @(posedge clk) begin
        if (ref_load) begin
            q_word <= (pat_last == 9'd0) ? 9'd0 : 9'd1;
            q_off <= 5'd16;
        end else if (word_in & searching & ref_ready) begin
            q_off <= q_off + 5'd8;
            if (q_off[4:3] == 2'b11)
                q_word <= (q_word == pat_last) ? 9'd0 : q_word + 9'd1;
        end
    end

    // PATTERN SCAN
    // An odd pattern length puts the last word and word 0 in the same bank, so the
    // scan skips one read there and a host access still waits at most one cycle.
    reg  [8:0]  scan_word;
    reg         bubble;
    reg         scan_read;
    reg  [8:0]  scan_read_word;
    reg  [63:0] scan_prev;
    reg  [8:0]  scan_prev_word;
    reg         scan_prev_valid;

    // The read enable leaves out the restart strobe to keep the cfg decode off the macro pins.
    wire        scan_enable = (state == SEARCH) & (mode == USER) & enable;
    wire        scan_issue = scan_enable & ~bubble;
    wire        scan_last = (scan_word == pat_last);
    wire [63:0] scan_data = scan_read_word[0] ? pat_data1 : pat_data0;
    wire [127:0] scan_pair = {scan_data, scan_prev};
    wire        pair_valid = scan_read & scan_prev_valid & ref_ready & searching;

    always @(posedge clk) begin
        if (reset | ~searching) begin
            scan_word <= 9'd0;
            bubble <= 1'b0;
            scan_read <= 1'b0;
            scan_prev_valid <= 1'b0;
        end else begin
            scan_read <= scan_issue;
            if (scan_issue) begin
                scan_word <= scan_last ? 9'd0 : scan_word + 9'd1;
                bubble <= scan_last & ~pat_last[0];
            end else begin
                bubble <= 1'b0;
            end
            if (scan_read)
                scan_prev_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        scan_read_word <= scan_word;
        if (scan_read) begin
            scan_prev <= scan_data;
            scan_prev_word <= scan_read_word;
        end
    end

    // MATCH PIPELINE
    wire [31:0] match;
    reg  [8:0]  m1_word;
    reg  [13:0] found_pos;

    genvar offset;
    generate
        for (offset = 0; offset < 32; offset = offset + 1) begin : g_match
            assign match[offset] = (scan_pair[2*offset+31:2*offset] == reference);
        end
    endgenerate

    always @(posedge clk) begin
        if (reset | ~searching | refresh) begin
            m1_valid <= 1'b0;
            found <= 1'b0;
        end else begin
            m1_valid <= pair_valid;
            found <= m1_valid & (|m1_match);
        end
    end

    always @(posedge clk) begin
        m1_match <= match;
        m1_word <= scan_prev_word;
        found_pos <= {m1_word, lowest_set(m1_match)};
    end

    always @(posedge clk) begin
        if (reset | ~searching | ~ref_ready)
            pairs <= 10'd0;
        else if (pair_valid)
            pairs <= pairs + 10'd1;
    end

    // PATTERN POINTER
    wire [5:0]  ptr_off_sum = found_pos[4:0] + q_off;
    wire [9:0]  ptr_word_sum = found_pos[13:5] + q_word + ptr_off_sum[5];
    wire [9:0]  ptr_word_wrapped = ptr_word_sum - {1'b0, pat_last} - 10'd1;
    wire [8:0]  ptr_word = (ptr_word_sum > {1'b0, pat_last}) ? ptr_word_wrapped[8:0] : ptr_word_sum[8:0];

    reg  [8:0]  a_word;
    reg  [8:0]  b_word;
    reg         load_a;
    reg         load_b;
    reg         fill_b;
    reg         read_a;
    reg         read_b;
    reg         read_a_bank;
    reg         read_b_bank;

    wire        shift = compare & mode[1] & (pattern_off[4:3] == 2'b11);
    wire        issue_a = load_a;
    wire        issue_b = load_b & ~(load_a & (a_word[0] == b_word[0]));
    wire [8:0]  a_after = (a_word == pat_last) ? 9'd0 : a_word + 9'd1;
    wire [8:0]  b_after = (b_word == pat_last) ? 9'd0 : b_word + 9'd1;

    always @(posedge clk) begin
        if (reset | to_search) begin
            load_a <= 1'b0;
            load_b <= 1'b0;
            fill_b <= 1'b0;
            skip <= 3'd0;
        end else if (user_found) begin
            load_a <= 1'b1;
            fill_b <= 1'b1;
            skip <= word_in ? 3'd3 : 3'd4;
        end else begin
            fill_b <= 1'b0;
            if (fill_b)
                load_b <= 1'b1;
            if (issue_a)
                load_a <= 1'b0;
            if (issue_b)
                load_b <= 1'b0;
            if (shift)
                load_b <= 1'b1;
            if (word_in & (state == CHECK) & (skip != 3'd0))
                skip <= skip - 3'd1;
        end
    end

    // The second word index follows one cycle after the first to keep the incrementer
    // off the pointer adder. Word B still arrives before the first compare that uses it.
    always @(posedge clk) begin
        if (user_found) begin
            a_word <= ptr_word;
            pattern_off <= ptr_off_sum[4:0];
        end else if (fill_b) begin
            b_word <= a_after;
        end else if (compare) begin
            pattern_off <= pattern_off + 5'd8;
            if (shift) begin
                a_word <= b_word;
                b_word <= b_after;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            read_a <= 1'b0;
            read_b <= 1'b0;
        end else begin
            read_a <= issue_a;
            read_b <= issue_b;
        end
    end

    always @(posedge clk) begin
        read_a_bank <= a_word[0];
        read_b_bank <= b_word[0];
    end

    always @(posedge clk) begin
        if (read_a)
            pattern_a <= read_a_bank ? pat_data1 : pat_data0;
        else if (shift)
            pattern_a <= pattern_b;
        if (read_b)
            pattern_b <= read_b_bank ? pat_data1 : pat_data0;
    end

    // MEMORY PORT
    wire use0_scan = scan_issue & ~scan_word[0];
    wire use1_scan = scan_issue & scan_word[0];
    wire use0_a = issue_a & ~a_word[0];
    wire use1_a = issue_a & a_word[0];
    wire use0_b = issue_b & ~b_word[0];
    wire use1_b = issue_b & b_word[0];

    assign pat_ce = {use1_scan | use1_a | use1_b, use0_scan | use0_a | use0_b};
    assign pat_addr0 = use0_scan ? scan_word[8:1] : use0_a ? a_word[8:1] : b_word[8:1];
    assign pat_addr1 = use1_scan ? scan_word[8:1] : use1_a ? a_word[8:1] : b_word[8:1];

    // OUTPUT REGISTERS
    always @(posedge clk) begin
        if (reset) begin
            err <= 16'd0;
            dec_out <= 16'd0;
            valid_out <= 1'b0;
        end else begin
            err <= (compare & (state == LOCKED)) ? diff : 16'd0;
            dec_out <= dec_bits;
            valid_out <= dec_valid & enable;
        end
    end

endmodule
