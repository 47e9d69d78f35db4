Turaco-CDR plan
===============

Turaco-CDR is the receive side of an eight-lane PAM4 bit-error-rate tester in ASAP7 at 800 MHz. Each lane takes eight 6-bit ADC samples per cycle (6.4 GBd, 12.8 Gb/s), recovers the symbol timing with a four-tap polyphase interpolator steered by a Mueller-Muller timing loop, equalizes with an FFE and a one-tap DFE, slices to PAM4 and checks the symbols against PRBS13Q, PRBS31Q or a user pattern. Shared logic along the east edge counts errors per lane, builds a histogram of errored Reed-Solomon symbols per block, raises the error-out trigger and serves the register port. The ports and registers are specified in the Turaco-CDR interface note. This plan is the specification of everything behind them.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - lane partition
     - ``cdr_lane``, hardened once and placed as ``u_lane0`` (north) to ``u_lane7`` (south)
   * - top level
     - ``turaco_cdr``
   * - clocks
     - ``clk`` (1.25 ns functional, 10 ns shift), ``reg_clk`` (10 ns)
   * - modes
     - ``func``, ``shift`` (``scan_en`` = 1 and ``test_mode`` = 1)
   * - resets
     - ``rst_n``, ``reg_rst_n``
   * - FFE size
     - ``FFE_TAPS``, 2 to 4, default 2 (see Sizes), set in ``cdr_lane`` only
   * - memories
     - ``fakeram_256x64`` behind ``sram_256x64``, ``fakeram7_128x64`` behind ``sram_128x64``

The lane has one clock and one synchronous reset. Every crossing between ``reg_clk`` and ``clk``, and every reset synchronizer, is in the top.

Lane pipeline
-------------

Edges are counted from the edge that registers the ADC word at the lane input (edge 0). Every stage below is one register stage.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - 0
     - input
     - ``adc_data`` and ``adc_valid`` registered, no logic in front. The previous word is kept beside it, giving a 16-sample window
   * - 1
     - interpolator products
     - base select and 32 products of a 6-bit sample by an 8-bit coefficient. The signal detector counts the input word
   * - 2
     - interpolator sum
     - four products summed, rounded and saturated to the 8-bit output ``y``
   * - 3
     - FFE products
     - ``FFE_TAPS`` products per symbol
   * - 4
     - FFE sum
     - sum, rounding and saturation to the 8-bit equalized sample ``z``
   * - 5
     - DFE speculation
     - four candidate decisions and errors per symbol, one per value of the previous decision
   * - 6
     - DFE resolution
     - 8-deep select chain seeded by the last decision of the previous cycle. Decisions ``d`` and errors registered
   * - 7
     - detector, checker
     - Mueller-Muller term per symbol. Expected symbols compared, bit error vector and lock state registered
   * - 8
     - detector sum, lane outputs
     - sum of the eight terms. ``rx_dec``, ``rx_err``, ``rx_valid``, ``rx_lock`` leave the lane from registers
   * - 9
     - loop gain
     - proportional term ``TED * Kp`` registered, integral path updated
   * - 10
     - phase and coefficients
     - phase accumulator updated, coefficient set looked up, coefficient registers, base and ``rx_phase`` index registered together
   * - 11
     - lane phase output
     - ``rx_phase`` leaves the lane from a register

The adaptation runs beside stages 7 and 8 and is outside the timing loop.

Timing loop latency
~~~~~~~~~~~~~~~~~~~

The loop closes when the coefficient registers that the interpolator multipliers read hold a value that depends on a sample registered at edge 0. For a sample that the interpolator uses in the cycle after edge 0 that is edge 10. The worst sample is used one cycle later. The last sample of a word (window index 15) is never used in its own cycle, and a sample that only interpolated symbol 7 uses reaches the FFE one cycle later because of the FFE framing below. Neither delay adds to the other, so the worst sample closes the loop at edge 11, one edge inside the 12 that the requirements allow.

The margin comes from two choices. The product and sum of the detector stay apart, but the coefficient lookup shares stage 10 with the phase update (an adder, the wrap logic and a 64-entry table), and the loop gain multiply has its own stage 9 so that stage 10 stays short. The multipliers of stage 9 read a copy of ``LOOP_GAIN`` that the loop filter registers beside them, so that the register block's wire and the gain bits' fanout stay off the integral's path (the lane of 04309aa missed setup by 16.6 ps on that path before its ECO). A new gain therefore reaches the loop one cycle after its write; the copy is outside the timing loop.

``rx_phase`` reports the index registered beside the coefficient registers and passes two output registers (the lane's at edge 11 and the top's at edge 12). The loop latency run replays the same stimulus with the worst-placed sample changed so that a decision flips, takes the first cycle at which ``rx_phase`` differs, and subtracts the two output registers.

Sample to trigger
~~~~~~~~~~~~~~~~~

The bit error vector is registered at edge 7 and leaves the lane at edge 8. The top captures it at edge 9 in its port registers. For the lane mask it masks and reduces each lane at edge 10. For the block trigger the histogram splits the word into rows, counts the errored RS symbols of each row and compares the open block's sum with the limit in the same cycle, and registers the block trigger at edge 10. Either registers ``rx_trig`` at edge 11. The worst sample adds one edge, so the trigger latency is 12 edges against the 14 allowed on both paths. In the user-pattern mode the expected symbols come from words read ahead of use, so the pattern memory and its bank select are off this path.

Interpolator
------------

The window ``x[0..15]`` holds the previous word in indices 0 to 7 and the current word in 8 to 15. The phase ``P`` is a 24-bit two's complement accumulator with ``2^22`` per UI, covering -2 to +2 UI. Its bits [23:22] are the integer part ``p_int`` (-2 to 1) and bits [21:16] the coefficient-set index ``m`` (0 to 63). Symbol ``k`` is interpolated at position ``k + 4 + p_int + m/64``. With the base ``n = k + 4 + p_int``:

``y[k] = sat8((c(-1,m) x[n-1] + c(0,m) x[n] + c(1,m) x[n+1] + c(2,m) x[n+2] + 16) >>> 5)``

where ``sat8`` saturates to -128 to 127 and ``>>>`` is an arithmetic shift. So ``y`` is in half ADC codes. The window indices used run from 1 to 14.

The coefficient sets are minimum-mean-square-error weights for the reference channel (see Reference channel below), 8-bit signed values scaled by 64 and rounded half away from zero. They are generated by the model (``python3 -m model table``), and the RTL holds the printed table as a constant, so both use the same 64 sets.

Set ``m`` is designed for the channel phase at which the loop uses it at lock. The detector balances the first precursor against the first post-cursor, and the reference pulse has equal cursors when it is sampled ``t_MM`` = (0.55 - 0.40) / (0.55 + 0.40) = 0.158 UI after its peak. Set ``m`` is therefore computed for samples taken ``m/64`` UI before that point. For random PAM4 symbols it minimizes the mean square difference between the interpolated pulse and the true pulse at ``t_MM``, over every cursor, plus the channel noise and ADC rounding that the weights pass (0.5 codes rms and 1/12 code squared), under one constraint: the interpolated first precursor equals the interpolated first post-cursor. The constraint puts the detector zero where ``P`` plus the channel phase equals ``t_MM``, so the lock phase moves one for one with the channel phase.

Set 0 is (0, 64, 0, 0), so an ISI-free input passes unchanged at ``P`` = 0. The outer weights lie within -28 to 0 and the inner ones within 0 to 76. The magnitudes of a set sum to at most 126, so ``y`` stays within -125 to 123 and ``sat8`` never acts.

FFE
---

The FFE works on a frame shifted by one symbol, so that the precursor of every symbol is already in hand. In the cycle after ``y`` of interpolator word ``t`` is registered, the FFE output word holds the symbols ``y_prev[7], y[0], ..., y[6]``, where ``y_prev`` is word ``t - 1``. The sequence index of FFE symbol ``k`` is therefore ``8t + k - 1``. With ``s`` that sequence:

``z[i] = sat8((c_pre s[i+1] + c_main s[i] + c_post2 s[i-2] + c_post3 s[i-3] + 32) >>> 6)``

``FFE_TAPS`` = 2 keeps the precursor and main taps, 3 adds the second post-cursor and 4 the third. The first post-cursor is left to the DFE. Coefficients are 8-bit with 64 = 1.0, signed except for the main tap, which is unsigned (0 to 255).

DFE and slicers
---------------

The slicer levels are fixed at ``L`` = 16 (targets -48, -16, 16, 48, thresholds -32, 0, 32). For symbol ``i`` with previous decision ``d[i-1]``:

- ``u[i] = z[i] - h1 d[i-1]``
- ``d[i]`` = -3 below -32, -1 below 0, +1 below 32, else +3
- ``e[i] = sat8(u[i] - 16 d[i])``

Stage 5 computes ``d`` and ``e`` for each of the four values of ``d[i-1]`` (``3 h1`` is kept in a register beside ``h1``). Stage 6 resolves symbol 0 from the last decision of the previous cycle and each later symbol from the one before it. Invalid words leave the resolution register unchanged.

Mueller-Muller detector and loop filter
---------------------------------------

The detector uses the FFE output before the DFE, so that the DFE tap does not move the lock point:

``TED = sum over i of (z[i] d[i-1] - z[i-1] d[i])``

over the eight symbols of a word, with the last symbol of the previous valid word for ``i - 1`` of symbol 0. The term equals ``e'[i] d[i-1] - e'[i-1] d[i]`` with ``e' = z - 16 d``, the slicer error before the DFE. Its mean is proportional to ``h(+1) - h(-1)`` of the equalized pulse, so the loop locks where the equalized first precursor equals the first post-cursor, which the FFE does not touch.

