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
        written = cycle;
        write_reg(lane_address(6, PAT_LEN), 512);
        if (lock_fall[6] < written)
            fail("lane 6 kept its lock after a PAT_LEN write");
        wait_lock(8'h60, 3000, "relock after mode changes");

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
        set_valid(8'hFF, 1'b0);
        reset_core(2.0 * reg_period);
        wait_cycles(40);
        for (int lane = 0; lane < LANES; lane++) begin
            source_setup(lane, SOURCE_PRBS13, 0.125 * lane);
            track_on[lane] = 1'b1;
        end
        wait_lock(8'hFF, 8000, "sampling phase 0 to 7/8 UI");
        for (int lane = 0; lane < LANES; lane++)
            if (!rx_lock[lane])
                fail($sformatf("lane %0d does not lock at a sampling phase of %0.3f UI", lane, 0.125 * lane));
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

    // Only the measured lane is in the mask, so that a decision error elsewhere cannot trigger.
    task automatic trigger_latency(input int lane, output int worst);
        worst = 0;
        trigger_check_on = 1'b0;
        write_reg(lane_address(TOP, TRIG_CTRL), 32'h000F0000 | (1 << lane));
        trigger_mask = 8'h1 << lane;
        wait_cycles(4);
        trigger_check_on = 1'b1;
        for (int s = 0; s < 8; s++) begin
            longint at_edge, first_trig, first_err;
            // A decision error of the lane itself inside the window spoils the measurement, which is then repeated.
            for (int attempt = 0; attempt < 4; attempt++) begin
                first_trig = -1;
                first_err = -1;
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
                end
                if ((first_err < 0 || first_err - at_edge >= 9) && (first_trig < 0 || first_trig - at_edge >= 11))
                    break;
                note($sformatf("lane %0d sample %0d: an error of the lane itself came first, measured again", lane, s));
            end
            if (first_trig < 0) begin
                fail($sformatf("lane %0d sample %0d: the flipped sample gave no trigger", lane, s));
                continue;
            end
            note($sformatf("lane %0d sample %0d: error at the ports on edge %0d, rx_trig on edge %0d",
                           lane, s, first_err - at_edge, first_trig - at_edge));
            if (first_err - at_edge < 9 || first_err - at_edge > 10)
                fail($sformatf("lane %0d sample %0d: the error reached the ports on edge %0d, not 9 or 10",
                               lane, s, first_err - at_edge));
            if (first_trig - at_edge < 11 || first_trig - at_edge > 12)
                fail($sformatf("lane %0d sample %0d: rx_trig on edge %0d, not 11 or 12", lane, s, first_trig - at_edge));
            if (first_trig - at_edge > worst)
                worst = int'(first_trig - at_edge);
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
        int worst_prbs, worst_user;

        power_up();
        for (int w = 0; w < 512; w++)
            user_pattern[w] = {$urandom, $urandom};
        user_words = 4;
        load_pattern(BROADCAST, 4);
        write_reg(lane_address(BROADCAST, PAT_LEN), 4);
        for (int lane = 0; lane < LANES; lane++) begin
            source_setup(lane, (lane < 4) ? SOURCE_PRBS13 : SOURCE_USER, 0.01 * lane);
            user_position[lane] = 8 * lane;
            checker_mode[lane] = (lane < 4) ? 0 : 2;
            track_on[lane] = 1'b1;
        end
        set_checkers(8'hF0, 2);
        wait_lock(8'hFF, 8000, "trigger");
        settle(8'hFF);
        wait_cycles(100);
        trigger_check_on = 1'b1;

        trigger_latency(0, worst_prbs);
        trigger_latency(4, worst_user);
        trigger_check_on = 1'b0;
        write_reg(lane_address(TOP, TRIG_CTRL), 32'h000F00FF);
        trigger_mask = 8'hFF;
        wait_cycles(4);
        trigger_check_on = 1'b1;
        note($sformatf("trigger latency %0d edges with PRBS13Q, %0d with the user pattern", worst_prbs, worst_user));
        $display("FIGURE trigger_latency_cycles %0d", (worst_prbs > worst_user) ? worst_prbs : worst_user);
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
        histogram_on = 1'b1;
        block_watch = 1'b1;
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
        histogram_on = 1'b0;
        block_watch = 1'b0;
        slow_clock(1'b1);
        check_bins("blocks of 3 rows of 5 symbols");
        slow_clock(1'b0);
        if (trigger_high.size() != block_trigger_cycles.size() || block_trigger_cycles.size() == 0) begin
            fail($sformatf("rx_trig was high for %0d cycles, %0d blocks passed the limit",
                           trigger_high.size(), block_trigger_cycles.size()));
        end else begin
            longint offset = trigger_high[0] - block_trigger_cycles[0];
            if (offset < 1 || offset > 6)
                fail($sformatf("the block trigger came %0d cycles after the block ended", offset));
            for (int i = 0; i < trigger_high.size(); i++)
                if (trigger_high[i] - block_trigger_cycles[i] != offset) begin
                    fail($sformatf("block trigger %0d came %0d cycles after its block, the first %0d",
                                   i, trigger_high[i] - block_trigger_cycles[i], offset));
                    break;
                end
            note($sformatf("%0d block triggers, each %0d cycles after its block", trigger_high.size(), offset));
        end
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
    task automatic test_jitter();
        int  periods [LANES] = '{1600, 400, 320, 267, 229, 200, 160, 114};
        real in_phase [LANES], quadrature [LANES], response [LANES], frequency [LANES];
        int  samples [LANES];
        real amplitude = 0.1;
        real corner = 0.0;
        real lock_value [LANES];
        int  worst_excursion = 0;
        longint drops [LANES];

        power_up();
        for (int lane = 0; lane < LANES; lane++)
            source_setup(lane, SOURCE_PRBS13, 0.01 * lane);
        wait_lock(8'hFF, 8000, "jitter");
        wait_cycles(300);
        for (int lane = 0; lane < LANES; lane++) begin
            drops[lane] = lock_drops[lane];
            jitter_ui[lane] = amplitude;
            jitter_cycles[lane] = real'(periods[lane]);
            frequency[lane] = 800.0 / real'(periods[lane]);
            in_phase[lane] = 0.0;
            quadrature[lane] = 0.0;
            samples[lane] = 0;
        end
        wait_cycles(600);
        for (int c = 0; c < 1600; c++) begin
            @(negedge clk);
            for (int lane = 0; lane < LANES; lane++)
                if (c < periods[lane] * (1600 / periods[lane])) begin
                    real angle = 2.0 * 3.14159265358979 * real'(cycle) / real'(periods[lane]);
                    real value = real'($signed(rx_phase[8 * lane +: 8]));
                    in_phase[lane] += value * $sin(angle);
                    quadrature[lane] += value * $cos(angle);
                    samples[lane]++;
                end
        end
        for (int lane = 0; lane < LANES; lane++) begin
            response[lane] = 2.0 * $sqrt(in_phase[lane] ** 2 + quadrature[lane] ** 2) / real'(samples[lane]) / (64.0 * amplitude);
            note($sformatf("jitter at %0.3f MHz: rx_phase follows %0.3f of it", frequency[lane], response[lane]));
            if (lock_drops[lane] != drops[lane])
                fail($sformatf("lane %0d lost lock under jitter", lane));
        end
        if (response[0] < 0.8 || response[0] > 1.2)
            fail($sformatf("rx_phase follows %0.3f of slow jitter, not about 1", response[0]));
        for (int lane = 1; lane < LANES && corner == 0.0; lane++)
            if (response[lane] / response[0] < 0.70711) begin
                real high = response[lane] / response[0];
                real low = response[lane - 1] / response[0];
                real fraction = (low - 0.70711) / (low - high);
                corner = $exp($ln(frequency[lane - 1]) + fraction * ($ln(frequency[lane]) - $ln(frequency[lane - 1])));
            end
        if (corner == 0.0) begin
            real h = response[LANES - 1] / response[0];
            if (h >= 1.0)
                h = 0.999;
            corner = frequency[LANES - 1] * h / $sqrt(1.0 - h * h);
            fail("the jitter response never fell to 0.707, so the corner is extrapolated");
        end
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
        if (worst_excursion > 32)
            fail($sformatf("with the largest adaptation steps the phase moved %0d/64 UI from its lock value", worst_excursion));
        $display("FIGURE adapt_phase_excursion_ui %0.3f", real'(worst_excursion) / 64.0);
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

    task automatic test_capture();
        logic [31:0] data;
        logic [8:0] stop;
        longint first, last, oldest, trigger_at, done_at;
        int depth, dec_mismatches;

        power_up();
        for (int lane = 0; lane < LANES; lane++)
            source_setup(lane, SOURCE_PRBS13, 0.01 * lane);
        wait_lock(8'hFF, 8000, "capture");
        settle(8'hFF);

        // forced trigger, with every lane out of the trigger mask
        write_reg(lane_address(TOP, TRIG_CTRL), 32'h000F0000);
        write_reg(lane_address(3, CAP_CTRL), (256 << 16) | 1);
        expect_reg(lane_address(3, STATUS), 32'h8, 32'h38, "armed capture");
        set_window(3, MEM_SAMPLES, 10, 0);
        read_reg(lane_address(3, WIN_DATA), data);
        if (find_low_half(3, data) < 0)
            fail("a sample buffer read during the capture returns no recent ADC word");
        wait_cycles(600);
        first = cycle;
        write_reg(lane_address(3, CAP_CTRL), (256 << 16) | 2);
        last = cycle;
        wait_capture(3, stop);
        done_at = cycle;
        record_history = 1'b0;
        expect_reg(lane_address(3, STATUS), 32'h30, 32'h30, "capture triggered and done");

        slow_clock(1'b1);
        set_window(3, MEM_SAMPLES, stop, 0);
        for (int w = 0; w < 512; w++) begin
            logic [31:0] low, high;
            read_reg(lane_address(3, WIN_DATA), low);
            read_reg(lane_address(3, WIN_DATA), high);
            captured[w] = {high, low};
        end
        slow_clock(1'b0);

        oldest = find_edge(3, captured[0][47:0], done_at);
        depth = 0;
        dec_mismatches = 0;
        if (oldest < 0) begin
            fail("the oldest captured word is not an ADC word of the last cycles");
        end else begin
            for (int w = 0; w < 512; w++) begin
                int slot = int'((oldest + w) % HISTORY);
                if (word_at_edge[3][slot] != captured[w][47:0])
                    break;
                if (dec_at_edge[3][int'((oldest + w + 1) % HISTORY)] != captured[w][63:48])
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
        record_history = 1'b1;

        // trigger by a bit error, with a second one ignored
        write_reg(lane_address(TOP, TRIG_CTRL), 32'h000F0002);
        write_reg(lane_address(3, CAP_CTRL), (100 << 16) | 1);
        expect_reg(lane_address(3, STATUS), 32'h8, 32'h38, "re-armed capture");
        wait_cycles(600);
        trigger_rises.delete();
        inject(1, 2'b01);
        wait_cycles(40);
        inject(1, 2'b01);
        wait_capture(3, stop);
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
            read_memory_word(3, MEM_SAMPLES, (stop + 511) % 512, newest_word);
            read_memory_word(3, MEM_SAMPLES, stop, oldest_word);
            newest = find_edge(3, newest_word[47:0], done_at);
            if (newest < 0)
                fail("the newest captured word is not a recent ADC word");
            else begin
                note($sformatf("the newest captured word is %0d edges after rx_trig", newest - trigger_at));
                if (newest - trigger_at < 98 || newest - trigger_at > 102)
                    fail($sformatf("the capture ran %0d words past the trigger, post_count is 100", newest - trigger_at));
                if (word_at_edge[3][int'((newest - 511) % HISTORY)] != oldest_word[47:0])
                    fail("the oldest word is not 511 cycles before the newest");
            end
        end
        record_history = 1'b1;
        write_reg(lane_address(3, CAP_CTRL), (100 << 16) | 1);
        expect_reg(lane_address(3, STATUS), 32'h8, 32'h38, "re-arm clears triggered and done");
        expect_reg(lane_address(3, CAP_STATUS), 0, 32'h10000, "re-arm clears done");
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
    endtask

    // ERROR LOG
    longint logged_cycle [$];
    logic [15:0] logged_error [$];
    bit log_watch = 1'b0;

    always @(negedge clk)
        if (log_watch && rx_valid[5] && rx_lock[5] && rx_err[16 * 5 +: 16] != 0) begin
            logged_cycle.push_back(cycle);
            logged_error.push_back(rx_err[16 * 5 +: 16]);
        end

    task automatic errored_words(input int count, input int spacing);
        for (int i = 0; i < count; i++) begin
            inject(5, random_mask());
            wait_cycles(spacing);
        end
        wait_cycles(30);
    endtask

    task automatic check_entry(input int index, input int queued, input longint base, input string what);
        logic [63:0] entry;
        read_memory_word(5, MEM_LOG, index, entry);
        if (entry[63:48] != logged_error[queued])
            fail($sformatf("%s: log entry %0d holds rx_err %h, the ports showed %h", what, index, entry[63:48], logged_error[queued]));
        if (logged_cycle[queued] - longint'(entry[47:0]) != base)
            fail($sformatf("%s: log entry %0d time stamp %0d is %0d cycles off", what, index, entry[47:0],
                           logged_cycle[queued] - longint'(entry[47:0]) - base));
    endtask

    task automatic test_log();
        logic [63:0] entry;
        logic [31:0] data;
        longint base;

        power_up();
        for (int lane = 0; lane < LANES; lane++)
            source_setup(lane, SOURCE_PRBS13, 0.01 * lane);
        write_reg(lane_address(5, LOCK_CTRL), 32 | (255 << 8) | (256 << 16));
        wait_lock(8'hFF, 8000, "log");
        settle(8'hFF);

        // a few entries
        write_reg(lane_address(5, LOG_CTRL), 32'h1);
        logged_cycle.delete();
        logged_error.delete();
        log_watch = 1'b1;
        errored_words(10, 8);
        set_window(5, MEM_LOG, 0, 0);
        read_reg(lane_address(5, WIN_DATA), data);
        if (data != 0)
            fail($sformatf("a log read during logging returned %h, not 0", data));
        log_watch = 1'b0;
        write_reg(lane_address(5, LOG_CTRL), 32'h0);
        expect_reg(lane_address(5, LOG_STATUS), logged_cycle.size() | (logged_cycle.size() << 16), 32'h7F01FF, "log status");
        if (logged_cycle.size() != 10)
            fail($sformatf("%0d errored words reached the ports for 10 injected", logged_cycle.size()));
        read_memory_word(5, MEM_LOG, 0, entry);
        base = logged_cycle[0] - longint'(entry[47:0]);
        note($sformatf("log time stamps run %0d cycles behind the bench count, the core reset ended at %0d", base, core_reset_end));
        if (base < core_reset_end - 4 || base > core_reset_end + 24)
            fail($sformatf("log time stamp %0d does not count from the core reset", entry[47:0]));
        for (int i = 0; i < 10 && i < logged_cycle.size(); i++)
            check_entry(i, i, base, "first entries");

        // stop when full
        write_reg(lane_address(5, LOG_CTRL), 32'h4);
        expect_reg(lane_address(5, LOG_STATUS), 0, 32'h1FF, "log after clear");
        write_reg(lane_address(5, LOG_CTRL), 32'h1);
        logged_cycle.delete();
        logged_error.delete();
        log_watch = 1'b1;
        errored_words(140, 3);
        log_watch = 1'b0;
        write_reg(lane_address(5, LOG_CTRL), 32'h0);
        expect_reg(lane_address(5, LOG_STATUS), 128 | (1 << 8), 32'h1FF, "full log");
        expect_reg(lane_address(5, STATUS), 32'h40, 32'h40, "log full flag");
        if (logged_cycle.size() < 129)
            fail($sformatf("only %0d errored words for the full log", logged_cycle.size()));
        else begin
            check_entry(0, 0, base, "full log");
            check_entry(1, 1, base, "full log");
            check_entry(126, 126, base, "full log");
            check_entry(127, 127, base, "full log");
        end

        // wrap
        write_reg(lane_address(5, LOG_CTRL), 32'h4);
        write_reg(lane_address(5, LOG_CTRL), 32'h3);
        logged_cycle.delete();
        logged_error.delete();
        log_watch = 1'b1;
        errored_words(140, 3);
        log_watch = 1'b0;
        write_reg(lane_address(5, LOG_CTRL), 32'h0);
        if (logged_cycle.size() != 140)
            fail($sformatf("%0d errored words for 140 injected", logged_cycle.size()));
        else begin
            expect_reg(lane_address(5, LOG_STATUS), 128 | (12 << 16), 32'h7F00FF, "wrapped log");
            check_entry(11, 139, base, "wrapped log");
            check_entry(12, 12, base, "wrapped log");
        end
    endtask

    // REGISTERS AND READ LATENCIES
    task automatic test_registers();
        logic [31:0] data;
        int taps;
        int register_latency, window_latency;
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
        expect_reg(lane_address(0, STATUS), 0, 32'h7F, "STATUS after reset");
        if (taps < 4)
            expect_reg(lane_address(0, TAP_POST3), 0, 32'hFFFFFFFF, "missing tap");

        // fields
        write_reg(lane_address(6, LANE_CTRL), 32'hFFFFFFFF);
        expect_reg(lane_address(6, LANE_CTRL), 32'h0F, 32'hFFFFFFFF, "LANE_CTRL fields");
        write_reg(lane_address(6, LANE_CTRL), 32'h1);
        write_reg(lane_address(6, LOOP_GAIN), 32'hFFFFA5C3);
        expect_reg(lane_address(6, LOOP_GAIN), 32'hA5C3, 32'hFFFFFFFF, "LOOP_GAIN fields");
        write_reg(lane_address(6, ADAPT_FREEZE), 32'hFFFFFFF5);
        expect_reg(lane_address(6, ADAPT_FREEZE), 32'h15, 32'hFFFFFFFF, "ADAPT_FREEZE fields");
        write_reg(lane_address(6, ADAPT_STEP), 32'hFFFB9A75);
        expect_reg(lane_address(6, ADAPT_STEP), 32'hB9A75, 32'hFFFFFFFF, "ADAPT_STEP fields");
        write_reg(lane_address(6, TAP_PRE), 32'hFFFFFF80);
        expect_reg(lane_address(6, TAP_PRE), 32'h80, 32'hFFFFFFFF, "TAP_PRE fields");
        write_reg(lane_address(6, TAP_H1), 32'h0000017F);
        expect_reg(lane_address(6, TAP_H1), 32'h7F, 32'hFFFFFFFF, "TAP_H1 fields");
        write_reg(lane_address(6, TAP_POST3), 32'h11);
        expect_reg(lane_address(6, TAP_POST3), (taps >= 4) ? 32'h11 : 32'h0, 32'hFFFFFFFF, "TAP_POST3");
        write_reg(lane_address(6, LOCK_CTRL), 32'h12345678);
        expect_reg(lane_address(6, LOCK_CTRL), 32'h12345678, 32'hFFFFFFFF, "LOCK_CTRL fields");
        write_reg(lane_address(6, CAP_CTRL), 32'hFFFE0000);
        expect_reg(lane_address(6, CAP_CTRL), 32'h01FE0000, 32'hFFFFFFFE, "CAP_CTRL fields");
        write_reg(lane_address(6, LOG_CTRL), 32'hFFFFFFFA);
        expect_reg(lane_address(6, LOG_CTRL), 32'h2, 32'hFFFFFFFF, "LOG_CTRL fields");
        write_reg(lane_address(6, PAT_LEN), 32'hFFFFF155);
        expect_reg(lane_address(6, PAT_LEN), 32'h155, 32'hFFFFFFFF, "PAT_LEN fields");
        write_reg(lane_address(6, WIN_ADDR), 32'hFFFFFFFF);
        expect_reg(lane_address(6, WIN_ADDR), 32'h33FF, 32'hFFFFFFFF, "WIN_ADDR fields");
        for (int index = 'h013; index < 'h1000; index = index * 2 + 1)
            expect_reg(lane_address(6, index), 0, 32'hFFFFFFFF, "unused lane index");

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
        write_reg(lane_address(TOP, TRIG_CTRL), 32'h000F00FF);
        write_reg(lane_address(TOP, HIST_CTRL), 32'h0ABC08A5);
        expect_reg(lane_address(TOP, HIST_CTRL), 32'h0ABC08A5, 32'hFFFFFFFF, "HIST_CTRL fields");
        write_reg(lane_address(TOP, HIST_CTRL), 32'h004405FF);
        for (int index = 0; index < 'h40; index++)
            expect_reg(lane_address(TOP, COUNTERS + index), 0, 32'hFFFFFFFF, "counter after reset");
        for (int index = 0; index < 34; index++)
            expect_reg(lane_address(TOP, BINS + index), 0, 32'hFFFFFFFF, "bin after reset");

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

    task automatic run_test();
        case (test_name)
            "workload":  test_workload();
            "patterns":  test_patterns();
            "dead":      test_dead();
            "trigger":   test_trigger();
            "loop":      test_loop();
            "jitter":    test_jitter();
            "capture":   test_capture();
            "pattern":   test_pattern();
            "log":       test_log();
            "registers": test_registers();
            "resets":    test_resets();
            "model":     test_model();
            default:     fail($sformatf("unknown test %s", test_name));
        endcase
        wait_cycles(4);
        finish_run();
    endtask
