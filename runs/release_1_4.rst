Release 1.4: the histogram after a counter clear
================================================

Release 1.4 carries one change of the RTL. Since release 1.3 the histogram dropped the first word after a counter clear, so its blocks started one word later than the word counters. With one-word blocks the bins added up to one block fewer than the compared words after every clear (657 blocks against 658 words). The top was built again from synthesis, a slew miss that its new route left on one pin was repaired by a new scripted stage after the ECO, and both levels were signed off on that build.

Cause and fix
-------------

The error counters register a word's increment one edge after the port registers show it, so a clear strobe in cycle C discards the increment of the word of cycle C - 1, and the word of cycle C is the first one counted. Release 1.3 moved the histogram's row split, count and block sum into the port registers' cycle, but kept the clear in the same flush as a reset or a ``HIST_CTRL`` write. That flush reset the phase, the carry and the block position on the edge that took the word of cycle C, so the histogram dropped that word as well as the open block. Before release 1.3 the flush reached the histogram one stage later, and both started again from the same word.

``rs_histogram`` now keeps the flush for a reset or a ``HIST_CTRL`` write, which still drop the open block and the word of their cycle as the interface note states. A clear instead selects a fresh position for the word in its own cycle: phase 0 with the row masks of phase 0, which are registered beside the running masks, no carry, a full block of rows left and no errors. The word is split, counted and compared with the limit as usual, so its block trigger stays two cycles after the port registers. The bin select and the bins were not changed, and a block that ended on the word of cycle C - 1 loses its bin as the counters lose that word's increment. The interface note now states, under Where requests meet, that the histogram's next block starts with the first word that the counters count after the clear.

Checks
------