The loop filter in each valid cycle:

- ``prop = TED * kp_mant << kp_shift``
- ``integ = sat32(integ + (TED * ki_mant << ki_shift))``
- ``P = P + prop + (integ >>> 8)``

While the checker is locked, ``P`` saturates at the ends of its range. While it is unlocked, ``P`` moves back by exactly one UI (``2^22``) whenever the result passes +0.75 UI, and forward by one UI below -0.75 UI, so the loop always locks within 0.75 UI of the centre and keeps at least 1.25 UI of range for jitter on either side. The move slips one symbol, which the unlocked checker absorbs. With ``loop_freeze`` = 1 both ``P`` and ``integ`` hold.

Gains
~~~~~

A first-order loop with detector gain ``K_d`` (TED units per UI) and proportional gain ``K_p`` (UI per TED unit) has its jitter-transfer corner at ``f_c = K_p K_d f_clk / (2 pi)``. For ``f_c`` = 6.4 GHz / 1667 = 3.84 MHz at ``f_clk`` = 800 MHz the loop needs ``K_p K_d`` = 0.0301 per cycle. ``K_d`` is measured on the reference channel by the model. The reset gains are given in the model's derivation table (Gain derivation below), and the bench measures the corner.

Reference channel
~~~~~~~~~~~~~~~~~

The bench and the model use one channel. Symbol ``n`` with level ``a(n)`` (-3, -1, +1, +3) has the pulse response ``g(t - n)`` (``t`` in UI), with its peak at ``t = n + 1`` and half-Gaussian flanks:

- ``g(t) = exp(-(t - 1)^2 / (2 * 0.40^2))`` for ``t < 1``
- ``g(t) = exp(-(t - 1)^2 / (2 * 0.55^2))`` for ``t >= 1``

The received signal is ``r(t) = 8 * sum over n of a(n) g(t - n)`` in ADC codes, so an outer symbol peaks at 24 codes. At the peak the first precursor is 0.04 and the first post-cursor 0.19 of the main cursor. The ADC takes sample ``j`` at ``t = j + phi + J sin(2 pi f j / 6.4 GHz)``, where ``phi`` is the sampling phase offset and ``J`` and ``f`` the sinusoidal jitter, adds Gaussian noise of 0.5 codes rms (0 in the cases that are compared with the model), rounds with ``floor(r + 0.5)`` and saturates to -32 and 31. Symbols more than 2 UI after or 40 UI before the sample are ignored. Error injection replaces the level of a chosen symbol before the channel.

Acquisition
~~~~~~~~~~~

The plain loop locks at the detector's zero from channel phases of -3/16 to +3/8 UI. From the rest of the UI the zero falls midway between two baud-rate samples, where no four-tap set leaves an open eye with a balanced detector (the model's ``residual_isi`` gives 0.18 to 0.39 of the main cursor at -1/2 to -3/8 UI). A longer equalizer does not remove the gap: ``python3 -m model isi`` gives the residual ISI of the best balanced linear equalizer on 4, 6 and 9 baud-rate taps (the last contains every interpolator and FFE in series), and at -7/16 UI it is 0.393, 0.323 and 0.254 of the main cursor. There the baud-rate samples carry two neighbouring symbols at about equal weight, and no linear filter of them with a balanced detector leaves an open eye. The eye is open there at sampling points about 0.25 to 0.55 UI before the pulse peak, where the first post-cursor is 0.6 to 1.4 times the main cursor and the DFE cancels it. The lane reaches those points with a search for the eye, which starts only when the plain loop has not locked in 2,048 valid words. A signal detector holds the loop, the taps and the timeout while the input carries no signal, so that a loss of signal neither moves a locked lane nor sends it into the search.

Signal detector
^^^^^^^^^^^^^^^

The detector looks at the raw ADC word in the input register (edge 0) and counts large samples, those of 6 or more or of -7 or less. It counts them over blocks of 64 valid words (512 samples) and over each half of a block. The signal is present from reset. It returns in the word that brings the count of its block to 140. It is lost at the end of a half block with fewer than 56 large samples, and at the end of a block with fewer than 140. A loss is therefore seen 32 to 64 valid words after it starts, and a return within 18 to 104 words (the longer figure at the lowest rate of large samples below).

The detector counts samples rather than words with an outer level, so that a user pattern of inner levels only is seen. Such a pattern peaks at about 8 codes at 0.8 of the nominal amplitude. A threshold of 6 lies above six in seven samples of 4 codes rms of noise and below more than two in five samples of random inner levels at every channel phase. The counts are close to binomial, and ``python3 -m model detector`` gives the lowest rate of large samples over the UI (1/64 UI grid, 0.5 codes rms of channel noise) and the rates of false decisions that follow from it, with 12.5 million blocks and 25 million half blocks a second:

.. list-table::
   :header-rows: 1

   * - input
     - large samples (lowest over the UI)
     - false decisions
   * - PRBS13Q or PRBS31Q at 0.8 of nominal
     - 0.620
     - losses: none (below 10^-20 an hour)
   * - random inner levels at 0.8 of nominal
     - 0.428 (at +19/64 UI)
     - losses: about one in 16 hours
   * - one outer symbol in 16 at 0.8 of nominal
     - 0.465
     - losses: below one in 10^5 hours
   * - noise of 4 codes rms
     - 0.137
     - returns: below one in 10^4 hours. A half block misses the loss with probability 2 x 10^-4
   * - noise of 4.5 codes rms
     - 0.185
     - returns: about 8 a second
   * - noise of 5 codes rms
     - 0.232
     - returns: about one block in 60. A half block misses the loss in 7 of 10
   * - noise of 6 codes rms
     - 0.319
     - returns in 99% of blocks, and every half block misses the loss

The detector therefore assumes at most 4 codes rms of noise at the ADC while the signal is lost, which the interface note states as a requirement on the front end. Above that, false returns grow quickly. Each one runs the loop and the taps on noise until the next half block or block that misses its count, 32 to 64 words later. A user pattern is seen with false losses below one an hour when at least 0.42 of its samples are large at every channel phase. A pattern with fewer large samples is seen with more frequent false losses, and one below about 0.27 (140 of 512) is mostly taken as lost, so the lane holds. Alternating inner levels are such a pattern, with no large sample at -1/2 UI.

While the signal is lost:

- ``P`` and ``integ`` hold, as with ``loop_freeze``.
- No tap adapts.
- The timeout is held at zero.
- In the search, every word reloads the position's preset, restarts the checker and clears the dwell, so a dwell is judged only on words with a signal.
- In the measure state the word count and the sum hold.

The detector reads the ADC samples, not the equalized ones, so a lane whose main tap starts at half of its value (design review S1) still sees the signal, and the unlocked main-tap rule acts as before. The checker works as usual, and it loses its lock after ``loss_count`` errored words on noise. When the signal returns, a lane that was locked relocks at the phase and taps that it held. With the channel unchanged, a lane relocks within 160 valid words of the signal's return with PRBS13Q or PRBS31Q, and within 160 + ``PAT_LEN`` + ``lock_run`` + 8 valid words with the user pattern. Before the loss is seen the loop runs on noise for 32 to 64 words. On a plain lane that moves ``P`` by up to 4/64 UI. On a searched lane the offset, which noise no longer balances, drives ``P`` by about 0.1 UI at -1/2 UI (model), and the loop pulls it back after the relock.

Search for the eye
^^^^^^^^^^^^^^^^^^

The search finds the early and the late edge of an open eye with one preset of the taps and tracks at their midpoint. Its counters count the valid words that reach the detector (edge 7), and every decision below is taken on such a word with the signal present. A position is open when the checker locks there within a dwell, and closed when a whole dwell passes without a lock. The dwell is 256 words for PRBS13Q and PRBS31Q and 1,024 for the user pattern, whose scan alone takes 512 cycles.

The first 8 words of every dwell restart the checker and reload the preset, as a word without signal does, and they count toward the dwell. Up to seven words between the input register and the detector were interpolated before the move, and a checker that took them as its reference or its lock run would judge the old position. The dwell then leaves 248 words for the PRBS checker and 1,016 for the user pattern. The PRBS checker needs one or two words to seed and ``lock_run`` words to lock, so a search can find an open position only with ``lock_run`` of 240 or less. The user-pattern checker needs two reference words, ``PAT_LEN`` scan cycles and ``lock_run`` words, which fits every ``PAT_LEN`` and ``lock_run``.

The presets are loaded into the main tap and ``h1`` accumulators as by a host write:

.. list-table::
   :header-rows: 1

   * - preset
     - main tap
     - ``h1``
   * - 0 (the reset taps)
     - 64
     - 0
   * - 1
     - 88
     - 12
   * - 2
     - 128
     - 20
   * - 3
     - 168
     - 28
   * - 4
     - 208
     - 36

Every move of ``P`` below is loaded into the phase register (edge 10) while the loop is held, wraps into -1/2 to +1/2 UI (one UI is added below -1/2 UI or subtracted at +1/2 UI and above), restarts the checker, clears the dwell and loads the preset in use. While searching, the main tap and ``h1`` adapt with step exponent 5 whatever ``ADAPT_STEP`` holds, and every other rule of the adaptation stays.

