Turaco-CDR interface
====================

Turaco-CDR takes eight lanes of ADC samples on its west edge and delivers decisions, bit errors, lock, phase and an error trigger on its east edge. A register port on the south edge, clocked by its own ``reg_clk``, configures the lanes and reads their memories and the shared counters. This note gives everything that is visible at the ports and registers. The pipeline and the algorithms behind it are in the Turaco-CDR plan.

Ports
-----

Top level ``turaco_cdr``. Lane ``n`` (0 to 7, ``u_lane0`` in the north) uses bits ``[48n+47:48n]`` of ``adc_data`` and the matching slice of every per-lane bus (``rx_dec[16n+15:16n]``, ``rx_phase[8n+7:8n]`` and so on).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - west
     -
     - core clock, 800 MHz in functional mode, 100 MHz in scan shift
   * - ``adc_data[383:0]``
     - in
     - west
     - ``clk``
     - eight 6-bit two's complement samples per lane, sample 0 in bits [5:0] and earliest in time
   * - ``adc_valid[7:0]``
     - in
     - west
     - ``clk``
     - the lane's word is valid
   * - ``rx_dec[127:0]``
     - out
     - east
     - ``clk``
     - two decision bits per symbol, symbol 0 in bits [1:0] and earliest in time
   * - ``rx_err[127:0]``
     - out
     - east
     - ``clk``
     - bit errors of the same symbols, 1 where a bit differs from the expected pattern
   * - ``rx_valid[7:0]``
     - out
     - east
     - ``clk``
     - the lane's ``rx_dec`` and ``rx_err`` hold a valid word
   * - ``rx_lock[7:0]``
     - out
     - east
     - ``clk``
     - the lane's checker is locked
   * - ``rx_phase[63:0]``
     - out
     - east
     - ``clk``
     - the lane's interpolation phase in 1/64 UI, two's complement, -2 to +2 UI
   * - ``rx_trig``
     - out
     - east
     - ``clk``
     - error-out trigger
   * - ``rst_n``
     - in
     - south
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - south
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - south
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - south
     - ``reg_clk``
     - request, four-phase handshake with ``reg_ack``
   * - ``reg_we``
     - in
     - south
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr[15:0]``
     - in
     - south
     - ``reg_clk``
     - register address, bits [15:12] select the lane
   * - ``reg_wdata[31:0]``
     - in
     - south
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - south
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - south
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - south
     - ``clk``
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - south
     -
     - 1 in every test mode, 0 in functional mode
   * - ``scan_in[36:0]``
     - in
     - south
     - ``clk``, ``reg_clk``
     - scan chain inputs
   * - ``scan_out[36:0]``
     - out
     - south
     - ``clk``, ``reg_clk``
     - scan chain outputs

The scan ports are present from the first RTL. Their outputs are held at 0 until the chains are stitched in the flow. Chain ``4n+k`` is chain ``k`` of lane ``n``, chains 32 to 35 are the top's ``clk`` registers and chain 36 is its ``reg_clk`` registers.

Symbols and bits
~~~~~~~~~~~~~~~~

A PAM4 symbol carries two bits ``{b1, b0}`` in Gray code, as in IEEE 802.3 clause 120.

.. list-table::
   :header-rows: 1

   * - level
     - -3
     - -1
     - +1
     - +3
   * - ``{b1, b0}``
     - 00
     - 01
     - 11
     - 10

Symbol ``k`` of a word is in bits ``[2k+1:2k]`` with ``b1`` in the upper bit. The serial bit order is ``b1`` then ``b0`` of symbol 0, then symbol 1, and so on. Pattern words in the user-pattern memory use the same order.

Output timing
~~~~~~~~~~~~~

Every output is driven by a register in the top. ``rx_dec``, ``rx_err``, ``rx_valid`` and ``rx_lock`` of one lane always belong to the same word. ``rx_phase`` changes one cycle later than the coefficient registers that it reports, counted through two output registers (the lane's and the top's). An ADC word registered at the lane input on edge 0 gives decisions at the ports on edge 9, and ``rx_trig`` on edge 11 (edge 12 for a sample that the interpolator first uses one cycle later), for an error in a masked lane and for a block that ends with that word alike. The plan derives these numbers.

