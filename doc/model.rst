Turaco-CDR reference model
==========================

The reference model is a cycle-by-cycle Python description of one ``cdr_lane`` and of the shared counters, histogram and trigger of ``turaco_cdr``. It is written from the Turaco-CDR plan and the Turaco-CDR interface note, and it produces the expected port streams that the testbench replays from ``tests/cases``. Every register stage of the lane pipeline is a variable in ``model/lane.py``, so a stream from the model can be compared line by line with the RTL.

Contents
--------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/channel.py``
     - reference channel, PRBS13Q, PRBS31Q and user-pattern sources, Gray mapping, error injection
   * - ``model/lane.py``
     - lane pipeline from the input register to the top port registers, checker
   * - ``model/interpolator.py``
     - design of the interpolator's coefficient table and its Verilog form
   * - ``model/top.py``
     - per-lane counters, histogram and ``rx_trig``
   * - ``model/gains.py``
     - detector gain, loop gain choice, linear and simulated jitter transfer
   * - ``model/long.py``
     - long runs (stability, amplitude start, lock time)
   * - ``model/loop.py``
     - the loop under the testbench's conditions (acquisition sweep with the search for the eye, jitter transfer at 0.1 UI, jitter after a search, largest adaptation steps) and the edges of the plain range on a finer grid
   * - ``model/bound.py``
     - errored symbols that the best fixed baud-rate FFE and one-tap DFE leave under jitter at each channel phase, and four-tap sets with the first precursor at zero
   * - ``tests/cases/generate.py``
     - writes the case folders

The commands are run from the repository root and use at most three processes:

- ``python3 -m model vectors`` writes every case folder.
- ``python3 -m model gains`` measures ``K_d``, derives ``LOOP_GAIN`` and runs the jitter transfer.
- ``python3 -m model long`` runs the long runs (``--quick`` cuts them to a tenth).
- ``python3 -m model loop`` runs the loop under the testbench's conditions, at the reset ``LOOP_GAIN`` or at the word given after it.
- ``python3 -m model edges`` runs the edges of the plain range on a grid of 1/32 UI (about half a minute).
- ``python3 -m model sweep`` starts the lane from reset at every channel phase on a grid of 1/64 UI (PRBS13Q, PRBS31Q and the user pattern, two noise seeds) and reports the lock line, the errored words after the lock, the sampling point and the main tap of every run, and the worst lock lines and phases per pattern. ``patterns=``, ``seeds=``, ``gains=`` (input amplitude, 1 is nominal) and ``grid=`` narrow or widen it. The default run takes about two minutes.
- ``python3 -m model bound`` gives the bound of the plan (Limits after a search) at 0.1 and 0.05 UI of jitter, simulates four of its cases symbol by symbol against the expected counts, and gives the four-tap sets with the first precursor at zero (about a minute and a half).
- ``python3 -m model loss`` runs losses of signal of plain and searched lanes and losses during the walks of the search (about ten minutes).
- ``python3 -m model table`` prints the coefficient table in the form that ``rtl/lane_loop_filter.v`` holds. The RTL copy must be replaced with its output whenever the design of the table changes.

Cases
-----

Each case folder holds ``adc.hex``, ``expected.hex`` and ``config.txt`` in the vector format of the testbench, plus ``counters.txt`` (the counter and histogram snapshot and the number of ``rx_trig`` cycles after the last line, with the same word on all eight lanes) and, for the user pattern, ``pattern.hex`` (512 words, symbol ``k`` in bits [2k+1:2k]). The first four lines of ``adc.hex`` are invalid. No case adds channel noise, and the three loss cases replace a stretch of words with rounded noise of 4 codes rms, every word valid. The table gives the output of ``python3 -m model vectors``.