- Track: the loop runs as above. A timeout counter counts the words in which the checker is unlocked. It is held at zero while the checker is locked or off, while ``loop_freeze`` is 1 and while no signal is seen. When it reaches 2,048 it clears and the lane enters the scan with preset 0. ``P`` is rounded to the nearest multiple of 1/16 UI (``P = (P + 2^17) & ~(2^18 - 1)``) and wrapped. Lock in the same word wins.
- Scan: after a closed dwell the lane takes a scan step: ``P`` steps by +1/16 UI and the next preset (modulo 5) is loaded. Because 16 positions are one more than a multiple of 5, every position meets every preset within five sweeps and any five neighbouring positions within one. A lock goes to the back walk with the same preset. A lock in the scan is never taken as the lock point, whatever ``lock_run`` holds.
- Back walk: ``P`` steps by -1/16 UI after each lock. The first closed dwell marks the position before the early edge, and the lane goes to the width walk with a step of +1/16 UI.
- Width walk: ``P`` steps by +1/16 UI, and each lock adds one to the count of open positions and steps on. At the first closed dwell after ``n`` open positions (``n`` at least 1) ``P`` moves back by ``(n + 1)/32`` UI to the midpoint of the open positions, and the lane goes to the centre dwell. A closed first dwell is repeated once at the same position. If the repeat is closed too, the lane takes a scan step from that position.
- Centre dwell: a lock enters the measure state with ``P`` where it is. A closed dwell is repeated once at the same position, and a second closed dwell takes a scan step.
- Measure: ``P`` and ``integ`` hold, and every tap adapts under the normal rules. The first 512 words are skipped and the raw TED of the next 256 is summed. The offset is the sum shifted right by 8 (floor). The lane then clears ``integ``, turns the offset on and returns to tracking. A loss of lock returns the lane to the centre dwell at the same ``P`` and preset, where a lock starts the measure again from word 0.

A position gets at most one second dwell. The repeat of a closed dwell and the return from the measure state both use it, and every move of ``P`` makes it available again. So a loss of lock in the measure state after a repeated centre dwell, or a second one, takes a scan step instead. The measure state leaves on a loss of lock whether or not the detector has seen the loss yet. The checker unlocks after ``loss_count`` errored words, usually before the loss is seen, and in the centre dwell every word without signal holds the dwell at zero until the signal returns.

Either walk ends after 14 open positions without a closed one. The back walk then steps +1/16 UI and starts the width walk, which leaves out the last position that it found open, so the width walk counts from the fourteenth. The width walk ends at its fifteenth open position and moves back by 15/32 UI to the midpoint of the first fourteen. The checker locks and restarts at every open position of the scan and the walks, so ``rx_lock`` is high there for exactly one cycle. ``rx_err`` stays 0, because the word after a lock is the restart.

Eyes narrower than a position can fall between the positions of the scan. The lane therefore counts its scan steps from the search entry. The 80th step, which ends the fifth sweep, is +3/32 UI instead of +1/16 UI, so the next five sweeps visit the midpoints between the first five sweeps' positions. The 160th step moves no ``P`` (159 moves in all), and the search gives up instead: the lane loads preset 0, returns to tracking with the offset off and sets ``STATUS`` [12], and the timeout starts a new search 2,048 words later. A scan step comes from a closed scan dwell, a closed repeat of the first width-walk dwell, a closed repeat of the centre dwell and a loss of lock in the measure state without a second dwell left. ``STATUS`` [12] clears at the next lock outside the search, at a host write and at reset.

With the offset on, the detector word that reaches the loop gain is ``(TED - offset) >>> 3``, so the loop has an eighth of its normal gain. The large ``h1`` and main tap of these points amplify the detector noise, and the open eye around the found point is narrow, so the full gain would walk the phase out of it (run records, Loop acquisition and gain). The subtraction and the shift are made where the detector sum is registered (edge 8), so the loop keeps its stages.

A later timeout searches again, and the next measure replaces the offset. The lane reset and every host write to the lane, to a register or a memory window (for example a pattern change or load, a checker restart, ``loop_freeze`` or a lane disable), return the lane to tracking with the offset off and the counters cleared, so a lane being configured never searches. A host write to the main tap or ``h1`` therefore also ends a search. ``STATUS`` shows the state in [8:7] (0 track, 1 search, 2 measure), the offset in [9], the walk in [11:10] while the state is search (0 scan, 1 back walk, 2 width walk, 3 centre dwell, including its repeat) and a search that gave up in [12].

The offset is measured once, with the taps 512 to 768 words after the centre lock, and it is not scaled when the main tap adapts further. A change of the main tap by a tenth moves the loop's zero by a tenth of the offset divided by ``K_d``, about 0.0125 UI for an offset of 100 TED units. We keep the single measure, because the drift is small against the eye. In the model, 100,000 words of tracking after a search at -3/8 UI (two seeds, offset 430) and -1/2 UI (offset 798) moved the main tap by at most 1 and ``P`` by at most 0.058 UI, with no drop of lock and 0 to 2 errored words.

The presets and the raised step exist because sign-sign adaptation does not open a closed eye by itself. From the reset taps, with the loop frozen at any point of the -1/2 UI channel, the checker never locked in the model. The main tap is unsigned for the same reason (0 to 255, 64 = 1.0), since the points before the peak need up to about 2.7 times the normal gain. The lane therefore has no polarity control, and a swapped pair must be corrected ahead of the lane.

Acquisition figures
^^^^^^^^^^^^^^^^^^^

The lane accepts input amplitudes of 0.8 to 1.2 of nominal, so that an outer symbol peaks at 19 to 29 codes. Above that the post-cursor of the searched points drives the ADC into its limits, and below it the presets lose their margins.

A lane has locked when ``rx_lock`` rises and stays high. After a search that is the lock at the centre position, and the one-cycle locks of the scan and the walks do not count. Lock times are counted in valid words from the first valid word after reset or after the host's last write. A line of the model's sweep is one valid word plus the four invalid words before it. With 0.5 codes rms of noise and no jitter, the rules give these bounds:

.. list-table::
   :header-rows: 1

   * - search
     - PRBS13Q, PRBS31Q (valid words)
     - user pattern (valid words)
   * - eye found on the first grid, every position answering the same
     - 31,232
     - 116,480
   * - both grids and two walk cycles (the stated bound)
     - 63,488
     - 238,592
   * - every search ends, locked or given up, within
     - 1,640,448
     - 5,818,368

The first row adds the timeout, five sweeps of 16 dwells, two walks of 14 open positions and a closed dwell each, the centre dwell and the measure state. The stated bound adds the timeout, 160 closed scan dwells and two walk cycles. A walk cycle is the scan lock, the back walk, the width walk with its repeated first dwell, the centre dwell with its second dwell and two measures, 34 dwells and 1,536 words in all. The last row lets each of the 160 scan steps end a walk cycle. Every bound counts words with the signal present, because a word without signal holds the search.

``python3 -m model sweep`` runs the lane from reset at every channel phase on a grid of 1/64 UI, with PRBS13Q, PRBS31Q and the user pattern, two noise seeds and 0.5 codes of noise, and asks that the lock holds for 5,000 cycles with no errored word after its first 1,000. Each run lasts up to 61,500 lines for PRBS and 235,100 for the user pattern, plus the hold. With ``gains=0.8,1.2`` it runs the ends of the amplitude range (PRBS13Q and PRBS31Q, one seed). The table gives the runs before and after the changes for the second review (1/64 UI):

.. list-table::
   :header-rows: 1

   * - channel phase
     - nominal amplitude, before
     - nominal amplitude, now
     - 0.8 and 1.2, before
     - 0.8 and 1.2, now
   * - -32 to -15
     - clean lock after a search, 11 and 13 errored words at -32 and -30
     - the same, 5 to 11 errored words in 3 runs at -32 and -30
     - clean after a search except 1 to 5 errored words in 4 runs, no lock in 2 runs at -32 (0.8)
     - clean after a search except 1 to 16 errored words in 6 runs at -32 to -28
   * - -14 to -11
     - plain lock, 1 to 44 errored words in 18 of 24 runs
     - unchanged
     - plain lock with 1 to 98 errored words
     - unchanged
   * - -10 to +21
     - clean plain lock within 681 lines
     - unchanged
     - clean, except 1 and 4 errored words at -10
     - unchanged
   * - +22 to +25
     - plain lock, 1 to 34 errored words in 15 of 24 runs
     - unchanged
     - 1 to 15 errored words, no lock in 4 runs at +24 and +25 (0.8)
     - 1 to 15 errored words, no lock in 2 runs at +25 (0.8)
   * - +26 to +31
     - lock in 29 of 36 runs, 24 of them with 1 to 35 errored words
     - lock in 33 of 36 runs, 23 of them with 1 to 91 errored words
     - lock in 10 of 24 runs, most with 1 to 115 errored words
     - lock in 17 of 24 runs, 12 of them with 1 to 115 errored words

The worst lock in the clean ranges is 20,730 lines for PRBS and 20,430 for the user pattern at nominal amplitude, 20,318 at 0.8 and 6,577 at 1.2. Only PRBS31Q at 0.8 and -32/64 UI, which locked in neither run before, now locks after 55,574 lines with 14 errored words. In the band from +22/64 to +31/64 UI the search often needs more than two walk cycles, and locks come up to 66,502 lines (PRBS31Q at +26/64 UI, nominal). The bound is therefore given for the clean ranges.

The lane therefore locks cleanly from -1/2 to -15/64 UI and from -10/64 to +21/64 UI. At the edges of the plain range the plain loop locks at the detector's zero, where the interpolated eye is narrow, and its errored words come at a rate of about one in 500 words. From +26/64 to +31/64 UI the open eye lies about 0.4 to 0.5 UI before the peak, needs a main tap of 140 to 180 and spans only 0.1 to 0.2 UI, so a static lane there sees errored words. With the grid offset, 3 of the 36 nominal runs there find no eye, against 7 before. These are the limits of the four-tap interpolator on the reference channel (Limits after a search).

Loss of signal
^^^^^^^^^^^^^^

``python3 -m model loss`` runs these cases of a loss (noise of 4 codes rms, every word valid, unless stated):