``rx_err`` shows the differences of every word that was compared while the checker was locked, and is 0 otherwise. ``rx_lock`` is the checker state after the word, so the word that drops the lock shows its errors with ``rx_lock`` at 0. It can raise ``rx_trig`` but is not counted. While a lane is disabled, its ``rx_valid``, ``rx_err`` and ``rx_lock`` are 0. In a core reset the port registers follow the lanes for three more ``clk`` edges, and ``rx_valid``, ``rx_err``, ``rx_lock`` and ``rx_trig`` are 0 from the fourth ``clk`` edge after ``rst_n`` falls until the release, with ``clk`` running.

During a search for the eye (``STATUS`` [8:7] = 1) the checker locks and is restarted at every open position that the search tries, so ``rx_lock`` is high there for one cycle with ``rx_err`` at 0, and a top counter counts that word. The lane has found its lock point only when ``STATUS`` [8:7] reads 2 (measure) or 0 with the offset on (Turaco-CDR plan, Acquisition). A search can find an open position only with ``lock_run`` of 240 or less.

Input requirements
~~~~~~~~~~~~~~~~~~

The lane takes input amplitudes of 0.8 to 1.2 of nominal (outer symbols peaking at 19 to 29 codes) and any PRBS13Q, PRBS31Q or user pattern in which at least 0.42 of the samples are 6 or more, or -7 or less, at every channel phase. Random inner levels alone give at least 0.428 at 0.8 of nominal, and alternating inner levels fall short. While the signal is lost, the noise at the ADC must stay at or below 4 codes rms. Above that the lane's signal detector takes some blocks of noise as a signal and runs the loop and the taps on them (Turaco-CDR plan, Signal detector).

Register port
-------------

Handshake
~~~~~~~~~

The port uses a four-phase handshake on ``reg_clk``. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req``, and must hold all four until it sees ``reg_ack`` at 1. The block raises ``reg_ack`` once the access is complete, with ``reg_rdata`` valid for a read. The host then lowers ``reg_req``, and the block lowers ``reg_ack`` after it sees ``reg_req`` at 0. A new request is taken only after ``reg_req`` has been seen at 0 and ``reg_ack`` has returned to 0. ``reg_rdata`` is 0 outside a read acknowledge.

An access to a register or to a memory window completes within 8 ``reg_clk`` cycles of the edge on which ``reg_req`` is first sampled at 1. The crossing to ``clk`` and back takes most of that, and a memory read adds 2 ``clk`` cycles in the lane, the same latency as the single 256x128 macro of the original plan gave.

