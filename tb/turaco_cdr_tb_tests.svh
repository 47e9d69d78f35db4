    // ACQUISITION RULES
    localparam int TIMEOUT_WORDS = 2048;
    localparam int DWELL_PRBS    = 256;
    localparam int DWELL_USER    = 1024;
    localparam int SCAN_DWELLS   = 5 * 16;     // five sweeps of 16 positions
    localparam int WALK_DWELLS   = 2 * 15;     // two walks of 14 open positions and a closed one
    localparam int MEASURE_WORDS = 512 + 256;
    localparam int RELOCK_WORDS  = 128;
    localparam int LOSS_SEEN     = 64;         // valid words from the start of a loss to its detection, at most
    localparam int NOISE_DRIFT   = 4;          // rx_phase steps the loop may take on noise before a loss is seen
    localparam int PORT_DELAY    = 12;         // word driven to rx_lock and rx_phase at the ports
    localparam int HOLD_CYCLES   = 5000;
    localparam int HOLD_SETTLE   = 1000;       // errored words count from here on
    localparam int PHASE_SPAN    = 32;         // 0.5 UI in rx_phase steps
    localparam int CENTRE_SPAN   = 48;         // 0.75 UI

    function automatic int dwell_of(int mode);
        return (mode == 2) ? DWELL_USER : DWELL_PRBS;
    endfunction

    // Words from the first valid word to a lock, when the eye opens with a preset where the scan meets it:
    // the timeout, every preset at every position, both walks, the centre dwell and the measure state.
    function automatic int lock_bound(int mode);
        return TIMEOUT_WORDS + (SCAN_DWELLS + WALK_DWELLS + 1) * dwell_of(mode) + MEASURE_WORDS + PORT_DELAY;
    endfunction

    // Words from the return of the signal to the relock, at the reset lock_run of 32.
    function automatic int relock_bound(int mode);
        return RELOCK_WORDS + ((mode == 2) ? user_words + 32 + 8 : 0) + PORT_DELAY;
    endfunction

    function automatic string pattern_name(int mode);
        case (mode)
            0: return "PRBS13Q";
            1: return "PRBS31Q";
            2: return "user pattern";
            default: return "checker off";
        endcase
    endfunction

    // BRING-UP
    task automatic power_up();
        port_checking = 1'b0;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(5.0 * reg_period);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (3) @(negedge reg_clk);
        port_checking = 1'b1;
        last_ack = reg_ack;
        last_req = reg_req;
    endtask

    task automatic start_sources(input logic [7:0] lanes, input int kind);
        for (int lane = 0; lane < LANES; lane++)
            if (lanes[lane])
                source_setup(lane, kind, 0.01 * lane);
    endtask

    task automatic set_valid(input logic [7:0] lanes, input bit on);
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++)
            if (lanes[lane])
                valid_on[lane] = on;
    endtask

    // Sets each lane's checker pattern and sends it back to its search.
    task automatic restart_checkers(input logic [7:0] lanes);
        for (int lane = 0; lane < LANES; lane++)
            if (lanes[lane])
                write_reg(lane_address(lane, LANE_CTRL), 32'h11 | (checker_mode[lane] << 1));
    endtask

    int checker_mode [LANES];

    task automatic set_checkers(input logic [7:0] lanes, input int mode);
        for (int lane = 0; lane < LANES; lane++)
            if (lanes[lane]) begin
                checker_mode[lane] = mode;
                write_reg(lane_address(lane, LANE_CTRL), 32'h1 | (mode << 1));
            end
    endtask

    // Stops every lane's counting by invalid words, so that counters can be compared exactly.
    task automatic stop_counting();
        set_valid(8'hFF, 1'b0);
        wait_cycles(24);
        if (rx_valid != 8'h00)
            fail($sformatf("rx_valid is %b twenty cycles after adc_valid fell", rx_valid));
    endtask

    task automatic resume_counting(input logic [7:0] lanes, input string what);
        bit was_strict [LANES];
        for (int lane = 0; lane < LANES; lane++)
            was_strict[lane] = strict[lane];
        restart_checkers(lanes);
        tracker_reset();
        set_valid(lanes, 1'b1);
        wait_lock(lanes, 3000, what);
        for (int lane = 0; lane < LANES; lane++)
            strict[lane] = was_strict[lane];
    endtask

    task automatic inject_random(input logic [7:0] lanes, input int cycles, input int one_in);
        for (int c = 0; c < cycles; c++) begin
            @(negedge clk);
            for (int lane = 0; lane < LANES; lane++)
                if (lanes[lane] && inject_at[lane] < 0 && $urandom_range(one_in - 1, 0) == 0)
                    inject(lane, random_mask());
        end
    endtask

    // Errors at the ports must be the injected ones, corrected by any decision errors of the lane itself.
    task automatic check_injected(input int lane, input longint counted, input longint injected, input longint own,
                                  input string what);
        if (own != 0)
            note($sformatf("lane %0d made %0d %s errors of its own", lane, own, what));
        if (counted != injected + own)
            fail($sformatf("lane %0d: %0d %s errors at the ports, %0d injected and %0d of its own", lane, counted, what,
                           injected, own));
    endtask

    // WORKLOAD
    task automatic test_workload();
        longint start_valid [LANES];
        longint start_tally [LANES][3];
        longint start_bits [LANES];
        longint start_symbols [LANES];
        longint start_decision [LANES][2];
        longint drops [LANES];
        real    rate, worst_rate = 8.0;
        int     window = 12000;

        power_up();
        for (int lane = 0; lane < LANES; lane++) begin
            source_setup(lane, (lane % 2) ? SOURCE_PRBS13 : SOURCE_PRBS31, 0.01 * lane);
        end
        for (int lane = 0; lane < LANES; lane += 2)
            set_checkers(8'h1 << lane, 1);
        for (int lane = 0; lane < LANES; lane++)
            track_on[lane] = 1'b1;
        wait_lock(8'hFF, 8000, "workload");
        settle(8'hFF);
        wait_cycles(64);
        trigger_check_on = 1'b1;

        for (int lane = 0; lane < LANES; lane++) begin
            start_valid[lane] = valid_words[lane];
            for (int kind = 0; kind < 3; kind++)
                start_tally[lane][kind] = tally[lane][kind];
            start_bits[lane] = injected_bits[lane];
            start_symbols[lane] = injected_symbols[lane];
            start_decision[lane][0] = decision_bits[lane];
            start_decision[lane][1] = decision_symbols[lane];
            drops[lane] = lock_drops[lane];
        end
        inject_random(8'hFF, window - 64, 96);
        wait_cycles(64);

        for (int lane = 0; lane < LANES; lane++) begin
            rate = 8.0 * real'(valid_words[lane] - start_valid[lane]) / real'(window);
            if (rate < worst_rate)
                worst_rate = rate;
            if (lock_drops[lane] != drops[lane])
                fail($sformatf("lane %0d lost lock during the workload", lane));
            check_injected(lane, tally[lane][1] - start_tally[lane][1], injected_bits[lane] - start_bits[lane],
                           decision_bits[lane] - start_decision[lane][0], "bit");
            check_injected(lane, tally[lane][2] - start_tally[lane][2], injected_symbols[lane] - start_symbols[lane],
                           decision_symbols[lane] - start_decision[lane][1], "symbol");
            if (tally[lane][0] - start_tally[lane][0] != window)
                fail($sformatf("lane %0d compared %0d words in %0d cycles", lane, tally[lane][0] - start_tally[lane][0], window));
        end
        trigger_check_on = 1'b0;

        check_snapshot_in_flight("workload");
        stop_counting();
        slow_clock(1'b1);
        check_counters(8'hFF, "workload");
        slow_clock(1'b0);
        $display("FIGURE lane_symbols_per_cycle %0.3f", worst_rate);
    endtask

    // PATTERNS, ERROR COUNTING, LOCK RULES AND COUNTER ACCESS
    task automatic measure_relock(input int lane, input logic [31:0] control, input int low, input int high, input string what);
        longint fall_before = lock_fall[lane];
        int waited = 0;
        write_reg(lane_address(lane, LANE_CTRL), control);
        if (lock_fall[lane] == fall_before) begin
            fail($sformatf("%s: lane %0d kept rx_lock through a restart", what, lane));
            return;
        end
        while (lock_rise[lane] <= lock_fall[lane]) begin
            @(negedge clk);
            waited++;
            if (waited > 2000) begin
                fail($sformatf("%s: lane %0d did not relock after the restart", what, lane));
                return;
            end
        end
        begin
            int took = int'(lock_rise[lane] - lock_fall[lane]);
            note($sformatf("%s: lane %0d relocked %0d cycles after rx_lock fell", what, lane, took));
            if (took < low || took > high)
                fail($sformatf("%s: lane %0d relocked after %0d cycles, expected %0d to %0d", what, lane, took, low, high));
        end
    endtask

    task automatic test_patterns();
        longint written;
        longint start_tally [LANES][3];
        longint start_bits [LANES];
        longint start_symbols [LANES];
        longint start_decision [LANES][2];

        power_up();
        for (int lane = 0; lane < LANES; lane++) begin
            source_setup(lane, (lane % 2) ? SOURCE_PRBS31 : SOURCE_PRBS13, 0.01 * lane);
            checker_mode[lane] = lane % 2;
            track_on[lane] = 1'b1;
        end
        for (int lane = 1; lane < LANES; lane += 2)
            set_checkers(8'h1 << lane, 1);
        wait_lock(8'hFF, 8000, "patterns");
        settle(8'hFF);
        wait_cycles(100);

        // a LANE_CTRL write that changes neither pattern nor restart leaves the checker alone
        written = cycle;
        set_checkers(8'h55, 0);
        set_checkers(8'hAA, 1);
        for (int lane = 0; lane < LANES; lane++)
            if (lock_fall[lane] >= written)
                fail($sformatf("lane %0d lost lock on a LANE_CTRL write of its own pattern", lane));

        // lock times from a restart
        measure_relock(0, 32'h11, 33, 34, "PRBS13Q lock");
        measure_relock(1, 32'h13, 34, 35, "PRBS31Q lock");
        write_reg(lane_address(2, LOCK_CTRL), 10 | (16 << 8) | (256 << 16));
        expect_reg(lane_address(2, LOCK_CTRL), 10 | (16 << 8) | (256 << 16), 32'hFFFFFFFF, "LOCK_CTRL");
        measure_relock(2, 32'h11, 11, 12, "PRBS13Q lock with lock_run 10");
        measure_relock(3, 32'h13, 34, 35, "PRBS31Q lock");

        // injected errors against the counters
        stop_counting();
        slow_clock(1'b1);
        check_counters(8'hFF, "before injection");
        slow_clock(1'b0);
        resume_counting(8'hFF, "patterns");
        for (int lane = 0; lane < LANES; lane++) begin
            for (int kind = 0; kind < 3; kind++)
                start_tally[lane][kind] = tally[lane][kind];
            start_bits[lane] = injected_bits[lane];
            start_symbols[lane] = injected_symbols[lane];
            start_decision[lane][0] = decision_bits[lane];
            start_decision[lane][1] = decision_symbols[lane];
        end
        inject_random(8'hFF, 3000, 48);
        wait_cycles(64);
        stop_counting();
        for (int lane = 0; lane < LANES; lane++) begin
            check_injected(lane, tally[lane][1] - start_tally[lane][1], injected_bits[lane] - start_bits[lane],
                           decision_bits[lane] - start_decision[lane][0], "bit");
            check_injected(lane, tally[lane][2] - start_tally[lane][2], injected_symbols[lane] - start_symbols[lane],
                           decision_symbols[lane] - start_decision[lane][1], "symbol");
        end
        slow_clock(1'b1);
        check_counters(8'hFF, "injected errors");
        slow_clock(1'b0);
        resume_counting(8'hFF, "patterns");
        wait_cycles(300);

        // loss of lock
        errored_locked_words[3] = 0;
        for (int c = 0; c < 24; c++) begin
            @(negedge clk);
            inject(3, 2'b01);
        end
        wait_cycles(30);
        note($sformatf("lane 3 reported %0d errored words before it dropped lock", errored_at_drop[3]));
        if (errored_at_drop[3] < 15 || errored_at_drop[3] > 16)
            fail($sformatf("lane 3 dropped lock after %0d errored words, loss_count is 16", errored_at_drop[3]));
        wait_lock(8'h08, 3000, "relock after loss");

        // pattern change and PAT_LEN write while locked
        // The lane can lock again before the acknowledge returns, so the fall is checked.
        written = cycle;
        write_reg(lane_address(5, LANE_CTRL), 32'h1);
        if (lock_fall[5] < written)
            fail("lane 5 kept its lock after its pattern was changed");
        wait_cycles(600);
        if (lock_rise[5] > lock_fall[5])
            fail("lane 5 locked with the wrong pattern selected");
        set_checkers(8'h20, 1);
        wait_lock(8'hFF, 3000, "relock after a pattern change");
        written = cycle;
        write_reg(lane_address(BROADCAST, PAT_LEN), 512);
        for (int lane = 0; lane < LANES; lane++)
            if (lock_fall[lane] < written)
                fail($sformatf("lane %0d kept its lock after a PAT_LEN write", lane));
        wait_lock(8'hFF, 3000, "relock after a PAT_LEN write");

        // disable a lane that reports errors
        fork
            begin
                wait_cycles(60);
                write_reg(lane_address(2, LANE_CTRL), 32'h0);
            end
            begin
                for (int c = 0; c < 240; c++) begin
                    @(negedge clk);
                    if (c % 12 == 0)
                        inject(2, 2'b11);
                end
            end
        join
        if (rx_valid[2] || rx_lock[2] || rx_err[47:32] != 0)
            fail("lane 2 still reports words after it was disabled");
        if (!valid_fell_clean[2])
            fail("lane 2: rx_valid, rx_lock and rx_err did not fall in the same cycle");
        wait_cycles(100);
        if (rx_valid[2] || rx_lock[2])
            fail("disabled lane 2 reports words");
        slow_clock(1'b1);
        check_snapshot_in_flight("disabled lane");
        slow_clock(1'b0);
        write_reg(lane_address(2, LANE_CTRL), 32'h1);
        tracker_reset();
        wait_lock(8'h04, 3000, "relock after enable");

        // presets and overflow
        stop_counting();
        slow_clock(1'b1);
        write_reg(lane_address(TOP, COUNTERS + 8 * 4 + 1), 32'h0000FFFF);
        write_reg(lane_address(TOP, COUNTERS + 8 * 4 + 0), 32'hFFFFFF9C);
        write_reg(lane_address(TOP, COUNTERS + 8 * 4 + 3), 32'h0000FFFF);
        write_reg(lane_address(TOP, COUNTERS + 8 * 4 + 2), 32'hFFFFFFFE);
        write_reg(lane_address(TOP, COUNTERS + 8 * 0 + 5), 32'h80001234);
        write_reg(lane_address(TOP, COUNTERS + 8 * 0 + 4), 32'h00000055);
        tally[4][0] = WRAP48 - 100;
        tally_overflow[4][0] = 1'b0;
        tally[4][1] = WRAP48 - 2;
        tally_overflow[4][1] = 1'b0;
        tally[0][2] = 64'h1234_0000_0055;
        tally_overflow[0][2] = 1'b1;
        check_counters(8'h11, "presets");
        slow_clock(1'b0);
        resume_counting(8'h11, "after presets");
        for (int c = 0; c < 6; c++) begin
            inject(4, 2'b11);
            inject(0, 2'b01);
            wait_cycles(40);
        end
        wait_cycles(100);
        stop_counting();
        slow_clock(1'b1);
        check_counters(8'h11, "counter wrap");
        if (!tally_overflow[4][0] || !tally_overflow[4][1])
            fail("the presets did not take the counters past 2^48 - 1");

        // clear
        clear_counters();
        tally_clear();
        check_counters(8'hFF, "after clear");
        for (int b = 0; b < 17; b++) begin
            expect_reg(lane_address(TOP, BINS + 2 * b), 0, 32'hFFFFFFFF, "bin after clear");
            expect_reg(lane_address(TOP, BINS + 2 * b + 1), 0, 32'hFFFFFFFF, "bin after clear");
        end
        slow_clock(1'b0);
    endtask

    // DEAD LANES, HALF-AMPLITUDE START AND INVALID WORDS
    task automatic test_dead();
        int levels [4] = '{-3, -1, 1, 3};
        longint gap;
        int words [LANES];
        int rise_words [LANES];
        int first_pulse [LANES];
        int held_lock [LANES];
        bit last_lock [LANES];
        int last_step [LANES];
        int search_phase [LANES];
        int held_words [LANES];
        bit dropped [LANES];
        bit searched [LANES];
        int hold_left = -1;
        int steps = 0;
        int odd_steps = 0;
        logic [31:0] status;

        power_up();
        for (int lane = 0; lane < LANES; lane++) begin
            source_setup(lane, SOURCE_LEVEL, 0.3);
            level[lane] = levels[lane % 4];
            checker_mode[lane] = lane / 4;
        end
        set_checkers(8'hF0, 1);
        for (int c = 0; c < 3000; c++) begin
            @(negedge clk);
            if (rx_lock != 8'h00) begin
                fail($sformatf("a dead lane locked (rx_lock %b)", rx_lock));
                break;
            end
        end
        for (int lane = 0; lane < LANES; lane++)
            expect_reg(lane_address(lane, STATUS), 0, 32'h4, "dead lane lock bit");

        // first words after a reset
        // With every other word invalid no output word is valid, also right after the reset. In the last pass
        // every lane repeats the words of lane 0 from inside the reset on, so all outputs must match.
        for (int pass = 0; pass < 3; pass++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                source_setup(lane, SOURCE_PRBS13, 0.0);
                alternate_valid[lane] = (pass < 2) ? 1 + pass : 0;
            end
            rst_n = 1'b0;
            if (pass == 2)
                for (int lane = 1; lane < LANES; lane++)
                    twin_of[lane] = 0;
            #(2.0 * reg_period);
            rst_n = 1'b1;
            wait_cycles(60);
            if (pass < 2 && rx_valid != 8'h00)
                fail($sformatf("rx_valid %b with every other word invalid", rx_valid));
        end
        for (int lane = 0; lane < LANES; lane++)
            twin_of[lane] = -1;

        // main tap at half amplitude
        set_valid(8'hFF, 1'b0);
        reset_core(2.0 * reg_period);
        wait_cycles(40);
        for (int lane = 0; lane < LANES; lane++) begin
            source_setup(lane, (lane < 4) ? SOURCE_PRBS13 : SOURCE_PRBS31, 0.01 * lane);
            source_run[lane] = 1'b0;
            checker_mode[lane] = (lane < 4) ? 0 : 1;
        end
        write_reg(lane_address(BROADCAST, TAP_MAIN), 32);
        set_checkers(8'hF0, 1);
        for (int lane = 0; lane < LANES; lane++)
            expect_reg(lane_address(lane, TAP_MAIN), 32, 32'hFF, "TAP_MAIN before traffic");
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
            source_run[lane] = 1'b1;
            track_on[lane] = 1'b1;
        end
        wait_lock(8'hFF, 12000, "half-amplitude start");
        wait_cycles(400);

        // sampling phase across one UI
        // Lanes 0 to 2 sit outside the plain loop's range and lock after a search for the eye. Lane 4 repeats
        // the words of lane 0, so that any difference between the two searches shows at the ports. A search
        // raises rx_lock for one cycle at each open position, so the lock is an rx_lock that stays high.
        set_valid(8'hFF, 1'b0);
        reset_core(2.0 * reg_period);
        wait_cycles(40);
        for (int lane = 0; lane < LANES; lane++) begin
            source_setup(lane, SOURCE_PRBS13, (lane == 4) ? 0.5 : 0.125 * ((lane + 4) % 8));
            track_on[lane] = (lane != 4);
            words[lane] = 0;
            first_pulse[lane] = -1;
            held_lock[lane] = -1;
            last_step[lane] = -1;
            search_phase[lane] = 0;
            held_words[lane] = 0;
            dropped[lane] = 1'b0;
            last_lock[lane] = 1'b0;
        end
        twin_of[4] = 0;
        for (int c = 0; c < lock_bound(0) + 1500; c++) begin
            @(negedge clk);
            // Errors keep lane 5 unlocked on an open eye until its timeout, so its search must lock in the
            // first dwell, on the coefficient set loaded at the entry.
            if (first_pulse[5] < 0 && words[5] < TIMEOUT_WORDS + 16 && inject_at[5] < 0 && c % 8 == 0)
                inject(5, 2'b01);
            for (int lane = 0; lane < LANES; lane++) begin
                bit lock = rx_lock[lane];
                if (rx_valid[lane])
                    words[lane]++;
                if (lock && !last_lock[lane])
                    rise_words[lane] = words[lane];
                if (lock && first_pulse[lane] < 0)
                    first_pulse[lane] = words[lane];
                if (lock && last_lock[lane] && held_lock[lane] < 0)
                    held_lock[lane] = rise_words[lane];
                // Past the entry (the timeout and the pipeline) the scan holds the phase and steps it once a
                // dwell, until its first lock.
                if (first_pulse[lane] < 0 && $signed(rx_phase[8 * lane +: 8]) != search_phase[lane]) begin
                    if (words[lane] > TIMEOUT_WORDS + 12) begin
                        if (last_step[lane] >= 0 && (words[lane] - last_step[lane] < DWELL_PRBS - 1
                                                     || words[lane] - last_step[lane] > DWELL_PRBS + 1)) begin
                            fail($sformatf("lane %0d: search steps %0d valid words apart, the dwell is %0d", lane,
                                           words[lane] - last_step[lane], DWELL_PRBS));
                            odd_steps++;
                        end
                        if (last_step[lane] >= 0)
                            steps++;
                        last_step[lane] = words[lane];
                    end
                    search_phase[lane] = $signed(rx_phase[8 * lane +: 8]);
                end
                if (held_lock[lane] >= 0 && !dropped[lane]) begin
                    if (!lock)
                        dropped[lane] = 1'b1;
                    else if (rx_valid[lane])
                        held_words[lane]++;
                end
                last_lock[lane] = lock;
            end
            // Measuring takes 768 words after the lock, so the lanes are held well past that.
            if (hold_left < 0) begin
                bit all = 1'b1;
                for (int lane = 0; lane < LANES; lane++)
                    all &= (held_lock[lane] >= 0);
                if (all)
                    hold_left = 1500;
            end
            if (hold_left == 0)
                break;
            if (hold_left > 0)
                hold_left--;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            string how = "without a search";
            string end_note = "";
            searched[lane] = first_pulse[lane] >= 0 && first_pulse[lane] < held_lock[lane];
            if (searched[lane])
                how = "after a search";
            if (dropped[lane])
                end_note = " before losing it";
            if (held_lock[lane] < 0) begin
                verdict(1'b0, $sformatf("lane %0d at %0.3f UI: no lock within %0d words", lane, phase_offset[lane],
                                        lock_bound(0)));
                continue;
            end
            verdict(held_lock[lane] <= lock_bound(0) && !dropped[lane],
                    $sformatf("lane %0d at %0.3f UI: locked after %0d valid words %s and held it for %0d words%s, bound %0d",
                              lane, phase_offset[lane], held_lock[lane], how, held_words[lane], end_note, lock_bound(0)));
        end
        verdict(steps > 0 && odd_steps == 0,
                $sformatf("%0d scan steps before the first lock, %0d of them not %0d valid words after the last", steps,
                          odd_steps, DWELL_PRBS));
        verdict(first_pulse[5] >= TIMEOUT_WORDS && first_pulse[5] <= TIMEOUT_WORDS + 240,
                $sformatf("lane 5: first rx_lock after %0d valid words, in the first dwell of its search", first_pulse[5]));

        // A searched lane tracks with the offset on once it has measured, the others with it off.
        for (int lane = 0; lane < LANES; lane++) begin
            logic [31:0] expected = searched[lane] ? 32'h206 : 32'h006;
            read_reg(lane_address(lane, STATUS), status);
            verdict((status & 32'hFFFFFF87) == expected,
                    $sformatf("lane %0d STATUS %h, locked and tracking, %h expected in [9:7] and [2:0]", lane, status, expected));
        end
        wait_cycles(200);

        // one invalid word
        track_on[0] = 1'b0;
        @(negedge clk);
        gap = cycle + 2;
        gap_edge[0] = gap;
        while (cycle < gap + 20) begin
            @(negedge clk);
            if (cycle > gap) begin
                bit expected = !(cycle >= gap + 9 && cycle <= gap + 11);
                if (rx_valid[0] != expected)
                    fail($sformatf("rx_valid is %b on edge %0d after an invalid word", rx_valid[0], cycle - gap));
            end
        end
    endtask

    // TRIGGER LATENCY, MASK AND HISTOGRAM
    task automatic load_pattern(input int target, input int words);
        set_window(target, MEM_PATTERN, 0, 0);
        for (int w = 0; w < words; w++) begin
            write_reg(lane_address(target, WIN_DATA), user_pattern[w][31:0]);
            write_reg(lane_address(target, WIN_DATA), user_pattern[w][63:32]);
        end
    endtask

    // The lane-mask path masks only the measured lane, so that a decision error elsewhere cannot trigger.
    // The block path uses every lane with a limit of 0, and RS symbols of 4 PAM4 symbols in blocks of 2 rows
    // make each word one block.
    task automatic trigger_latency(input int lane, input bit block, output int worst);
        string path = block ? "block trigger" : "lane mask";
        worst = 0;
        trigger_check_on = 1'b0;
        if (block) begin
            write_reg(lane_address(TOP, HIST_CTRL), (2 << 16) | (4 << 8) | 8'hFF);
            write_reg(lane_address(TOP, TRIG_CTRL), 32'h00000100);
            trigger_mask = 8'h00;
            histogram_clear();
            histogram_lanes = 8'hFF;
            rs_size = 4;
            block_rows = 2;
            block_limit = 0;
            block_trigger_on = 1'b1;
            histogram_on = 1'b1;
        end else begin
            write_reg(lane_address(TOP, TRIG_CTRL), 32'h000F0000 | (1 << lane));
            trigger_mask = 8'h1 << lane;
        end
        wait_cycles(4);
        trigger_check_on = 1'b1;
        for (int s = 0; s < 8; s++) begin
            longint at_edge, first_trig, first_err, first_other;
            // A decision error of a watched lane inside the window spoils the measurement, which is then repeated.
            for (int attempt = 0; attempt < 4; attempt++) begin
                first_trig = -1;
                first_err = -1;
                first_other = -1;
                wait_cycles(64);
                @(negedge clk);
                at_edge = cycle + 3;
                override_edge[lane] = at_edge;
                override_sample[lane] = s;
                override_value[lane] = OVERRIDE_FLIP;
                while (cycle < at_edge + 24) begin
                    @(negedge clk);
                    if (cycle >= at_edge && rx_trig && first_trig < 0)
                        first_trig = cycle;
                    if (cycle >= at_edge && rx_err[16 * lane +: 16] != 0 && first_err < 0)
                        first_err = cycle;
                    for (int other = 0; other < LANES; other++)
                        if (block && other != lane && cycle >= at_edge && rx_err[16 * other +: 16] != 0 && first_other < 0)
                            first_other = cycle;
                end
                if ((first_err < 0 || first_err - at_edge >= 9) && (first_trig < 0 || first_trig - at_edge >= 11)
                    && first_other < 0)
                    break;
                note($sformatf("%s, lane %0d sample %0d: an error of its own came first, measured again", path, lane, s));
            end
            if (first_trig < 0) begin
                fail($sformatf("%s, lane %0d sample %0d: the flipped sample gave no trigger", path, lane, s));
                continue;
            end
            note($sformatf("%s, lane %0d sample %0d: error at the ports on edge %0d, rx_trig on edge %0d",
                           path, lane, s, first_err - at_edge, first_trig - at_edge));
            if (first_err - at_edge < 9 || first_err - at_edge > 10)
                fail($sformatf("%s, lane %0d sample %0d: the error reached the ports on edge %0d, not 9 or 10",
                               path, lane, s, first_err - at_edge));
            if (first_trig - at_edge < 11 || first_trig - at_edge > 12)
                fail($sformatf("%s, lane %0d sample %0d: rx_trig on edge %0d, not 11 or 12", path, lane, s,
                               first_trig - at_edge));
            if (first_trig - at_edge > worst)
                worst = int'(first_trig - at_edge);
        end

        // restore the registers
        if (block) begin
            trigger_check_on = 1'b0;
            histogram_on = 1'b0;
            block_trigger_on = 1'b0;
            write_reg(lane_address(TOP, TRIG_CTRL), 32'h000F00FF);
            write_reg(lane_address(TOP, HIST_CTRL), 32'h004405FF);
            histogram_clear();
            rs_size = 5;
            block_rows = 68;
            block_limit = 15;
        end
    endtask

    task automatic check_bins(input string what);
        longint value;
        logic [31:0] low, high;
        snapshot();
        for (int b = 0; b < 17; b++) begin
            read_reg(lane_address(TOP, BINS + 2 * b), low);
            read_reg(lane_address(TOP, BINS + 2 * b + 1), high);
            value = {high[15:0], low};
            if (value != bin_count[b] || high[31:16] != 0)
                fail($sformatf("%s: bin %0d reads %0d, the reference gives %0d", what, b, value, bin_count[b]));
        end
        note($sformatf("%s: bins 0 to 4 hold %0d %0d %0d %0d %0d, bin 16 holds %0d", what,
                       bin_count[0], bin_count[1], bin_count[2], bin_count[3], bin_count[4], bin_count[16]));
    endtask

    task automatic test_trigger();
        int worst_prbs, worst_user, block_prbs, block_user, worst;

        power_up();
        for (int w = 0; w < 512; w++)
            user_pattern[w] = {$urandom, $urandom};
        user_words = 138;
        slow_clock(1'b1);
        load_pattern(BROADCAST, 138);
        slow_clock(1'b0);
        write_reg(lane_address(BROADCAST, PAT_LEN), 138);
        for (int lane = 0; lane < LANES; lane++) begin
            source_setup(lane, (lane < 4) ? SOURCE_USER : SOURCE_PRBS13, 0.01 * lane);
            user_position[lane] = 8 * lane;
            checker_mode[lane] = (lane < 4) ? 2 : 0;
            track_on[lane] = 1'b1;
        end
        set_checkers(8'h0F, 2);
        wait_lock(8'hFF, 8000, "trigger");
        settle(8'hFF);

        wait_cycles(100);
        trigger_check_on = 1'b1;

        trigger_latency(4, 1'b0, worst_prbs);
        trigger_latency(0, 1'b0, worst_user);
        trigger_latency(4, 1'b1, block_prbs);
        trigger_latency(0, 1'b1, block_user);
        trigger_check_on = 1'b0;
        write_reg(lane_address(TOP, TRIG_CTRL), 32'h000F00FF);
        trigger_mask = 8'hFF;
        wait_cycles(4);
        trigger_check_on = 1'b1;
        note($sformatf("trigger latency %0d edges with PRBS13Q and %0d with the user pattern through the lane mask",
                       worst_prbs, worst_user));
        note($sformatf("trigger latency %0d edges with PRBS13Q and %0d with the user pattern through the block trigger",
                       block_prbs, block_user));
        if (block_user > worst_user)
            worst_user = block_user;
        worst = (worst_prbs > worst_user) ? worst_prbs : worst_user;
        if (block_prbs > worst)
            worst = block_prbs;
        $display("FIGURE trigger_latency_cycles %0d", worst);
        $display("FIGURE trigger_latency_user_cycles %0d", worst_user);

        // lane mask
        trigger_check_on = 1'b0;
        write_reg(lane_address(TOP, TRIG_CTRL), 32'h000F000F);
        trigger_mask = 8'h0F;
        wait_cycles(8);
        trigger_check_on = 1'b1;
        for (int c = 0; c < 8; c++) begin
            inject((c % 2) ? 1 : 5, 2'b01);
            wait_cycles(40);
        end
        trigger_check_on = 1'b0;

        // histogram at the shortest block, with clamped size and rows
        stop_counting();
        slow_clock(1'b1);
        write_reg(lane_address(TOP, HIST_CTRL), (1 << 16) | (3 << 8) | 8'hFF);
        clear_counters();
        slow_clock(1'b0);
        tally_clear();
        histogram_clear();
        histogram_lanes = 8'hFF;
        rs_size = 4;
        block_rows = 2;
        block_limit = 15;
        histogram_on = 1'b1;
        resume_counting(8'hFF, "histogram");
        for (int c = 0; c < 1200; c++) begin
            @(negedge clk);
            for (int lane = 0; lane < LANES; lane++)
                if (inject_at[lane] < 0 && $urandom_range(9, 0) == 0)
                    inject(lane, random_mask());
            if (c % 400 == 200)
                for (int lane = 0; lane < LANES; lane++) begin
                    inject_at[lane] = symbols_made[lane] + 2;
                    inject_left[lane] = 24;
                    inject_mask[lane] = 2'b01;
                end
        end
        wait_cycles(40);
        stop_counting();
        histogram_on = 1'b0;
        slow_clock(1'b1);
        check_bins("blocks of 2 rows");
        check_counters(8'hFF, "histogram run");

        // longer RS symbols on four lanes, with the block trigger
        write_reg(lane_address(TOP, HIST_CTRL), (3 << 16) | (5 << 8) | 8'h0F);
        write_reg(lane_address(TOP, TRIG_CTRL), (2 << 16) | (1 << 8) | 8'h00);
        trigger_mask = 8'h00;
        clear_counters();
        slow_clock(1'b0);
        tally_clear();
        histogram_clear();
        histogram_lanes = 8'h0F;
        rs_size = 5;
        block_rows = 3;
        block_limit = 2;
        trigger_high.delete();
        block_trigger_on = 1'b1;
        histogram_on = 1'b1;
        block_watch = 1'b1;
        trigger_check_on = 1'b1;
        resume_counting(8'hFF, "block trigger");
        for (int c = 0; c < 1200; c++) begin
            @(negedge clk);
            for (int lane = 0; lane < 4; lane++)
                if (inject_at[lane] < 0 && $urandom_range(7, 0) == 0)
                    inject(lane, random_mask());
        end
        wait_cycles(40);
        stop_counting();
        wait_cycles(10);
        trigger_check_on = 1'b0;
        block_trigger_on = 1'b0;
        histogram_on = 1'b0;
        block_watch = 1'b0;
        slow_clock(1'b1);
        check_bins("blocks of 3 rows of 5 symbols");
        slow_clock(1'b0);
        if (trigger_high.size() != block_trigger_cycles.size() || block_trigger_cycles.size() == 0) begin
            fail($sformatf("rx_trig was high for %0d cycles, %0d blocks passed the limit",
                           trigger_high.size(), block_trigger_cycles.size()));
        end else begin
            int late = -1;
            for (int i = 0; i < trigger_high.size(); i++)
                if (trigger_high[i] - block_trigger_cycles[i] != TRIGGER_DELAY && late < 0)
                    late = i;
            if (late >= 0)
                fail($sformatf("block trigger %0d came %0d cycles after the ports showed its last word, not %0d",
                               late, trigger_high[late] - block_trigger_cycles[late], TRIGGER_DELAY));
            else
                note($sformatf("%0d block triggers, each %0d cycles after the ports showed the last word of the block",
                               trigger_high.size(), TRIGGER_DELAY));
        end
    endtask

    // HISTOGRAM AFTER A CLEAR
    // Every lane is valid and locked from before the clear to the stop, so every lane counts the same W
    // words. The clear restarts the block position, and the bins must then hold floor(floor(8 W / size) / rows)
    // blocks.
    task automatic clear_in_flight(input int size, input int rows, input int lead, input int tail);
        string what = $sformatf("%0d-symbol RS symbols in blocks of %0d rows, clear sent %0d cycles before the stop",
                                size, rows, tail);
        longint words [LANES];
        longint drops [LANES];
        longint bin_value [17];
        longint started, acked, blocks, expected;
        logic [31:0] low, high;
        bit overflow, equal;
        int matched = -1;

        // settings with no traffic
        set_valid(8'hFF, 1'b0);
        wait_cycles(40);
        slow_clock(1'b1);
        write_reg(lane_address(TOP, HIST_CTRL), (rows << 16) | (size << 8) | 8'hFF);
        write_reg(lane_address(TOP, TRIG_CTRL), 32'h000F00FF);
        clear_counters();
        slow_clock(1'b0);

        // traffic, then the clear while it flows
        resume_counting(8'hFF, what);
        inject_random(8'hFF, lead, 64);
        if (rx_lock != 8'hFF) begin
            fail($sformatf("%s: lanes %b not locked before the clear", what, rx_lock));
            return;
        end
        for (int lane = 0; lane < LANES; lane++)
            drops[lane] = lock_drops[lane];
        fork
            inject_random(8'hFF, tail, 64);
            begin
                started = cycle;
                clear_counters();
                acked = cycle;
            end
        join
        for (int lane = 0; lane < LANES; lane++)
            if (lock_drops[lane] != drops[lane])
                fail($sformatf("%s: lane %0d lost its lock while the clear was in flight", what, lane));

        // stop, snapshot and read back
        set_valid(8'hFF, 1'b0);
        wait_cycles(40);
        slow_clock(1'b1);
        snapshot();
        for (int lane = 0; lane < LANES; lane++)
            read_counter(lane, 0, words[lane], overflow);
        blocks = 0;
        for (int b = 0; b < 17; b++) begin
            read_reg(lane_address(TOP, BINS + 2 * b), low);
            read_reg(lane_address(TOP, BINS + 2 * b + 1), high);
            bin_value[b] = {high[15:0], low};
            blocks += bin_value[b];
        end
        slow_clock(1'b0);

        // lanes against the ports
        for (int lane = 1; lane < LANES; lane++)
            if (words[lane] != words[0])
                fail($sformatf("%s: lane %0d counted %0d words, lane 0 %0d", what, lane, words[lane], words[0]));
        if (cycle - started >= TALLY_LOG - 8) begin
            fail($sformatf("%s: counters read too slowly for the tally log", what));
            return;
        end
        for (longint at = started - 2; at <= acked + 1 && matched < 0; at++) begin
            equal = 1'b1;
            for (int lane = 0; lane < LANES; lane++)
                if (tally[lane][0] - tally_log[lane][0][int'(at % TALLY_LOG)] != words[lane])
                    equal = 1'b0;
            if (equal)
                matched = int'(at - started);
        end
        if (matched < 0)
            fail($sformatf("%s: lane 0 counted %0d words, which match no cycle of the clear write (%0d to %0d at the ports)",
                           what, words[0], tally[0][0] - tally_log[0][0][int'((acked + 1) % TALLY_LOG)],
                           tally[0][0] - tally_log[0][0][int'((started - 2) % TALLY_LOG)]));

        // bins against the words
        expected = ((8 * words[0]) / size) / rows;
        if (words[0] == 0 || blocks != expected)
            fail($sformatf("%s: the bins hold %0d blocks, %0d counted words give %0d", what, blocks, words[0], expected));
        else
            note($sformatf("%s: %0d words in every lane, %0d blocks in the bins (bins 0 to 3 hold %0d %0d %0d %0d)",
                           what, words[0], blocks, bin_value[0], bin_value[1], bin_value[2], bin_value[3]));
    endtask

    // The clear lands at a different cycle in each round, and the last three rounds end blocks inside words.
    task automatic test_histogram_clear();
        int sizes [8] = '{4, 4, 4, 4, 4, 5, 5, 8};
        int rows [8]  = '{2, 2, 2, 2, 2, 3, 3, 3};
        int tails [8] = '{200, 347, 512, 655, 800, 263, 731, 418};

        // The run follows trigger, which leaves lanes 0 to 3 on the user pattern and tracked.
        power_up();
        for (int lane = 0; lane < LANES; lane++) begin
            checker_mode[lane] = 0;
            track_on[lane] = 1'b0;
        end
        tracker_reset();
        write_reg(lane_address(BROADCAST, LOOP_GAIN), 32'h0);
        write_reg(lane_address(BROADCAST, ADAPT_FREEZE), 32'h1F);
        start_sources(8'hFF, SOURCE_PRBS13);
        for (int lane = 0; lane < LANES; lane++)
            valid_on[lane] = 1'b0;
        for (int round = 0; round < 8; round++)
            clear_in_flight(sizes[round], rows[round], 500 + 7 * round, tails[round]);
    endtask

    // LOOP LATENCY
    localparam int LOOP_PASS_CYCLES = 420;
    logic signed [7:0] loop_phase [9][LANES][LOOP_PASS_CYCLES];
    logic [15:0]       loop_dec [9][LANES][LOOP_PASS_CYCLES];

    function automatic int loop_word(int position);
        return 200 + 24 * position;
    endfunction

    task automatic test_loop();
        logic [12:0] state = 13'h1ACE;
        int worst = -1;

        power_up();
        for (int lane = 0; lane < LANES; lane++) begin
            for (int n = 0; n < HISTORY; n++) begin
                logic b1, b0;
                b1 = state[0] ^ state[1] ^ state[11] ^ state[12];
                state = {state[11:0], b1};
                b0 = state[0] ^ state[1] ^ state[11] ^ state[12];
                state = {state[11:0], b0};
                ideal_code[lane][n] = {b1, b0};
            end
            // Neighbours that differ make the detector see the flipped decision.
            for (int p = 0; p < 8; p++) begin
                int j = 8 * loop_word(p) + p;
                ideal_code[lane][j - 1] = code_of(1);
                ideal_code[lane][j] = code_of(1);
                ideal_code[lane][j + 1] = code_of(-1);
            end
        end

        for (int pass = 0; pass < 9; pass++) begin
            longint start;
            int position = pass - 1;
            int length = (position < 0) ? loop_word(7) + 30 : loop_word(position) + 30;
            for (int lane = 0; lane < LANES; lane++) begin
                source_setup(lane, SOURCE_IDEAL, 0.01 * lane);
                source_run[lane] = 1'b0;
                noise_rms[lane] = 0.0;
            end
            reset_core(2.0 * reg_period);
            wait_cycles(40);
            write_reg(lane_address(BROADCAST, LOOP_GAIN), 32'h00FF);
            write_reg(lane_address(BROADCAST, ADAPT_FREEZE), 32'h1F);
            write_reg(lane_address(BROADCAST, LANE_CTRL), 32'h9);
            wait_cycles(12);
            @(negedge clk);
            for (int lane = 0; lane < LANES; lane++) begin
                symbols_made[lane] = 0;
                samples_made[lane] = 0;
                first_edge[lane] = -1;
                source_run[lane] = 1'b1;
            end
            wait_cycles(2);
            start = first_edge[0];
            for (int lane = 0; lane < LANES; lane++) begin
                if (first_edge[lane] != start)
                    fail("the lanes started the replay on different edges");
                if (position >= 0) begin
                    override_edge[lane] = start + loop_word(position);
                    override_sample[lane] = position;
                    override_value[lane] = -9;
                end
            end
            for (int lane = 0; lane < LANES; lane++)
                for (int c = 0; c < LOOP_PASS_CYCLES; c++) begin
                    loop_phase[pass][lane][c] = 0;
                    loop_dec[pass][lane][c] = 0;
                end

            // The first valid word meets the detector's reset history, so the loop stays frozen until the
            // stream has filled it. From then on the ISI-free samples give a detector output of exactly 0.
            wait_cycles(40);
            write_reg(lane_address(BROADCAST, LANE_CTRL), 32'h1);
            if (cycle > start + loop_word(0) - 20)
                fail("the loop was released too late for the replay");
            while (cycle < start + length) begin
                @(negedge clk);
                for (int lane = 0; lane < LANES; lane++) begin
                    int c = int'(cycle - start);
                    if (c >= 0 && c < LOOP_PASS_CYCLES) begin
                        loop_phase[pass][lane][c] = rx_phase[8 * lane +: 8];
                        loop_dec[pass][lane][c] = rx_dec[16 * lane +: 16];
                    end
                end
            end
            // Index c holds the ports after at_edge start + c.
            if (position >= 0) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    int first_phase = -1, first_dec = -1;
                    for (int c = 150; c < length; c++) begin
                        if (first_phase < 0 && loop_phase[pass][lane][c] != loop_phase[0][lane][c])
                            first_phase = c;
                        if (first_dec < 0 && loop_dec[pass][lane][c] != loop_dec[0][lane][c])
                            first_dec = c;
                    end
                    if (first_dec < 0 || first_phase < 0) begin
                        fail($sformatf("lane %0d sample %0d: no %s changed in the replay", lane, position,
                                       (first_dec < 0) ? "decision" : "phase"));
                        continue;
                    end
                    if (first_dec < loop_word(position) || first_phase < loop_word(position)) begin
                        fail($sformatf("lane %0d: the replay differs before the changed word", lane));
                        continue;
                    end
                    if (lane == 0)
                        note($sformatf("sample %0d: decision changed on edge %0d, rx_phase on edge %0d, loop latency %0d",
                                       position, first_dec - loop_word(position), first_phase - loop_word(position),
                                       first_phase - loop_word(position) - 2));
                    if (first_dec - loop_word(position) > 10)
                        fail($sformatf("lane %0d sample %0d: decision changed on edge %0d", lane, position,
                                       first_dec - loop_word(position)));
                    if (first_phase - loop_word(position) - 2 > worst)
                        worst = first_phase - loop_word(position) - 2;
                end
            end
        end
        if (worst > 11)
            fail($sformatf("the timing loop closes in %0d cycles, the plan gives 11 for the worst sample", worst));
        $display("FIGURE loop_latency_cycles %0d", worst);
    endtask

    // JITTER TRANSFER AND LARGE ADAPTATION STEPS
    localparam int JITTER_PERIODS [LANES] = '{1600, 400, 320, 267, 229, 200, 160, 114};   // clk cycles
    localparam real CORNER_LOW  = 3.45;        // MHz, baud/1667 within 10%
    localparam real CORNER_HIGH = 4.22;

    // Sinusoidal jitter on every lane, each at its own frequency, 0 to turn it off.
    function automatic void jitter_on(real amplitude);
        for (int lane = 0; lane < LANES; lane++) begin
            jitter_ui[lane] = amplitude;
            jitter_cycles[lane] = real'(JITTER_PERIODS[lane]);
        end
    endfunction

    // rx_phase response at each lane's jitter frequency, as a fraction of the jitter amplitude.
    task automatic jitter_response(input real amplitude, output real response [LANES]);
        real in_phase [LANES], quadrature [LANES];
        int  samples [LANES];
        for (int lane = 0; lane < LANES; lane++) begin
            in_phase[lane] = 0.0;
            quadrature[lane] = 0.0;
            samples[lane] = 0;
        end
        for (int c = 0; c < 1600; c++) begin
            @(negedge clk);
            for (int lane = 0; lane < LANES; lane++)
                if (c < JITTER_PERIODS[lane] * (1600 / JITTER_PERIODS[lane])) begin
                    real angle = 2.0 * 3.14159265358979 * real'(cycle) / real'(JITTER_PERIODS[lane]);
                    real value = real'($signed(rx_phase[8 * lane +: 8]));
                    in_phase[lane] += value * $sin(angle);
                    quadrature[lane] += value * $cos(angle);
                    samples[lane]++;
                end
        end
        for (int lane = 0; lane < LANES; lane++)
            response[lane] = 2.0 * $sqrt(in_phase[lane] ** 2 + quadrature[lane] ** 2) / real'(samples[lane])
                             / (64.0 * amplitude);
    endtask

    // Frequency where the response falls to 0.707 of lane 0's, interpolated on a log scale.
    function automatic real jitter_corner(real response [LANES], real frequency [LANES], string what);
        for (int lane = 1; lane < LANES; lane++)
            if (response[lane] / response[0] < 0.70711) begin
                real high = response[lane] / response[0];
                real low = response[lane - 1] / response[0];
                real fraction = (low - 0.70711) / (low - high);
                return $exp($ln(frequency[lane - 1]) + fraction * ($ln(frequency[lane]) - $ln(frequency[lane - 1])));
            end
        begin
            real h = response[LANES - 1] / response[0];
            if (h >= 1.0)
                h = 0.999;
            fail($sformatf("%sthe jitter response never fell to 0.707, so the corner is extrapolated", what));
            return frequency[LANES - 1] * h / $sqrt(1.0 - h * h);
        end
    endfunction

    // Corner, slow-jitter gain and a clean lock of every lane under 0.1 UI of jitter.
    task automatic jitter_transfer(input string what, output real corner);
        real    response [LANES], frequency [LANES];
        real    amplitude = 0.1;
        longint drops [LANES], errored [LANES];
        for (int lane = 0; lane < LANES; lane++) begin
            drops[lane] = lock_drops[lane];
            errored[lane] = errored_count[lane];
            frequency[lane] = 800.0 / real'(JITTER_PERIODS[lane]);
        end
        jitter_on(amplitude);
        wait_cycles(600);
        jitter_response(amplitude, response);
        for (int lane = 0; lane < LANES; lane++)
            verdict(lock_drops[lane] == drops[lane] && errored_count[lane] == errored[lane],
                    $sformatf("%s lane %0d, jitter at %0.3f MHz: rx_phase follows %0.3f of it, %0d lock drops and %0d errored words",
                              what, lane, frequency[lane], response[lane], lock_drops[lane] - drops[lane],
                              errored_count[lane] - errored[lane]));
        verdict(response[0] >= 0.8 && response[0] <= 1.2,
                $sformatf("%s: rx_phase follows %0.3f of slow jitter, 0.8 to 1.2 allowed", what, response[0]));
        corner = jitter_corner(response, frequency, {what, ": "});
        verdict(corner >= CORNER_LOW && corner <= CORNER_HIGH,
                $sformatf("%s: jitter corner %0.3f MHz, %0.2f to %0.2f MHz allowed", what, corner, CORNER_LOW, CORNER_HIGH));
    endtask

    // LOSS OF SIGNAL
    // Every lane of the mask loses its signal in the same cycle, all words valid, and gets it back after its
    // own loss_words. Until the detector sees the loss the loop runs on noise, and from then until the return
    // it must hold its phase. The lane must relock at that phase without a search and keep its lock.
    int loss_words [LANES];
    int loss_hold = 4000;
    int worst_relock = 0;

    task automatic lose_signal(input logic [7:0] lanes, input string what);
        logic [31:0] status_before [LANES];
        logic [31:0] status;
        int  phase_before [LANES], phase_after [LANES], held_low [LANES], held_high [LANES];
        int  returned [LANES], rise [LANES], rise_phase [LANES], relock [LANES], lock_phase [LANES];
        int  low_phase [LANES], high_phase [LANES], held [LANES], errored [LANES], falls [LANES], stage [LANES];
        longint drops [LANES];
        bit  noise_lock [LANES], last_lock [LANES];

        for (int lane = 0; lane < LANES; lane++)
            if (lanes[lane])
                read_reg(lane_address(lane, STATUS), status_before[lane]);
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
            stage[lane] = lanes[lane] ? 0 : 3;
            drops[lane] = lock_drops[lane];
            noise_lock[lane] = 1'b0;
            last_lock[lane] = rx_lock[lane];
            held_low[lane] = 127;
            held_high[lane] = -128;
            relock[lane] = -1;
            held[lane] = 0;
            errored[lane] = 0;
            falls[lane] = 0;
            if (lanes[lane]) begin
                signal_lost[lane] = 1'b1;
                noise_rms[lane] = 4.0;
            end
        end

        for (int c = 0; ; c++) begin
            bit busy = 1'b0;
            @(negedge clk);
            for (int lane = 0; lane < LANES; lane++) begin
                int phase = $signed(rx_phase[8 * lane +: 8]);
                bit lock = rx_lock[lane];
                if (stage[lane] == 3)
                    continue;
                busy = 1'b1;
                if (c == PORT_DELAY - 1)
                    phase_before[lane] = phase;
                if (c >= LOSS_SEEN + PORT_DELAY && (stage[lane] == 0 || c < returned[lane] + 8)) begin
                    if (phase < held_low[lane])
                        held_low[lane] = phase;
                    if (phase > held_high[lane])
                        held_high[lane] = phase;
                end
                case (stage[lane])
                    0: begin
                        if (c > 200 && lock)
                            noise_lock[lane] = 1'b1;
                        if (c == loss_words[lane] - 1) begin
                            signal_lost[lane] = 1'b0;
                            noise_rms[lane] = 0.5;
                            returned[lane] = c + 1;
                            rise[lane] = -1;
                            stage[lane] = 1;
                        end
                    end
                    1: begin
                        if (c == returned[lane] + PORT_DELAY - 1)
                            phase_after[lane] = phase;
                        if (lock && !last_lock[lane]) begin
                            rise[lane] = c;
                            rise_phase[lane] = phase;
                        end else if (lock && last_lock[lane] && rise[lane] >= 0) begin
                            relock[lane] = rise[lane] - returned[lane];
                            lock_phase[lane] = rise_phase[lane];
                            low_phase[lane] = rise_phase[lane];
                            high_phase[lane] = rise_phase[lane];
                            stage[lane] = 2;
                        end else if (c - returned[lane] > relock_bound(checker_mode[lane])) begin
                            stage[lane] = 3;
                        end
                    end
                    default: begin
                        held[lane]++;
                        if (last_lock[lane] && !lock)
                            falls[lane]++;
                        if (falls[lane] == 0 && phase < low_phase[lane])
                            low_phase[lane] = phase;
                        if (falls[lane] == 0 && phase > high_phase[lane])
                            high_phase[lane] = phase;
                        if (rx_valid[lane] && rx_err[16 * lane +: 16] != 16'h0)
                            errored[lane]++;
                        if (held[lane] >= loss_hold)
                            stage[lane] = 3;
                    end
                endcase
                last_lock[lane] = lock;
            end
            if (!busy)
                break;
        end

        for (int lane = 0; lane < LANES; lane++) begin
            string where;
            int bound = relock_bound(checker_mode[lane]);
            if (!lanes[lane])
                continue;
            where = $sformatf("%s: lane %0d, %s, %0d words without signal", what, lane, pattern_name(checker_mode[lane]),
                              loss_words[lane]);
            verdict(lock_drops[lane] != drops[lane] && !noise_lock[lane],
                    $sformatf("%s: rx_lock fell on the noise (%0d drops) and did not rise on it", where,
                              lock_drops[lane] - drops[lane]));
            if (loss_words[lane] > LOSS_SEEN + PORT_DELAY)
                verdict(held_low[lane] == held_high[lane],
                        $sformatf("%s: rx_phase %0d to %0d/64 UI from the detection to the return, it must hold", where,
                                  held_low[lane], held_high[lane]));
            verdict(phase_after[lane] - phase_before[lane] <= NOISE_DRIFT && phase_before[lane] - phase_after[lane] <= NOISE_DRIFT,
                    $sformatf("%s: rx_phase %0d/64 UI before the noise and %0d/64 UI at the return, %0d/64 UI allowed", where,
                              phase_before[lane], phase_after[lane], NOISE_DRIFT));
            if (relock[lane] < 0) begin
                verdict(1'b0, $sformatf("%s: no relock within %0d cycles of the return", where, bound));
                worst_relock = bound;
                continue;
            end
            if (relock[lane] > worst_relock)
                worst_relock = relock[lane];
            verdict(relock[lane] <= bound,
                    $sformatf("%s: relocked %0d cycles after the return at %0d/64 UI, bound %0d", where, relock[lane],
                              lock_phase[lane], bound));
            verdict(lock_phase[lane] <= CENTRE_SPAN && lock_phase[lane] >= -CENTRE_SPAN,
                    $sformatf("%s: relocked at %0d/64 UI, within %0d/64 UI of the centre", where, lock_phase[lane], CENTRE_SPAN));
            verdict(falls[lane] == 0 && errored[lane] == 0,
                    $sformatf("%s: %0d lock drops and %0d errored words in %0d cycles after the relock", where, falls[lane],
                              errored[lane], held[lane]));
            verdict(high_phase[lane] - lock_phase[lane] <= PHASE_SPAN && lock_phase[lane] - low_phase[lane] <= PHASE_SPAN,
                    $sformatf("%s: rx_phase %0d to %0d/64 UI in lock after relocking at %0d/64 UI, %0d/64 UI allowed", where,
                              low_phase[lane], high_phase[lane], lock_phase[lane], PHASE_SPAN));
        end

        // no search: the acquisition state is track and the offset is as it was
        for (int lane = 0; lane < LANES; lane++)
            if (lanes[lane]) begin
                read_reg(lane_address(lane, STATUS), status);
                verdict(status[8:7] == 2'd0 && status[9] == status_before[lane][9],
                        $sformatf("%s: lane %0d STATUS %h before the loss and %h after the relock, track with the offset unchanged",
                                  what, lane, status_before[lane], status));
            end
    endtask

    task automatic test_jitter();
        real corner = 0.0;
        real lock_value [LANES];
        int  worst_excursion = 0;

        power_up();
        for (int lane = 0; lane < LANES; lane++)
            source_setup(lane, SOURCE_PRBS13, 0.01 * lane);
        wait_lock(8'hFF, 8000, "jitter");
        wait_cycles(300);
        jitter_transfer("plain lanes", corner);
        $display("FIGURE jitter_corner_mhz %0.3f", corner);

        // largest adaptation steps
        for (int lane = 0; lane < LANES; lane++)
            jitter_ui[lane] = 0.0;
        wait_cycles(800);
        for (int lane = 0; lane < LANES; lane++)
            lock_value[lane] = 0.0;
        for (int c = 0; c < 256; c++) begin
            @(negedge clk);
            for (int lane = 0; lane < LANES; lane++)
                lock_value[lane] += real'($signed(rx_phase[8 * lane +: 8])) / 256.0;
        end
        write_reg(lane_address(BROADCAST, ADAPT_STEP), 32'hBBBBB);
        for (int c = 0; c < 6000; c++) begin
            @(negedge clk);
            for (int lane = 0; lane < LANES; lane++) begin
                real offset = real'($signed(rx_phase[8 * lane +: 8])) - lock_value[lane];
                int excursion = int'((offset < 0.0) ? -offset : offset);
                if (excursion > worst_excursion)
                    worst_excursion = excursion;
            end
        end
        verdict(worst_excursion <= PHASE_SPAN,
                $sformatf("largest adaptation steps: rx_phase moved %0d/64 UI from its lock value, %0d/64 UI allowed",
                          worst_excursion, PHASE_SPAN));
        $display("FIGURE adapt_phase_excursion_ui %0.3f", real'(worst_excursion) / 64.0);

        // long loss of signal under jitter
        write_reg(lane_address(BROADCAST, ADAPT_STEP), 32'h44444);
        jitter_on(0.1);
        wait_cycles(1600);
        verdict(rx_lock == 8'hFF, $sformatf("rx_lock %b under jitter before the loss of signal", rx_lock));
        for (int lane = 0; lane < LANES; lane++)
            loss_words[lane] = 8000;
        loss_hold = 4000;
        worst_relock = 0;
        lose_signal(8'hFF, "long loss");
        $display("FIGURE los_relock_cycles %0d", worst_relock);
    endtask

    int watch_bound [LANES];                   // cycles allowed from the start of the watch to the lock
    int watch_lock [LANES];                    // cycles taken, -1 without a lock
    int watch_phase [LANES];                   // rx_phase when the lock rose
    int watch_pulses [LANES];                  // one-cycle rx_lock at the positions of a search

    // A lock is an rx_lock that stays high past its first cycle, because a search restarts the checker in
    // the cycle after each lock. Each lane of the mask must lock within its watch_bound and then hold its
    // lock for HOLD_CYCLES with no errored word after the first HOLD_SETTLE.
    task automatic watch_lanes(input logic [7:0] lanes, input string what);
        int  rise [LANES], rise_phase [LANES], low_phase [LANES], high_phase [LANES];
        int  held [LANES], errored [LANES], early_errored [LANES], drops [LANES];
        bit  last_lock [LANES];
        logic [31:0] status;
        for (int lane = 0; lane < LANES; lane++) begin
            watch_lock[lane] = -1;
            watch_pulses[lane] = 0;
            held[lane] = 0;
            errored[lane] = 0;
            early_errored[lane] = 0;
            drops[lane] = 0;
            last_lock[lane] = 1'b0;
        end

        for (int c = 0; ; c++) begin
            bit busy = 1'b0;
            @(negedge clk);
            for (int lane = 0; lane < LANES; lane++) begin
                int phase = $signed(rx_phase[8 * lane +: 8]);
                bit lock = rx_lock[lane];
                if (!lanes[lane])
                    continue;
                if (watch_lock[lane] < 0) begin
                    if (lock && !last_lock[lane]) begin
                        rise[lane] = c;
                        rise_phase[lane] = phase;
                    end else if (lock) begin
                        watch_lock[lane] = rise[lane];
                        watch_phase[lane] = rise_phase[lane];
                        low_phase[lane] = phase;
                        high_phase[lane] = phase;
                        held[lane] = 1;
                    end else if (last_lock[lane]) begin
                        watch_pulses[lane]++;
                    end
                    if (watch_lock[lane] >= 0 || c < watch_bound[lane])
                        busy = 1'b1;
                end else if (held[lane] < HOLD_CYCLES) begin
                    busy = 1'b1;
                    held[lane]++;
                    if (last_lock[lane] && !lock)
                        drops[lane]++;
                    if (drops[lane] == 0 && phase < low_phase[lane])
                        low_phase[lane] = phase;
                    if (drops[lane] == 0 && phase > high_phase[lane])
                        high_phase[lane] = phase;
                    if (rx_valid[lane] && rx_err[16 * lane +: 16] != 16'h0) begin
                        if (held[lane] > HOLD_SETTLE)
                            errored[lane]++;
                        else
                            early_errored[lane]++;
                    end
                end
                last_lock[lane] = lock;
            end
            if (!busy)
                break;
        end

        for (int lane = 0; lane < LANES; lane++) begin
            string where, how, offset;
            bit searched = watch_pulses[lane] > 0;
            if (!lanes[lane])
                continue;
            how = "without a search";
            offset = "off";
            if (searched) begin
                how = $sformatf("after a search of %0d open positions", watch_pulses[lane]);
                offset = "on";
            end
            where = $sformatf("%s: lane %0d at %0.4f UI, %s, amplitude %0.2f", what, lane, phase_offset[lane],
                              pattern_name(checker_mode[lane]), swing[lane]);
            if (watch_lock[lane] < 0) begin
                verdict(1'b0, $sformatf("%s: no lock within %0d cycles (%0d search positions locked)", where,
                                        watch_bound[lane], watch_pulses[lane]));
                continue;
            end
            verdict(watch_lock[lane] <= watch_bound[lane],
                    $sformatf("%s: locked after %0d cycles at %0d/64 UI %s, bound %0d", where, watch_lock[lane],
                              watch_phase[lane], how, watch_bound[lane]));
            verdict(drops[lane] == 0 && errored[lane] == 0,
                    $sformatf("%s: %0d lock drops in %0d cycles, %0d errored words after the first %0d and %0d before, rx_phase %0d to %0d/64 UI",
                              where, drops[lane], held[lane], errored[lane], HOLD_SETTLE, early_errored[lane], low_phase[lane],
                              high_phase[lane]));
            read_reg(lane_address(lane, STATUS), status);
            verdict(status[9:7] == {searched, 2'b00} && status[2:0] == 3'b110,
                    $sformatf("%s: STATUS %h, locked and tracking with the offset %s", where, status, offset));
        end
    endtask

    // A test that follows another in the same run stops the old sources before the reset, so that no lane
    // locks on them while it is being set up. The extra wait covers the ready flag of the register crossing,
    // which a reset at an arbitrary phase of reg_clk can hold back past the first access.
    task automatic fresh_start();
        for (int lane = 0; lane < LANES; lane++) begin
            source_run[lane] = 1'b0;
            valid_on[lane] = 1'b0;
            track_on[lane] = 1'b0;
        end
        power_up();
        repeat (4) @(negedge reg_clk);
    endtask

    task automatic use_user_pattern(input int words);
        for (int w = 0; w < 512; w++)
            user_pattern[w] = {$urandom, $urandom};
        user_words = words;
        slow_clock(1'b1);
        load_pattern(BROADCAST, words);
        write_reg(lane_address(BROADCAST, PAT_LEN), words);
        slow_clock(1'b0);
    endtask

    // Sets up every lane with its sources held, configures the checkers, then starts all lanes together,
    // so that no host write lands after the first valid word.
    task automatic start_round(input real phases [LANES], input int modes [LANES], input real swings [LANES]);
        for (int lane = 0; lane < LANES; lane++) begin
            int kind = (modes[lane] == 2) ? SOURCE_USER : (modes[lane] == 1) ? SOURCE_PRBS31 : SOURCE_PRBS13;
            source_setup(lane, kind, phases[lane]);
            source_run[lane] = 1'b0;
            swing[lane] = swings[lane];
            user_position[lane] = 32 * $urandom_range(user_words - 1, 0) + 8 * lane;
            checker_mode[lane] = modes[lane];
            watch_bound[lane] = lock_bound(modes[lane]);
            if (modes[lane] != 0)
                set_checkers(8'h1 << lane, modes[lane]);
        end
        tracker_reset();
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
            source_run[lane] = 1'b1;
            track_on[lane] = 1'b1;
        end
    endtask

    // Worst static sampling phases, +7/16 UI and -1/2 UI with their neighbours, with the user pattern at
    // its full length.
    task automatic test_acquire();
        real phases [LANES] = '{0.4375, -0.5, 0.40625, 0.46875, -0.46875, 0.4375, -0.5, 0.46875};
        int  modes [LANES] = '{0, 0, 1, 0, 1, 1, 2, 2};
        real swings [LANES] = '{1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0};

        fresh_start();
        use_user_pattern(512);
        start_round(phases, modes, swings);
        watch_lanes(8'hFF, "worst phase");
    endtask

    // Both ends of the input amplitude range, inside the plain range and at searched phases.
    task automatic test_amplitude();
        real phases [LANES] = '{0.0, 0.25, -0.375, -0.25, 0.0, 0.25, -0.5, -0.3125};
        int  modes [LANES] = '{0, 1, 0, 1, 1, 0, 1, 0};
        real swings [LANES] = '{SWING_LOW, SWING_LOW, SWING_LOW, SWING_LOW, SWING_HIGH, SWING_HIGH, SWING_HIGH, SWING_HIGH};

        fresh_start();
        start_round(phases, modes, swings);
        watch_lanes(8'hFF, "amplitude end");
    endtask

    // SHORT LOSS OF SIGNAL
    // Losses from below the detection time to past the timeout, under 0.1 UI of jitter, with two lanes on
    // the user pattern.
    task automatic test_short_loss();
        int lengths [LANES] = '{40, 300, 100, 1000, 2047, 2100, 500, 3000};
        int modes [LANES] = '{0, 2, 1, 2, 0, 1, 0, 1};

        fresh_start();
        use_user_pattern(138);
        for (int lane = 0; lane < LANES; lane++) begin
            int kind = (modes[lane] == 2) ? SOURCE_USER : (modes[lane] == 1) ? SOURCE_PRBS31 : SOURCE_PRBS13;
            source_setup(lane, kind, 0.01 * lane);
            source_run[lane] = 1'b0;
            user_position[lane] = 32 * $urandom_range(user_words - 1, 0);
            checker_mode[lane] = modes[lane];
            loss_words[lane] = lengths[lane];
            if (modes[lane] != 0)
                set_checkers(8'h1 << lane, modes[lane]);
        end
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++)
            source_run[lane] = 1'b1;
        wait_lock(8'hFF, 8000, "short loss");
        wait_cycles(300);
        jitter_on(0.1);
        wait_cycles(1600);
        verdict(rx_lock == 8'hFF, $sformatf("rx_lock %b under jitter before the short loss of signal", rx_lock));
        loss_hold = 4000;
        lose_signal(8'hFF, "short loss");
    endtask

    // JITTER AFTER A SEARCH
    // Every lane starts outside the plain range and locks through the search. A loss of signal must leave
    // it at its found point with the offset on, and the jitter checks of the plain lanes are then repeated.
    task automatic test_searched_jitter();
        int  lengths [LANES] = '{500, 1000, 2000, 500, 1000, 2000, 500, 1000};
        real mean_before [LANES], mean_after [LANES];
        real corner;

        fresh_start();
        for (int lane = 0; lane < LANES; lane++) begin
            source_setup(lane, SOURCE_PRBS13, -0.5 + 0.01 * lane);
            checker_mode[lane] = 0;
            watch_bound[lane] = lock_bound(0);
            loss_words[lane] = lengths[lane];
            mean_before[lane] = 0.0;
            mean_after[lane] = 0.0;
        end
        watch_lanes(8'hFF, "searched lane");

        // loss of signal at the found point
        for (int c = 0; c < 256; c++) begin
            @(negedge clk);
            for (int lane = 0; lane < LANES; lane++)
                mean_before[lane] += real'($signed(rx_phase[8 * lane +: 8])) / 256.0;
        end
        loss_hold = 4000;
        lose_signal(8'hFF, "searched lane loss");
        for (int c = 0; c < 256; c++) begin
            @(negedge clk);
            for (int lane = 0; lane < LANES; lane++)
                mean_after[lane] += real'($signed(rx_phase[8 * lane +: 8])) / 256.0;
        end
        for (int lane = 0; lane < LANES; lane++)
            verdict(mean_after[lane] - mean_before[lane] <= NOISE_DRIFT && mean_before[lane] - mean_after[lane] <= NOISE_DRIFT,
                    $sformatf("searched lane loss: lane %0d tracks at %0.2f/64 UI after the relock and %0.2f/64 UI before, %0d/64 UI allowed",
                              lane, mean_after[lane], mean_before[lane], NOISE_DRIFT));

        jitter_transfer("searched lanes", corner);
        $display("FIGURE searched_jitter_corner_mhz %0.3f", corner);
    endtask

    // DISTURBED SEARCH
    // Lanes 0 to 3 are disturbed while they search and lanes 4 to 7 search the same channels undisturbed.
    // Lanes 0 and 1 see 0.1 UI of jitter from the start. Lane 2 loses its signal for 200 words in the back
    // walk and lane 3 for 2,000 words in the width walk. Each must still find a point within one search
    // step of its twin's, and a detected loss must hold the search where it is.
    localparam int TWIN_SPAN = 4;              // one step of the search in rx_phase steps

    task automatic test_search_disturb();
        real phases [LANES] = '{-0.5, -0.375, -0.4375, -0.3125, -0.5, -0.375, -0.4375, -0.3125};
        int  modes [LANES] = '{0, 1, 0, 1, 0, 1, 0, 1};
        real swings [LANES] = '{1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0};
        int  lengths [4] = '{0, 0, 200, 2000};
        int  stage [4], pulse_end [4], loss_start [4], loss_end [4], held_low [4], held_high [4], last_phase [4];
        bit  noise_lock [4];
        bit  last_lock [4];

        fresh_start();
        start_round(phases, modes, swings);
        jitter_ui[0] = 0.1;
        jitter_cycles[0] = real'(JITTER_PERIODS[4]);
        jitter_ui[1] = 0.1;
        jitter_cycles[1] = real'(JITTER_PERIODS[7]);
        for (int lane = 2; lane < 4; lane++) begin
            stage[lane] = 0;
            held_low[lane] = 127;
            held_high[lane] = -128;
            noise_lock[lane] = 1'b0;
            last_lock[lane] = 1'b0;
            watch_bound[lane] += lengths[lane];
        end

        // The scan's first lock starts the back walk, whose steps go down by 1/16 UI, and its closed dwell
        // steps up into the width walk. Both losses start in a fresh dwell, so none can close before the
        // detector sees the loss.
        fork
            watch_lanes(8'hFF, "disturbed search");
            for (int c = 0; c < lock_bound(1) + lengths[3]; c++) begin
                @(negedge clk);
                for (int lane = 2; lane < 4; lane++) begin
                    int phase = $signed(rx_phase[8 * lane +: 8]);
                    bit lock = rx_lock[lane];
                    case (stage[lane])
                        0: if (last_lock[lane] && !lock) begin
                            pulse_end[lane] = c;
                            stage[lane] = 1;
                        end
                        1: if (lane == 2 && c == pulse_end[lane] + 20) begin
                            stage[lane] = 3;
                        end else if (lane == 3 && phase != last_phase[lane] && (phase - last_phase[lane] + 64) % 64 < 32) begin
                            stage[lane] = 3;
                        end
                        3: begin
                            signal_lost[lane] = 1'b1;
                            noise_rms[lane] = 4.0;
                            loss_start[lane] = c;
                            loss_end[lane] = c + lengths[lane];
                            stage[lane] = 4;
                        end
                        4: begin
                            if (c > loss_start[lane] + LOSS_SEEN + PORT_DELAY) begin
                                if (phase < held_low[lane])
                                    held_low[lane] = phase;
                                if (phase > held_high[lane])
                                    held_high[lane] = phase;
                            end
                            if (c > loss_start[lane] + 200 && lock)
                                noise_lock[lane] = 1'b1;
                            if (c == loss_end[lane]) begin
                                signal_lost[lane] = 1'b0;
                                noise_rms[lane] = 0.5;
                                stage[lane] = 5;
                            end
                        end
                        default: ;
                    endcase
                    last_lock[lane] = lock;
                    last_phase[lane] = phase;
                end
                if (stage[2] == 5 && stage[3] == 5)
                    break;
            end
        join

        for (int lane = 2; lane < 4; lane++) begin
            string where = $sformatf("disturbed search: lane %0d, %0d words without signal in the back walk", lane,
                                     lengths[lane]);
            if (lane == 3)
                where = $sformatf("disturbed search: lane 3, %0d words without signal in the width walk", lengths[lane]);
            verdict(stage[lane] == 5, $sformatf("%s: the loss started and ended (stage %0d)", where, stage[lane]));
            verdict(held_low[lane] == held_high[lane],
                    $sformatf("%s: rx_phase %0d to %0d/64 UI from the detection to the return, it must hold", where,
                              held_low[lane], held_high[lane]));
            verdict(!noise_lock[lane], $sformatf("%s: rx_lock stayed low on the noise", where));
        end
        for (int lane = 0; lane < 4; lane++) begin
            int twin = lane + 4;
            if (watch_lock[lane] < 0 || watch_lock[twin] < 0) begin
                verdict(1'b0, $sformatf("disturbed search: lane %0d or its twin found no point to compare", lane));
                continue;
            end
            verdict(watch_phase[lane] - watch_phase[twin] <= TWIN_SPAN && watch_phase[twin] - watch_phase[lane] <= TWIN_SPAN,
                    $sformatf("disturbed search: lane %0d found %0d/64 UI and its undisturbed twin %0d/64 UI, %0d/64 UI allowed",
                              lane, watch_phase[lane], watch_phase[twin], TWIN_SPAN));
        end
    endtask

    // SAMPLE BUFFER
    task automatic wait_capture(input int lane, output logic [8:0] stop);
        logic [31:0] data;
        for (int poll = 0; poll < 40; poll++) begin
            read_reg(lane_address(lane, CAP_STATUS), data);
            if (data[16]) begin
                stop = data[8:0];
                return;
            end
        end
        fail($sformatf("lane %0d capture not done", lane));
        stop = 0;
    endtask

    function automatic longint find_edge(int lane, logic [47:0] word, longint newest);
        longint found = -1;
        int hits = 0;
        for (longint at_edge = newest; at_edge > newest - HISTORY + 8 && at_edge > 0; at_edge--)
            if (word_at_edge[lane][int'(at_edge % HISTORY)] == word) begin
                hits++;
                if (found < 0)
                    found = at_edge;
            end
        return (hits == 1) ? found : -1;
    endfunction

    logic [63:0] captured [512];

    function automatic void check_captured(int lane, longint at_edge, int address, logic [63:0] word, string what);
        if (word_at_edge[lane][int'(at_edge % HISTORY)] != word[47:0]
            || dec_at_edge[lane][int'((at_edge + 1) % HISTORY)] != word[63:48])
            fail($sformatf("%s: lane %0d sample buffer word %0d holds %h, not the cycle %0d edges after word 0",
                           what, lane, address, word, address));
    endfunction

    // The core reset clears the write pointer, so the first capture after it starts at word 0 in every lane.
    task automatic first_captures();
        logic [31:0] data, low, high;
        logic [8:0] stop [LANES];
        logic [63:0] word;
        longint armed, forced, done_at, start;
        int spots [6] = '{8, 16, 32, 64, 128, 256};

        armed = cycle;
        write_reg(lane_address(BROADCAST, CAP_CTRL), (64 << 16) | 1);
        wait_cycles(100);
        forced = cycle;
        write_reg(lane_address(BROADCAST, CAP_CTRL), (64 << 16) | 2);
        wait_cycles(80);
        done_at = cycle;
        pause_sources();
        for (int lane = 0; lane < LANES; lane++) begin
            read_reg(lane_address(lane, CAP_STATUS), data);
            stop[lane] = data[8:0];
            if (!data[16])
                fail($sformatf("lane %0d: the first capture is not done", lane));
            if (stop[lane] != stop[0])
                fail($sformatf("lane %0d stopped at word %0d and lane 0 at word %0d after one broadcast capture",
                               lane, stop[lane], stop[0]));
            set_window(lane, MEM_SAMPLES, 0, 0);
            start = -1;
            for (int w = 0; w < 8; w++) begin
                read_reg(lane_address(lane, WIN_DATA), low);
                read_reg(lane_address(lane, WIN_DATA), high);
                word = {high, low};
                if (w == 0) begin
                    start = find_edge(lane, word[47:0], done_at);
                    if (start < armed || start > forced) begin
                        fail($sformatf("lane %0d: word 0 of the first capture is not an ADC word from after the arm", lane));
                        break;
                    end
                end
                check_captured(lane, start + w, w, word, "first capture");
            end
            if (start < armed || start > forced)
                continue;
            if (start + stop[lane] - 1 < forced + 64 || start + stop[lane] - 1 > forced + 64 + 64)
                fail($sformatf("lane %0d: the first capture stopped at word %0d, %0d edges after the force request",
                               lane, stop[lane], start + stop[lane] - 1 - forced));
            foreach (spots[i])
                if (spots[i] < stop[lane] - 2) begin
                    read_memory_word(lane, MEM_SAMPLES, spots[i], word);
                    check_captured(lane, start + spots[i], spots[i], word, "first capture");
                end
            for (int w = stop[lane] - 2; w < stop[lane]; w++) begin
                read_memory_word(lane, MEM_SAMPLES, w, word);
                check_captured(lane, start + w, w, word, "first capture");
            end
        end
        resume_sources("capture");
    endtask

    task automatic test_capture();
        logic [31:0] data;
        logic [8:0] stop;
        longint first, last, oldest, trigger_at, done_at;
        int depth, dec_mismatches;
        int lane = 0;

        power_up();
        for (int n = 0; n < LANES; n++)
            source_setup(n, SOURCE_PRBS13, 0.01 * n);
        write_reg(lane_address(TOP, TRIG_CTRL), 32'h000F0000);
        first_captures();
        settle(8'hFF);

        // forced trigger, with every lane out of the trigger mask
        write_reg(lane_address(lane, CAP_CTRL), (256 << 16) | 1);
        expect_reg(lane_address(lane, STATUS), 32'h8, 32'h38, "armed capture");
        wait_cycles(600);
        set_window(lane, MEM_SAMPLES, 10, 0);
        read_reg(lane_address(lane, WIN_DATA), data);
        if (find_low_half(lane, data) < 0)
            fail("a sample buffer read during the capture returns no recent ADC word");
        first = cycle;
        write_reg(lane_address(lane, CAP_CTRL), (256 << 16) | 2);
        last = cycle;
        wait_capture(lane, stop);
        done_at = cycle;
        expect_reg(lane_address(lane, STATUS), 32'h30, 32'h30, "capture triggered and done");

        pause_sources();
        set_window(lane, MEM_SAMPLES, stop, 0);
        for (int w = 0; w < 512; w++) begin
            logic [31:0] low, high;
            read_reg(lane_address(lane, WIN_DATA), low);
            read_reg(lane_address(lane, WIN_DATA), high);
            captured[w] = {high, low};
        end

        oldest = find_edge(lane, captured[0][47:0], done_at);
        depth = 0;
        dec_mismatches = 0;
        if (oldest < 0) begin
            fail("the oldest captured word is not an ADC word of the last cycles");
        end else begin
            for (int w = 0; w < 512; w++) begin
                int slot = int'((oldest + w) % HISTORY);
                if (word_at_edge[lane][slot] != captured[w][47:0])
                    break;
                if (dec_at_edge[lane][int'((oldest + w + 1) % HISTORY)] != captured[w][63:48])
                    dec_mismatches++;
                depth++;
            end
            if (depth != 512)
                fail($sformatf("the capture holds %0d consecutive cycles, not 512", depth));
            if (dec_mismatches != 0)
                fail($sformatf("%0d captured words hold other decisions than rx_dec of their cycle", dec_mismatches));
            if (oldest + 511 - 256 < first - 2 || oldest + 511 - 256 > last + 2)
                fail($sformatf("the newest word is %0d edges after the force request, post_count is 256",
                               oldest + 511 - first));
        end
        $display("FIGURE capture_depth_cycles %0d", depth);
        resume_sources("capture after the readout");

        // trigger by a bit error, with a second one ignored
        write_reg(lane_address(TOP, TRIG_CTRL), 32'h000F0002);
        write_reg(lane_address(lane, CAP_CTRL), (100 << 16) | 1);
        expect_reg(lane_address(lane, STATUS), 32'h8, 32'h38, "re-armed capture");
        wait_cycles(600);
        trigger_rises.delete();
        inject(1, 2'b01);
        wait_cycles(40);
        inject(1, 2'b01);
        wait_capture(lane, stop);
        done_at = cycle;
        if (trigger_rises.size() < 1) begin
            fail("the injected error gave no trigger");
            return;
        end
        trigger_at = trigger_rises[0];
        record_history = 1'b0;
        begin
            logic [63:0] newest_word, oldest_word;
            longint newest;
            read_memory_word(lane, MEM_SAMPLES, (stop + 511) % 512, newest_word);
            read_memory_word(lane, MEM_SAMPLES, stop, oldest_word);
            newest = find_edge(lane, newest_word[47:0], done_at);
            if (newest < 0)
                fail("the newest captured word is not a recent ADC word");
            else begin
                note($sformatf("the newest captured word is %0d edges after rx_trig", newest - trigger_at));
                if (newest - trigger_at < 98 || newest - trigger_at > 102)
                    fail($sformatf("the capture ran %0d words past the trigger, post_count is 100", newest - trigger_at));
                if (word_at_edge[lane][int'((newest - 511) % HISTORY)] != oldest_word[47:0])
                    fail("the oldest word is not 511 cycles before the newest");
            end
        end
        record_history = 1'b1;
        write_reg(lane_address(lane, CAP_CTRL), (100 << 16) | 1);
        expect_reg(lane_address(lane, STATUS), 32'h8, 32'h38, "re-arm clears triggered and done");
        expect_reg(lane_address(lane, CAP_STATUS), 0, 32'h10000, "re-arm clears done");
    endtask

    function automatic int find_low_half(int lane, logic [31:0] half);
        for (longint at_edge = cycle + 1; at_edge > cycle - 1200 && at_edge > 0; at_edge--)
            if (word_at_edge[lane][int'(at_edge % HISTORY)][31:0] == half)
                return 1;
        return -1;
    endfunction

    // USER PATTERN
    task automatic test_pattern();
        longint written;
        logic [63:0] word;
        logic [31:0] data;
        int worst_lock = 0, shortest = 16384;

        power_up();
        for (int w = 0; w < 512; w++)
            user_pattern[w] = {$urandom, $urandom};
        user_words = 512;
        slow_clock(1'b1);
        load_pattern(BROADCAST, 512);
        write_reg(lane_address(BROADCAST, PAT_LEN), 512);
        write_reg(lane_address(7, PAT_LEN), 0);
        for (int lane = 0; lane < LANES; lane++) begin
            int spot = $urandom_range(510, 1);
            read_memory_word(lane, MEM_PATTERN, 0, word);
            if (word != user_pattern[0])
                fail($sformatf("lane %0d pattern word 0 reads %h", lane, word));
            read_memory_word(lane, MEM_PATTERN, spot, word);
            if (word != user_pattern[spot])
                fail($sformatf("lane %0d pattern word %0d reads %h", lane, spot, word));
            read_memory_word(lane, MEM_PATTERN, 511, word);
            if (word != user_pattern[511])
                fail($sformatf("lane %0d pattern word 511 reads %h", lane, word));
        end
        expect_reg(lane_address(0, WIN_ADDR), 1 << 12, 32'h33FF, "window wraps inside the memory");
        slow_clock(1'b0);

        for (int lane = 0; lane < LANES; lane++) begin
            source_setup(lane, SOURCE_USER, 0.01 * lane);
            user_position[lane] = 32 * $urandom_range(511, 0) + 8 * lane;
            checker_mode[lane] = 2;
        end
        write_reg(lane_address(BROADCAST, LANE_CTRL), 32'h5);
        wait_lock(8'hFF, 12000, "user pattern");
        wait_cycles(100);

        // worst lock time from a search
        for (int lane = 0; lane < LANES; lane++)
            lock_fall[lane] = 0;
        write_reg(lane_address(BROADCAST, LANE_CTRL), 32'h15);
        wait_lock(8'hFF, 700, "user pattern search");
        for (int lane = 0; lane < LANES; lane++) begin
            int took = int'(lock_rise[lane] - lock_fall[lane]);
            if (lock_fall[lane] == 0)
                fail($sformatf("lane %0d kept lock through a restart", lane));
            else if (took > worst_lock)
                worst_lock = took;
        end
        note($sformatf("user pattern lock took at most %0d cycles from the search", worst_lock));
        if (worst_lock > 552 + 2)
            fail($sformatf("user pattern lock took %0d cycles, the worst case is 552 words", worst_lock));
        $display("FIGURE user_pattern_lock_cycles %0d", worst_lock);

        // two pattern periods, so that a decision error of the lane itself leaves no symbol unchecked
        for (int lane = 0; lane < LANES; lane++) begin
            for (int p = 0; p < 16384; p++)
                covered[lane][p] = 1'b0;
            track_on[lane] = 1'b1;
        end
        tracker_reset();
        wait_cycles(2 * 2048 + 64);

        // host write while the checker reads
        set_window(2, MEM_PATTERN, 100, 0);
        write_reg(lane_address(2, WIN_DATA), user_pattern[100][31:0]);
        write_reg(lane_address(2, WIN_DATA), user_pattern[100][63:32]);
        wait_cycles(40);
        if (!rx_lock[2])
            fail("lane 2 lost lock when its pattern word was rewritten with the same value");
        for (int lane = 0; lane < LANES; lane++) begin
            int count = 0;
            for (int p = 0; p < 16384; p++)
                count += covered[lane][p];
            if (count < shortest)
                shortest = count;
        end
        if (shortest != 16384)
            fail($sformatf("only %0d pattern symbols were checked error-free in some lane", shortest));
        $display("FIGURE pattern_length_symbols %0d", shortest);

        // PAT_LEN write while locked
        written = cycle;
        write_reg(lane_address(6, PAT_LEN), 512);
        if (lock_fall[6] < written)
            fail("lane 6 kept its lock after a PAT_LEN write");
        wait_lock(8'h40, 552 + 40, "relock after PAT_LEN");

        // search that ends past the pattern end
        // One errored word early in pattern word 511 drops the lock of lane 3. The scan then starts at word 0 and
        // meets the reference only after 511 words, so the pointer lands 128 or more words past the end.
        write_reg(lane_address(3, LOCK_CTRL), (1 << 16) | (1 << 8) | 32);
        while (user_position[3] < 32 * 511 || user_position[3] >= 32 * 511 + 8)
            @(negedge clk);
        inject(3, 2'b01);
        wait_cycles(16);
        if (lock_fall[3] < cycle - 16)
            fail("lane 3 kept its lock through an errored word with a loss count of 1");
        wait_lock(8'h08, 552 + 8, "relock across the pattern end");
        if (rx_lock[3])
            note($sformatf("lane 3 relocked %0d cycles after a search that began in pattern word 511",
                           cycle - lock_fall[3]));
        if (cycle - lock_fall[3] > 552 + 2)
            fail($sformatf("lane 3 relocked %0d cycles after its search began, the worst case is 552 words",
                           cycle - lock_fall[3]));
    endtask

    // ERROR LOG
    longint logged_cycle [LANES][$];
    logic [15:0] logged_error [LANES][$];
    bit log_watch = 1'b0;

    always @(negedge clk)
        if (log_watch)
            for (int lane = 0; lane < LANES; lane++)
                if (rx_valid[lane] && rx_lock[lane] && rx_err[16 * lane +: 16] != 0) begin
                    logged_cycle[lane].push_back(cycle);
                    logged_error[lane].push_back(rx_err[16 * lane +: 16]);
                end

    function automatic void log_forget();
        for (int lane = 0; lane < LANES; lane++) begin
            logged_cycle[lane].delete();
            logged_error[lane].delete();
        end
    endfunction

    task automatic errored_words(input int count, input int spacing);
        for (int i = 0; i < count; i++) begin
            for (int lane = 0; lane < LANES; lane++)
                inject(lane, random_mask());
            wait_cycles(spacing);
        end
        wait_cycles(30);
    endtask

    task automatic check_entry(input int lane, input int index, input int queued, input longint base, input string what);
        logic [63:0] entry;
        read_memory_word(lane, MEM_LOG, index, entry);
        if (entry[63:48] != logged_error[lane][queued])
            fail($sformatf("%s: lane %0d log entry %0d holds rx_err %h, the ports showed %h", what, lane, index, entry[63:48],
                           logged_error[lane][queued]));
        if (logged_cycle[lane][queued] - longint'(entry[47:0]) != base)
            fail($sformatf("%s: lane %0d log entry %0d time stamp %0d is %0d cycles off", what, lane, index, entry[47:0],
                           logged_cycle[lane][queued] - longint'(entry[47:0]) - base));
    endtask

    // Memory reads need no traffic, so the sources stand still and the checkers are restarted afterwards.
    task automatic pause_sources();
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++)
            source_run[lane] = 1'b0;
        record_history = 1'b0;
        wait_cycles(24);
        slow_clock(1'b1);
    endtask

    task automatic resume_sources(input string what);
        slow_clock(1'b0);
        restart_checkers(8'hFF);
        tracker_reset();
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++)
            source_run[lane] = 1'b1;
        record_history = 1'b1;
        wait_lock(8'hFF, 3000, what);
    endtask

    task automatic test_log();
        logic [63:0] entry;
        logic [31:0] data;
        longint base;

        power_up();
        for (int lane = 0; lane < LANES; lane++)
            source_setup(lane, SOURCE_PRBS13, 0.01 * lane);
        write_reg(lane_address(BROADCAST, LOCK_CTRL), 32 | (255 << 8) | (256 << 16));
        wait_lock(8'hFF, 8000, "log");
        settle(8'hFF);

        // a few entries in every lane
        write_reg(lane_address(BROADCAST, LOG_CTRL), 32'h1);
        log_forget();
        log_watch = 1'b1;
        errored_words(10, 8);
        for (int lane = 0; lane < LANES; lane++) begin
            set_window(lane, MEM_LOG, 0, 0);
            read_reg(lane_address(lane, WIN_DATA), data);
            if (data != 0)
                fail($sformatf("lane %0d: a log read during logging returned %h, not 0", lane, data));
        end
        log_watch = 1'b0;
        write_reg(lane_address(BROADCAST, LOG_CTRL), 32'h0);
        pause_sources();
        read_memory_word(0, MEM_LOG, 0, entry);
        base = logged_cycle[0][0] - longint'(entry[47:0]);
        note($sformatf("log time stamps run %0d cycles behind the bench count, the core reset ended at %0d", base, core_reset_end));
        if (base < core_reset_end - 4 || base > core_reset_end + 24)
            fail($sformatf("log time stamp %0d does not count from the core reset", entry[47:0]));
        for (int lane = 0; lane < LANES; lane++) begin
            expect_reg(lane_address(lane, LOG_STATUS), logged_cycle[lane].size() | (logged_cycle[lane].size() << 16),
                       32'hFFFFFFFF, $sformatf("lane %0d log status", lane));
            if (logged_cycle[lane].size() != 10)
                fail($sformatf("lane %0d: %0d errored words reached the ports for 10 injected", lane, logged_cycle[lane].size()));
            for (int i = 0; i < 10 && i < logged_cycle[lane].size(); i++)
                check_entry(lane, i, i, base, "first entries");
        end
        resume_sources("log after the first entries");

        // stop when full
        write_reg(lane_address(BROADCAST, LOG_CTRL), 32'h4);
        write_reg(lane_address(BROADCAST, LOG_CTRL), 32'h1);
        log_forget();
        log_watch = 1'b1;
        errored_words(140, 3);
        log_watch = 1'b0;
        write_reg(lane_address(BROADCAST, LOG_CTRL), 32'h0);
        pause_sources();
        for (int lane = 0; lane < LANES; lane++) begin
            expect_reg(lane_address(lane, LOG_STATUS), 128 | (1 << 8), 32'hFFFFFFFF, $sformatf("lane %0d full log", lane));
            expect_reg(lane_address(lane, STATUS), 32'h40, 32'h40, $sformatf("lane %0d log full flag", lane));
            if (logged_cycle[lane].size() < 129)
                fail($sformatf("lane %0d: only %0d errored words for the full log", lane, logged_cycle[lane].size()));
            else begin
                check_entry(lane, 0, 0, base, "full log");
                check_entry(lane, 1, 1, base, "full log");
                check_entry(lane, 126, 126, base, "full log");
                check_entry(lane, 127, 127, base, "full log");
            end
        end
        resume_sources("log after the full log");

        // wrap
        write_reg(lane_address(BROADCAST, LOG_CTRL), 32'h4);
        write_reg(lane_address(BROADCAST, LOG_CTRL), 32'h3);
        log_forget();
        log_watch = 1'b1;
        errored_words(140, 3);
        log_watch = 1'b0;
        write_reg(lane_address(BROADCAST, LOG_CTRL), 32'h0);
        pause_sources();
        for (int lane = 0; lane < LANES; lane++) begin
            if (logged_cycle[lane].size() != 140)
                fail($sformatf("lane %0d: %0d errored words for 140 injected", lane, logged_cycle[lane].size()));
            else begin
                expect_reg(lane_address(lane, LOG_STATUS), 128 | (12 << 16), 32'h7F00FF, $sformatf("lane %0d wrapped log", lane));
                check_entry(lane, 11, 139, base, "wrapped log");
                check_entry(lane, 12, 12, base, "wrapped log");
            end
        end

        // clear
        write_reg(lane_address(BROADCAST, LOG_CTRL), 32'h4);
        for (int lane = 0; lane < LANES; lane++)
            expect_reg(lane_address(lane, LOG_STATUS), 0, 32'hFFFFFFFF, $sformatf("lane %0d log after clear", lane));
        slow_clock(1'b0);
    endtask

    // REGISTERS AND READ LATENCIES
    task automatic test_registers();
        logic [31:0] data;
        int taps;
        int register_latency, window_latency;
        int pattern_lengths [4] = '{'h155, 'h0AA, 1, 512};
        logic [31:0] resets [19] = '{32'h1, 32'h0, 32'h01, 32'h44444, 32'h0, 32'h40, 32'h0, 32'h0, 32'h0,
                                     32'h0, 32'h01001020, 32'h0, 32'h01000000, 32'h0, 32'h0, 32'h0,
                                     32'h200, 32'h0, 32'h0};
        logic [31:0] checked [19] = '{32'hFFFFFFFF, 32'h0, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
                                      32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h0, 32'hFFFFFFFF, 32'h0,
                                      32'hFFFFFFFF, 32'h0, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
                                      32'hFFFFFFFF, 32'h0};

        power_up();
        read_reg(lane_address(TOP, TOP_INFO), data);
        taps = data[11:8];
        note($sformatf("TOP_INFO %h: %0d lanes, %0d FFE taps", data, data[3:0], taps));
        if (data[3:0] != 8 || taps < 2 || taps > 4 || (data & 32'hFFFFF0F0) != 0)
            fail($sformatf("TOP_INFO reads %h", data));
        if (taps < 3) begin
            checked[6] = 32'h0;
            expect_reg(lane_address(0, TAP_POST2), 0, 32'hFFFFFFFF, "missing tap");
        end
        expect_reg(lane_address(TOP, TRIG_CTRL), 32'h000F00FF, 32'hFFFFFFFF, "TRIG_CTRL reset");
        expect_reg(lane_address(TOP, HIST_CTRL), 32'h004405FF, 32'hFFFFFFFF, "HIST_CTRL reset");

        // reset values in every lane
        for (int lane = 0; lane < LANES; lane++)
            for (int index = 0; index < 19; index++)
                if (checked[index] != 0)
                    expect_reg(lane_address(lane, index), resets[index], checked[index],
                               $sformatf("lane %0d reset value", lane));
        read_reg(lane_address(0, LOOP_GAIN), data);
        note($sformatf("LOOP_GAIN resets to %h", data));
        if (data[31:16] != 0)
            fail($sformatf("LOOP_GAIN reads %h", data));
        for (int lane = 0; lane < LANES; lane++)
            expect_reg(lane_address(lane, STATUS), 0, 32'hFFFFFFFF, $sformatf("lane %0d STATUS after reset", lane));
        if (taps < 4)
            expect_reg(lane_address(0, TAP_POST3), 0, 32'hFFFFFFFF, "missing tap");

        // fields in every lane, each written with a pattern and its complement
        for (int lane = 0; lane < LANES; lane++) begin
            // LANE_CTRL comes last, because a disabled lane's taps take no writes.
            int fields [13] = '{LOOP_GAIN, ADAPT_FREEZE, ADAPT_STEP, TAP_PRE, TAP_MAIN, TAP_POST2, TAP_POST3,
                                TAP_H1, LOCK_CTRL, CAP_CTRL, LOG_CTRL, WIN_ADDR, LANE_CTRL};
            logic [31:0] first [13] = '{32'hFFFFA5C3, 32'hFFFFFFF5, 32'hFFFB9A75, 32'hFFFFFFA5, 32'hFFFFFF5A,
                                        32'h000001A5, 32'h0000015A, 32'h0000017F, 32'h12345678, 32'hFFFE0000,
                                        32'hFFFFFFFA, 32'hFFFFFFFF, 32'hFFFFFFFF};
            logic [31:0] first_read [13] = '{32'hA5C3, 32'h15, 32'hB9A75, 32'hA5, 32'h5A, 32'hA5, 32'h5A, 32'h7F,
                                             32'h12345678, 32'h01FE0000, 32'h2, 32'h33FF, 32'h0F};
            logic [31:0] second [13] = '{32'h00005A3C, 32'h0000000A, 32'h0004658A, 32'h0000005A,
                                         32'h000000A5, 32'h0000005A, 32'h000000A5, 32'h00000080, 32'hEDCBA987,
                                         32'h00010000, 32'h00000001, 32'h00000C00, 32'h00000014};
            logic [31:0] second_read [13] = '{32'h5A3C, 32'h0A, 32'h4658A, 32'h5A, 32'hA5, 32'h5A, 32'hA5, 32'h80,
                                              32'hEDCBA987, 32'h00010000, 32'h1, 32'h0, 32'h04};
            slow_clock(1'b1);
            for (int f = 0; f < 13; f++) begin
                bit present = !((fields[f] == TAP_POST2 && taps < 3) || (fields[f] == TAP_POST3 && taps < 4));
                // Each value is read twice, so a read that disturbs the register shows.
                write_reg(lane_address(lane, fields[f]), first[f]);
                for (int again = 0; again < 2; again++)
                    expect_reg(lane_address(lane, fields[f]), present ? first_read[f] : 0,
                               (fields[f] == CAP_CTRL) ? 32'hFFFFFFFE : 32'hFFFFFFFF,
                               $sformatf("lane %0d fields of register %h", lane, fields[f]));
                write_reg(lane_address(lane, fields[f]), second[f]);
                for (int again = 0; again < 2; again++)
                    expect_reg(lane_address(lane, fields[f]), present ? second_read[f] : 0,
                               (fields[f] == CAP_CTRL) ? 32'hFFFFFFFE : 32'hFFFFFFFF,
                               $sformatf("lane %0d fields of register %h", lane, fields[f]));
            end
            set_window(lane, MEM_LOG, 127, 0);
            read_reg(lane_address(lane, WIN_DATA), data);
            read_reg(lane_address(lane, WIN_DATA), data);
            expect_reg(lane_address(lane, WIN_ADDR), MEM_LOG << 12, 32'hFFFFFFFF, $sformatf("lane %0d log window wrap", lane));
            write_reg(lane_address(lane, LANE_CTRL), 32'h1);
            write_reg(lane_address(lane, LOG_CTRL), 32'h0);
            foreach (pattern_lengths[i]) begin
                write_reg(lane_address(lane, PAT_LEN), 32'hFFFFF000 | pattern_lengths[i]);
                expect_reg(lane_address(lane, PAT_LEN), pattern_lengths[i], 32'hFFFFFFFF,
                           $sformatf("lane %0d PAT_LEN of %0d", lane, pattern_lengths[i]));
            end
            for (int index = 'h013; index < 'h1000; index = index * 2 + 1)
                expect_reg(lane_address(lane, index), 0, 32'hFFFFFFFF, "unused lane index");
            slow_clock(1'b0);
        end

        // targets
        write_reg(lane_address(BROADCAST, LOCK_CTRL), 32'h00800810);
        for (int lane = 0; lane < LANES; lane++)
            expect_reg(lane_address(lane, LOCK_CTRL), 32'h00800810, 32'hFFFFFFFF, "broadcast write");
        expect_reg(lane_address(BROADCAST, LOCK_CTRL), 0, 32'hFFFFFFFF, "broadcast read");
        for (int target = 9; target < 15; target++) begin
            write_reg(lane_address(target, LOCK_CTRL), 32'h00400404);
            write_reg(lane_address(target, TRIG_CTRL), 32'h00000001);
            expect_reg(lane_address(target, LOCK_CTRL), 0, 32'hFFFFFFFF, "unused target");
        end
        for (int lane = 0; lane < LANES; lane++)
            expect_reg(lane_address(lane, LOCK_CTRL), 32'h00800810, 32'hFFFFFFFF, "write to an unused target");
        expect_reg(lane_address(TOP, TRIG_CTRL), 32'h000F00FF, 32'hFFFFFFFF, "write to an unused target");
        write_reg(lane_address(TOP, TRIG_CTRL), 32'hFFFFFFFF);
        expect_reg(lane_address(TOP, TRIG_CTRL), 32'h001F01FF, 32'hFFFFFFFF, "TRIG_CTRL fields");
        write_reg(lane_address(TOP, TRIG_CTRL), 32'h0);
        expect_reg(lane_address(TOP, TRIG_CTRL), 32'h0, 32'hFFFFFFFF, "TRIG_CTRL fields");
        write_reg(lane_address(TOP, TRIG_CTRL), 32'h000F00FF);
        write_reg(lane_address(TOP, HIST_CTRL), 32'h0ABC08A5);
        expect_reg(lane_address(TOP, HIST_CTRL), 32'h0ABC08A5, 32'hFFFFFFFF, "HIST_CTRL fields");
        write_reg(lane_address(TOP, HIST_CTRL), 32'h0543075A);
        expect_reg(lane_address(TOP, HIST_CTRL), 32'h0543075A, 32'hFFFFFFFF, "HIST_CTRL fields");
        write_reg(lane_address(TOP, HIST_CTRL), 32'h004406FF);
        expect_reg(lane_address(TOP, HIST_CTRL), 32'h004406FF, 32'hFFFFFFFF, "HIST_CTRL RS symbol size 6");
        write_reg(lane_address(TOP, HIST_CTRL), 32'h004405FF);
        for (int index = 0; index < 'h40; index++)
            expect_reg(lane_address(TOP, COUNTERS + index), 0, 32'hFFFFFFFF, "counter after reset");
        for (int index = 0; index < 34; index++)
            expect_reg(lane_address(TOP, BINS + index), 0, 32'hFFFFFFFF, "bin after reset");

        // every counter preset with a pattern and its complement, then cleared
        slow_clock(1'b1);
        for (int pass = 0; pass < 3; pass++) begin
            for (int lane = 0; lane < LANES && pass < 2; lane++)
                for (int kind = 0; kind < 3; kind++) begin
                    logic [47:0] value = 48'hA5C3_96E1_5A3C ^ {lane[7:0], kind[7:0], 32'h0};
                    if (pass == 1)
                        value = ~value;
                    write_reg(lane_address(TOP, COUNTERS + 8 * lane + 2 * kind + 1), {pass == 0, 15'h0, value[47:32]});
                    write_reg(lane_address(TOP, COUNTERS + 8 * lane + 2 * kind), value[31:0]);
                    tally[lane][kind] = longint'(value);
                    tally_overflow[lane][kind] = (pass == 0);
                end
            if (pass == 2) begin
                clear_counters();
                tally_clear();
            end
            check_counters(8'hFF, (pass == 2) ? "clear after presets" : "presets in every counter");
        end
        slow_clock(1'b0);

        // window stepping
        set_window(4, MEM_PATTERN, 511, 0);
        write_reg(lane_address(4, WIN_DATA), 32'hCAFE0001);
        expect_reg(lane_address(4, WIN_ADDR), (1 << 12) | (511 << 1) | 1, 32'hFFFFFFFF, "window after a lower half");
        write_reg(lane_address(4, WIN_DATA), 32'hCAFE0002);
        expect_reg(lane_address(4, WIN_ADDR), 1 << 12, 32'hFFFFFFFF, "window wraps after the upper half");
        write_reg(lane_address(4, WIN_DATA), 32'h12345678);
        write_reg(lane_address(4, WIN_DATA), 32'h9ABCDEF0);
        begin
            logic [63:0] word;
            read_memory_word(4, MEM_PATTERN, 511, word);
            if (word != 64'hCAFE0002_CAFE0001)
                fail($sformatf("pattern word 511 reads %h", word));
            read_memory_word(4, MEM_PATTERN, 0, word);
            if (word != 64'h9ABCDEF0_12345678)
                fail($sformatf("pattern word 0 reads %h", word));
            read_memory_word(4, MEM_SAMPLES, 7, word);
            set_window(4, MEM_SAMPLES, 7, 0);
            write_reg(lane_address(4, WIN_DATA), ~word[31:0]);
            write_reg(lane_address(4, WIN_DATA), ~word[63:32]);
            begin
                logic [63:0] again;
                read_memory_word(4, MEM_SAMPLES, 7, again);
                if (again !== word)
                    fail("a write to the sample buffer changed it");
            end
            read_memory_word(4, MEM_LOG, 3, word);
            set_window(4, MEM_LOG, 3, 0);
            write_reg(lane_address(4, WIN_DATA), ~word[31:0]);
            write_reg(lane_address(4, WIN_DATA), ~word[63:32]);
            begin
                logic [63:0] again;
                read_memory_word(4, MEM_LOG, 3, again);
                if (again !== word)
                    fail("a write to the error log changed it");
            end
        end

        // read latencies in every lane
        register_latency = 0;
        window_latency = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            read_reg(lane_address(lane, LOCK_CTRL), data);
            if (last_latency > register_latency)
                register_latency = last_latency;
            set_window(lane, MEM_PATTERN, 5, 0);
            read_reg(lane_address(lane, WIN_DATA), data);
            if (last_latency > window_latency)
                window_latency = last_latency;
        end
        read_reg(lane_address(TOP, TOP_INFO), data);
        if (last_latency > register_latency)
            register_latency = last_latency;
        note($sformatf("read latency %0d reg_clk cycles for a register, %0d for a memory window",
                       register_latency, window_latency));
        $display("FIGURE register_read_cycles %0d", register_latency);
        $display("FIGURE window_read_cycles %0d", window_latency);
    endtask

    // RESETS
    logic [31:0] lock_ctrl_reset = 32'h01001020;

    // One access with a reset of the kind given placed a number of reg_clk cycles after the request.
    task automatic reset_trial(input int kind, input bit write, input int offset);
        logic [31:0] old_value, value, data;
        bit acked = 1'b0, acked_before = 1'b0;
        bit reset_started = 1'b0;
        logic [31:0] read_back;
        value = ((256 + 16 * kind + write) << 16) | (16 << 8) | (20 + offset);
        read_reg(lane_address(7, LOCK_CTRL), old_value);

        @(negedge reg_clk);
        #1;
        reg_we = write;
        reg_addr = lane_address(7, LOCK_CTRL);
        reg_wdata = value;
        reg_req = 1'b1;
        fork
            begin
                #(real'(offset) * reg_period + 0.37 * real'(offset) + 0.2);
                reset_started = 1'b1;
                if (kind != 1)
                    rst_n = 1'b0;
                if (kind != 0)
                    reg_rst_n = 1'b0;
                #(2.0 * reg_period);
                rst_n = 1'b1;
                reg_rst_n = 1'b1;
            end
            begin
                int waited = 0;
                while (1) begin
                    @(negedge reg_clk);
                    if (kind != 0 && !reg_rst_n) begin
                        #1;
                        reg_req = 1'b0;
                        break;
                    end
                    if (reg_ack) begin
                        acked = 1'b1;
                        acked_before = !reset_started;
                        data = reg_rdata;
                        #1;
                        reg_req = 1'b0;
                        break;
                    end
                    waited++;
                    if (waited > 400) begin
                        fail($sformatf("reset kind %0d offset %0d: the access was never acknowledged", kind, offset));
                        #1;
                        reg_req = 1'b0;
                        break;
                    end
                end
            end
        join
        if (acked) begin
            int waited = 0;
            while (reg_ack && waited < 40) begin
                @(negedge reg_clk);
                waited++;
            end
            if (reg_ack)
                fail($sformatf("reset kind %0d offset %0d: reg_ack stays 1 after reg_req fell", kind, offset));
        end
        if (kind == 0 && !write && acked && !acked_before && data != 0 && data != old_value)
            fail($sformatf("core reset offset %0d: a read in flight returned %h", offset, data));
        if (kind == 0 && !acked)
            fail($sformatf("core reset offset %0d: the access in flight was dropped", offset));

        // first access after the reset
        exempt_latency = 1'b1;
        read_reg(lane_address(7, LOCK_CTRL), read_back);
        exempt_latency = 1'b0;
        if (kind == 1) begin
            if (read_back != old_value && !(write && read_back == value))
                fail($sformatf("register reset offset %0d: LOCK_CTRL reads %h, was %h, written %h",
                               offset, read_back, old_value, value));
        end else if (read_back != lock_ctrl_reset) begin
            fail($sformatf("reset kind %0d offset %0d: LOCK_CTRL reads %h after a core reset", kind, offset, read_back));
        end
        read_reg(lane_address(7, LOCK_CTRL), data);
        if (data != read_back)
            fail($sformatf("reset kind %0d offset %0d: a second read gives %h after %h", kind, offset, data, read_back));
    endtask

    task automatic test_resets();
        logic [31:0] data;

        // random start state
        port_checking = 1'b0;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        random_inputs = 1'b1;
        wait_cycles(60);
        @(negedge reg_clk);
        #3.1;
        reset_both(2.0 * reg_period);
        @(posedge reg_clk);
        #1;
        last_ack = reg_ack;
        last_req = reg_req;
        port_checking = 1'b1;
        exempt_latency = 1'b1;
        expect_reg(lane_address(TOP, TOP_INFO), 8, 32'hF, "first access after both resets");
        exempt_latency = 1'b0;
        random_inputs = 1'b0;
        wait_cycles(16);
        if (rx_valid !== 8'h0 || rx_lock !== 8'h0 || rx_trig !== 1'b0)
            fail("outputs not cleared by the resets from a random start");

        for (int lane = 0; lane < LANES; lane++) begin
            source_setup(lane, SOURCE_PRBS13, 0.01 * lane);
            checker_mode[lane] = 0;
        end
        wait_lock(8'hFF, 8000, "resets");
        settle(8'hFF);
        write_reg(lane_address(7, LOCK_CTRL), 32'h01201022);
        write_reg(lane_address(TOP, TRIG_CTRL), 32'h000F007F);

        // register port reset alone, mid-traffic
        begin
            longint drops [LANES];
            for (int lane = 0; lane < LANES; lane++)
                drops[lane] = lock_drops[lane];
            @(negedge reg_clk);
            #2.3;
            reg_rst_n = 1'b0;
            #(2.0 * reg_period);
            reg_rst_n = 1'b1;
            exempt_latency = 1'b1;
            expect_reg(lane_address(7, LOCK_CTRL), 32'h01201022, 32'hFFFFFFFF, "lane register through a port reset");
            exempt_latency = 1'b0;
            expect_reg(lane_address(TOP, TRIG_CTRL), 32'h000F007F, 32'hFFFFFFFF, "top register through a port reset");
            for (int lane = 0; lane < LANES; lane++)
                if (lock_drops[lane] != drops[lane])
                    fail($sformatf("lane %0d lost lock in a register port reset", lane));
            check_snapshot_in_flight("counting through a port reset");
        end

        // core reset alone, mid-traffic
        @(negedge reg_clk);
        #4.1;
        reset_core(2.0 * reg_period);
        trigger_mask = 8'hFF;
        exempt_latency = 1'b1;
        expect_reg(lane_address(7, LOCK_CTRL), lock_ctrl_reset, 32'hFFFFFFFF, "lane register after a core reset");
        exempt_latency = 1'b0;
        expect_reg(lane_address(TOP, TRIG_CTRL), 32'h000F00FF, 32'hFFFFFFFF, "top register after a core reset");
        wait_lock(8'hFF, 8000, "after core reset");
        check_snapshot_in_flight("counting after a core reset");

        // acknowledge held through a core reset
        @(negedge reg_clk);
        #1;
        reg_we = 1'b0;
        reg_addr = lane_address(0, LANE_CTRL);
        reg_req = 1'b1;
        begin
            int waited = 0;
            do begin
                @(negedge reg_clk);
                waited++;
            end while (!reg_ack && waited < 40);
            if (!reg_ack)
                fail("no acknowledge before the held-acknowledge test");
            reset_core(2.0 * reg_period);
            for (int c = 0; c < 30; c++) begin
                @(negedge reg_clk);
                if (!reg_ack) begin
                    fail("reg_ack fell during a core reset while reg_req was held");
                    break;
                end
            end
            #1;
            reg_req = 1'b0;
            waited = 0;
            do begin
                @(negedge reg_clk);
                waited++;
            end while (reg_ack && waited < 40);
            if (reg_ack)
                fail("reg_ack did not fall after reg_req fell");
        end

        // each cycle of a transfer
        for (int kind = 0; kind < 3; kind++)
            for (int write = 1; write >= 0; write--)
                for (int offset = 0; offset < 12; offset++)
                    reset_trial(kind, write[0], offset);

        // both resets mid-traffic
        wait_lock(8'hFF, 8000, "before both resets");
        reset_both(2.0 * reg_period);
        exempt_latency = 1'b1;
        expect_reg(lane_address(7, LOCK_CTRL), lock_ctrl_reset, 32'hFFFFFFFF, "lane register after both resets");
        exempt_latency = 1'b0;
        wait_lock(8'hFF, 8000, "after both resets");
        check_snapshot_in_flight("counting after both resets");
    endtask

    // MODEL REPLAY
    function automatic logic [31:0] parse_hex(string text);
        logic [31:0] value = 0;
        int start = 0;
        if (text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X"))
            start = 2;
        for (int i = start; i < text.len(); i++) begin
            byte c = text[i];
            if (c >= "0" && c <= "9")
                value = (value << 4) | (c - "0");
            else if (c >= "a" && c <= "f")
                value = (value << 4) | (c - "a" + 10);
            else if (c >= "A" && c <= "F")
                value = (value << 4) | (c - "A" + 10);
            else if (c != "_")
                return 32'hFFFFFFFF;
        end
        return value;
    endfunction

    int replay_mismatches = 0;

    task automatic replay_case(input string name);
        string folder = {"tests/cases/", name, "/"};
        int handle;
        string line, first, second, third;
        int lines_expected;

        foreach (file_words[i])
            file_words[i] = {4'hF, 48'h0};
        foreach (file_expected[i])
            file_expected[i] = {44{1'b1}};
        handle = $fopen({folder, "adc.hex"}, "r");
        if (handle == 0) begin
            fail($sformatf("case %s has no adc.hex", name));
            return;
        end
        $fclose(handle);
        handle = $fopen({folder, "expected.hex"}, "r");
        if (handle == 0) begin
            fail($sformatf("case %s has no expected.hex", name));
            return;
        end
        $fclose(handle);
        $readmemh({folder, "adc.hex"}, file_words);
        $readmemh({folder, "expected.hex"}, file_expected);
        file_lines = 0;
        while (file_lines < 65536 && file_words[file_lines][51:49] == 3'b000)
            file_lines++;
        note($sformatf("case %s: %0d lines", name, file_lines));

        set_valid(8'hFF, 1'b0);
        reset_core(2.0 * reg_period);
        wait_cycles(40);
        handle = $fopen({folder, "config.txt"}, "r");
        if (handle == 0) begin
            fail($sformatf("case %s has no config.txt", name));
            return;
        end
        while ($fgets(line, handle)) begin
            string equals;
            int fields = $sscanf(line, "%s %s %s %s", first, second, equals, third);
            if (fields == 4 && equals == "=") begin
                if (parse_hex(second) == 32'hFFFFFFFF || parse_hex(third) == 32'hFFFFFFFF)
                    fail($sformatf("case %s: config line not understood: %s", name, line));
                else
                    write_reg(lane_address(BROADCAST, parse_hex(second)), parse_hex(third));
            end else if (first == "pattern.hex") begin
                $readmemh({folder, "pattern.hex"}, user_pattern);
                slow_clock(1'b1);
                load_pattern(BROADCAST, 512);
                slow_clock(1'b0);
            end
        end
        $fclose(handle);
        for (int lane = 0; lane < LANES; lane++)
            source[lane] = SOURCE_FILE;
        wait_cycles(8);
        replay_errors = 0;
        file_line = -1;
        trigger_high.delete();
        block_watch = 1'b1;
        histogram_clear();
        histogram_lanes = 8'hFF;
        rs_size = 5;
        block_rows = 68;
        block_limit = 15;
        histogram_on = 1'b1;
        replay_running = 1'b1;
        wait (!replay_running);
        block_watch = 1'b0;
        note($sformatf("case %s: %0d mismatching lines", name, replay_errors));
        wait_cycles(24);
        histogram_on = 1'b0;
        check_case_counters(folder, name);
        replay_mismatches += replay_errors;
        for (int lane = 0; lane < LANES; lane++)
            source[lane] = SOURCE_PRBS13;
    endtask

    // Compares the counters, bins and trigger count after a replay with the model's.
    task automatic check_case_counters(input string folder, input string name);
        int handle, lane, fields;
        longint words, bits, symbols, value;
        int overflow;
        string line, word;
        longint expected_bins [17];
        logic [31:0] low, high;
        handle = $fopen({folder, "counters.txt"}, "r");
        if (handle == 0) begin
            fail($sformatf("case %s has no counters.txt", name));
            return;
        end
        snapshot();
        slow_clock(1'b1);
        while ($fgets(line, handle)) begin
            if ($sscanf(line, "lane %d words %d bits %d symbols %d overflow %d", lane, words, bits, symbols, overflow) == 5) begin
                longint counted [3];
                bit flag;
                for (int kind = 0; kind < 3; kind++)
                    read_counter(lane, kind, counted[kind], flag);
                // The model stops at the last line, the counters also take the words still in the pipeline.
                if (replay_tally[lane][0] != words || replay_tally[lane][1] != bits || replay_tally[lane][2] != symbols)
                    fail($sformatf("case %s lane %0d: the ports give %0d %0d %0d by the last line, model %0d %0d %0d", name,
                                   lane, replay_tally[lane][0], replay_tally[lane][1], replay_tally[lane][2], words, bits, symbols));
                for (int kind = 0; kind < 3; kind++)
                    if (counted[kind] != tally[lane][kind])
                        fail($sformatf("case %s lane %0d: counter %0d reads %0d, the ports give %0d", name, lane, kind,
                                       counted[kind], tally[lane][kind]));
            end else if ($sscanf(line, "bins %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                                 expected_bins[0], expected_bins[1], expected_bins[2], expected_bins[3], expected_bins[4],
                                 expected_bins[5], expected_bins[6], expected_bins[7], expected_bins[8], expected_bins[9],
                                 expected_bins[10], expected_bins[11], expected_bins[12], expected_bins[13],
                                 expected_bins[14], expected_bins[15], expected_bins[16]) == 17) begin
                for (int b = 0; b < 17; b++) begin
                    read_reg(lane_address(TOP, BINS + 2 * b), low);
                    read_reg(lane_address(TOP, BINS + 2 * b + 1), high);
                    value = {high[15:0], low};
                    if (replay_bins[b] != expected_bins[b])
                        fail($sformatf("case %s: bin %0d holds %0d by the last line, model %0d", name, b, replay_bins[b],
                                       expected_bins[b]));
                    if (value != bin_count[b])
                        fail($sformatf("case %s: bin %0d reads %0d, the reference gives %0d", name, b, value, bin_count[b]));
                end
            end else if ($sscanf(line, "rx_trig cycles %d", value) == 1) begin
                if (trigger_high.size() != value)
                    fail($sformatf("case %s: rx_trig high for %0d cycles, model %0d", name, trigger_high.size(), value));
            end
        end
        $fclose(handle);
        slow_clock(1'b0);
    endtask

    task automatic test_model();
        string list, name;
        int count = 0;
        power_up();
        if (!$value$plusargs("cases=%s", list)) begin
            fail("no +cases given for the model replay");
            return;
        end
        name = "";
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list[i] == ",") begin
                if (name.len() > 0) begin
                    replay_case(name);
                    count++;
                end
                name = "";
            end else begin
                name = {name, string'(list[i])};
            end
        end
        if (count == 0)
            fail("no model case to replay");
        if (replay_mismatches != 0)
            fail($sformatf("%0d replayed lines differ from the model", replay_mismatches));
        $display("FIGURE model_cases %0d", count);
    endtask

    task automatic run_one(input string name);
        test_name = name;
        case (name)
            "workload":        test_workload();
            "patterns":        test_patterns();
            "dead":            test_dead();
            "trigger":         test_trigger();
            "histogram_clear": test_histogram_clear();
            "loop":            test_loop();
            "jitter":          test_jitter();
            "capture":         test_capture();
            "pattern":         test_pattern();
            "log":             test_log();
            "registers":       test_registers();
            "resets":          test_resets();
            "model":           test_model();
            "acquire":         test_acquire();
            "amplitude":       test_amplitude();
            "short_loss":      test_short_loss();
            "searched_jitter": test_searched_jitter();
            "search_disturb":  test_search_disturb();
            default:           fail($sformatf("unknown test %s", name));
        endcase
    endtask

    task automatic run_test();
        string label = test_name;
        run_one(test_name);
        foreach (later_tests[i]) begin
            run_one(later_tests[i]);
            label = {label, "+", later_tests[i]};
        end
        test_name = label;
        wait_cycles(4);
        finish_run();
    endtask