- Plain lanes at 0.01 k UI under 0.1 UI of jitter at the testbench's eight frequencies, with losses of 1,000 to 8,000 words (two seeds). Every lane relocks 43 to 61 words after the return, none starts a search, and the corner after the relock is 3.80 to 3.96 MHz. The lanes at 5 and 7 MHz count 0 to 2 errored words in the 4,000 cycles after the relock, at the rate at which they count them with no loss at all.
- Lanes that tracked after a search at -1/2, -3/8 and -1/4 UI, with losses of 500 to 2,000 words (two seeds). Every lane relocks 43 to 69 words after the return without a search, with no errored word in 4,000 cycles, and ``P`` ends within 0.041 UI of its value before the loss.
- A loss of 200 or 2,000 words in the back walk, the width walk or the centre dwell at -1/2 and -3/8 UI (two seeds). The lane tracks within 0.039 UI of the point that it finds without a loss, and 2 of the 24 runs with a loss count 2 errored words in 4,000 cycles.
- A loss of 200 or 2,000 words starting at word 0, 300 or 600 of the measure state at -1/2 and -3/8 UI (two seeds). Every lane returns to the centre dwell, measures again at the same ``P`` and turns its offset on, with no scan and no errored word in 4,000 cycles.
- Noise of 5 and 6 codes rms for 100,000 words on lanes that tracked after a search at -1/2 and -3/8 UI (two seeds), above the noise that the detector assumes. At 5 codes rms the detector takes 1.2% to 1.6% of the words as a signal, and the loop runs on them. ``P`` moves by 0.03 to 0.80 UI during the loss, both lanes at -1/2 UI search again after the return (relock after 2,897 and 2,959 words), and the lanes at -3/8 UI relock without a search after 67 and 1,098 words. At 6 codes rms 99% of the words pass as a signal, and every lane searches during the loss and relocks 310 to 2,166 words after the return.

Under 0.1 UI of jitter at 5 and 7 MHz, above the corner, a plain lane's sampling point swings by up to 0.13 UI about its lock point, and it counts about one errored word in 10,000 cycles at the eye's late edge (model, 2 to 5 in 40,000 cycles at lanes 6 and 7 of the jitter run, none at 4 MHz and below). This is so with or without a loss, and it is the plain loop's own jitter tolerance, which stays open. The testbench's check of 4,000 cycles with no errored word after the relock fails now and then on those lanes for that reason.

Limits after a search
^^^^^^^^^^^^^^^^^^^^^

The jitter-transfer corner of 3.45 to 4.22 MHz and the tolerance of 0.1 UI of sinusoidal jitter with no errored word hold only where the plain loop locks cleanly, which is half the UI. We found no sound fix in the lane for the other half, so the customer has to accept the ranges below in writing or ask for a different interpolator. Static figures are from the sweep (Acquisition figures), the jitter figures from the model's jitter runs and the testbench's searched-lane run.

.. list-table::
   :header-rows: 1

   * - channel phase (1/64 UI)
     - lock
     - corner under 0.1 UI of jitter
     - errored words under 0.1 UI of jitter
     - errored words with no jitter
   * - -10 to +21
     - plain, at the detector's zero
     - 3.79 to 3.94 MHz (model), 3.886 MHz (testbench)
     - none at 4 MHz and below, 2 to 5 in 40,000 cycles at 5 and 7 MHz
     - none
   * - -14 to -11 and +22 to +25
     - plain, at the edge of a narrow eye
     - not measured
     - not measured
     - about one word in 500
   * - -32 to -15
     - after a search, offset tracking at an eighth of the gain
     - 0.85 MHz at -1/4 UI (model), 2.18 and 1.03 MHz for lanes at -1/2 to -0.43 UI (testbench, seeds 1 and 2)
     - -1/2 UI unlocked in 3,568 to 4,273 of 4,500 cycles, -3/8 UI 103 to 624, -1/4 UI 1 to 146 (model). 16 to 304 a lane in 4,000 cycles (testbench)
     - none, except 5 to 11 in 3 of 108 runs at -32 and -30
   * - +26 to +31
     - after a search, eye of 0.1 to 0.2 UI
     - not measured
     - not measured
     - 1 to 91 in 23 of 36 runs, no lock in 3

Two things limit the lane. Above the corner, at 5 and 7 MHz, the plain loop no longer follows the jitter, and its sampling point swings by up to 0.13 UI about the lock point. It then counts about one errored word in 10,000 cycles at the eye's late edge, because the eye at the detector's zero leaves less than 0.13 UI to that edge. The requirement fixes the corner, so only a wider eye at the lock point would remove these words. After a search, the detector's mean has a slope close to that of the plain lock (about 800 TED units per UI at -3/8 UI) but a linear range of only about 0.25 UI, and beyond it the mean turns back. With 0.1 UI of jitter the residual phase error at an eighth of the gain leaves that range and the eye, which is 0.2 to 0.5 UI wide there. Both come from the four-tap interpolator's eye on the reference channel.

We tried three ways to close the gap after a search:

- The plain loop started at its own zero at -1/2, -7/16, -3/8 and +7/16 UI never locked, because the interpolated eye is closed there.
- Offset tracking at a quarter, a half and the full gain (shifts of 2, 1 and 0) and with the integral path off. At -1/4 UI the full gain raises the corner to 2.7 MHz, but every gain leaves 15 to 600 errored words in 4,500 cycles, and at -1/2 and -3/8 UI the lane is unlocked in most cycles.
- The midpoint of both edges instead of a fixed step into the eye. It removed most errored words of a static searched lock (2 of 108 runs from -1/2 to -15/64 UI still count 11 and 13), but not those under jitter.

A plain lock at these phases would need an interpolator that gives an open eye at the detector's zero, which four taps do not on this channel. Nor would more taps at the same sample rate, since nine general baud-rate taps still leave 0.254 of the main cursor at -7/16 UI (``python3 -m model isi``).

A detector on the first precursor alone, which leaves the post-cursor to the DFE, would remove that ISI. Four-tap sets with the precursor at zero leave 0.010 of the main cursor or less from -1/2 to +1/4 UI and at most 0.074 elsewhere (``python3 -m model bound``). We did not take it, because the precursor of this pulse is flat where those sets are needed. Its slope is 0.03 to 0.08 main cursors per UI from -1/2 to -1/4 UI, against 0.28 at 0 and 1.71 at +3/8 UI, so the loop gain would change about fifty-fold with the channel phase.

The jitter sets a bound of its own for a lane of this kind, with baud-rate samples, an equalizer that holds its taps over a jitter period and a loop of one integration. Such a loop at the highest corner that the requirement allows (4.22 MHz), with the lane's 11 cycles of delay, leaves 0.046 UI of 0.1 UI of jitter at 2 MHz, 0.085 UI at 4 MHz and 0.122 UI at 7 MHz. For each channel phase and each jitter frequency of the testbench, ``python3 -m model bound`` fits a nine-tap FFE and a one-tap DFE to that tracking error by least squares, holds them over the jitter period with the slicer levels where they are, and gives the errored symbols expected in the 4,000 cycles that the testbench checks, with 0.5 codes rms of noise and the ADC rounding. A time-domain simulation of the same equalizers gives the same counts within a fifth (four cases, two seeds each). The loop's own noise, coefficient rounding and adaptation are left out, which favours the lane, while an equalizer fitted to the error rate itself might do somewhat better than least squares. The figures are therefore an estimate, not a proof:

.. list-table::
   :header-rows: 1

   * - channel phase (UI)
     - 3 MHz
     - 4 MHz
     - 5 MHz
     - 7 MHz
     - 5 MHz at 0.05 UI
     - 7 MHz at 0.05 UI
   * - -1/2
     - 42
     - 250
     - 580
     - 1,200
     - 2.0
     - 18
   * - -7/16
     - 36
     - 300
     - 730
     - 1,500
     - 0.88
     - 13
   * - -3/8
     - 20
     - 270
     - 660
     - 1,400
     - 0.13
     - 5.0
   * - -5/16
     - 0.70
     - 67
     - 290
     - 820
     - below 0.001
     - 0.079
   * - -1/4
     - below 0.001
     - 1.4
     - 45
     - 310
     - below 0.001
     - below 0.001
   * - -3/16
     - below 0.001
     - below 0.001
     - 0.25
     - 38
     - below 0.001
     - below 0.001
   * - -1/8 to +3/16
     - below 0.001
     - below 0.001
     - below 0.001
     - 0.073 or less
     - below 0.001
     - below 0.001
   * - +1/4
     - below 0.001
     - below 0.001
     - 0.023
     - 5.7
     - below 0.001
     - below 0.001
   * - +5/16
     - below 0.001
     - 0.067
     - 3.8
     - 80
     - below 0.001
     - below 0.001
   * - +3/8
     - 0.027
     - 5.9
     - 63
     - 340
     - below 0.001
     - 0.002
   * - +7/16
     - 4.1
     - 82
     - 290
     - 810
     - 0.015
     - 0.90

With 0.1 UI of amplitude, as this plan and the testbench read the tolerance, the estimate leaves only the phases from about -1/8 to +3/16 UI free of errored words at 7 MHz, and from about -3/16 to +1/4 UI at 5 MHz, whatever interpolator or detector feeds the equalizer. The baud-rate samples elsewhere carry two neighbouring symbols at nearly equal weight, and a small phase error moves that weight between them. A loop of higher order could follow the jitter more closely above the corner only with a shaped transfer that the requirement does not describe. Read as 0.1 UI peak to peak (0.05 UI amplitude), the bound leaves -5/16 to +3/8 UI clean and still counts errored words from -3/8 UI through 1/2 UI to +7/16 UI at 7 MHz.