.. list-table::
   :header-rows: 1

   * - case
     - pattern
     - channel
     - lines
     - first ``rx_lock``
     - errored words
   * - ``prbs13_lock``
     - PRBS13Q
     - phase 0.15 UI
     - 1500
     - line 47
     - 0
   * - ``prbs13_fast``
     - PRBS13Q
     - phase 0, 4 injected symbols
     - 1200
     - line 47
     - 3
   * - ``prbs31_adapt``
     - PRBS31Q
     - phase 0.1 UI, 0.01 UI jitter at 3.84 MHz, 3 injected symbols
     - 3000
     - line 48
     - 3
   * - ``prbs31_locked``
     - PRBS31Q
     - phase 0, 0.01 UI jitter at 3.84 MHz, 4 injected symbols
     - 2000
     - line 48
     - 3
   * - ``user_pattern``
     - user (``LANE_CTRL`` = 0x5)
     - phase 0, 1 injected symbol
     - 1500
     - line 477
     - 1
   * - ``plain_loss``
     - PRBS13Q
     - phase 0.1 UI, noise in words 600 to 3,199
     - 4000
     - line 47
     - 16
   * - ``search_loss``
     - PRBS13Q
     - phase -0.3125 UI, noise in words 6,000 to 8,599
     - 10000
     - line 2361
     - 16
   * - ``measure_loss``
     - PRBS13Q
     - phase -0.5 UI, noise in words 3,880 to 4,479
     - 6500
     - line 2617
     - 16
   * - ``search_no_eye``
     - PRBS31Q sent, checker set to PRBS13Q
     - phase 0
     - 45500
     - none
     - 0
   * - ``user_inner``
     - user pattern of inner levels only (``LANE_CTRL`` = 0x5)
     - phase 0
     - 1500
     - line 477
     - 0

The cases away from phase 0 compare the pull-in of the loop and the adaptation bit by bit as well as the checker, the errors and the counters. ``plain_loss`` loses the signal for longer than the timeout and relocks without a search. ``search_loss`` searches for the eye (its first ``rx_lock`` is a scan position, the centre lock comes at line 3,758 and the offset turns on at line 4,526), tracks with the offset on, loses the signal and relocks at the held phase. Their errored words are those that drop the lock when the noise arrives. ``measure_loss`` loses the signal 300 words into the measure state (centre lock at line 3,582). The checker unlocks at line 3,907 and the lane returns to the centre dwell at the same ``P``. The detector sees the loss at line 3,940, and the lane relocks at the centre at line 4,553, 69 lines after the signal returns. The offset turns on at line 5,321. ``search_no_eye`` never locks. Its 80th scan step (line 22,542) moves by 3/32 UI, the search gives up at line 43,022 and the next search starts at line 45,070. ``user_inner`` has no outer level in its pattern, and it locks as ``user_pattern`` does. The bench replays ``search_no_eye`` in a run of its own, because its length would pass the watchdog of the common replay run.

Gain derivation
---------------

``K_d`` is the slope of the mean detector output against ``P`` at its falling zero crossing, with the loop frozen, the channel at phase 0 and no noise. The model forces ``P`` in steps of 1/64 UI. The output of ``python3 -m model gains``:

.. list-table::
   :header-rows: 1

   * - condition
     - ``K_d`` (TED/UI)
     - zero at ``P``
   * - reset taps, no noise
     - 711
     - 0.160 UI
   * - reset taps, 0.5 codes noise
     - 710
     -
   * - adapted taps (main 67, h1 1)
     - 727
     - 0.160 UI

The zero lies 0.002 UI from ``t_MM``, as the design of the table requires. The search of ``gains`` works on the linear loop ``L(z) = K_d (Kp 2^-22 + Ki 2^-30 / (1 - z^-1)) z^-D / (1 - z^-1)`` with ``D`` = 10 and 11, keeping ``Ki`` at most ``Kp``/10 so that the integral path winds up little while the loop slips, and offers 0x2371. The requirement is measured at 0.1 UI of jitter, where the effective detector gain is lower, and there 0x2371 gives a corner of 2.87 to 2.98 MHz (``python3 -m model loop 2371``). We take 0x174A and check it under the same conditions (``python3 -m model loop``, next section).

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``LOOP_GAIN``
     - 0x174A
   * - ``kp_mant``, ``kp_shift``
     - 10, 4 (``Kp`` = 160)
   * - ``ki_mant``, ``ki_shift``
     - 7, 1 (``Ki`` = 14)
   * - linear corner, ``K_d`` 711, ``D`` 10 / 11
     - 4.94 / 5.20 MHz, peaking 0.07 dB
   * - linear corner, ``K_d`` 727, ``D`` 10 / 11
     - 5.12 / 5.39 MHz, peaking 0.07 dB

Jitter transfer
~~~~~~~~~~~~~~~

``python3 -m model loop`` repeats the testbench's jitter run: lane ``k`` at a channel phase of 0.01 ``k`` UI with 0.5 codes of noise, 0.1 UI of sinusoidal jitter at the testbench's eight frequencies, and ``rx_phase`` fitted over 1600 cycles after 1500. The corner is the relative 0.707 point, interpolated as the testbench does.

