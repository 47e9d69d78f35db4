Design review
=============

The plan was reviewed against the requirements before the RTL was written, by working concrete cases through it. A second pass added cases S1 to S6. Each row gives the failing case as found on the plan, the fix now in the plan or the interface note, and the test or run that covers it. Bench runs are named by their ``+test`` plusarg in ``turaco_cdr_tb``. Where a covering run still fails, the row says open, and the miss is listed in the pending list of the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With the precursor tap and h1 both adapting, the detector averages zero at every phase and the phase random-walks until it slips.
     - The precursor freeze bit resets to 1 and the precursor adapts only with the loop frozen. The detector uses the FFE output before the DFE.
     - Model long run of 10^7 symbols with all adaptation on, and bench run ``jitter`` (phase within 0.5 UI of its lock value at the largest steps: 0.031 UI once step exponents above 9 act as 9)
   * - R2
     - high
     - The worst sample of a word closes the loop one cycle late, leaving no margin, and a single sample change is too small to show at the reset gains.
     - Coefficient lookup shares the phase-update stage, giving 11 edges for the worst sample. ``rx_phase`` reports the index beside the coefficient registers through two stated output registers. The latency run uses the largest proportional gain and a decision flip.
     - Bench run ``loop`` (``FIGURE loop_latency_cycles``, 11)
   * - R3
     - high
     - Each half of the register crossing was reset only by its own reset, so a reset of one side could repeat or drop a transfer.
     - ``reg_rst_n`` also resets the ``clk`` half through its own synchronizer. The ``reg_clk`` half takes no request until the ``clk`` half reports ready. Both resets last at least 20 ns.
     - Bench run ``resets``
   * - R4
     - high
     - Gated configuration registers saw no clock edge during reset and stayed unknown.
     - The clock-gate wrapper ORs the synchronous reset into its enable.
     - Four-state reset simulation, gate-level simulation from all ones
   * - R5
     - medium-high
     - The top's ``clk`` half left reset before lane 7, so a held write could be dropped yet acknowledged.
     - Every ``clk`` register of the top takes its reset through the same number of stages as the lanes.
     - Bench run ``resets`` (write held through a core reset, read back)
   * - R6
     - high
     - The ``adc_*`` port buffers had no room near the west edge.
     - A 4 um column of standard-cell rows along the west edge holds them. The top is about 204 x 760 um.
     - Top ``signoff run`` (electrical) and the floorplan check
   * - R7
     - medium-high
     - Sizing the lane to 53% from the synthesized area ends near 60% after scan, repair and the tree.
     - The core is sized from the growth measured on the previous routed lane, (1.065 x synthesized cell area + taps + macros) / 0.53 at a fixed height of 84.24 um.
     - ``make check-targets`` on the routed lane: 52.96% (run ``route-lane-8``, run record Eighth pass)
   * - R8
     - medium
     - A bits-compared counter wrapped after 6.1 hours, and a 32-bit log time stamp after 5.4 s.
     - Counters count compared words with a sticky overflow bit. Log entries hold a 48-bit time stamp.
     - Bench run ``patterns`` (preset near overflow), bench run ``log``
   * - R9
     - medium
     - No run measured the jitter-transfer corner.
     - The bench measures it from the ``rx_phase`` response to sinusoidal jitter.
     - Bench run ``jitter`` (``FIGURE jitter_corner_mhz`` 3.886 MHz, printed before the run fails on the largest steps), model transfer function
   * - R10
     - medium
     - The top was estimated at 12,000 to 14,000 cells against 10,000.
     - The histogram bins share one incrementer. The first synthesis settles the count.
     - First synthesis, recorded in the run records
   * - R11
     - medium
     - One top scan chain would be three times longer than a lane chain.
     - The top's ``clk`` flops form chains 32 to 35 and its ``reg_clk`` flops chain 36.
     - Scan shift simulation and chain-length check
   * - R12
     - low
     - The single-port log macro gives the host no slot while errors arrive every cycle.
     - The host reads the log only while logging is stopped. A read during logging returns 0.
     - Bench run ``log`` (log read while errors are injected)
   * - R13
     - low
     - A block of 10 RS symbols could end twice in one cycle.
     - The block is counted in rows of one RS symbol per lane in use, at least two rows, and at most two rows complete a cycle.
     - Bench run ``trigger`` at two rows against the bench's own count
   * - S1
     - high
     - Levels starting at half amplitude make every decision an inner level, and sign-sign LMS on the main tap then has a stable point at half amplitude.
     - While unlocked, the main tap is raised when at most one decision of a word is outer and lowered when seven or more are.
     - Model runs at 0.4, 0.5, 0.6 and 1.9 of nominal, bench run ``dead`` (half-amplitude start)
   * - S2
     - high
     - A lane stuck at the lowest level seeds the PRBS generator with all zeros, which predicts zeros and locks.
     - An all-zero seed is rejected and the checker stays in its search.
     - Bench run ``dead`` (each constant level, both PRBS patterns)
   * - S3
     - medium
     - After a signal loss the loop could lock near the end of its phase range and then run out of range under jitter.
     - While unlocked the phase moves by exactly one UI whenever it passes plus or minus 0.75 UI.
     - Bench run ``dead`` at 1/2 to 7/8 UI, where the model of the same case moves the phase by one UI 31 to 82 times in 8,000 cycles. Bench run ``jitter`` (8,000 cycles of noise, then 0.1 UI of jitter): the signal detector now holds the phase through the loss, and every lane relocks where it was without a search (R7 and R8 of the walk-back review below)
   * - S4
     - medium
     - The ``clk`` copy of ``reg_rst_n`` asserted asynchronously could reset some flops of a write in flight and not others.
     - That copy passes a plain 2-flop synchronizer for assertion and release. The held address and data are not reset.
     - Bench run ``resets``, crossings check
   * - S5
     - medium
     - A disabled lane froze its outputs with an error showing, so the top kept counting false errors.
     - ``rx_valid``, ``rx_err`` and ``rx_lock`` stay on the free clock and are cleared while the lane is disabled.
     - Bench run ``patterns`` (disable during an errored word)
   * - S6
     - medium
     - A core reset during a held acknowledge dropped ``reg_ack`` before ``reg_req`` fell, and the old request ran again.
     - ``reg_ack`` is held until ``reg_req`` falls, even through a core reset, and a new request needs ``reg_req`` seen low first.
     - Bench run ``resets``

