Release 1.3: the block trigger in its cycle
===========================================

Release 1.3 carries one change of the RTL. The block trigger of the histogram raised ``rx_trig`` six cycles after the port registers that showed a block's last word, four cycles later than the reference model note gives, so a sample that closed a block reached the trigger at edge 15 (16 for the worst sample) against the 14 cycles required. The testbench accepted a block trigger anywhere from one to six cycles after its block, and its trigger-latency figure came from lane errors alone, so the miss went unseen. The top was built again from synthesis and both levels were signed off, in a new build folder on a new machine.

Cause and fix
-------------

``rs_histogram`` registered the symbol flags, the row split, the row counts, the block end and only then ``block_trigger``, and the top registered ``rx_trig`` from it: six register stages after the port registers, where the lane-mask path has two. The histogram now splits the word at the port registers into rows, counts the errored RS symbols of each row and adds them to the open block in one cycle. The trigger compares each row count with the room that the open block leaves under the limit, which the registers give before the word arrives, and the masks of the row split are registered beside the phase that they follow. ``block_trigger`` is registered on the next edge and ``rx_trig`` one edge later, as for the lane mask. The bins follow one and two edges after the block's end. A ``HIST_CTRL`` write now drops only the open block and the word in its cycle, and a block that ended before keeps its bin as well as its trigger.

The path is short enough at SS. In the synthesized netlist with ideal clocks and no wires it was 702 ps from a port register to ``block_trigger``, and in the routed top it reads +181.9 ps of slack at SS (from ``u_histogram/row_a_mask[5]`` through the row count and the compare, 1.6948 ns arrival, report taken from the sign-off's own timing script with one extra ``report_checks``), while ``rx_trig`` itself has +692.9 ps. The top's worst setup path is now a bin counter's incrementer, +41.8 ps, where release 1.2 read +130.5 ps on another path.

Checks
------

- A scratch comparison in Icarus of the old and the new histogram, 400 random settings of RS symbol size, rows, lanes in use, trigger and limit with 600 cycles of random errors, validity and lock each, gave the same bins and every trigger four cycles earlier, 42,266 in all. Held to three cycles instead of four it reported 65,545 differences. No restart was part of it.
- The testbench's run ``trigger`` now checks ``rx_trig`` in every cycle against the masked errors and the blocks above the limit two cycles before, requires exactly two cycles for each block of its four-lane block run, and measures the sample-to-trigger latency through the block trigger (limit 0, RS symbols of 4 in blocks of 2 rows, each sample of a word flipped, PRBS13Q and the user pattern). On the histogram of ``4642370`` the run fails with 57 checks and a latency of 16. On ``89fc235`` it passes with 12 on both paths.
- The bench's other runs gave the same results as before on the new RTL, 14 of 16 items at the top, with the runs ``dead`` and ``jitter`` failing as listed in ``signoff/pending`` (design review, row Q1).

Weaknesses of the new checks, found while writing them:

- The four-lane block run sees only 4 blocks above the limit in its 1,200 cycles, because the lanes often lose their lock under its error injection. With RS symbols of 5 a block can end on the first or the second row of a word, and the run holds few of each.
- Every block of the latency measurement ends on the second row of its word.
- Limits above 2 and the saturation of the block's sum at 32 are not exercised on the trigger path.
- The testbench does not model the exact cycle in which a ``HIST_CTRL`` write drops a word. Its histogram model stays in step because it is started while counting is stopped, or because every word is a whole block.

Build and sign-off
------------------

The machine of release 1.2 was replaced, so every result was built again from the committed files in an empty build folder. The lane's RTL changed only in a comment. Its synthesis ran twice (before and after the histogram's change) and wrote the same netlist, and its stages then ran once. Every OpenROAD stage ran at 8 threads.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - lane, synthesis to views
     - 30 min
   * - top, floorplan to views after the lane's views
     - 125 min (tree stage 7, global route 3, detailed routing 36, ECO 69)
   * - top sign-off with ``--record``
     - 38 min, beside the own checks
   * - ``make release``
     - 72 min (both sign-offs with the release bars, the own checks with 15 min of flat timing, and the reset check)