.. list-table::
   :header-rows: 1

   * - frequency (MHz)
     - seed 1
     - seed 2
   * - 0.50
     - 0.994
     - 0.984
   * - 2.00
     - 0.893
     - 0.891
   * - 2.50
     - 0.861
     - 0.848
   * - 3.00
     - 0.791
     - 0.808
   * - 3.49
     - 0.733
     - 0.714
   * - 4.00
     - 0.693
     - 0.690
   * - 5.00
     - 0.588
     - 0.593
   * - 7.02
     - 0.470
     - 0.465
   * - corner
     - 3.87 MHz
     - 3.87 MHz

``python3 -m model gains`` also runs the lane without noise at 0.02 and 0.03 UI of jitter. These amplitudes are one to two steps of ``rx_phase``, so the response is dominated by its quantization (+1.7 dB at 0.25 MHz for 0.02 UI, -1.2 dB for 0.03 UI), and the relative -3 dB points of 3.27 and 3.30 MHz are only indicative.

With the largest adaptation steps (``ADAPT_STEP`` = 0xBBBBB written at lock, which acts as exponent 9, 6000 cycles, the same eight lanes and two seeds) ``rx_phase`` moves by at most 2/64 UI from its lock value, and the lane stays locked.

Long runs
---------

The long runs use the reference channel at phase 0 and are made by ``python3 -m model long`` (about two minutes on three processes). The stability runs use PRBS31Q with 0.5 codes of noise, ``ADAPT_FREEZE`` = 0x00 and 10^7 symbols.

.. list-table::
   :header-rows: 1

   * - run
     - ``ADAPT_STEP``
     - ``P`` excursion from lock
     - unlocked cycles after settling
   * - stability, reset steps
     - 0x44444
     - -0.013 to +0.012 UI
     - 0
   * - stability, largest steps
     - 0xBBBBB (acts as 0x99999)
     - -0.017 to +0.066 UI
     - 0

Both runs meet the 0.5 UI limit with a wide margin.

The amplitude runs write ``TAP_MAIN`` before the first valid word and run 20,000 cycles of PRBS13Q without noise. The nominal main tap is 67.

.. list-table::
   :header-rows: 1

   * - start (of nominal)
     - ``TAP_MAIN``
     - first ``rx_lock`` (line)
     - final taps (pre, main, post 2, post 3, h1)
   * - 0.4
     - 27
     - 1819
     - 0, 66, 0, 0, 2
   * - 0.5
     - 34
     - 1690
     - 0, 66, 0, 0, 2
   * - 0.6
     - 40
     - 1302
     - 0, 66, 0, 0, 2
   * - 1.9
     - 127
     - 2101
     - 0, 66, 0, 0, 3

Every amplitude run reaches the nominal tap within one step and holds its lock to the end. With ``FFE_TAPS`` = 2 the post-cursor taps are absent and read 0.

Lock times are counted in two ways. The first lock from reset includes the loop and tap acquisition. After convergence the checker is restarted eight times at random points and the valid words to lock are counted.

.. list-table::
   :header-rows: 1

   * - pattern
     - first ``rx_lock`` (line)
     - words to lock after a restart
     - worst case in the plan
   * - PRBS13Q
     - 47
     - 33 in every restart
     - 33
   * - PRBS31Q
     - 48
     - 34 in every restart
     - 34
   * - user pattern (512 words)
     - 553
     - 45 to 544
     - 552

Acquisition
-----------

``python3 -m model sweep`` gives the acquisition figures of the Turaco-CDR plan (Acquisition). ``python3 -m model loop`` starts the lane from reset at channel phases of -1/2 to +1/2 UI in steps of 1/16 UI, with 0.5 codes of noise, PRBS13Q and three noise seeds, for 20,000 cycles, and reports the first lock, the drops of lock after it, whether the lock came after a search for the eye, and the lock at line 8000. The same command prints the residual ISI of the best balanced four-tap set at each phase, 0.11 to 0.39 of the main cursor from -1/2 to -5/16 UI and 0.05 or less from -3/16 to +3/8 UI, and the jitter response of lanes at -1/2, -3/8 and -1/4 UI after a search. ``python3 -m model edges`` repeats the sweep near the edges of the plain range on a grid of 1/32 UI, with PRBS13Q and PRBS31Q, for 30,000 cycles. ``python3 -m model loss`` gives the loss-of-signal figures of the plan, and ``python3 -m model detector`` the signal detector's rates of large samples and false decisions. ``python3 -m model isi`` gives the same residual ISI for balanced linear equalizers on 4, 6 and 9 baud-rate taps at 1/16 UI steps, where the nine taps contain every interpolator and FFE in series: at -7/16 UI they leave 0.393, 0.323 and 0.254 of the main cursor, at -1/2 UI 0.179, 0.092 and 0.046, and 0.039 or less from -5/16 to +7/16 UI with six taps or more.

