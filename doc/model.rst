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
     - lane pipeline from the input register to the top port registers, coefficient table, checker
   * - ``model/top.py``
     - per-lane counters, histogram and ``rx_trig``
   * - ``model/gains.py``
     - detector gain, loop gain choice, linear and simulated jitter transfer
   * - ``model/long.py``
     - long runs (stability, amplitude start, lock time)
   * - ``tests/cases/generate.py``
     - writes the case folders

The commands are run from the repository root and use at most three processes:

- ``python3 -m model vectors`` writes every case folder.
- ``python3 -m model gains`` measures ``K_d``, derives ``LOOP_GAIN`` and runs the jitter transfer.
- ``python3 -m model long`` runs the long runs (``--quick`` cuts them to a tenth).

Cases
-----

Each case folder holds ``adc.hex``, ``expected.hex`` and ``config.txt`` in the vector format of the testbench, plus ``counters.txt`` (the counter and histogram snapshot and the number of ``rx_trig`` cycles after the last line, with the same word on all eight lanes) and, for the user pattern, ``pattern.hex`` (512 words, symbol ``k`` in bits [2k+1:2k]). The first four lines of ``adc.hex`` are invalid. No case adds noise. The table gives the output of ``python3 -m model vectors``.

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
     - phase 0.3 UI
     - 1500
     - none
     - 0
   * - ``prbs13_fast``
     - PRBS13Q
     - phase 0, 4 injected symbols
     - 1200
     - line 47
     - 3
   * - ``prbs31_adapt``
     - PRBS31Q
     - phase -0.4 UI, 0.01 UI jitter at 3.84 MHz, 3 injected symbols
     - 3000
     - none
     - 0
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
     - line 55
     - 1

Note that ``prbs13_lock`` and ``prbs31_adapt`` never lock at the reset settings (see Acquisition below). They still compare the acquisition, the phase wrap, the adaptation and the main-tap rule bit by bit, and the two cases at phase 0 cover the checker, the errors and the counters.

Gain derivation
---------------

``K_d`` is the slope of the mean detector output against ``P`` at its falling zero crossing, with the loop frozen, reset taps, the channel at phase 0 and no noise. The model forces ``P`` in steps of 1/64 UI, because the interpolator and the channel phase are not interchangeable on this channel (the cubic interpolator is far from exact across the corner of the rectangular pulse). The loop sees the slope against ``P``. The output of ``python3 -m model gains``:

.. list-table::
   :header-rows: 1

   * - condition
     - ``K_d`` (TED/UI)
     - zero at ``P``
   * - reset taps, no noise
     - 1140
     - 0.135 UI
   * - reset taps, 0.5 codes noise
     - 1121
     -
   * - adapted taps (main 67, post 2 -2, h1 2)
     - 1216
     - 0.134 UI

The gain is chosen on the linear loop ``L(z) = K_d (Kp 2^-22 + Ki 2^-30 / (1 - z^-1)) z^-D / (1 - z^-1)`` with ``D`` = 10 and 11. We keep ``Ki`` at most ``Kp``/10, so that the integral path winds up little while the loop slips, and ask for at most 0.1 dB of peaking at both delays. The mean corner nearest 3.84 MHz gives the reset value:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``LOOP_GAIN``
     - 0x3145
   * - ``kp_mant``, ``kp_shift``
     - 5, 4 (``Kp`` = 80)
   * - ``ki_mant``, ``ki_shift``
     - 1, 3 (``Ki`` = 8)
   * - linear corner, ``K_d`` 1140, ``D`` 10 / 11
     - 3.65 / 3.79 MHz, peaking 0.08 dB
   * - linear corner, ``K_d`` 1216, ``D`` 10 / 11
     - 3.98 / 4.14 MHz

Note that the loop delay alone raises the corner about 20% above ``Kp K_d f_clk / 2 pi``, which is why ``Kp`` is below the value that formula gives.

Jitter transfer
~~~~~~~~~~~~~~~

The lane model was run with sinusoidal jitter at phase 0 and the reset settings, and ``rx_phase`` was fitted to a sine at the jitter frequency after 3000 cycles (``python3 -m model gains``).

.. list-table::
   :header-rows: 1

   * - frequency (MHz)
     - 0.02 UI (dB)
     - 0.03 UI (dB)
   * - 0.25
     - -3.00
     - -1.79
   * - 1.0
     - -3.79
     - -2.43
   * - 2.0
     - -4.94
     - -3.72
   * - 3.0
     - -6.45
     - -4.94
   * - 3.84
     - -7.75
     - -5.31
   * - 5.0
     - -7.73
     - -6.07
   * - 8.0
     - -7.53
     - -10.17

Relative to the 0.25 MHz response the -3 dB point is 2.66 MHz at 0.02 UI and 2.86 MHz at 0.03 UI. The response is not that of the linear loop. Its low-frequency gain is below 0 dB and depends on the amplitude, because the detector is steep against ``P`` and shallow against the channel phase at this lock point, and above 3 MHz it flattens near the floor set by the 1/64 UI steps of ``rx_phase``. The linear-loop corner above is therefore the figure that the gain choice rests on, and the testbench figure must be read against the normalization that it uses.

Long runs
---------