After a reset the port takes a request only once the ready flag of the ``clk`` half has crossed into ``reg_clk``. From the release of ``rst_n``, ``reg_rst_n`` or both (the later of the two), the ``clk`` half is idle after at most 39 ``clk`` cycles: 3 edges in the synchronizer (one for a release inside the recovery window), 2 relays, the reset register and a settle count of 32, with the flag registered one edge later. The first flop of its synchronizer takes the flag on the first ``reg_clk`` edge after it rises (the next one if the flag changes inside that edge's window), the second flop one edge later, and a request is taken on the edge after that. For any phase and ratio of the two clocks, a request is therefore taken at the latest on ``reg_clk`` edge ``floor(39 T_clk / T_reg_clk) + 4`` after the release, which is the 8th edge with ``clk`` at 800 MHz and ``reg_clk`` at 100 MHz. A request first sampled on that edge or later completes within the 8 cycles above. One raised earlier waits and completes by the 16th ``reg_clk`` edge after the release, at most 15 cycles after the edge that first samples it.

Address map
~~~~~~~~~~~

``reg_addr[15:12]`` selects the target and ``reg_addr[11:0]`` is a word index (there are no byte lanes).

.. list-table::
   :header-rows: 1

   * - ``reg_addr[15:12]``
     - target
   * - 0 to 7
     - lane 0 to 7
   * - 8
     - write to all eight lanes at once (a read returns 0)
   * - 15
     - top registers
   * - 9 to 14
     - none: writes are ignored, reads return 0

A broadcast write completes when every lane has taken it. Lanes take a broadcast write in the same cycle, so a pattern load by broadcast gives eight equal memories for the cost of one pass.

Lane registers
~~~~~~~~~~~~~~

Fields not listed read as 0 and ignore writes. RW registers read back what the logic holds.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - ``LANE_CTRL``
     - RW
     - [0] ``enable``
     - 1
     - lane enabled. At 0 the datapath clock is stopped and ``rx_valid``, ``rx_err``, ``rx_lock`` are held at 0
   * -
     -
     -
     - [2:1] ``pattern``
     - 0
     - 0 PRBS13Q, 1 PRBS31Q, 2 user pattern, 3 checker off (never locks)
   * -
     -
     -
     - [3] ``loop_freeze``
     - 0
     - the timing loop holds its phase and integral path
   * -
     -
     -
     - [4] ``restart``
     - 0
     - write 1 to send the checker back to its search (reads 0)
   * - 0x001
     - ``LOOP_GAIN``
     - RW
     - [3:0] ``kp_mant``, [7:4] ``kp_shift``, [11:8] ``ki_mant``, [15:12] ``ki_shift``
     - see plan
     - loop gains, ``Kp = kp_mant << kp_shift`` and ``Ki = ki_mant << ki_shift``; the loop filter reads a copy that follows the register one cycle later (Turaco-CDR plan, Timing loop latency)
   * - 0x002
     - ``ADAPT_FREEZE``
     - RW
     - [0] precursor, [1] main, [2] post-cursor 2, [3] post-cursor 3, [4] DFE h1
     - 0x01
     - 1 stops the tap's adaptation. The precursor also adapts only while ``loop_freeze`` is 1
   * - 0x003
     - ``ADAPT_STEP``
     - RW
     - [3:0] precursor, [7:4] main, [11:8] post 2, [15:12] post 3, [19:16] h1
     - 0x44444
     - step exponent 0 to 9 (values above 9 act as 9)
   * - 0x004 to 0x007
     - ``TAP_PRE``, ``TAP_MAIN``, ``TAP_POST2``, ``TAP_POST3``
     - RW
     - [7:0] signed, ``TAP_MAIN`` unsigned
     - 0, 64, 0, 0
     - FFE coefficient, 64 = 1.0. A write loads the tap's accumulator. Taps beyond ``FFE_TAPS`` read 0
   * - 0x008
     - ``TAP_H1``
     - RW
     - [7:0] signed
     - 0
     - DFE tap in slicer units
   * - 0x009
     - ``PHASE``
     - RO
     - [23:0] signed
     -
     - phase accumulator, 2^22 = 1 UI. Bits [23:16] equal ``rx_phase`` before its output registers
   * - 0x00A
     - ``LOCK_CTRL``
     - RW
     - [7:0] ``lock_run``, [15:8] ``loss_count``, [31:16] ``loss_window``
     - 32, 16, 256
     - error-free words to lock, errored words in a window to unlock, window length in words (0 acts as 1)
   * - 0x00B
     - ``STATUS``
     - RO
     - [1:0] checker state, [2] lock, [3] capture armed, [4] capture triggered, [5] capture done, [6] log full, [8:7] acquisition state (0 track, 1 search, 2 measure), [9] TED offset on, [11:10] walk while searching (0 scan, 1 back walk, 2 width walk, 3 centre dwell), [12] search gave up without an eye
     -
     - checker state 0 search, 1 check, 2 locked
   * - 0x00C
     - ``CAP_CTRL``
     - RW
     - [0] ``arm``, [1] ``force``, [24:16] ``post_count``
     - 0, 0, 256
     - write ``arm`` = 1 to start a capture, ``force`` = 1 to trigger it by register (``force`` reads 0). ``post_count`` words are written after the trigger
   * - 0x00D
     - ``CAP_STATUS``
     - RO
     - [8:0] ``stop_ptr``, [16] done
     -
     - address of the oldest word once the capture is done
   * - 0x00E
     - ``LOG_CTRL``
     - RW
     - [0] ``enable``, [1] ``wrap``, [2] ``clear``
     - 0, 0, 0
     - logging on, wrap when full (else stop), write 1 to ``clear`` to empty the log (reads 0)
   * - 0x00F
     - ``LOG_STATUS``
     - RO
     - [7:0] count, [8] full, [22:16] write pointer
     -
     - entries written since the last clear, up to 128
   * - 0x010
     - ``PAT_LEN``
     - RW
     - [9:0]
     - 512
     - user pattern length in words of 32 symbols, 1 to 512 (0 acts as 512, larger values as 512)
   * - 0x011
     - ``WIN_ADDR``
     - RW
     - [0] half, [9:1] word, [13:12] memory
     - 0
     - memory window address: memory 0 sample buffer, 1 user pattern, 2 error log (word 0 to 127), 3 none
   * - 0x012
     - ``WIN_DATA``
     - RW
     - [31:0]
     -
     - window data, see below

Memory windows
~~~~~~~~~~~~~~

Each memory word is 64 bits, read and written as two 32-bit halves through ``WIN_DATA``. ``half`` 0 is bits [31:0]. Every ``WIN_DATA`` access, read or write, advances ``WIN_ADDR`` by one (the half toggles, and the word advances after the upper half, wrapping inside the memory). A write of the lower half is held in the lane, and the write of the upper half stores the whole word. Writes to the sample buffer and the error log are ignored.

.. list-table::
   :header-rows: 1

   * - memory
     - words
     - word format
   * - sample buffer
     - 512
     - [47:0] the ADC word of one cycle, [63:48] the lane's ``rx_dec`` output of the same cycle
   * - user pattern
     - 512
     - 32 symbols, symbol ``k`` in bits [2k+1:2k]
   * - error log
     - 128
     - [47:0] time stamp in ``clk`` cycles since the core reset, [63:48] ``rx_err`` of the errored word

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - ``TOP_INFO``
     - RO
     - [3:0] lanes, [11:8] FFE taps
     - 8, ``FFE_TAPS``
     - build parameters
   * - 0x001
     - ``CNT_CTRL``
     - W
     - [0] ``snapshot``, [1] ``clear``
     -
     - write 1: copy every counter and histogram bin to its snapshot in one cycle, or clear every counter, overflow bit, bin and block position
   * - 0x002
     - ``TRIG_CTRL``
     - RW
     - [7:0] lane mask, [8] block trigger on, [20:16] block limit
     - 0xFF, 0, 15
     - trigger on a bit error in a masked lane, or on a block with more than ``limit`` errored RS symbols
   * - 0x003
     - ``HIST_CTRL``
     - RW
     - [7:0] lanes in use, [11:8] RS symbol size, [27:16] block rows
     - 0xFF, 5, 68
     - RS symbol size in PAM4 symbols (4 to 8, clamped, and read back clamped), block length in rows of one RS symbol per lane in use (2 to 4095, values below 2 act as 2, read back as written). A write while the lanes send words drops the open block and the word that the port registers take on the ``clk`` edge on which the write takes effect, with no bin and no trigger. The next word starts a new block with the new settings, and a block that ended on an earlier word keeps its bin and its trigger
   * - 0x100 + 8n + i
     - lane ``n`` counters
     - RW
     - see below
     - 0
     - read: snapshot. Write: presets the live counter (test access)
   * - 0x200 + 2b + i
     - histogram bin ``b`` (0 to 16)
     - RO
     - see below
     - 0
     - snapshot of the bin

Lane counters, ``i``: 0 and 1 compared words, 2 and 3 bit errors, 4 and 5 symbol errors. The even index holds bits [31:0] of the 48-bit count. The odd index holds bits [47:32] in [15:0] and the sticky overflow bit in [31]. A preset write of the even index sets bits [31:0] and of the odd index sets bits [47:32] and the overflow bit. Histogram bins use the same pair layout without an overflow bit.

Counting rules
~~~~~~~~~~~~~~

- A lane's counters advance in every cycle in which its ``rx_valid`` and ``rx_lock`` are 1 at the top's output registers. Compared words add 1, bit errors add the number of 1 bits of ``rx_err`` and symbol errors add the number of symbols with any bit in error.
- A counter that passes 2^48 - 1 wraps and sets its overflow bit, which stays set until a clear.
- A clear discards the increments of the cycle in which it acts. A preset write in the same cycle as an increment of that counter wins. It sets its half, the whole counter's increment of that cycle is lost, and the other half keeps its value from before that cycle.
- A snapshot copies all 24 counters, their overflow bits and all 17 bins in the same cycle, so one snapshot is consistent across lanes.
- The histogram groups each lane's symbols into RS symbols of ``size`` PAM4 symbols. RS symbols are dealt round-robin over the lanes in use, so one row holds one RS symbol from each of them, and a block is ``rows`` rows. At the end of a block, bin ``min(e, 16)`` adds 1, where ``e`` is the number of errored RS symbols in the block. The histogram advances only in cycles in which every lane in use has ``rx_valid`` and ``rx_lock`` at 1, and holds its position otherwise.
- With RS symbols of at least four PAM4 symbols, at most two rows complete in one cycle, so a block of two rows or more ends at most once a cycle and the bins share one incrementer.

Trigger
~~~~~~~

``rx_trig`` is 1 for each cycle in which a lane in the mask reports a bit error, and for one cycle after a block ends with more than ``limit`` errored RS symbols while the block trigger is on. Both are registered two cycles after the port registers that show the word, so ``rx_trig`` rises on the second ``clk`` edge after the one that brings the errored or block-ending word to ``rx_err``. The same signal goes to every lane's sample buffer as its trigger.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host writes the pattern memory while the checker reads it
     - the write waits for a cycle in which the checker does not use that bank. The checker can read the old or the new word, the order is free, and it can count errors or lose lock
   * - host reads the sample buffer while a capture runs
     - the read waits at most one cycle for a free bank and returns the word as it is then, which the capture can overwrite in the next cycles
   * - trigger while a capture is re-armed
     - a write of ``arm`` = 1 clears triggered and done and restarts the capture. A trigger in the cycle of that write is ignored, one in any later cycle is taken
   * - trigger or ``force`` while the capture is already triggered
     - ignored, the running post-trigger count goes on
   * - counter clear while counting
     - the counters and bins read 0 after the clear, and the clear cycle's increments are lost. The histogram drops its open block, and its next block starts with the first word that the counters count after the clear
   * - snapshot while counting
     - the snapshot holds the counts up to the cycle before it acts
   * - broadcast write
     - taken by all lanes in the same cycle. The register port acknowledges once all eight have taken it
   * - log read while logging is enabled
     - the window returns 0 and the memory is not read. Stop logging first
   * - log full in stop mode
     - further errored words are not logged, ``full`` stays 1 until a clear
   * - ``adc_valid`` low
     - an invalid ADC word ``w`` gives ``rx_valid`` = 0 on output words ``w``, ``w + 1`` and ``w + 2``, the words whose FFE frame holds an interpolator word whose window contains ``w``. The timing loop, the adaptation and the checker hold through invalid words, the LFSR does not advance and the counters do not count
   * - pattern or mode change while locked
     - a ``LANE_CTRL`` write that changes ``pattern`` or sets ``restart``, and every ``PAT_LEN`` write (even of the same value), sends the checker back to its search, and ``rx_lock`` falls in the next cycle. Other ``LANE_CTRL`` writes leave the checker as it is
   * - host write to a lane during a search for the eye
     - any write to the lane's registers or memory windows, broadcast or not, returns the lane to tracking with the TED offset off and the timeout cleared (Turaco-CDR plan, Acquisition). ``P`` stays where the search left it, and a tap write takes effect as written
   * - lane disabled while it reports errors
     - ``rx_valid``, ``rx_err`` and ``rx_lock`` become 0 in the cycle after the write is taken, so counting ends with the last real word. On enable the checker starts from its search
   * - a PRBS seed that gives the all-zero LFSR state
     - rejected, the checker stays in its search, so a dead lane at any constant level never locks

Lane ports
----------

The hardened ``cdr_lane`` has the top's per-lane ports (``adc_data``, ``adc_valid``, ``rx_dec``, ``rx_err``, ``rx_valid``, ``rx_lock``, ``rx_phase``, ``rst_n``, ``scan_en``, ``test_mode`` and four scan chains) and these of its own, all on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``cfg_req``
     - in
     - one-cycle request pulse, one access per pulse
   * - ``cfg_we``
     - in
     - 1 for a write, sampled with ``cfg_req``
   * - ``cfg_addr[11:0]``
     - in
     - lane register index, as ``reg_addr[11:0]``, sampled with ``cfg_req``
   * - ``cfg_wdata[31:0]``
     - in
     - write data, sampled with ``cfg_req``
   * - ``cfg_ack``
     - out
     - one-cycle acknowledge
   * - ``cfg_rdata[31:0]``
     - out
     - read data, valid while ``cfg_ack`` is 1 and 0 otherwise
   * - ``trig_in``
     - in
     - capture trigger, the top's ``rx_trig``

The lane samples ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` on the ``clk`` edge that samples ``cfg_req`` at 1. A register access raises ``cfg_ack`` on the next edge, 2 cycles after the edge that raised ``cfg_req``. A memory window access raises it on the third edge after the sampling edge, or on the fourth when the access waits one cycle for a free bank, so within 5 cycles of ``cfg_req``. A register write takes effect on the edge after the sampling edge, the one that raises ``cfg_ack``, and a tap write reaches the FFE one edge later. The next ``cfg_req`` may rise from the edge that raises ``cfg_ack`` on. ``trig_in`` is registered once in the lane before the capture uses it.

Resets
------

Both resets are asserted asynchronously at the ports and released through synchronizers in the top. Each must be held for at least 20 ns (two ``reg_clk`` periods), so that the 2-flop synchronizer of the other domain always sees it.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves
   * - ``rst_n`` alone
     - every ``clk`` register in the lanes and the top, every memory pointer and counter, the ``clk`` half of the register crossing. Memory contents are kept but not defined
     - the ``reg_clk`` half: a ``reg_ack`` that is already 1 stays 1 until ``reg_req`` falls
   * - ``reg_rst_n`` alone
     - the ``reg_clk`` half of the crossing (``reg_ack`` and ``reg_rdata`` are reset synchronously and fall at the first ``reg_clk`` edge after ``reg_rst_n`` falls, up to 10 ns later, and no acknowledge can rise at that edge) and, through its own synchronizer in ``clk``, the ``clk`` half of the crossing. A request that has not yet reached the lane bus is dropped whole
     - every lane and top ``clk`` register, the counters and the memories. A write that has reached the lane bus is completed whole
   * - both
     - everything above
     -

No port accepts a transfer while the logic behind it is in reset. ``reg_ack`` stays 0 and a new request waits until the ``reg_clk`` half is out of reset and a synchronized flag says the ``clk`` half is out of reset and idle. A request in flight when the core is reset is acknowledged once the core is out of reset, with read data 0, and a write in it is lost. The lanes ignore ``adc_data`` while in reset.

The minimum length is set by the slowest chain that must see the reset. Both chains count ``clk`` edges, so ``clk`` must run during either reset:

- ``rst_n``: 2 ``clk`` cycles in the synchronizer, 3 relay and pin registers, and one cycle for the clock-gate latch, which is 7.5 ns. The ready flag that it clears must also cross into ``reg_clk`` through 2 flops, which needs two ``reg_clk`` periods, so the minimum is 20 ns.
- ``reg_rst_n``: its ``reg_clk`` synchronizer acts at once, and its ``clk`` copy needs 2 ``clk`` cycles to be sampled and 3 more to clear the ``clk`` half, which is 6.25 ns. Its ``reg_clk`` half must see at least one edge in reset, so the minimum is again 20 ns.