The model runs added one finding after the review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - With a sampling phase offset of 3/8 UI or more, the detector on interpolated baud-rate samples has false zeros, and the loop stalls unlocked. The slow-jitter response is also about 0.6 rather than 1.
     - The interpolator table was regenerated for the reference channel (slow-jitter gain 0.98), and a search for the eye takes over where the plain loop has not locked (plan, Acquisition). +7/16 UI still does not lock, and lanes that lock after a search track jitter at an eighth of the gain.
     - Bench runs ``dead`` (phases 0 to 7/8 UI) and ``jitter``, model ``loop`` and ``edges``

The review also noted that the top's 1.7% share of the IR drop holds at about 1.5 W/mm2 only with feed points under bump sites about 50 um apart per rail. The integration notes state this as the assumed bump map.

The search for the eye and the limit on the step exponents changed the architecture, so the plan's Acquisition section was reviewed again in the same way, by working cases through the plan alone. The step limit gave no failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - high
     - The timeout counted while the lanes were being configured, so a lane could start a search in the middle of a pattern load, or on the first word after its checker was turned on.
     - The timeout is held at zero while the checker is locked or off and while ``loop_freeze`` is 1, and any host write to the lane returns it to tracking with the counters cleared.
     - Bench run ``pattern`` (broadcast load and check)
   * - A2
     - high
     - A user-pattern lane inside the plain range could need about 1,070 words to lock, past the first timeout of 1,024, and the preset then closed its open eye.
     - The timeout is 2,048 words, and the search dwells 1,024 words on the user pattern.
     - Bench runs ``patterns`` and ``pattern``, model ``long`` (lock times)
   * - A3
     - high
     - A lane that locked after a search has a different detector gain and a fraction of the loop gain, so it misses the jitter-transfer corner.
     - None. The plan states that the corner is met only by lanes that lock without a search, and gives the model's jitter response after a search (unlocked in most cycles at -1/2 UI under 0.1 UI of jitter).
     - Model ``loop`` (jitter after a search). Open, see R9 of the walk-back review below
   * - A4
     - high
     - The model never locks at +7/16 UI, and the width of that gap is unknown on a 1/16 UI grid.
     - A third preset of the reset taps was added (presets 64/0, 88/12, 128/20). The 1/32 UI grid of the model's ``edges`` shows +7/16 UI still without lock and lanes near it that drop their lock. Listed as a gap in the plan.
     - Model ``edges``. +7/16 UI now locks with the presets of R10 of the walk-back review below, and the open range is +26/64 to +31/64 UI
   * - A5
     - medium-high
     - A dwell of 256 words is shorter than one user-pattern scan, so a reference from one position was matched at the next.
     - The dwell is 1,024 words for the user pattern, and the checker restarts at each step of the search.
     - Model ``loop`` (PRBS), not run with the user pattern at a searched phase
   * - A6
     - medium-high
     - A half-amplitude lane outside the plain range cannot lock, because the presets and a dwell do not reach the main tap it needs.
     - None. It would need a main tap above 255. The plan states the limit.
     - Model ``long`` (amplitude runs at phase 0 only) and ``sweep`` at 0.8 and 1.2 of nominal. The plan now states an input range of 0.8 to 1.2 of nominal, and half amplitude lies outside it
   * - A7
     - medium
     - Each loss of lock in the measure state moved ``P`` a further 3/32 UI from the found point.
     - A loss in the measure state returns ``P`` to the found point and the search goes on from the next position.
     - Model ``loop`` and ``edges``
   * - A8
     - medium
     - The offset stayed on until reset and could not be seen, so a lane moved to another channel locked at the old offset.
     - Any host write to the lane clears the offset, and ``STATUS`` shows the search state and whether the offset is on.
     - Bench run ``dead`` (``STATUS`` [9:7] of every lane after the phase sweep, and the search's steps every 256 words)
   * - A9
     - medium
     - Turning the checker off or setting ``loop_freeze`` during a search left the lane stepping ``P`` and rewriting taps.
     - Both are ``LANE_CTRL`` writes, which return the lane to tracking.
     - None yet
   * - A10
     - medium-low
     - The measure state said every tap adapts, against the rule that holds the precursor while the loop runs.
     - Every rule of the adaptation holds in the measure state, the precursor rule too.
     - Model ``loop``
   * - A11
     - low
     - A host tap write in the cycle of a preset had no defined outcome.
     - Any host write ends the search, so no later preset follows it, and the write wins.
     - None yet

The walk back to the early edge, proposed after the loss-of-signal run, was reviewed in the same way before any RTL was changed, on a word-level model of the search rules. The review kept its own numbering, R1 to R13, which the table below follows. The acquisition that resolves it (a signal detector, a scan with five presets, a back walk and a width walk to the midpoint of the open positions) is in the plan's Acquisition section. The model commands are ``python3 -m model sweep``, ``loss`` and ``loop``, and the replay cases are those of the reference model note.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The entry position was trusted in its first dwell, so a signal that returned then locked the lane wherever ``P`` was and stepped it +3/32 UI, as close as 0.031 UI to the late edge.
     - No lock in the scan is taken. A lock starts a back walk with the same preset to the first closed position, then a width walk to the first closed position after the eye, and the lane tracks at the midpoint of the open positions. A loss never starts a search (R7).
     - Model ``sweep`` (every phase on 1/64 UI, three patterns), replay case ``search_loss``, bench run ``dead`` (lane 5 meets an open eye at its entry position)
   * - R2
     - high
     - The fixed +1/8 UI and +3/32 UI steps put the tracking point 5/32 to 7/32 UI after the early edge whatever the eye's width, beyond the late edge of the 0.1 UI eye at +7/16 UI.
     - The lane tracks at the midpoint, ``(n + 1)/32`` UI back from the closed position after ``n`` open ones, with no step into the eye.
     - Model ``sweep`` (sampling point of every run), replay case ``search_loss``
   * - R3
     - medium-high
     - Once the early edge was found every later position was trusted, and a later preset could lock the lane near the late edge.
     - The scan's preset is kept from its lock to the centre, so both edges belong to one preset. A closed centre dwell or a loss of lock while measuring resumes the scan with the next preset, and nothing found before is kept.
     - Model ``sweep``
   * - R4
     - medium-high
     - A dwell without signal counted as closed, so a second loss during the walk ended it at a false edge.
     - While no signal is seen, every word clears the dwell, reloads the preset and restarts the checker, so a closed dwell always holds 256 words with a signal (1,024 for the user pattern).
     - Model ``loss`` (200 and 2,000 words in each walk)
   * - R5
     - medium-high
     - 0.1 UI of jitter during the search widened or narrowed the marked eye at each edge, which the fixed steps turned into a point near an edge.
     - Both edges are found with the same preset and the lane tracks at their midpoint, which jitter moves by much less than either edge.
     - Not run with jitter during the search. Open
   * - R6
     - medium
     - With ``lock_run`` below 16 the checker locked before the eye was marked, which turned the change off.
     - A lock in the scan or a walk only moves ``P``, whatever ``lock_run`` holds. ``rx_lock`` is high for one cycle at each such position, as the interface note states.
     - Bench run ``dead`` (search steps 256 words apart until the first lock). Not run at ``lock_run`` 8 or 16
   * - R7
     - high
     - After a loss longer than the timeout, lanes in the plain range relocked through the search and tracked at an eighth of the gain. A shorter loss raised the main tap on noise and could still reach the timeout.
     - A signal detector counts words with a sample of 16 or more, or -17 or less, in blocks of 32. Without a signal the loop and every tap hold and the timeout is held at zero, so the lane relocks where it was after a loss of any length.
     - Bench run ``jitter`` (8,000 cycles of noise: phase held, no search, relock in 43 to 74 cycles), model ``loss`` (1,000 to 8,000 words, corner 3.80 to 3.84 MHz after the relock), replay case ``plain_loss``
   * - R8
     - medium-high
     - A searched lane kept tracking on noise with its offset on, so ``P`` drifted by up to 0.45 UI in 1,000 words and the lane could only come back through a new search.
     - The loop, the integral and the taps hold without a signal whatever the state, and the offset stays on.
     - Model ``loss`` (searched lanes, 500 to 2,000 words), replay case ``search_loss``
   * - R9
     - high
     - A searched lane tracks at an eighth of the gain and misses the jitter-transfer corner and the jitter tolerance.
     - None. Three attempts (the plain loop at its own zero, offset tracking at higher gains and without the integral path, the midpoint lock) are given in the plan. A searched lane misses 0.1 UI of jitter at every gain tried.
     - Model ``loop`` (jitter after a search). Open
   * - R10
     - high
     - +7/16 UI never locked, because its eye needs a main tap of about 160 and the presets reached 144.
     - Presets of 168/28 and 208/36 were added, and the scan takes the next of the five presets at every position. +7/16 UI locks in 5 of 6 runs, 4 of them with 6 to 35 errored words. From +26/64 to +29/64 UI 7 of 24 runs do not lock, and most locks there count errored words.
     - Model ``sweep``. Open from +26/64 to +31/64 UI
   * - R11
     - medium
     - The recorded case of the loss-of-signal run was not rerun with the change.
     - The run was repeated with the signal detector, and its record gives the figures before and after.
     - Bench run ``jitter``, run record Loss of signal
   * - R12
     - low
     - No bound on the time to a searched lock was stated, and the model's runs stopped short of the user pattern's case.
     - The plan states the bound from the rules and the model's worst line per pattern, and the sweep runs to the bound.
     - Model ``sweep``
   * - R13
     - low
     - The walk back left open whether moves wrap, which preset a move loads and what ``STATUS`` shows.
     - Every move wraps into -1/2 to +1/2 UI and loads the preset in use, which changes only when the scan goes on. ``STATUS`` reads search through the scan and both walks.
     - Replay case ``search_loss`` (RTL against the model, line by line)

A second review of the acquisition worked the plan's Acquisition section with a sample-level model of the signal detector and a word-level model of the search rules, and numbered its findings Q1 to Q11. The fixes are in the plan (Signal detector, Search for the eye, Acquisition figures, Limits after a search), the interface note, the model and the RTL. They add 21 flops and an estimated 170 gates to the lane, about 0.6% of its cells (estimated, not synthesized), and leave the timing loop at 11 edges and the trigger at 12, because the detector and the search sit beside the loop's data path. The rows name the model commands and replay cases that show each fix, and the bench checks that the plan now asks of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - Q1
     - high
     - The requirements are met only from -10/64 to +21/64 UI. A searched lane tracks at an eighth of the gain and misses the corner and the 0.1 UI tolerance, the plain lock at -14/64 to -11/64 and +22/64 to +25/64 UI counts errored words, some runs at +26/64 to +29/64 UI never lock, and plain lanes count 2 to 5 errored words in 40,000 cycles at 5 and 7 MHz.
     - None in the lane. The plan's Limits after a search gives the clean, errored and searched ranges with their corner and errored words for the customer's decision. No longer linear equalizer at the baud rate would close the gap: nine taps with a balanced detector still leave 0.254 of the main cursor at -7/16 UI. The grid offset of Q7 leaves 2 of the 7 runs at +26/64 UI without a lock (nominal amplitude). The model estimates that under 0.1 UI of jitter a fixed baud-rate FFE and one-tap DFE, tracked by a first-order loop at 4.22 MHz, can be free of errored words at 7 MHz only from about -1/8 to +3/16 UI, and at 0.1 UI peak to peak only from -5/16 to +3/8 UI, so the choice between the ranges and a set ADC sampling phase is the customer's.
     - Model ``sweep``, ``loop``, ``isi`` and ``bound``, bench run ``jitter`` (``searched_jitter``, corner 2.18 and 1.03 MHz at seeds 1 and 2). Open
   * - Q2
     - high
     - The detector counted only words with an outer level, so a user pattern of inner levels never showed a signal and the lane never tracked.
     - The detector counts samples of 6 or more, or -7 or less, over 64-word blocks and their halves. Random inner levels give at least 0.428 of such samples at 0.8 of nominal, where a block needs 0.273 and a half block 0.219.
     - Replay case ``user_inner`` (inner levels only, locks at line 477; the previous RTL holds its phase and mismatches in 1,456 lines), model ``detector``
   * - Q3
     - medium
     - At 0.8 of nominal and -27/64 UI, PRBS31Q gave 50 to 100 false losses a second.
     - The same detector, which takes a loss on a half block below 56 or a block below 140. At 0.8 of nominal PRBS gives no false loss (below 10^-20 an hour), random inner levels one in about 16 hours at their worst phase, and 4 codes rms of noise a false return below once in 10^4 hours. A loss is still seen within 32 to 64 words.
     - Model ``detector`` (binomial on the measured rates) and ``loss`` (no search, relock 43 to 69 words after the return and ``P`` back within 0.041 UI on searched lanes). The 10^9-word detector run and a bench count of losses are not run, because no port or register shows the detector
   * - Q4
     - medium
     - The noise assumed during a loss was not stated, and 5 or 6 codes rms gave false returns that moved a searched lane out of its eye.
     - The interface note requires at most 4 codes rms at the ADC during a loss. The plan gives the false returns above it (about 8 a second at 4.5 codes rms, one block in 60 at 5).
     - Model ``loss`` (searched lanes at -1/2 and -3/8 UI under 100,000 words of 5 and 6 codes rms: the lanes at -1/2 UI search again at 5 codes rms and every lane at 6, as the plan states for noise above the limit)
   * - Q5
     - medium
     - A loss in the measure state stepped ``P`` on and rescanned, because the checker unlocks before the detector sees the loss.
     - A loss of lock in the measure state returns the lane to the centre dwell at the same ``P`` and preset, once per centre position, and the measure starts again there.
     - Replay case ``measure_loss``, model ``loss`` (24 runs at -1/2 and -3/8 UI, losses of 200 and 2,000 words from measure words 0, 300 and 600: every run turns the offset on at the same ``P`` with no scan and no errored word)
   * - Q6
     - medium
     - Words interpolated before a move reached the checker as the reference or the lock run of the new position, so the user-pattern scan could miss an open position and a small ``lock_run`` could lock a closed one.
     - The first 8 words of every dwell restart the checker and reload the preset. A search needs ``lock_run`` of 240 or less.
     - Every search in the replay cases (``search_loss``, ``measure_loss``, ``search_no_eye``). A run at ``lock_run`` 4 and the user pattern at 50 seeds are not run
   * - Q7
     - medium
     - An eye narrower than a position could fall between the positions and the scan never ended.
     - The 80th scan step is +3/32 UI, so the next five sweeps visit the midpoints. At the 160th the search gives up, loads preset 0, returns to tracking and sets ``STATUS`` [12].
     - Replay case ``search_no_eye`` (shifted step at line 22,542, give-up at line 43,022, new search at 45,070), model ``sweep`` (no lock in 7 of 384 runs before, 2 after, at nominal amplitude). Eyes of 0.03 and 0.05 UI are not run
   * - Q8
     - medium
     - The lock-time bound held only for positions that answer the same every time. A marginal scan lock followed by a closed width-walk start or centre dwell sent the lane back to the scan.
     - Each position gets one second dwell (the width walk's first, the centre dwell, or a return from the measure state). The plan's bound covers both grids and two walk cycles, and the give-up bounds every search.
     - Model ``sweep`` (worst lock in the clean ranges 20,730 lines against the bound of 63,488 words). The bench's ``acquire`` takes the first ``rx_lock`` pulse of the scan as the lock and fails on it; the plan now states the lock that the bench must time
   * - Q9
     - low
     - The midpoint lies on the 1/32 UI grid, so the margin to an edge is below half the eye.
     - None. A refinement of each edge costs two dwells and a finer move, and the static searched locks are clean in the sweep from -32/64 to -15/64 UI (two seeds at -32 and -30/64 UI excepted). The margin under jitter is Q1.
     - Model ``sweep``
   * - Q10
     - low
     - The offset is measured with the taps near the preset and not scaled when the main tap adapts further.
     - The plan states the rule and keeps the single measure. Tracking 100,000 words after a search moves the main tap by at most 1 and ``P`` by at most 0.058 UI, without a drop of lock.
     - Model tracking runs at -3/8 UI (two seeds) and -1/2 UI (offsets 430 and 798)
   * - Q11
     - low
     - The step after an empty width walk, the start of the width walk after 14 open positions and the unit of the sweep's lock times were not stated, and ``STATUS`` read every walk as search.
     - The plan states each rule and gives lock times in valid words. ``STATUS`` [11:10] gives the walk while searching.
     - Replay cases ``search_loss`` and ``measure_loss`` (the rules). No bench run reads ``STATUS`` [11:10] yet