The long runs use the reference channel at phase 0 and are made by ``python3 -m model long`` (about two minutes on three processes). The stability runs use PRBS31Q with 0.5 codes of noise, ``ADAPT_FREEZE`` = 0x00 and 10^7 symbols, and take the lock value of ``P`` after 20,000 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - ``ADAPT_STEP``
     - ``P`` excursion from lock
     - unlocked cycles after settling
   * - stability, reset steps
     - 0x44444
     - -0.007 to +0.006 UI
     - 0
   * - stability, largest steps
     - 0xBBBBB
     - -0.358 to +1.892 UI
     - every cycle

At the largest steps the taps move by up to four coefficient steps per cycle, the checker never locks and the phase slips. The run with reset steps meets the 0.5 UI limit with a wide margin. The largest-step run does not.

The amplitude runs write ``TAP_MAIN`` before the first valid word and run 20,000 cycles of PRBS13Q without noise. The nominal main tap is 67 (the value every converged run reaches).

.. list-table::
   :header-rows: 1

   * - start (of nominal)
     - ``TAP_MAIN``
     - first ``rx_lock`` (line)
     - final taps (pre, main, post 2, post 3, h1)
   * - 0.4
     - 27
     - 1679
     - 0, 67, -2, 0, 3
   * - 0.5
     - 34
     - 1928
     - 0, 67, -2, 0, 3
   * - 0.6
     - 40
     - 1142
     - 0, 67, -2, 0, 3
   * - 1.9
     - 127
     - 2871
     - 0, 67, -3, 0, 3

Every amplitude run reaches the nominal tap and holds its lock to the end.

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
     - 55
     - 48 to 547
     - 552

Acquisition
-----------

A lane whose channel phase puts the sampling point well after the lock point does not acquire at the reset settings. With the precursor tap held at 0 the eye is open only over a narrow range of phase around the lock point. Outside it the decisions are wrong, the detector has further stable zero crossings, the main tap is driven above its nominal value and h1 grows until the detector loses its one negative region. The cases ``prbs13_lock`` (0.3 UI) and ``prbs31_adapt`` (-0.4 UI) show it, and neither locks in its length. A lane at phase 0 locks within 48 cycles. This is a property of the plan as written, and the model does not change it.

Decisions
---------

The plan leaves these details open. The model takes the reading below, and the RTL must match it.

- Every data register (input window, ``y``, the FFE frame, ``z``) loads in every cycle. Only validity is combined, and only state holds on an invalid word.
- The coefficient registers, the base and the ``rx_phase`` index are loaded from the new ``P`` at edge 10, so they always equal ``P[21:16]``, ``P[23:22]`` and ``P[23:16]``.
- The FFE products use the taps as held before edge 3, and the DFE speculation uses ``h1`` as held before edge 5.
- Reset clears every history register: the DFE seed and the detector's previous decision are -3 (code 00), the detector's previous ``z`` is 0, the adaptation history holds decisions of -3 and errors of 0. The first valid word uses these values.
- The votes are registered at edge 7 while word ``w`` is at that stage and cover the symbols of the previous valid word ``w - 1``. The precursor vote of its last symbol takes ``d`` from symbol 0 of ``w``, and the post-cursor votes reach into word ``w - 2``. The accumulators add at edge 8. The main-tap rule counts the outer decisions of word ``w - 1`` and reads the lock state as held before edge 7.
- An accumulator adds ``v << step`` exactly and then saturates to 20 bits.
- ``integ`` is updated at edge 9 from the TED registered at edge 8, and ``P`` at edge 10 adds ``prop`` and ``integ >>> 8`` after that update, so both paths carry the same delay. The sum is exact. While locked it saturates to 24 bits. While unlocked one UI is subtracted above +3 x 2^20 or added below -3 x 2^20, and the result then saturates. The lock state is read as held before edge 10.
- ``rx_lock`` of a word is the checker state after that word. ``rx_err`` shows the differences of every word compared while locked, so the word that drops the lock shows its errors with ``rx_lock`` at 0 (it can raise ``rx_trig`` but is not counted), and ``rx_err`` is 0 on invalid words. On an invalid word ``rx_lock`` shows the held state.
- An error in the check state returns to the search, and the next valid word is the first search word. The PRBS generator history is a shift register of received bits in serial order. PRBS31Q seeds from the last 31 bits of the two latest search words, and an all-zero seed keeps the search with the latest word held.
- The loss window starts at lock and counts words compared while locked. The lock drops on the word that brings the errored count to ``loss_count``, and both counts restart after ``loss_window`` words. A value of 0 in ``lock_run``, ``loss_count`` or ``loss_window`` acts as 1.
- The user-pattern search counts valid words from the first reference word (word 0). Words 0 and 1 are the reference, the comparison against pattern word ``p`` is decided at word ``p + 4`` and the first checked word is 5 words after that. Without a match the next search starts after word ``PAT_LEN + 3``.
- The channel rounds with ``floor(r + 0.5)`` before the saturation to -32 and 31.
- The top counts from its port registers. The histogram takes the eight symbol positions of a cycle in order and closes a row after every ``size`` positions. ``rx_trig`` is registered two cycles after the port registers, for a lane-masked error or for a block that ended above the limit in the cycle after those port registers.

Not covered
-----------

The model has no register port, reset crossing, sample buffer or error log. The user-pattern schedule is counted in valid words, so the cases keep ``adc_valid`` high after the first four lines.