No reading of the tolerance therefore makes every phase clean. The customer's choices are to accept the ranges above, or to set each lane's ADC sampling phase to within about -1/8 to +3/16 UI of the pulse peak (a phase step on the ADC clock, outside this block), or to give the lane a second sample per UI, which the requirement does not provide. Inside that phase range the lane as it stands locks without a search and meets the corner, and it counts errored words under 0.1 UI of jitter only at 5 and 7 MHz, about one in 10,000 cycles.

Testbench checks
^^^^^^^^^^^^^^^^

The testbench checks the acquisition against these rules. Cycles are counted at the lane input, and 16 cycles are allowed from there to the ports.

- Lock: the cycle in which ``rx_lock`` rises and then stays high. For a searched lane that is the centre lock, which ``STATUS`` shows as measure ([8:7] = 2) in the cycles after it. The one-cycle ``rx_lock`` pulses of the scan and the walks are not a lock and are not drops of a lock.
- Lock time: within the stated bound of Acquisition figures (63,488 valid words for PRBS, 238,592 for the user pattern), at channel phases in the clean ranges (-32/64 to -15/64 and -10/64 to +21/64 UI) and at amplitudes of 0.8 to 1.2 of nominal. Amplitudes outside that range, such as 0.4 and 1.9, are outside the specification.
- Hold: after the lock no drop and no errored word for 4,000 cycles, in the clean ranges only. A searched lane turns its offset on 768 words after the centre lock, or after a second centre dwell and measure (up to 2,048 words with signal for PRBS, 3,840 for the user pattern) when it lost its lock in the measure state. The testbench therefore polls ``STATUS`` for track with the offset on ([9:7] = 4) within that time instead of reading it once.
- Loss of signal (noise of 4 codes rms, every word valid): no search (``STATUS`` [8:7] stays 0 on a tracking lane), ``PHASE`` holds from 80 cycles after the loss starts (112 in the rare case, 2 x 10^-4, that a half block misses the loss), so an unlocked lane no longer wraps its phase during the loss, and the lane relocks within 160 cycles of the return with PRBS. A searched lane's ``P`` ends within 1/16 UI of its value before the loss.
- Measure state: a loss during the measure state ends with the offset on at the same ``P`` and with no scan (``STATUS`` [11:10] never reads 0 while [8:7] reads 1 after the loss).
- No eye: a lane whose checker expects a pattern other than the one sent sets ``STATUS`` [12] and reads [8:7] = 0 between 2,048 + 160 x 256 and 2,048 + 160 x 256 + 16 cycles after its first valid word (PRBS), and its next search starts 2,048 words later.
- Walks: while searching, ``STATUS`` [11:10] reads the walk, and ``rx_lock`` pulses at every open position.
- Jitter on searched lanes, and errored words in the band from +22/64 to +31/64 UI and at -14/64 to -11/64 UI, are open (Limits after a search). Those checks are expected to fail until the customer decides.

Gain derivation
~~~~~~~~~~~~~~~

The model measures the mean TED against ``P`` with the loop frozen on the reference channel (``python3 -m model gains``). Its slope at the zero (``P`` = 0.160 UI at a channel phase of 0) is ``K_d`` = 711 TED units per UI with the reset taps, 710 with 0.5 codes of noise and 727 with the adapted taps.

The reset ``LOOP_GAIN`` is 0x174A (``Kp`` = 10 << 4 = 160, ``Ki`` = 7 << 1 = 14). The requirement of 3.84 MHz is checked by the testbench at 0.1 UI of sinusoidal jitter, where the lane model puts the corner at 3.87 MHz and the slow-jitter gain at 0.98 to 0.99 (``python3 -m model loop``). With jitter of that size the sampling point sweeps most of the detector's linear range, so the effective gain is below ``K_d``. The linear loop with ``K_d`` = 711 and the loop delay of 10 to 11 cycles has its corner at 4.94 to 5.20 MHz with 0.07 dB of peaking, which is the small-signal corner. The gain that the search of ``gains`` offers for the linear loop, 0x2371, puts the corner at 0.1 UI at 2.87 to 2.98 MHz (``python3 -m model loop 2371``). The Turaco-CDR reference model note gives the full tables.

Adaptation
----------

All taps use sign-sign LMS. Each tap has a 20-bit accumulator ``A`` whose bits [19:12] are the 8-bit coefficient. In each valid cycle the tap adds ``v << step`` to ``A``, saturating, where ``v`` is the sum of eight votes over the symbols of the previous valid decision word, ``sgn(x)`` is +1 for ``x >= 0`` and -1 otherwise, and ``e`` is the DFE error:

- FFE tap at offset ``j``: vote ``-sgn(e[i]) sgn(d[i-j])`` (``j`` = -1 for the precursor, 0 main, 2 and 3 post-cursors)
- DFE tap: vote ``+sgn(e[i]) sgn(d[i-1])``

The main tap's accumulator is unsigned and saturates at 0 and ``2^20 - 1``, the others at ``-2^19`` and ``2^19 - 1``. A frozen tap keeps its accumulator. The precursor adapts only while its freeze bit is 0 and ``loop_freeze`` is 1, because with the loop closed the detector would read zero at every phase once both the precursor and ``h1`` cancel their cursors. Its freeze bit resets to 1, so it holds its programmed value in normal operation.

The main tap has one more rule while the checker is unlocked. If at most one of the eight decisions of the word is an outer level (plus or minus 3), ``v`` is +8. If at least seven are, ``v`` is -8. Otherwise the LMS vote applies. Without it a lane whose levels start near half amplitude settles there, because inner and outer symbols then pull the main tap equally hard in opposite directions and every decision is an inner level.