- A scratch comparison in Icarus of the new histogram and the histogram before release 1.3 (which restarted from the clear's word), 300 random settings with a random clear about every 60 cycles in 400 cycles of random errors, validity and lock each, gave the same bins in every setting, and ``block_trigger`` equal to the old trigger four cycles later outside the cycles around each clear. The histogram of release 1.3 differed from the old one in 279 bin words and 7,333 trigger cycles on the same stimulus. With restarts in place of clears, the new histogram and release 1.3's agreed in every bin and every trigger cycle.
- A second scratch run with one-word blocks, every word errored and a limit of 0 kept ``block_trigger`` high in every cycle across a clear, where release 1.3's histogram missed the block of the clear's word.
- The testbench's new test ``histogram_clear``, written from the interface note, clears the counters while PRBS13Q words flow on all eight locked lanes, stops the words, takes a snapshot and requires that every lane counted the same W words, that W matches the words at the ports from one cycle of the clear's write, and that the bins hold floor(floor(8 W / size) / rows) blocks. Its eight rounds move the clear to other cycles, five with one-word blocks and three with blocks that end inside words (RS symbols of 5 in blocks of 3 rows, twice, and of 8 in blocks of 3 rows). It runs after ``trigger`` in the same bench run, because sign-off takes at most 12 runs (a thirteenth failed the design check), and it first sets every checker back to PRBS13Q, which ``trigger`` leaves on the user pattern for lanes 0 to 3.
- On the histogram of release 1.3 the run fails in all eight rounds, one block short::

      BENCH FAIL histogram_clear, cycle 23206: 4-symbol RS symbols in blocks of 2 rows, clear sent 200 cycles before the stop: the bins hold 202 blocks, 203 counted words give 203
      BENCH FAIL histogram_clear, cycle 35618: 5-symbol RS symbols in blocks of 3 rows, clear sent 263 cycles before the stop: the bins hold 138 blocks, 261 counted words give 139

  On the new histogram it passes, and the bench gives 14 of its 16 items at the top, failing only on the runs ``dead`` and ``jitter`` as listed in ``signoff/pending`` (design review, row Q1).

Weaknesses of the new test:

- It checks the number of blocks, not the bin of each block, because the testbench cannot tell in which cycle the clear acts and so cannot line its histogram model up with it.
- The block trigger after a clear is checked only by the scratch runs above, since the test keeps the block trigger off.
- The counters and the histogram could both be off by the same word and the test would still pass. Its port check accepts any cycle of the clear's write.
- The lanes lock again in every round, because the checker loses its lock during the 40 cycles without words, and the lock at the clear is sampled in one cycle only.

Electrical stage
----------------

The first sign-off of the new top failed its electrical check on one pin::

    fail slew/func/SS: 1 pins over; worst _27395_/Y 0.3317 ns (at most 0.32)

``_27395_`` is the INVx1 that drives ``cfg_wdata[11]`` of the lane bus from the east strip to the lanes. The ECO's first round repairs slew with 20% of margin and then routes the whole block again, and its second hold round routes again only the nets that it touches, so nothing repaired the slew that the last route left. The flow's own extraction read the same 331.73 ps.

The new stage ``6_4_electrical`` (``flow/eco_electrical.tcl``) reads the ECO's database and extraction with the functional SDC and the scan controls free, and swaps the driver of every slew or capacitance violator to the same cell in SLVT. The twin has the same outline and pins, so no wire moves and the extraction still holds. The stage stops on any violator left, on a driver without a faster twin and on a setup or hold miss, and with no violator it copies the ECO's database. On the top it swapped ``_27395_`` to ``INVx1_ASAP7_75t_SL``, whose slew then read 286.0 ps, with setup at +32.2 ps and hold at +8.0 ps as before. A scratch copy of the script that first weakened that driver to INVxp33 stopped with ``1 drivers still over a limit`` and wrote no database. In the lane the stage finds no violator.

While writing the stage we saw that the top's ``test_mode`` net, one BUFx5 driving the eight lanes' ``test_mode`` pins, reads 2.4 ns of slew at ``u_lane0/test_mode`` in the flow's extraction with the scan controls free. The lanes' timing model gives its input pins no slew limit, so neither the flow nor sign-off judges that pin. The net is held constant in both modes.

Build and sign-off
------------------

Only the top was built again. Its stages ran from synthesis at commit ``be31d5b`` in the build folder of release 1.3, each at 8 threads, and the electrical stage, the final stage and the views at ``444d37e``. The lane's synthesis ran again, since its stamp holds every RTL file, and wrote the same netlist, so its later stages stood. Its new electrical stage found no miss, and its final database, GDS, extraction, netlist and views came out with the same bytes as before.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - top, synthesis to views
     - 129 min (placement 5, tree stage 5, global route 4, detailed routing 36, ECO 67 with 42 for its first round and 24 for its second)
   * - top, electrical stage, final stage and views
     - 3 min
   * - top sign-off with ``--record``
     - 43 min, beside the lane's run with the release bars
   * - both sign-offs with the release bars, the own checks and the reset check
     - 34 min for the lane, then 47 min for the top beside the own checks (47 min, 17 of them flat timing); the reset check 1 min

The ECO placed 1,202 new or resized cells in its first round (1,209 in release 1.3) and 7 in its second, which started from a worst hold of -2.7 ps at FF against its 8 ps margin. The first sign-off of this top, before the electrical stage existed, failed only its electrical check on ``_27395_/Y`` (above), with 22 checks passed.

The commands that ``make release`` runs were given one by one on this build, between commits that differ only in files that no check reads as input: the lane's sign-off with ``--record`` at ``5611a99`` (whose lane inputs are those of ``444d37e``), the top's at ``444d37e``, the lane's with the release bars at ``444d37e``, and the top's with the release bars, the own checks on the recorded runs and the reset check at ``7de2c94``, which adds the record and the picture. The runs with the release bars wrote into folders of their own. With the release bars an open item fails, so both levels give SIGNOFF FAIL, and each fails only on the checks whose items ``signoff/pending`` lists:

- ``cdr_lane``: 24 checks passed, ``record`` among them. Failed: bench, coverage, mutants, gate simulation and goals. Every figure that it records equals release 1.3's.
- ``turaco_cdr``: 24 checks passed, ``record`` among them (its figures written by the recorded run ``turaco_cdr`` on the same build, SIGNOFF OPEN with 23 passed). Failed: bench, coverage, mutants, gate simulation, levels and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - bins after a clear with one-word blocks
     - one block fewer than the counted words
     - one block for every counted word
   * - top setup at SS, worst path
     - +41.8 ps (a bin counter's incrementer)
     - +32.2 ps (a bin counter's incrementer)
   * - block trigger's path at SS
     - +181.9 ps
     - +173.1 ps (from the port register ``rx_err[120]``, flow timing of the final database)
   * - top hold at FF / SS
     - +8.2 / +13.6 ps
     - +8.0 / +14.6 ps
   * - top port skew at SS / TT / FF
     - 46.5 / 28.4 / 25.6 ps
     - 26.0 / 24.0 / 26.2 ps
   * - top register spread at SS
     - 73.9 ps
     - 82.2 ps
   * - top clock slew at the registers / clock gates, TT
     - 39.0 / 41.1 ps
     - 32.2 / 25.1 ps
   * - top worst signal slew at SS
     - under 320 ps
     - 302.9 ps after the electrical stage, 331.7 ps before it
   * - top static IR drop, VDD / VSS
     - 1.233% / 1.087%
     - 1.233% / 1.121%
   * - top power, TT workload
     - 286.9 mW
     - 288.3 mW
   * - top cell area, synthesized cells
     - 4,561.5 um2, 24,540
     - 4,713.9 um2, 24,602
   * - top hold cells
     - 2,329
     - 2,444
   * - lane
     - every figure of release 1.1
     - the same figures (setup +21.6 ps, hold +3.8 ps, 35.1 mW)

Own checks on the same build, all PASS:

- ``make flat-timing``: setup +24.9 ps at SS (a lane's adaptation step register, as before), hold +2.3 ps at FF (``u_lane7/rx_dec[13]`` into ``rx_dec[125]``) and +14.6 ps at SS, in both modes.
- ``make check-targets``: the top's registers spread over 82.2 ps (743.0 to 825.2 ps at SS) against 125, the lane's over 123.9 ps as before, the clock gates' clock slew 25.1 ps at TT, and the static IR drop of both levels 1.640% VDD and 1.520% VSS.
- ``make scan-sim``: the lane's 4 chains and the top's 37. The top's four strip chains now hold 1,458 flops each. ``make reset-xcheck``: 180 samples with every control output known.
- ``make views-check``: every view of both levels read back, the lane's Liberty within 32.2 ps of its own timing, as before.
- ``make hold-cells``: the top's 2,444 (1,268 from the tree stage, 1,169 and 7 from the ECO's two rounds), of which 1,096 end on scan inputs, 119 on flop data inputs, none on lane inputs and 1,229 on other cell inputs. The lane's 2,102 as before.
- ``make pictures``: the top's picture is new, the lane's the same bytes.
- ``make own-checks-fail`` was not run again: no own check changed. The new stage's own failure on a bad input is above.

The excerpts folder beside the run records holds this build's verdicts, ECO and electrical-stage lines, own checks, targets and hold cells (``excerpts/release_1_4_summary.txt``), taken unchanged from its logs and reports.

Not run
-------

- ``make release`` as one command, for lack of time in the session: its steps ran one by one on the same build and commit, as listed above.
- Mutants and coverage, which sign-off reads only when every bench run passes (design review, row Q1).
- A build of both levels from an empty build folder. The lane's results were kept from release 1.3 and are the same bytes after this change of the flow.