The ECO placed 1,209 new or resized cells in its first round (2,074 in release 1.2) and 9 in its second, which started from a worst hold of +1.5 ps at FF against its 8 ps margin.

``make release`` ran at commit ``8fc5a58``, whose RTL, constraints, flow and sign-off settings are those of ``89fc235``. With the release bars an open item fails, so both levels give SIGNOFF FAIL, and each fails only on the checks whose items ``signoff/pending`` lists, now keyed by the runs ``dead`` and ``jitter`` and the jitter-corner goal:

- ``cdr_lane``: 24 checks passed, ``record`` among them. Failed: bench, coverage, mutants, gate simulation and goals. Every figure of its report equals release 1.2's.
- ``turaco_cdr``: 24 checks passed, ``record`` among them (its figures written by the run ``turaco_cdr-record`` on the same build, SIGNOFF OPEN with 23 passed). Failed: bench, coverage, mutants, gate simulation, levels and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - sample to trigger, lane mask / block trigger
     - 12 / not measured (16 in the bench's new run on its RTL)
     - 12 / 12
   * - top setup at SS, worst path
     - +130.5 ps
     - +41.8 ps (a bin counter's incrementer)
   * - top hold at FF / SS
     - +8.1 / +26.2 ps
     - +8.2 / +13.6 ps
   * - top port skew at SS / TT / FF
     - 56.0 / 53.4 / 50.8 ps
     - 46.5 / 28.4 / 25.6 ps
   * - top clock slew at the registers, TT
     - 39.1 ps
     - 39.0 ps
   * - top static IR drop, VDD / VSS
     - 1.233% / 1.087%
     - 1.233% / 1.087%
   * - top power, TT workload
     - 286.9 mW
     - 286.9 mW
   * - top cell area, synthesized cells
     - 4,621.8 um2, 24,627
     - 4,561.5 um2, 24,540
   * - top hold cells
     - 3,519
     - 2,329
   * - lane
     - every figure of release 1.1
     - the same figures (setup +21.6 ps, hold +3.8 ps, 35.1 mW)

Own checks on the same build, all PASS:

- ``make flat-timing``: setup +24.9 ps at SS (a lane's adaptation step register), hold +3.2 ps at FF (``u_lane2/rx_dec[13]`` into ``rx_dec[45]``) and +13.4 ps at SS, in both modes.
- ``make check-targets``: the top's registers spread over 73.9 ps (703.3 to 777.3 ps at SS) against 125, the lane's over 123.9 ps as before, the clock gates' clock slew 41.1 ps at TT, and the static IR drop of both levels 1.640% VDD and 1.486% VSS.
- ``make scan-sim``: the lane's 4 chains and the top's 37. ``make reset-xcheck``: 180 samples with every control output known.
- ``make views-check``, before the release run on the same build: every view of both levels read back, the lane's Liberty within 32.2 ps of its own timing, as before.
- ``make hold-cells``: the top's 2,329 (1,141 from the tree stage, 1,179 and 9 from the ECO's two rounds), of which 896 end on scan inputs, 104 on flop data inputs, none on lane inputs and 1,329 on other cell inputs. The lane's 2,102 as before.
- ``make pictures``: the top's picture is new, the lane's the same bytes.
- ``make own-checks-fail`` was not run again: no own check changed.

The excerpts folder beside the run records holds this run's verdicts, ECO lines, own checks, targets, hold cells and the block trigger's path (``excerpts/release_1_3_summary.txt``), taken unchanged from its logs and reports.

Not run
-------

- Mutants and coverage, which sign-off reads only when every bench run passes (design review, row Q1).
- The top's placement was not compared with release 1.2's, whose build is on the replaced machine; its netlist differs anyway.