No tap adapts while the signal detector sees no signal (Acquisition). A host write to a tap register sets its accumulator to ``{value, 12'b0}``.

Step exponents run from 0 to 9, and larger values act as 9. At 9 a tap moves by at most one coefficient step a cycle. At 10 and 11 the main tap and ``h1`` dithered by two and four steps a cycle, which kept the checker unlocked and let the phase walk by up to 0.6 UI, against the 0.5 UI allowed at the largest steps (run records, Loop acquisition and gain).

Checker
-------

The checker turns the decisions of a valid word into 16 bits in the serial order of the interface note and compares them with the expected bits.

PRBS
~~~~

PRBS13Q uses ``s(n) = s(n-1) xor s(n-2) xor s(n-12) xor s(n-13)`` and PRBS31Q uses ``s(n) = s(n-28) xor s(n-31)``, two bits per symbol, Gray coded as in IEEE 802.3 clause 120. Both generators advance 16 bits per valid word.

- Search: the last 13 received bits (PRBS13Q) or 31 received bits from two consecutive valid words (PRBS31Q) are loaded as the generator state. A state of all zeros is rejected and the search goes on.
- Check: each valid word is compared with the prediction. An error sends the checker back to the search. ``lock_run`` error-free words in a row give lock.
- Locked: ``rx_err`` shows the differences. Within each window of ``loss_window`` valid words, ``loss_count`` errored words drop the lock and restart the search.

With error-free input, PRBS13Q locks ``lock_run + 1`` valid words after the search starts and PRBS31Q ``lock_run + 2``. At the reset ``lock_run`` of 32 that is 33 and 34 cycles.

User pattern
~~~~~~~~~~~~

The pattern memory holds ``PAT_LEN`` words of 32 symbols, read as one circular pattern. In the search the checker takes two consecutive valid received words (16 symbols) as a reference and scans the pattern one word per cycle, comparing the reference against every symbol offset that starts in that word, with the window running on into the next word. The first match gives the alignment. The checker then keeps a symbol pointer that moves 8 symbols per valid word, reads each pattern word ahead of its use (one word per 4 cycles, alternating banks) and checks and locks as for PRBS. A match that is wrong gives errors in the check and a new search.

The scan is not tied to the reference. It reads pattern word 0 in the first cycle of the search and the next word in every cycle after that, whether or not a valid word arrives, and wraps from word ``PAT_LEN - 1`` to word 0. When ``PAT_LEN`` is odd both of those words are in one bank, so the scan idles for one cycle at the wrap. A window is compared in the cycle after the read of the word it runs into, which is two cycles after its own word's read except across the idle cycle, where it is three, and the comparisons count from the cycle after the second reference word. A match is decided two cycles after its comparison. The word in flight in that cycle is not checked, and the check starts with the fourth valid word after it (the fifth if no valid word is in flight). If none of ``PAT_LEN`` comparisons matches, the first valid word from the second cycle after the last comparison and the valid word before it become the new reference, and the scan carries on where it is.

Note that a register write that selects the user pattern starts the search, so the first alignment after it depends on the number of cycles before the first valid words. After an error in the check, with a valid word in every cycle, the first window compared starts in word 0.

The worst-case lock time with error-free input is ``PAT_LEN + lock_run + 8`` valid words, which is 552 cycles at the reset settings.

Pattern memory reads take 2 cycles from the address register to the data register. The macro's output is registered through the bank-select mux, whose select is a registered copy of address bit 0.

Sample buffer
-------------

Two ``fakeram_256x64`` banks form 512 words, bank = word address bit 0. While armed, the capture writes one word in every cycle, valid or not, so the banks alternate. The word written holds the ADC word registered at edge 0 and the lane's ``rx_dec`` output of the same cycle. After a trigger (``trig_in``, or ``force``) it writes ``post_count`` more words and stops, leaving ``stop_ptr`` at the oldest word. So it holds 512 consecutive cycles around the trigger. The lane registers ``trig_in`` once, so with ``rx_trig`` rising at the port on ``clk`` edge T the newest word holds the ADC word registered at edge T + ``post_count`` + 1. A ``force`` acts in the cycle in which the lane takes the write.

Error log
---------

One ``fakeram7_128x64`` holds 128 entries. While enabled, each valid word with ``rx_lock`` 1 and a nonzero ``rx_err`` writes ``{rx_err, time stamp}``. The time stamp counts every ``clk`` cycle from the core reset in 48 bits (4.07 days at 800 MHz). In stop mode logging ends when 128 entries are written, in wrap mode the oldest entry is overwritten. The macro has one port, so the host reads the log only while logging is stopped.

Memory wrappers
---------------

The kit's macro model drives ``rd_out`` to unknown in any cycle after ``ce_in`` was low, so the owning units register read data in the cycle after the read, behind the bank-select mux, and never use ``rd_out`` otherwise. The ``fakeram7_128x64`` model used in simulation is the project's own. Every figure that rests on the macros' typical-only Liberty is an estimate.

Shared logic
------------

- Register crossing: the ``reg_clk`` half holds the request in registers and raises a request level, which crosses to ``clk`` through a 2-flop synchronizer. The ``clk`` half sees a request only on a rising level seen after its own reset, runs the access on the lane bus, holds the read data and raises a response level back through a 2-flop synchronizer. A ready level (``clk`` half out of reset and idle) crosses the same way. Address and data are held, not reset, so an access is issued whole or not at all.
- Lane bus: a pipelined request and response bus along the east strip, one register stage each way beside each lane. Each lane answers a request with ``cfg_ack`` after 2 cycles for a register and up to 5 for a memory window.
- Counters and histogram per the interface note. The bins share one 48-bit incrementer.
- Resets: ``rst_n`` passes a 2-flop synchronizer with asynchronous assertion in ``clk``, then 2 relay registers to every lane's ``rst_n`` pin, where the lane registers it once more. Every ``clk`` register of the top takes its reset through 3 registers after the synchronizer, so the whole core leaves reset in one cycle. ``reg_rst_n`` has a synchronizer with asynchronous assertion in ``reg_clk`` and a plain 2-flop synchronizer in ``clk`` for assertion and release.
- Clock gating: one wrapper around the kit's ICG cell. Its enable is ORed with the synchronous reset, so every gated register sees the reset, and its test enable is ``scan_en``. It gates configuration registers, adaptation accumulators, counters, the histogram, capture and log control, and the whole datapath of a disabled lane. The lane's ``rx_valid``, ``rx_err`` and ``rx_lock`` output registers stay on the free clock.

Sizes
-----

The requirements estimate 28,000 cells per lane and 10,000 at the top. The first synthesis gave the counts below (ASAP7, LVT, SS, flow synthesis, see the run records).

.. list-table::
   :header-rows: 1

   * - level
     - ``FFE_TAPS``
     - cells
   * - ``cdr_lane``
     - 2
     - 30,797
   * - ``cdr_lane``
     - 3
     - 34,503
   * - ``cdr_lane``
     - 4
     - 38,683
   * - ``turaco_cdr`` (own logic)
     -
     - 24,559

Two taps come nearest the estimate, so ``FFE_TAPS`` is 2. The top is 2.5 times its estimate, because the counters, bins and their snapshots alone hold about 4,000 flops. The planned size is therefore restated as 31,000 cells per lane and 25,000 at the top, about 273,000 in all. The locked limits (56,000 and 20,000 planned cells, with the sign-off's allowance of 1.5 times) still hold both levels.

The lane outline follows from the sizing rule and the top's shape. The core holds the routed lane at 53%, counting cells, taps and macros. Scan, repair, hold buffers and the clock tree added 6.3% to the synthesized cell area in the seventh pass (4,047 to about 4,300 um2), so the core is (1.065 x cells + taps + macros) / 0.53. The height stays at 84.24 um (39 steps of 2.16 um), so that eight lanes and their channels keep the top near four to one, and the width is rounded up to whole steps of 0.432 um. For the netlist of ``a62d068`` (4,047 um2 of cells, 92 um2 of taps by the estimate, 3,170 um2 of macros) that gives 173.23 x 84.24 um (14,593 um2, within the 14,900 um2 goal of the limits), and the routed lane of run ``route-lane-8`` fills 52.96% of its core. The seventh pass's outline, 176.26 um wide from the fifth pass's growth of 8%, left the routed lane at 52.0%. The top is 206.50 x 758.16 um (156,557 um2, 3.67 to 1) with 10.8 um channels between lanes, which keep the rows and tracks aligned, and margins of 4.32 um north and south, which keep it near four to one.

The macro row starts at the first x from 60 um, on the 48 nm M5 grid, at which every SRAM pin edge stands at least 1 um clear of the lane's M5 strap pairs (62.496 um). Where a strap crossed the mirrored ``u_pattern/u_bank1`` pin edge, the grid's VIA45 onto the SRAM's supply bar ended 39 nm from the router's M4 pin wires, which gave 18 M4.S.2 markers in every lane.

Implementation
--------------

Both levels go through one flow of our own (Yosys, then OpenROAD stage by stage), with a database after every stage. The lane is built first and the top reads its abstract and its timing models at SS, TT and FF.

.. image:: images/cdr_lane.png
   :alt: cdr_lane placement by unit

The routed lane (``make pictures``): the SRAMs in dark grey along the north edge (capture pair, pattern pair, error log), and the cells coloured by the unit whose registers they feed. The interpolator (orange) and the FFE (brown) fill the west half, the DFE (cyan), the detector (olive), the loop filter (light orange), the adaptation (light blue) and the acquisition (pink) the middle, and the checker (blue) and the register interface (purple) the east, beside the east pins (red). Clock buffers are black, cells that feed only ports grey.

Scan
~~~~

Synthesis maps every plain flop to ``DFFHQNx1``, because ``DFFHQx4`` has no scan twin. Before placement each of them is rebuilt as ``SDFHx1`` with the same name and nets, ``SE`` on ``scan_en``. The chains are stitched by location after a first global placement:

- Lane: 4 chains on ``clk`` (``scan_in[3:0]`` to ``scan_out[3:0]``), each one band of flops from south to north, walked in 10 um strips.
- Top: chains 0 to 31 pass through the lanes, 4 per lane. Chains 32 to 35 hold the top's ``clk`` flops and chain 36 its ``reg_clk`` flops. Within its band each top chain walks one clock net at a time (one clock gate's registers, or the ungated ones), nets in order of their mean height, so it crosses between clock-gate branches only where a net's registers end (13 to 30 nets a chain).
- The stages of every synchronizer and the four flops with an asynchronous reset stay plain flops, so no chain crosses between clocks or ends on a synchronizer's first stage.

``SDFHx1`` has only ``QN``, so every stage inverts the shifted data. The flow times the scan controls as free signals (the SDC's ``flow`` mode), so that placement and repair see the shift paths and fix their hold. Sign-off holds them by case analysis in ``func`` and ``shift``.

Clock trees
~~~~~~~~~~~

- Lane: one tree from the ``clk`` pin, built with BUFx4 to BUFx12 and clusters of up to 24 sinks, with the clock wires estimated on M5. The SRAM clock pins come off the net while the tree is built. Each then gets a leaf buffer of its own beside its pin, fed from the net that feeds the nearest register leaf, so that the SRAM is clocked at the depth of its neighbouring flops without loading their leaf.
- Top: see Top clock tree below. ``reg_clk`` has its own tree.
- Port budgets count from the mean clock arrival at the port registers once the tree is built.

The skew budget comes from the port budgets and the hold margins:

- Port registers stay within 62.5 ps of the mean arrival (the port skew limit of the sign-off configuration), so an integrator can use the port budgets as given.
- A register-to-register path without logic, such as a scan shift, has about 27 ps of hold slack at FF with no skew (clock to ``QN`` 43 ps, hold 6 ps, uncertainty 10 ps, lane run of the fifth pass). Arrivals at FF are about 0.57 of those at SS, so chain neighbours within about 47 ps of each other at SS need no hold buffer. Chains are stitched by location and by clock gate, so neighbours mostly share a leaf.
- Between any two registers of a clock the spread of arrival times at SS is at most 125 ps, a tenth of the period. Setup pays it once on the worst path, and a path without logic that crosses the whole spread needs about 44 ps of delay at FF, two delay cells.

``make check-targets`` reads the spread at the clock pins of flops and SRAMs (``register_skew``), with clock gates left out, because they sit high in the tree by design and their enables are timed as gating checks. ``report_clock_skew`` counts those enables and reads 292 ps at the lane and 461 ps at the top, where the registers spread over 101 ps and 208 ps (fifth pass, extracted, SS). In the lane two registers broke it on the new outline: ``rx_phase[6]``, which the builder hung on a branch net 80 um away, and the SRAM ``u_capture/u_bank0``, whose leaf buffer was fed beside a leaf at the root that clocks only the clock gates and the register trunk (181 ps against 370 to 460 ps for the flops, tree only, placement parasitics). SRAM leaf buffers now hang only beside leaves that clock flops, and the lane's early leaves get delay like the top's, which gave 369 to 479 ps on the same placement. At the top the builder balances the 45 gated branches of the strip only coarsely, so after it every leaf whose registers arrive on average more than 70 ps before the latest register gets a delay buffer beside its driver (``CLOCK_SPREAD_PS``, twelve rounds at most). On the fifth pass's placement 455 such buffers took the spread at global route from 174 ps (740 to 914 ps at SS) to 85 ps (827 to 912 ps), and the stage's instance count rose by only 309, because fewer hold buffers were needed. The spread of chain neighbours is not yet checked by a script. On the seventh pass's build the top's registers spread over 134.7 ps (647.2 to 781.8 ps, extracted, SS), because two stages of its tree were far from their estimate (run record Eighth pass: the lane at 53% and the top's register skew). On the eighth pass's build the lane's registers spread over 123.9 ps (292.7 to 416.7 ps) and the top's over 90.5 ps (694.1 to 784.6 ps, run ``route-top-8b``). On the ninth pass's top, rebuilt from its grid on the same tree, they spread over 85.1 ps (696.6 to 781.7 ps, run ``route-top-9b``). On the tenth pass's top, with its new tree, they spread over 86.1 ps (700.7 to 786.8 ps, run ``route-top-10``). On the eleventh pass's top they spread over 108.8 ps (672.5 to 781.3 ps, run ``route-top-11``), because the ECO's new route made the trunk's crossing 19 ps faster at FF and most registers moved earlier with it, while the latest port register stayed near its place. Release 1.0, rebuilt from the same files with the tree stage's mirroring step 0.9 um of HPWL apart, spread them over 103.2 ps (667.8 to 771.0 ps, run ``release-1.0``). Release 1.1, whose top mirrors no cells in the tree stage, spreads them over 105.5 ps (692.8 to 798.2 ps, run ``release-1.1``). The lane's 123.9 ps is 94.6 ps among its flops (292.7 ps at the adaptation's tap accumulators, behind their clock gates, to 387.3 ps at the checker) and its SRAMs' clock pins at 407.0 to 416.7 ps.

Top clock tree
~~~~~~~~~~~~~~

A BUFx12 at the ``clk`` port drives the wire along the channel between lanes 3 and 4. From the strip's west edge a binary tree of BUFx12, with branches of equal length and a repeater every 110 um at most, reaches a BUFx8 beside each lane's clock pin. Its buffers are marked as the tree builder's own, so the builder and later repairs leave its nets alone. The strip's registers and clock gates hang on one BUFx4 beside the tree's root, and the builder puts its balancing delay ahead of it. Clusters of at most 16 sinks within 30 um, and a buffer of its own for any group of registers more than 25 um from the buffer that drives them, keep the clock slew within the limit. Each clock gate's branch has its root buffer beside the gate, so that the gate (``ICGx1``) drives a short wire and the root buffer the long one. After the far groups are split off, every branch net whose loads reach over 60 um gets a level of BUFx12 of its own, one for each group of loads within 30 um, so that no branch buffer drives a long, heavily loaded net. Clock gates whose registers copy each other without logic between them (at least four such pairs: the histogram's 16 bin gates with its snapshot gate, each error counter's counter gate with its snapshot gate, and three groups of register-bus gates) hang on one BUFx12 of their own at their mean position, fed from the net that feeds the leaf buffer nearest that position, when they lie within 30 um of it (``CLOCK_COPY_GATES_UM``). No far buffer moves onto its net, because the tenth pass's copy of a BUFx8 leaf buffer, with a far leaf buffer moved onto it, gave the histogram's 18 gates up to 62.8 ps of slew at TT. Their clock paths then part below that buffer instead of just below the trunk, so the derates apply to less of them. The split of far sinks also covers the builder's delay nets (``CLOCK_SPLIT_DELAY_NETS``), which drove clock gates up to 70 um away: the request gate of bus stage 4 saw 63.6 ps of slew at its clock pin at TT in run ``route-top-9b``, a pin that sign-off's clock slew check does not read. On the tenth pass's top the histogram's 18 gates read up to 62.8 ps at their clock pins at TT on their copy of a BUFx8 leaf buffer, 8 of them over 60 ps (run record Tenth pass).

The strip is forty times taller than it is wide, and the builder gathers the branch points of a level near its middle. In the fourth pass it hung 44 buffers on branches 60 to 411 um away: the leaf of lane 7's port registers sat 411 um from its branch, saw 746 ps of slew at its input and clocked its 16 registers 290 ps after the mean arrival. After the builder, any tree buffer more than 60 um from its driver moves to the branch of the same depth, under the same clock gate, whose driver is nearest. Then every port register more than 20 ps from the mean clock arrival of all registers moves to the leaf within 40 um, under the same gate, whose registers arrive nearest the mean (``PORT_ALIGN_PS``). The ECO stage repeats that step on the extracted wires for port registers more than 20 ps from the mean (``ECO_PORT_ALIGN_PS``), because placement estimates left the sixth pass's scratch top with a port register 63.5 ps late at sign-off; on the seventh pass's top it moved 29 registers, and the worst stood 59.9 ps from the mean at FF. A move changes the clock of the moved register's scan neighbours too: in a trial of the tenth pass two port registers on one chain ended 56 ps apart and the shift between them missed hold by 0.5 ps at FF after the ECO's new route, so the ECO repairs hold again after its routing (Repair and routing). On the fourth pass's placement, with placement parasitics at SS in ``func`` and no hold repair (runs ``tree-top-4`` and ``tree-top-5``):

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass's tree
     - with the moves
   * - register arrivals
     - 678 to 1,024 ps
     - 653 to 804 ps
   * - port registers off the mean
     - 270 ps, 18 over 62.5 ps
     - 47 ps, none over
   * - worst clock slew at registers
     - 270 ps, 34 pins over 60 ps
     - 43 ps

With placement parasitics, one corner a session, against the previous tree (lane pins on the port's net, registers behind four BUFx4) rebuilt on the same placement (run ``base``, no hold repair):

.. list-table::
   :header-rows: 1

   * - figure
     - previous tree
     - this tree
   * - lane clock pins, SS
     - 538 to 770 ps
     - 389.3 to 389.5 ps
   * - registers' mean after the lane pins, SS / TT / FF
     - 92 to 324 / - / 47 to 164 ps
     - 322 / 229 / 177 ps
   * - port registers off the mean, SS / FF
     - 31 / 29 ps
     - 49 / 67 ps (3 over 62.5 ps at FF)
   * - worst clock slew at registers
     - 116 ps at SS, 202 pins over 60 ps
     - 30 ps at TT
   * - hold before repair, SS / FF (endpoints)
     - -149 (1,734) / -125 ps (2,571)
     - -102 (1,269) / -118 ps (2,134)
   * - hold after repair, SS / FF
     - not repaired
     - +16.8 / +11.8 ps, 5,872 HB4xp67

The lanes' timing models give an insertion delay of 297, 222 and 180 ps at SS, TT and FF (mid of rise, early and late). The remaining setup miss (-50.9 ps at SS) is the flow mode's free ``scan_en`` reaching the clock gates' SE pins, which neither sign-off mode times. Of the hold cells, 3,870 drive scan inputs: the 45 clock gates each have a branch below the trunk, chains are stitched by location, and neighbouring stages of different gates lose 17 to 30 ps at FF to the derates on the clock path that they do not share (run ``t6``). Delay buffers that balanced every gate's branch did not help (run ``fD``: 5,925 hold cells). Chains now take one gate's registers at a time (Scan). On the eighth pass's tree, before its repair, 95 scan inputs and 1,314 data inputs missed hold at FF with the placement estimate; most of the data inputs are copies without logic between branches, such as the histogram's snapshot of its bin counters, whose snapshot leaf the leaf balance delays by six buffers while the bins' leaf gets one, so that the snapshot registers are clocked 62.8 ps after the counters at FF (placement estimate on the eighth pass's tree, run record Ninth pass). A tighter leaf balance (``CLOCK_SPREAD_PS`` of 45 ps) moved both sides and saved 78 hold cells for 357 more delay buffers. The leaf balance only raises leaves that are more than 70 ps early, so a small gated branch can still launch into a larger one well before the larger one captures. After the balance, a leaf that launches at least four paths that miss hold at FF into registers of other leaves therefore gets a delay buffer, pass by pass for up to six passes, while its registers arrive more than 20 ps before the latest register, so that the latest arrival stays where it is (``CLOCK_PULL_PASSES``). With both changes on the placement of the ninth pass, the histogram's snapshot register ``held[13]`` went from -7.3 ps to +15.0 ps of hold at FF before repair: its clock path now parts from its counter's 155 ps further from the port at FF, and the counter's leaf has two delay buffers (``excerpts/tenth_pass_snapshot_hold_path.rpt``). Before repair 385 data inputs and 149 scan inputs missed hold at FF (1,314 and 95 before), one of them a histogram snapshot register (513 before), and the tree stage repaired 1,064 endpoints with 1,367 hold cells, against 2,020 with 2,404, with 686 delay buffers on leaves instead of 738 (run record Tenth pass).

With global route's parasitics the strip's registers read 54.1 ps later at FF on average than with the tree stage's placement estimate (466.8 against 412.7 ps on the tree of run ``route-top-10``), 44 ps of it on one net, the register trunk's 174 um crossing from the west column to the strip (``delaynet_40_clk``), while the lanes' clock pins move by -0.6 to +6.5 ps. Extraction after routing reads the registers 1.5 ps earlier than the placement estimate on average (-15.7 to +24.0 ps), so the placement estimate is the one that holds. Global route's repair had added 1,716 hold cells at 680 endpoints for this lag, on paths from the lanes' outputs into the strip that read up to 55.1 ps short there (``excerpts/eleventh_pass_clock_estimates.txt``, ``scripts/clock_estimates.tcl``). The top's global-route stage therefore leaves hold to the ECO, which sees extracted wires.

Repair and routing
~~~~~~~~~~~~~~~~~~

The tree stage runs in two sessions. The first builds and corrects the tree and repairs timing. The second mirrors cells where that shortens their wires (``optimize_mirroring``), checks the placement and writes the stage's reports. Run in the first session, the mirroring gave a different database from run to run on the same input, which every earlier step of the stage had written as the same bytes. In a session of its own it repeats exactly from a given folder, and in the lane from every folder that built it, but at the top it still moved with the folder: 284,024.6 um of HPWL from one and 284,025.0 um from another. The top therefore mirrors no cells in this stage (``CTS_MIRROR=0``), at a cost of 1.1% of HPWL, and its tree and global-route databases are then the same bytes from both folders (run record Release 1.1: a repeatable tree stage). Its detailed routing, ECO and final stage, run again from release 1.1's global-route database in another folder, wrote the same bytes too, but for the date line of each extraction, which the SPEF views carry fixed (run record The top's clock trunk on its routes).

Repair after the tree and at global routing sees SS for setup and FF for hold, with a hold margin of 15 ps in the lane and 5 ps at the top (``TREE_HOLD_MARGIN``). At the top only the tree stage repairs hold before routing (above). At the top 15 ps was larger than the estimate needs: 2,458 of the 4,740 endpoints that the eighth pass's tree stage repaired missed only the margin, while the routed hold slack of its scan inputs stayed within 3.6 ps of the tree stage's estimate for 95% of them (median 1.2 ps worse). A top built with 5 ps alone (run ``route-top-9``) passed its own sign-off but failed flat timing by 4.8 ps at SS on a scan input into the first register of a top chain, because the flat view takes its port reference among all registers, the lanes' included, 15.1 ps earlier at SS than the top's own, and the ECO repairs hold at FF alone. The ECO now gives the scan inputs of ``clk`` the extra hold that it gives the ADC inputs (below), and the top of run ``route-top-9b`` has 4,867 hold cells instead of 7,046, those on scan inputs 854 instead of 2,801 (run record Ninth pass). With the copy gates and launching leaves of the tenth pass, the top of run ``route-top-10`` has 4,378 (run record Tenth pass). Without hold repair at global route (Top clock tree), the top of run ``route-top-11`` has 2,935 (run record Eleventh pass). The lane's repair may use SLVT cells, within the limit of 35% of cells. Lane signals are routed on M2 to M6 and clocks on M4 to M6. Top signals go up to M7. The top's detailed routing stops after its six optimization and guide iterations, because the second pass stayed at 33 violations through the router's stubborn-tile iterations for over an hour, and the third pass's first such iteration grew to 36 GB in nine minutes at 37. Those violations lay on M3 beside the M2-to-M7 supply stacks in the east strip, whose seven-cut M3 landings crossed the vertical tracks under every strap; with one cut a layer (Power grids) the fourth pass routed clean by iteration 6. Rerouting the nets that the violations named, round by round, raised the third pass's 8 violations to 18, so the top does not do it. After detailed routing the parasitics are extracted with the platform's rules, and a scripted ECO stage repairs any setup or hold miss on the routed database (fill out, new cells legalized with the rest held, fill back). The lane's ECO routes incrementally; the top's takes the wires off every net and routes the block again from its guides, because incremental routing around the fourth pass's 643 hold buffers did not converge. When the router stops on a pin without access point (DRT-1231), the ECO takes the wires off that pin's net and routes again, four times at most. The ECO reads the extracted parasitics before the SDC, so that the port budgets refer to the register nearest the mean clock arrival of the routed block, as at sign-off, and the tree and global-route stages do the same with their estimates. With that order the ECO's view of hold equals sign-off's (+7.2 ps at FF on the ECO of ``fa179ab`` in both), and flat timing read the worst path into a lane (``g_bus[1]`` to lane 1's ``cfg_wdata`` register) 7.0 ps worse. The top's ECO therefore repairs hold to a margin of 10 ps and treats any slack below it as a miss. Its new route moves the repaired paths again (+1.8 ps at FF on ``route-top-10``), so it then extracts the block and repairs any hold slack under 8 ps a second time, routing only the nets that this touches (``ECO_LAST_HOLD_MARGIN``): on ``route-top-11`` 44 endpoints took 44 cells and the worst hold at FF rose from +1.4 to +8.0 ps. Its earlier margin of 25 ps had added 5,103 hold buffers. It also repairs the slews that routing left over the limit, with the scan controls free, because the repair leaves the scan enable's tree alone while the functional mode holds it constant. Every slew and load repair at the top works to limits 20% inside the library's, because the routes after it lengthen the long scan and register nets along the strip: three BUFx2 that drove lane scan inputs 200 um away ended at up to 344 ps against 320 ps. With that margin the scratch top of the sixth pass had none of them, but an AND4x1 93 um from its register, inside the limit before the ECO, read 330 ps after the ECO's new route, so the top's ECO now repairs to the margin whether or not a net is over the limit. Its hold repair sees the ADC inputs 25 ps earlier than their budget, because the lane's timing model, with the top's derates, meets hold at the lane's inputs up to 14.6 ps more easily at FF than the lane's netlist does: the eighth pass's first top passed those inputs in its own sign-off while flat timing read 47 of them up to 4.0 ps short at FF (``ECO_LANE_INPUT_HOLD_PS``). The scan inputs of ``clk`` get the same, because chains 0 to 31 enter the lanes as the ADC words do, and flat timing starts every input 15.1 ps earlier at SS than the top's own view (run record Ninth pass).

The second hold round's route can still push a slew over the limit, and nothing after it repairs slew: on the top of release 1.4 the INVx1 that drives ``cfg_wdata[11]`` read 331.7 ps against 320 ps at SS. A last stage (``6_4_electrical``) therefore swaps the driver of every slew or capacitance violator to the same cell in SLVT, which has the same outline and pins, so no wire moves and the extraction still holds. It stops on a violator left, on a driver without a faster twin and on a setup or hold miss, and with no violator it copies the ECO's database (run record Release 1.4).

Power grids
~~~~~~~~~~~

- Lane: rails on M1 and M2, M5 straps every 5.4 um and M6 straps every 5.4 um, which are the lane's supply pins. The SRAMs' M4 supply bars meet the M5 straps at every crossing.
- Top: rails on M1 and M2 in the west column and east strip, M7 straps every 10.8 um, and 1.6 um straps on M8 every 5.4 um and on M9 every 6.4 um. M8 and M9 carry no signals, so they can be dense. One M7 pair straddles the lanes' centre line, where sign-off loads each lane pin at its midpoint: the grid script reads the line from the placed lanes and sets the M7 offset so that the pair's midpoint falls on it, rounded down to the 64 nm M7 track pitch (91.344 um for the line at 91.368 um). The lanes' M6 pins meet the M7 straps at every crossing. The eighth pass fixed the pair at 92.88 um, the seventh pass's line, and with its narrower lane the top's drop on VDD rose from 1.43% to 1.79% (run record Eighth pass).
- V6 cuts stand 78 nm apart, both over the lanes and in the M2-to-M7 stacks of the strips, which leaves the 45 nm that the DRC deck wants between cuts. V8 cuts stand 114 nm apart.
- Each M2 rail meets an M7 strap through a stack of one cut a layer. A crossing carries the current of 10.8 um of one row, a few tens of microamperes. The first stacks had seven cuts a layer, whose 0.5 um M3 landings, one every 0.54 um under every strap, left the router's last violations beside them.
- Sign-off feeds the top at the bump sites of the integration notes: per rail a bump every 50 um in x and in y, with the VSS bumps half a pitch along the same column from the VDD bumps and one column over the lanes' centre line. Each 16 um pad feeds every M9 strap of its rail that lies wholly under it (two or three), at seven points 2.5 um apart along each.

Sign-off loads each lane at the midpoints of its M6 pins, all on the lanes' centre line. In the first grid the nearest M7 straps stood 3.5 um and 7.3 um from that line, so each lane's 50 mA ran along the pins to them and then 21 to 28 um along M8 to the nearest M9. Trials with sign-off's layer resistances on the first grid's ``3_pdn.odb`` put 44 of the 54 mV in M6: with M6 at no resistance the drop fell to 10 mV. The M7 pair on the centre line and dense M8 and M9 took the lanes' own worst point to 5.5 mV. In a trial with the old M7 offset, the same M8 and M9 still read 1.9% on VDD.

The worst point is now a clock buffer of the east strip at x = 181.5 um, next to the lanes' edge. The rails there run 8 to 9 um on M1 and M2 to the strip's first M7 pair. A further M7 pair at the strip's west edge read 0.98% in a trial on the same cells, and is not yet in the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - first grid
     - this grid
   * - static drop, VDD
     - 7.77% (54.4 mV in ``u_lane0``)
     - 1.52% (10.6 mV at x = 181.5 um)
   * - static drop, VSS
     - 6.06% (42.4 mV in ``u_lane7``)
     - 1.32% (9.2 mV at x = 181.5 um)
   * - V6 spacing markers
     - 39,347, all in the strips' M2-to-M7 stacks
     - 0
   * - M4 spacing markers
     - 16
     - 16, inside the lanes

The first grid's figures are from the top sign-off of the first full pass (see the run record "First full pass to GDS"). This grid's are from the top built with it to GDS (scan, tree, routing and ECO as in that pass) and signed off with ``--only ir,drc,grid``, at the same 286 mW workload, with the lanes at 35.2 mW each from the lane's own sign-off. The tree stage leaves the supply pins of its 18 do-not-touch clock buffers unconnected, which fails ``grid`` on the routed database, so ``ir`` and ``grid`` ran on a copy with those pins tied and the lane power given as ``macro_mw`` (``grid`` then passed). The M4 markers lay on the right-hand pins of the mirrored ``u_pattern/u_bank1/u_ram``, where the lane grid's VIA45 onto the SRAM's supply bar, under an M5 strap that crossed the pin edge, stopped 39 nm short of a pin wire. The macro row now keeps every pin edge 1 um clear of the straps (Sizes). The flow's KLayout deck, run with its M4 and V4 rules on the lane's macro row (x from 55 um, BEOL layers), gives 18 M4.S.2 markers on the earlier lane and none on the lane of the new outline (run record Sixth pass).