Decisions
---------

The plan leaves these details open. The model takes the reading below, and the RTL must match it.

- Every data register (input window, ``y``, the FFE frame, ``z``) loads in every cycle. Only validity is combined, and only state holds on an invalid word.
- The coefficient registers, the base and the ``rx_phase`` index are loaded from the new ``P`` at edge 10, so they always equal ``P[21:16]``, ``P[23:22]`` and ``P[23:16]``.
- The FFE products use the taps as held before edge 3, and the DFE speculation uses ``h1`` as held before edge 5.
- Reset clears every history register: the DFE seed and the detector's previous decision are -3 (code 00), the detector's previous ``z`` is 0, the adaptation history holds decisions of -3 and errors of 0. The first valid word uses these values.
- The votes are registered at edge 7 while word ``w`` is at that stage and cover the symbols of the previous valid word ``w - 1``. The precursor vote of its last symbol takes ``d`` from symbol 0 of ``w``, and the post-cursor votes reach into word ``w - 2``. The accumulators add at edge 8, gated by each tap's freeze bit (``loop_freeze`` for the precursor) as held before edge 8. The main-tap rule counts the outer decisions of word ``w - 1`` and reads the lock state as held before edge 7.
- An accumulator adds ``v << step`` exactly and then saturates to 20 bits.
- ``integ`` is updated at edge 9 from the TED registered at edge 8, and ``P`` at edge 10 adds ``prop`` and ``integ >>> 8`` after that update, so both paths carry the same delay. The sum is exact. While locked it saturates to 24 bits. While unlocked one UI is subtracted above +3 x 2^20 or added below -3 x 2^20, and the result then saturates. The lock state is read as held before edge 10.
- ``rx_lock`` of a word is the checker state after that word. ``rx_err`` shows the differences of every word compared while locked, so the word that drops the lock shows its errors with ``rx_lock`` at 0 (it can raise ``rx_trig`` but is not counted), and ``rx_err`` is 0 on invalid words. On an invalid word ``rx_lock`` shows the held state.
- An error in the check state returns to the search, and the next valid word is the first search word. The PRBS generator history is a shift register of received bits in serial order. PRBS31Q seeds from the last 31 bits of the two latest search words, and an all-zero seed keeps the search with the latest word held.
- The loss window starts at lock and counts words compared while locked. The lock drops on the word that brings the errored count to ``loss_count``, and both counts restart after ``loss_window`` words. A value of 0 in ``lock_run``, ``loss_count`` or ``loss_window`` acts as 1.
- The user-pattern scan counts cycles from the first cycle of the search, valid or not. A window is compared in the cycle after the read of the word it runs into, which is two cycles after its own word's read, or three across the idle cycle that follows the last word when ``PAT_LEN`` is odd, from the cycle after the second reference word on. With ``PAT_LEN`` 1, after an error in the check and a valid word in every cycle, the first comparison is therefore in the fourth search cycle. A match is decided two cycles later. The check starts with the fourth valid word after the decision cycle, or the fifth if that cycle has no valid word. Without a match in ``PAT_LEN`` comparisons, the first valid word from the second cycle after the last comparison and the valid word before it form the next reference, and the scan is not reset.
- The channel rounds with ``floor(r + 0.5)`` before the saturation to -32 and 31.
- The top counts from its port registers. The histogram takes the eight symbol positions of a cycle in order and closes a row after every ``size`` positions. ``rx_trig`` is registered two cycles after the port registers, for a lane-masked error or for a block that ended above the limit in the cycle after those port registers.

Not covered
-----------

The model has no register port, reset crossing, sample buffer or error log. The user-pattern scan runs from the ``LANE_CTRL`` write, which the testbench makes before it loads ``pattern.hex``, so the model is given the number of search cycles before line 0 (``search_cycles`` in ``Config``). The ``user_pattern`` case uses 34,380, the count that the testbench's register sequence gives. A change to that sequence moves the first lock of the case.

The search for the eye and the signal detector are modelled cycle by cycle and compared with the RTL by the cases ``search_loss``, ``plain_loss``, ``measure_loss``, ``search_no_eye`` and ``user_inner``. A restart of the checker by the search wins over the word that the checker takes in the same cycle, as in the RTL, so that word is neither checked nor counted. A detector word reaches the loop only if the lane tracked a signal both when the word was summed and in the next cycle. The model has no register port, so a host write during a search is not modelled.
