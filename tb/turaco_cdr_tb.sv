`timescale 1ns/1ps

module turaco_cdr_tb;

    localparam int LANES    = 8;
    localparam int HISTORY  = 4096;            // symbols, samples and cycles kept per lane
    localparam int TALLY_LOG = 8192;           // cycles of counter history kept for snapshots
    localparam real SIGMA_EARLY = 0.40;   // pulse flanks in UI
    localparam real SIGMA_LATE  = 0.55;
    localparam real AMPLITUDE   = 8.0;    // codes per unit level at the peak
    localparam int  PULSE_SPAN  = 40;

    // Input amplitude range relative to AMPLITUDE
    localparam real SWING_LOW  = 0.8;
    localparam real SWING_HIGH = 1.2;

    // REGISTER MAP
    localparam int LANE_CTRL    = 'h000;
    localparam int LOOP_GAIN    = 'h001;
    localparam int ADAPT_FREEZE = 'h002;
    localparam int ADAPT_STEP   = 'h003;
    localparam int TAP_PRE      = 'h004;
    localparam int TAP_MAIN     = 'h005;
    localparam int TAP_POST2    = 'h006;
    localparam int TAP_POST3    = 'h007;
    localparam int TAP_H1       = 'h008;
    localparam int PHASE        = 'h009;
    localparam int LOCK_CTRL    = 'h00A;
    localparam int STATUS       = 'h00B;
    localparam int CAP_CTRL     = 'h00C;
    localparam int CAP_STATUS   = 'h00D;
    localparam int LOG_CTRL     = 'h00E;
    localparam int LOG_STATUS   = 'h00F;
    localparam int PAT_LEN      = 'h010;
    localparam int WIN_ADDR     = 'h011;
    localparam int WIN_DATA     = 'h012;

    localparam int TOP_INFO     = 'h000;
    localparam int CNT_CTRL     = 'h001;
    localparam int TRIG_CTRL    = 'h002;
    localparam int HIST_CTRL    = 'h003;
    localparam int COUNTERS     = 'h100;
    localparam int BINS         = 'h200;

    localparam int BROADCAST = 8;
    localparam int TOP       = 15;

    localparam int MEM_SAMPLES = 0;
    localparam int MEM_PATTERN = 1;
    localparam int MEM_LOG     = 2;

    localparam int SOURCE_PRBS13 = 0;
    localparam int SOURCE_PRBS31 = 1;
    localparam int SOURCE_USER   = 2;
    localparam int SOURCE_LEVEL  = 3;
    localparam int SOURCE_IDEAL  = 4;
    localparam int SOURCE_FILE   = 5;

    localparam int OVERRIDE_FLIP = 1000;       // override value that drives the opposite rail

    // CLOCKS
    real clk_period = 1.25;
    real clk_half   = 0.625;
    real reg_period = 10.007;                  // slightly off 10 ns so the two clocks drift
    logic clk     = 1'b0;
    logic reg_clk = 1'b0;

    always begin
        #(clk_half) clk = ~clk;
    end

    initial begin
        #3.37;
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
    end

    longint cycle = 0;
    longint reg_cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;
    always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

    // DESIGN
    logic [383:0] adc_data = '0;
    logic [7:0]   adc_valid = '0;
    wire  [127:0] rx_dec;
    wire  [127:0] rx_err;
    wire  [7:0]   rx_valid;
    wire  [7:0]   rx_lock;
    wire  [63:0]  rx_phase;
    wire          rx_trig;
    logic         rst_n = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [36:0]  scan_in = '0;
    wire  [36:0]  scan_out;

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

    // REPORTING
    string test_name = "workload";
    int    failures = 0;
    int    printed_failures = 0;

    function automatic void fail(string message);
        failures++;
        if (printed_failures < 40) begin
            printed_failures++;
            $display("BENCH FAIL %s, cycle %0d: %s", test_name, cycle, message);
        end
    endfunction

    // The acquisition runs print every check, so that a pass shows its figures too.
    function automatic void verdict(bit ok, string check);
        if (ok)
            $display("BENCH PASS %s, cycle %0d: %s", test_name, cycle, check);
        else
            fail(check);
    endfunction

    function automatic void note(string message);
        $display("[%0d] %s", cycle, message);
    endfunction

    task automatic finish_run();
        // The RTL ties scan_out low and the final netlist drives it from the
        // last flop of each chain, so only an unknown value is a fault here.
        if ($isunknown(scan_out))
            fail($sformatf("scan_out is %h, unknown", scan_out));
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
        end
        $finish;
    endtask

    real watchdog_us = 400.0;

    initial begin
        #1;
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.1f us of simulated time", watchdog_us));
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
    end

    // SYMBOLS
    function automatic int level_of(logic [1:0] code);
        case (code)
            2'b00: return -3;
            2'b01: return -1;
            2'b11: return 1;
            default: return 3;
        endcase
    endfunction

    function automatic logic [1:0] code_of(int level);
        case (level)
            -3: return 2'b00;
            -1: return 2'b01;
            1: return 2'b11;
            default: return 2'b10;
        endcase
    endfunction

    function automatic int popcount16(logic [15:0] bits);
        int count = 0;
        for (int i = 0; i < 16; i++)
            count += bits[i];
        return count;
    endfunction

    function automatic int symbol_errors(logic [15:0] bits);
        int count = 0;
        for (int k = 0; k < 8; k++)
            count += (bits[2 * k +: 2] != 2'b00);
        return count;
    endfunction

    // CHANNEL STATE
    int          source [LANES];
    int          level [LANES];
    real         phase_offset [LANES];         // UI
    real         jitter_ui [LANES];
    real         jitter_cycles [LANES];        // jitter period in clk cycles
    real         noise_rms [LANES];
    real         swing [LANES];                // input amplitude, 1.0 nominal
    bit          source_run [LANES];           // the stream advances
    bit          valid_on [LANES];
    bit          signal_lost [LANES];          // the ADC delivers its noise alone
    logic [12:0] prbs13_state [LANES];
    logic [30:0] prbs31_state [LANES];
    int          user_position [LANES];
    int          user_words = 512;
    logic [63:0] user_pattern [512];
    logic [1:0]  ideal_code [LANES][HISTORY];

    longint      symbols_made [LANES];
    longint      samples_made [LANES];
    logic [1:0]  sent_code [LANES][HISTORY];   // after injection
    logic [1:0]  clean_code [LANES][HISTORY];  // the pattern the checker expects
    int          pattern_place [LANES][HISTORY];
    bit          disturbed [LANES][HISTORY];

    longint      inject_at [LANES];            // symbol index to replace, -1 for none
    int          alternate_valid [LANES];      // 1 or 2: every other word invalid, odd or even edges
    int          twin_of [LANES];              // lane whose words this lane repeats, -1 for none
    int          twin_mismatches = 0;
    int          inject_left [LANES];          // symbols still to replace from inject_at on
    logic [1:0]  inject_mask [LANES];
    longint      injected_bits [LANES];
    longint      injected_symbols [LANES];

    longint      override_edge [LANES];        // at_edge whose word gets one sample replaced
    int          override_sample [LANES];
    int          override_value [LANES];

    logic [47:0] word_at_edge [LANES][HISTORY];
    bit          valid_at_edge [LANES][HISTORY];
    logic [15:0] dec_at_edge [LANES][HISTORY];
    bit          record_history = 1'b1;

    real gaussian_spare = 0.0;
    bit  gaussian_ready = 1'b0;

    function automatic real uniform();
        return (real'($urandom) + 1.0) / 4294967297.0;
    endfunction

    function automatic real gaussian();
        real radius, angle;
        if (gaussian_ready) begin
            gaussian_ready = 1'b0;
            return gaussian_spare;
        end
        radius = $sqrt(-2.0 * $ln(uniform()));
        angle = 2.0 * 3.14159265358979 * uniform();
        gaussian_spare = radius * $sin(angle);
        gaussian_ready = 1'b1;
        return radius * $cos(angle);
    endfunction

    function automatic logic [1:0] next_pattern_code(int lane, output int place);
        logic b1, b0;
        place = -1;
        case (source[lane])
            SOURCE_PRBS13, SOURCE_IDEAL: begin
                b1 = prbs13_state[lane][0] ^ prbs13_state[lane][1] ^ prbs13_state[lane][11] ^ prbs13_state[lane][12];
                prbs13_state[lane] = {prbs13_state[lane][11:0], b1};
                b0 = prbs13_state[lane][0] ^ prbs13_state[lane][1] ^ prbs13_state[lane][11] ^ prbs13_state[lane][12];
                prbs13_state[lane] = {prbs13_state[lane][11:0], b0};
                return {b1, b0};
            end
            SOURCE_PRBS31: begin
                b1 = prbs31_state[lane][27] ^ prbs31_state[lane][30];
                prbs31_state[lane] = {prbs31_state[lane][29:0], b1};
                b0 = prbs31_state[lane][27] ^ prbs31_state[lane][30];
                prbs31_state[lane] = {prbs31_state[lane][29:0], b0};
                return {b1, b0};
            end
            SOURCE_USER: begin
                place = user_position[lane];
                user_position[lane] = (user_position[lane] + 1) % (user_words * 32);
                return user_pattern[place / 32][2 * (place % 32) +: 2];
            end
            default:
                return code_of(level[lane]);
        endcase
    endfunction

    function automatic void make_symbol(int lane);
        longint index = symbols_made[lane];
        int slot = int'(index % HISTORY);
        int place;
        logic [1:0] clean;
        if (source[lane] == SOURCE_IDEAL)
            clean = ideal_code[lane][slot];
        else
            clean = next_pattern_code(lane, place);
        clean_code[lane][slot] = clean;
        pattern_place[lane][slot] = (source[lane] == SOURCE_USER) ? place : -1;
        disturbed[lane][slot] = 1'b0;
        if (inject_at[lane] >= 0 && inject_at[lane] <= index) begin
            sent_code[lane][slot] = clean ^ inject_mask[lane];
            injected_bits[lane] += (inject_mask[lane] == 2'b11) ? 2 : 1;
            injected_symbols[lane] += 1;
            if (inject_left[lane] > 1) begin
                inject_left[lane]--;
                inject_at[lane] = index + 1;
            end else begin
                inject_left[lane] = 0;
                inject_at[lane] = -1;
            end
        end else begin
            sent_code[lane][slot] = clean;
        end
        symbols_made[lane] = index + 1;
    endfunction

    function automatic int sent_level(int lane, longint index);
        if (index < 0 || index >= symbols_made[lane] || index < symbols_made[lane] - HISTORY)
            return 0;
        return level_of(sent_code[lane][int'(index % HISTORY)]);
    endfunction

    // One ADC sample of the reference channel, in codes before rounding.
    function automatic real channel_sample(int lane, longint j);
        real t, offset, sigma, sum;
        longint first;
        t = real'(j) + phase_offset[lane];
        if (jitter_ui[lane] != 0.0)
            t += jitter_ui[lane] * $sin(2.0 * 3.14159265358979 * real'(j) / (8.0 * jitter_cycles[lane]));
        first = longint'($floor(t));
        while (symbols_made[lane] <= first + 2)
            make_symbol(lane);
        sum = 0.0;
        for (int k = -2; k < PULSE_SPAN; k++) begin
            offset = t - real'(first - k) - 1.0;
            sigma = (offset < 0.0) ? SIGMA_EARLY : SIGMA_LATE;
            sum += real'(sent_level(lane, first - k)) * $exp(-0.5 * (offset / sigma) * (offset / sigma));
        end
        sum *= AMPLITUDE * swing[lane];
        if (noise_rms[lane] > 0.0)
            sum += noise_rms[lane] * gaussian();
        return sum;
    endfunction

    function automatic logic [5:0] quantize(real value);
        int code = int'($floor(value + 0.5));
        if (code > 31)
            code = 31;
        if (code < -32)
            code = -32;
        return code[5:0];
    endfunction

    // Words for one lane for the coming at_edge.
    function automatic logic [47:0] next_word(int lane, longint at_edge);
        logic [47:0] word;
        int code;
        for (int i = 0; i < 8; i++) begin
            longint j = samples_made[lane];
            if (source[lane] == SOURCE_IDEAL) begin
                while (symbols_made[lane] <= j)
                    make_symbol(lane);
                code = 8 * sent_level(lane, j);
            end else if (signal_lost[lane]) begin
                code = int'(quantize(noise_rms[lane] * gaussian()));
                if (code > 31)
                    code -= 64;
            end else begin
                code = int'(quantize(channel_sample(lane, j)));
                if (code > 31)
                    code -= 64;
            end
            if (override_edge[lane] == at_edge && override_sample[lane] == i) begin
                if (override_value[lane] == OVERRIDE_FLIP)
                    code = (code >= 0) ? -32 : 31;
                else
                    code = override_value[lane];
                while (symbols_made[lane] <= j + 10)
                    make_symbol(lane);
                for (longint s = j - 6; s <= j + 10; s++)
                    if (s >= 0)
                        disturbed[lane][int'(s % HISTORY)] = 1'b1;
            end
            word[6 * i +: 6] = code[5:0];
            samples_made[lane] = j + 1;
        end
        return word;
    endfunction

    // Replayed vectors for SOURCE_FILE lanes.
    logic [51:0] file_words [0:65535];
    logic [43:0] file_expected [0:65535];
    int          file_lines = 0;
    int          file_line = -1;               // line driven for the coming at_edge, -1 before the replay

    // PORT SAMPLES
    bit          out_valid [LANES];
    bit          out_lock [LANES];
    logic [15:0] out_dec [LANES];
    logic [15:0] out_err [LANES];
    logic signed [7:0] out_phase [LANES];
    bit          out_trig;

    // COUNTING MODEL
    localparam longint WRAP48 = 64'h0001_0000_0000_0000;
    longint tally [LANES][3];                  // compared words, bit errors, symbol errors
    bit     tally_overflow [LANES][3];
    longint tally_log [LANES][3][TALLY_LOG];
    longint valid_words [LANES];
    int     unlocked_run [LANES];              // valid words in a row without lock
    int     phase_misses = 0;
    longint lock_drops [LANES];

    function automatic void tally_add(int lane, int kind, int amount);
        tally[lane][kind] += amount;
        if (tally[lane][kind] >= WRAP48) begin
            tally[lane][kind] -= WRAP48;
            tally_overflow[lane][kind] = 1'b1;
        end
    endfunction

    function automatic void tally_clear();
        for (int lane = 0; lane < LANES; lane++)
            for (int kind = 0; kind < 3; kind++) begin
                tally[lane][kind] = 0;
                tally_overflow[lane][kind] = 1'b0;
            end
    endfunction

    // TRACKER
    bit     track_on [LANES];
    bit     aligned [LANES];
    longint track_position [LANES];
    int     unaligned_words [LANES];
    longint tracked_words [LANES];
    longint decision_errors [LANES];          // decisions that differ from the sent symbol
    longint decision_bits [LANES];            // bit errors those decisions add to or take from the injected ones
    longint decision_symbols [LANES];
    bit     strict [LANES];                   // a decision error fails once the lane has settled
    int     track_mismatches [LANES];
    bit     covered [LANES][16384];

    function automatic bit word_matches(int lane, longint first, logic [15:0] dec, logic [15:0] err);
        for (int k = 0; k < 8; k++) begin
            int slot = int'((first + k) % HISTORY);
            if (sent_code[lane][slot] != dec[2 * k +: 2])
                return 1'b0;
            if ((sent_code[lane][slot] ^ clean_code[lane][slot]) != err[2 * k +: 2])
                return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void track(int lane);
        longint low, high, found;
        int hits;
        if (!out_valid[lane] || !out_lock[lane]) begin
            aligned[lane] = 1'b0;
            return;
        end
        if (!aligned[lane]) begin
            high = symbols_made[lane] - 8;
            low = high - 8 * 48;
            if (low < 0)
                low = 0;
            hits = 0;
            found = -1;
            for (longint first = low; first <= high; first++)
                if (word_matches(lane, first, out_dec[lane], out_err[lane])) begin
                    // A short user pattern repeats inside the window, and every repeat is the same place.
                    if (found < 0 || pattern_place[lane][int'(first % HISTORY)] < 0
                        || pattern_place[lane][int'(first % HISTORY)] != pattern_place[lane][int'(found % HISTORY)])
                        hits++;
                    found = first;
                end
            if (hits == 1) begin
                aligned[lane] = 1'b1;
                track_position[lane] = found;
                unaligned_words[lane] = 0;
            end else begin
                unaligned_words[lane]++;
                if (unaligned_words[lane] == 16)
                    fail($sformatf("lane %0d: locked words match no place in the sent stream", lane));
                return;
            end
        end
        for (int k = 0; k < 8; k++) begin
            int slot = int'((track_position[lane] + k) % HISTORY);
            logic [1:0] dec = out_dec[lane][2 * k +: 2];
            logic [1:0] err = out_err[lane][2 * k +: 2];
            if (err != (dec ^ clean_code[lane][slot])) begin
                if (track_mismatches[lane] < 4)
                    fail($sformatf("lane %0d symbol %0d: rx_err %b does not mark decision %b against the pattern %b",
                                   lane, k, err, dec, clean_code[lane][slot]));
                track_mismatches[lane]++;
            end else if (dec != sent_code[lane][slot] && !disturbed[lane][slot]) begin
                decision_errors[lane]++;
                if (strict[lane] && noise_rms[lane] == 0.0 && track_mismatches[lane] < 4) begin
                    fail($sformatf("lane %0d symbol %0d: decision %b for a sent %b without noise", lane, k, dec,
                                   sent_code[lane][slot]));
                    track_mismatches[lane]++;
                end
            end else if (pattern_place[lane][slot] >= 0 && err == 2'b00) begin
                covered[lane][pattern_place[lane][slot]] = 1'b1;
            end
        end
        for (int k = 0; k < 8; k++) begin
            int slot = int'((track_position[lane] + k) % HISTORY);
            logic [1:0] injected = sent_code[lane][slot] ^ clean_code[lane][slot];
            logic [1:0] err = out_err[lane][2 * k +: 2];
            decision_bits[lane] += int'(err[0]) + int'(err[1]) - int'(injected[0]) - int'(injected[1]);
            decision_symbols[lane] += int'(err != 2'b00) - int'(injected != 2'b00);
        end
        tracked_words[lane]++;
        track_position[lane] += 8;
    endfunction

    // TRIGGER MODEL
    localparam int TRIGGER_DELAY = 2;          // port registers to rx_trig, in cycles
    bit     trigger_check_on = 1'b0;
    logic [7:0] trigger_mask = 8'hFF;
    bit     block_trigger_on = 1'b0;           // TRIG_CTRL [8]
    bit     error_seen [4];                    // masked lanes with an error, by cycle
    bit     block_seen [4];                    // a block above the limit ended, by cycle
    longint trigger_rises [$];

    // HISTOGRAM MODEL
    bit     histogram_on = 1'b0;
    logic [7:0] histogram_lanes = 8'hFF;
    int     rs_size = 5;
    int     block_rows = 68;
    int     rs_fill [LANES];
    bit     rs_errored [LANES];
    int     rows_done = 0;
    int     block_errors = 0;
    longint bin_count [17];
    int     block_limit = 15;
    longint block_trigger_cycles [$];

    function automatic void histogram_step();
        bit row_errored [LANES];
        int finished;
        for (int lane = 0; lane < LANES; lane++)
            if (histogram_lanes[lane] && !(out_valid[lane] && out_lock[lane]))
                return;
        for (int k = 0; k < 8; k++) begin
            finished = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (!histogram_lanes[lane])
                    continue;
                rs_errored[lane] |= (out_err[lane][2 * k +: 2] != 2'b00);
                rs_fill[lane]++;
                if (rs_fill[lane] == rs_size) begin
                    block_errors += rs_errored[lane];
                    rs_errored[lane] = 1'b0;
                    rs_fill[lane] = 0;
                    finished = 1;
                end
            end
            if (finished) begin
                rows_done++;
                if (rows_done == block_rows) begin
                    bin_count[(block_errors > 16) ? 16 : block_errors]++;
                    if (block_errors > block_limit) begin
                        block_trigger_cycles.push_back(cycle);
                        block_seen[int'(cycle % 4)] = block_trigger_on;
                    end
                    block_errors = 0;
                    rows_done = 0;
                end
            end
        end
    endfunction

    function automatic void histogram_clear();
        for (int lane = 0; lane < LANES; lane++) begin
            rs_fill[lane] = 0;
            rs_errored[lane] = 1'b0;
        end
        rows_done = 0;
        block_errors = 0;
        for (int b = 0; b < 17; b++)
            bin_count[b] = 0;
        block_trigger_cycles.delete();
    endfunction

    // RESET WATCH
    bit     valid_pair_since_reset [LANES];    // two valid words in a row were driven after the core reset
    bit     valid_driven [LANES];
    bit     core_reset_held = 1'b0;            // the last core reset was long enough to act
    real    reset_fell_at = 0.0;
    longint core_reset_start = -1;
    longint core_reset_end = 0;
    bit     core_in_reset = 1'b1;

    always @(negedge rst_n) begin
        core_reset_start = cycle;
        core_in_reset = 1'b1;
        reset_fell_at = $realtime;
    end

    // The core reset clears every counter, so the model's tallies restart with it.
    always @(posedge rst_n) begin
        core_reset_end = cycle;
        core_in_reset = 1'b0;
        core_reset_held = ($realtime - reset_fell_at >= 10.0);
        tally_clear();
        for (int lane = 0; lane < LANES; lane++)
            valid_pair_since_reset[lane] = 1'b0;
    end

    // LOCK EVENTS
    longint lock_rise [LANES];
    longint lock_fall [LANES];
    int     errored_locked_words [LANES];
    longint errored_count [LANES];             // every valid word with rx_err set, from the start
    int     errored_at_drop [LANES];
    bit     valid_fell_clean [LANES];
    longint gap_edge [LANES];                  // one at_edge driven with adc_valid at 0
    longint first_edge [LANES];                // at_edge of the first word after the stream restarts
    longint trigger_high [$];
    bit     block_watch = 1'b0;
    bit     random_inputs = 1'b0;

    // REPLAY
    bit     replay_running = 1'b0;
    int     replay_errors = 0;
    longint replay_tally [LANES][3];           // tallies at the last replayed line
    longint replay_bins [17];

    function automatic void compare_line(int line);
        logic [43:0] expected = file_expected[line];
        bit bad = 1'b0;
        if (expected === {44{1'b1}}) begin
            fail($sformatf("expected.hex has no line %0d", line));
            replay_errors++;
            return;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (out_valid[lane] != expected[1] || out_lock[lane] != expected[0] || out_phase[lane] != expected[11:4])
                bad = 1'b1;
            if (expected[1] && (out_dec[lane] != expected[43:28] || out_err[lane] != expected[27:12]))
                bad = 1'b1;
            if (bad) begin
                if (replay_errors < 10)
                    fail($sformatf("line %0d lane %0d: ports dec %h err %h phase %h valid %b lock %b, model %h %h %h %b %b",
                                   line, lane, out_dec[lane], out_err[lane], out_phase[lane], out_valid[lane], out_lock[lane],
                                   expected[43:28], expected[27:12], expected[11:4], expected[1], expected[0]));
                replay_errors++;
                return;
            end
        end
    endfunction

    // CYCLE MONITOR
    // Ports are read at the falling at_edge after at_edge N, and the word for at_edge N + 1 is driven in the same step.
    int ready_cycles = 0;

    always @(negedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            bit was_locked, was_valid;
            was_locked = out_lock[lane];
            was_valid = out_valid[lane];
            out_valid[lane] = rx_valid[lane];
            out_lock[lane] = rx_lock[lane];
            out_dec[lane] = rx_dec[16 * lane +: 16];
            out_err[lane] = rx_err[16 * lane +: 16];
            out_phase[lane] = rx_phase[8 * lane +: 8];
            if (was_locked && !out_lock[lane]) begin
                lock_drops[lane]++;
                lock_fall[lane] = cycle;
                errored_at_drop[lane] = errored_locked_words[lane];
                errored_locked_words[lane] = 0;
            end
            if (!was_locked && out_lock[lane])
                lock_rise[lane] = cycle;
            if (was_valid && !out_valid[lane])
                valid_fell_clean[lane] = was_locked && !out_lock[lane] && out_err[lane] == 16'h0;
            if (out_valid[lane] && out_lock[lane] && out_err[lane] != 16'h0)
                errored_locked_words[lane]++;
            if (out_valid[lane] && out_err[lane] != 16'h0)
                errored_count[lane] += 1;
            if (out_valid[lane])
                valid_words[lane]++;

            // An unlocked loop keeps its phase within 0.75 UI, once a lock lost at up to 2 UI has wrapped back.
            if (out_lock[lane])
                unlocked_run[lane] = 0;
            else if (out_valid[lane])
                unlocked_run[lane]++;
            if (unlocked_run[lane] >= 24 && (out_phase[lane] > 48 || out_phase[lane] < -48) && phase_misses < 4) begin
                fail($sformatf("lane %0d: rx_phase %0d/64 UI while unlocked for %0d words", lane, out_phase[lane],
                               unlocked_run[lane]));
                phase_misses++;
            end
            if (out_valid[lane] && out_lock[lane]) begin
                tally_add(lane, 0, 1);
                tally_add(lane, 1, popcount16(out_err[lane]));
                tally_add(lane, 2, symbol_errors(out_err[lane]));
            end
            for (int kind = 0; kind < 3; kind++)
                tally_log[lane][kind][int'(cycle % TALLY_LOG)] = tally[lane][kind];
            if (track_on[lane])
                track(lane);
            if (record_history)
                dec_at_edge[lane][int'(cycle % HISTORY)] = out_dec[lane];
        end
        if (!out_trig && rx_trig)
            trigger_rises.push_back(cycle);
        if (block_watch && rx_trig)
            trigger_high.push_back(cycle);
        out_trig = rx_trig;

        // Reset clears the outputs once the synchronizer and relays have seen it.
        if (core_in_reset && core_reset_start >= 0 && cycle > core_reset_start + 8) begin
            if (rx_valid !== 8'h00 || rx_lock !== 8'h00 || rx_err !== '0)
                fail($sformatf("rx_valid %h rx_lock %h or rx_err not 0 during a core reset", rx_valid, rx_lock));
            if (rx_trig !== 1'b0)
                fail("rx_trig is not 0 during a core reset");
        end

        // no valid word out of a lane before two valid words in a row went in after the reset
        if (!core_in_reset && core_reset_held)
            for (int lane = 0; lane < LANES; lane++)
                if (!valid_pair_since_reset[lane] && (rx_valid[lane] !== 1'b0 || rx_lock[lane] !== 1'b0))
                    fail($sformatf("lane %0d: rx_valid %b rx_lock %b after the core reset, before two valid words in a row",
                                   lane, rx_valid[lane], rx_lock[lane]));

        // twin lanes see the same words, so every output must match
        for (int lane = 0; lane < LANES; lane++)
            if (twin_of[lane] >= 0 && !core_in_reset && twin_mismatches < 4) begin
                int other = twin_of[lane];
                if (out_valid[lane] != out_valid[other] || out_lock[lane] != out_lock[other] || out_phase[lane] != out_phase[other]
                    || (out_valid[other] && (out_dec[lane] != out_dec[other] || out_err[lane] != out_err[other]))) begin
                    fail($sformatf("lane %0d differs from lane %0d on the same words: valid %b %b lock %b %b dec %h %h phase %0d %0d",
                                   lane, other, out_valid[lane], out_valid[other], out_lock[lane], out_lock[other],
                                   out_dec[lane], out_dec[other], out_phase[lane], out_phase[other]));
                    twin_mismatches++;
                end
            end

        begin
            bit any;
            int earlier;
            any = 1'b0;
            for (int lane = 0; lane < LANES; lane++)
                if (trigger_mask[lane] && out_err[lane] != 16'h0)
                    any = 1'b1;
            earlier = int'((cycle + 4 - TRIGGER_DELAY) % 4);
            if (trigger_check_on && rx_trig !== (error_seen[earlier] | block_seen[earlier]))
                fail($sformatf("rx_trig is %b, two cycles before the masked errors give %b and the block ends %b",
                               rx_trig, error_seen[earlier], block_seen[earlier]));
            error_seen[int'(cycle % 4)] = any;
            block_seen[int'(cycle % 4)] = 1'b0;
        end

        if (histogram_on)
            histogram_step();

        if (replay_running) begin
            if (file_line >= 0)
                compare_line(file_line);
            file_line++;
            if (file_line >= file_lines) begin
                file_line = -1;
                replay_running = 1'b0;
                for (int lane = 0; lane < LANES; lane++)
                    for (int kind = 0; kind < 3; kind++)
                        replay_tally[lane][kind] = tally[lane][kind];
                for (int b = 0; b < 17; b++)
                    replay_bins[b] = bin_count[b];
            end
        end

        drive_words(cycle + 1);
    end

    function automatic void drive_words(longint at_edge);
        for (int lane = 0; lane < LANES; lane++) begin
            logic [47:0] word;
            bit valid;
            if (twin_of[lane] >= 0 && twin_of[lane] < lane) begin
                word = adc_data[48 * twin_of[lane] +: 48];
                valid = adc_valid[twin_of[lane]];
            end else if (source[lane] == SOURCE_FILE) begin
                if (file_line >= 0 && file_line < file_lines) begin
                    word = file_words[file_line][47:0];
                    valid = file_words[file_line][48];
                end else begin
                    word = '0;
                    valid = 1'b0;
                end
            end else if (random_inputs) begin
                word = {$urandom, $urandom};
                valid = $urandom_range(1, 0);
            end else if (source_run[lane]) begin
                if (samples_made[lane] == 0)
                    first_edge[lane] = at_edge;
                word = next_word(lane, at_edge);
                valid = valid_on[lane] && at_edge != gap_edge[lane];
                if (alternate_valid[lane] != 0 && at_edge % 2 == alternate_valid[lane] - 1)
                    valid = 1'b0;
            end else begin
                word = '0;
                valid = 1'b0;
            end
            adc_data[48 * lane +: 48] = word;
            adc_valid[lane] = valid;
            if (valid && valid_driven[lane] && rst_n)
                valid_pair_since_reset[lane] = 1'b1;
            valid_driven[lane] = valid;
            if (record_history) begin
                word_at_edge[lane][int'(at_edge % HISTORY)] = word;
                valid_at_edge[lane][int'(at_edge % HISTORY)] = valid;
            end
        end
    endfunction

    // REGISTER PORT MONITOR
    // Checked at the falling at_edge of reg_clk, where the host drives nothing.
    bit  port_checking = 1'b0;
    bit  ack_given = 1'b0;
    bit  last_ack = 1'b0;
    bit  last_req = 1'b0;

    always @(negedge reg_clk) begin
        if (port_checking && reg_rst_n) begin
            if (reg_req && !last_req)
                ack_given = 1'b0;
            if (reg_ack && !last_ack) begin
                if (!reg_req)
                    fail("reg_ack rose while reg_req was 0");
                if (ack_given)
                    fail($sformatf("second acknowledge for one request to %h", reg_addr));
                ack_given = 1'b1;
            end
            if (!reg_ack && last_ack && reg_req)
                fail("reg_ack fell while reg_req was still 1");
            if (!reg_ack && reg_rdata !== 32'h0)
                fail($sformatf("reg_rdata is %h outside an acknowledge", reg_rdata));
            if (reg_ack && reg_we && reg_rdata !== 32'h0)
                fail($sformatf("reg_rdata is %h during a write acknowledge", reg_rdata));
            if (reg_ack === 1'bx)
                fail("reg_ack is unknown");
        end
        last_ack = reg_ack;
        last_req = reg_req;
    end

    // HOST
    int last_latency = 0;
    bit exempt_latency = 1'b0;                 // first access after a reset waits for the ready flag

    function automatic logic [15:0] lane_address(int lane, int index);
        return {lane[3:0], index[11:0]};
    endfunction

    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
        int waited = 0;
        @(negedge reg_clk);
        #1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        @(posedge reg_clk);
        @(negedge reg_clk);
        while (reg_ack !== 1'b1) begin
            waited++;
            if (waited > 600) begin
                fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
                break;
            end
            @(negedge reg_clk);
        end
        last_latency = waited;
        read_data = reg_rdata;
        if (waited > 8 && !exempt_latency)
            fail($sformatf("%s of %h took %0d reg_clk cycles, more than 8", write ? "write" : "read", address, waited));
        #1;
        reg_req = 1'b0;
        waited = 0;
        @(negedge reg_clk);
        while (reg_ack !== 1'b0) begin
            waited++;
            if (waited > 40) begin
                fail($sformatf("reg_ack stays 1 after reg_req fell, access to %h", address));
                break;
            end
            @(negedge reg_clk);
        end
    endtask

    task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        access(1'b1, address, data, ignored);
    endtask

    task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
        access(1'b0, address, 32'h0, data);
    endtask

    task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
        logic [31:0] data;
        read_reg(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
    endtask

    task automatic set_window(input int target, input int memory, input int word, input int half);
        write_reg(lane_address(target, WIN_ADDR), (memory << 12) | (word << 1) | half);
    endtask

    task automatic read_memory_word(input int lane, input int memory, input int word, output logic [63:0] value);
        logic [31:0] low, high;
        set_window(lane, memory, word, 0);
        read_reg(lane_address(lane, WIN_DATA), low);
        read_reg(lane_address(lane, WIN_DATA), high);
        value = {high, low};
    endtask

    task automatic snapshot();
        write_reg(lane_address(TOP, CNT_CTRL), 32'h1);
    endtask

    task automatic clear_counters();
        write_reg(lane_address(TOP, CNT_CTRL), 32'h2);
    endtask

    task automatic read_counter(input int lane, input int kind, output longint value, output bit overflow);
        logic [31:0] low, high;
        read_reg(lane_address(TOP, COUNTERS + 8 * lane + 2 * kind), low);
        read_reg(lane_address(TOP, COUNTERS + 8 * lane + 2 * kind + 1), high);
        value = {high[15:0], low};
        overflow = high[31];
        if (high[30:16] != 0)
            fail($sformatf("lane %0d counter %0d: unused bits %h set", lane, kind, high[30:16]));
    endtask

    // Compares every counter of the lanes in the mask with the model's tallies, which must stand still.
    task automatic check_counters(input logic [7:0] lanes, input string what);
        longint value;
        bit overflow;
        snapshot();
        for (int lane = 0; lane < LANES; lane++) begin
            if (!lanes[lane])
                continue;
            for (int kind = 0; kind < 3; kind++) begin
                read_counter(lane, kind, value, overflow);
                if (value != tally[lane][kind] || overflow != tally_overflow[lane][kind])
                    fail($sformatf("%s: lane %0d counter %0d reads %0d overflow %0d, the ports give %0d overflow %0d",
                                   what, lane, kind, value, overflow, tally[lane][kind], tally_overflow[lane][kind]));
            end
        end
    endtask

    // A snapshot taken while counting must equal the tallies of a single cycle in every lane.
    task automatic check_snapshot_in_flight(input string what);
        longint value [LANES][3];
        bit overflow;
        longint first, last;
        int matched = -1;
        first = cycle;
        snapshot();
        last = cycle;
        for (int lane = 0; lane < LANES; lane++)
            for (int kind = 0; kind < 3; kind++)
                read_counter(lane, kind, value[lane][kind], overflow);
        if (cycle - first >= TALLY_LOG - 8) begin
            fail($sformatf("%s: counters read too slowly for the tally log", what));
            return;
        end
        for (longint at = first - 2; at <= last + 1 && matched < 0; at++) begin
            bit all = 1'b1;
            for (int lane = 0; lane < LANES; lane++)
                for (int kind = 0; kind < 3; kind++)
                    if (tally_log[lane][kind][int'(at % TALLY_LOG)] != value[lane][kind])
                        all = 1'b0;
            if (all)
                matched = int'(at - first);
        end
        if (matched < 0)
            fail($sformatf("%s: the snapshot matches no single cycle of the counts (lane 0 words %0d)", what, value[0][0]));
        else
            note($sformatf("%s: snapshot consistent across lanes, %0d cycles after the request", what, matched));
    endtask

    // Waits for the equalizer to settle, then treats every decision error as a failure.
    task automatic settle(input logic [7:0] lanes);
        wait_cycles(1500);
        for (int lane = 0; lane < LANES; lane++)
            if (lanes[lane]) begin
                strict[lane] = 1'b1;
                track_on[lane] = 1'b1;
            end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_lock(input logic [7:0] lanes, input int limit, input string what);
        int waited = 0;
        while ((rx_lock & lanes) != lanes) begin
            @(negedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("%s: lanes %b not locked after %0d cycles (rx_lock %b)", what, lanes, limit, rx_lock));
                return;
            end
        end
        note($sformatf("%s: lanes %b locked", what, lanes));
    endtask

    task automatic slow_clock(input bit slow);
        @(negedge clk);
        clk_half = slow ? 5.0 : clk_period / 2.0;
        exempt_latency = slow;
    endtask

    // STIMULUS TASKS
    function automatic void source_setup(int lane, int kind, real phase);
        source[lane] = kind;
        phase_offset[lane] = phase;
        jitter_ui[lane] = 0.0;
        jitter_cycles[lane] = 200.0;
        noise_rms[lane] = 0.5;
        swing[lane] = 1.0;
        level[lane] = 3;
        source_run[lane] = 1'b1;
        valid_on[lane] = 1'b1;
        signal_lost[lane] = 1'b0;
        prbs13_state[lane] = 13'h1 + 13'(lane * 977);
        prbs31_state[lane] = 31'h1 + 31'(lane * 104729);
        user_position[lane] = 0;
        inject_at[lane] = -1;
        override_edge[lane] = -1;
        alternate_valid[lane] = 0;
        twin_of[lane] = -1;
    endfunction

    function automatic void inject(int lane, logic [1:0] mask);
        inject_at[lane] = symbols_made[lane] + 2;
        inject_left[lane] = 1;
        inject_mask[lane] = mask;
    endfunction

    function automatic logic [1:0] random_mask();
        case ($urandom_range(2, 0))
            0: return 2'b01;
            1: return 2'b10;
            default: return 2'b11;
        endcase
    endfunction

    task automatic reset_core(input real length);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
    endtask

    task automatic reset_both(input real length);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
    endtask

    function automatic void tracker_reset();
        for (int lane = 0; lane < LANES; lane++) begin
            aligned[lane] = 1'b0;
            unaligned_words[lane] = 0;
            track_mismatches[lane] = 0;
            strict[lane] = 1'b0;
        end
    endfunction

    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            source_setup(lane, SOURCE_PRBS13, 0.0);
            source_run[lane] = 1'b0;
            valid_on[lane] = 1'b0;
            symbols_made[lane] = 0;
            samples_made[lane] = 0;
            injected_bits[lane] = 0;
            injected_symbols[lane] = 0;
            track_on[lane] = 1'b0;
            decision_errors[lane] = 0;
            decision_bits[lane] = 0;
            decision_symbols[lane] = 0;
            lock_drops[lane] = 0;
            lock_rise[lane] = 0;
            lock_fall[lane] = 0;
            errored_locked_words[lane] = 0;
            errored_at_drop[lane] = 0;
            errored_count[lane] = 0;
            valid_fell_clean[lane] = 1'b0;
            gap_edge[lane] = -1;
            first_edge[lane] = -1;
            out_valid[lane] = 1'b0;
            out_lock[lane] = 1'b0;
            inject_left[lane] = 0;
            valid_words[lane] = 0;
            unlocked_run[lane] = 0;
            valid_pair_since_reset[lane] = 1'b0;
            valid_driven[lane] = 1'b0;
        end
        for (int i = 0; i < 4; i++) begin
            error_seen[i] = 1'b0;
            block_seen[i] = 1'b0;
        end
        out_trig = 1'b0;
        tally_clear();
        tracker_reset();
        histogram_clear();
    end

    // A run can name further tests with +also=A,B, which follow the first in the same simulation.
    string later_tests [$];

    `include "turaco_cdr_tb_tests.svh"

    function automatic real watchdog_of(string name);
        case (name)
            "workload":  return 120.0;
            "resets":    return 200.0;
            "pattern":   return 600.0;
            "capture":   return 600.0;
            "model":     return 900.0;
            "registers": return 400.0;
            "acquire":   return 400.0;
            "amplitude": return 200.0;
            "dead":      return 200.0;
            "short_loss": return 200.0;
            "searched_jitter": return 250.0;
            "search_disturb": return 250.0;
            "histogram_clear": return 120.0;
            default:     return 150.0;
        endcase
    endfunction

    initial begin
        string chosen, list, name;
        if ($value$plusargs("period_ns=%f", clk_period))
            clk_half = clk_period / 2.0;
        if ($value$plusargs("test=%s", chosen))
            test_name = chosen;
        if ($value$plusargs("also=%s", list)) begin
            name = "";
            for (int i = 0; i <= list.len(); i++) begin
                if (i == list.len() || list[i] == ",") begin
                    if (name.len() > 0)
                        later_tests.push_back(name);
                    name = "";
                end else begin
                    name = {name, string'(list[i])};
                end
            end
        end
        watchdog_us = watchdog_of(test_name);
        foreach (later_tests[i])
            watchdog_us += watchdog_of(later_tests[i]);
        run_test();
    end

endmodule
