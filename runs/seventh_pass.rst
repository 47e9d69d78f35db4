Seventh pass: both levels on one RTL
====================================

This pass builds both levels from the RTL of ``a62d068`` and signs each off in whole on the same build, so that every figure of the README comes from one RTL and one build. The top's ECO was run twice, the second time with the port alignment of ``5fbddad``, whose build is the final one. The acquisition is unchanged from ``04309aa``; its misses after a search stay open for the customer's decision (design review, row Q1).

Changes before the build
------------------------

- The lane of ``04309aa`` reached global route at -17.0 ps and its ECO began at -16.6 ps of setup, on paths from ``u_regs/loop_gain`` to the loop filter's integral. The register block stands apart from the loop filter, and each gain bit fans out to a multiplier. The ECO's setup repair then stopped with signal 11 inside its buffer removal (``UnbufferMove``, ``estimateSlewsAfterBufferRemoval``) on that path. The loop filter now registers a copy of ``LOOP_GAIN`` beside its multipliers (``a62d068``), so a new gain reaches the loop one cycle after its write, outside the timing loop. The model needs no change, because the gain is written before a case starts. A scratch bench run (Verilator, seed 1) gave the same results as ``04309aa``: the base test of every run passes, ``acquire`` and ``searched_jitter`` fail as before, and all ten replay cases, ``search_no_eye`` included, match the model line for line.
- The ECO's setup repair no longer removes buffers (``-skip_buffer_removal``). On a routed block that move only saves area.
- The scratch top of the sixth pass missed port skew by 1.0 ps: its port registers were aligned to the mean clock arrival at the tree stage, with placement estimates, and ended up to 68.1 ps late on the extracted wires. The top's ECO now runs the same alignment on the extracted wires first (``ECO_PORT_ALIGN_PS`` = 30, late arrivals at SS). A trial on the scratch top's routed database, stopped before detailed routing, moved 17 port registers (``rx_phase[33]`` from +68.1 to +17.3 ps), and its repairs ran without error. An attempt to align again at global route was dropped. Many registers there had no nearer leaf, and the repair that followed stopped on EST-0104 (inconsistent parasitics state).
- The bench's disturbed-search test moved from run ``loop`` to run ``dead``, so that the passing ``loop`` run gives sign-off its loop latency figure (11 cycles). Each test still runs once.

The lane
--------

Run ``route-lane-7``: synthesis to views with the flow of ``a62d068``. Synthesis to views took 34 minutes, 15 of them in detailed routing, which ended with no violation. The ECO found no miss in its view (setup +19.8 ps, hold +6.4 ps), so the routed database is the final one. The whole sign-off (``signoff run signoff/cdr_lane.toml --record``, 28 minutes at ``-j 4``) gives SIGNOFF OPEN with 23 checks passed. Bench (13 of 15 items), coverage, mutants, gate simulation and goals stay open on the acquisition's misses (``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-lane-6`` (``f516fe4``)
     - ``route-lane-7`` (``a62d068``)
   * - setup, SS func
     - +5.6 ps (``u_regs/loop_gain`` to the integral)
     - +19.8 ps (``u_regs/req_q`` to the loop filter's coefficients)
   * - hold, FF
     - +5.0 ps
     - +6.2 ps (``rst_n`` to the reset register)
   * - clock slew at TT, port skew at SS
     - 34.5 ps, 32.7 ps
     - 40.7 ps, 31.4 ps
   * - mean register clock arrival, SS / TT / FF
     - -
     - 332.2 / 242.3 / 192.1 ps
   * - static IR drop, VDD / VSS
     - 0.41%
     - 0.41% / 0.40%
   * - cell area (sign-off), utilization
     - 4,323 um2, 51.4%
     - 4,341 um2, 52.0%
   * - hold buffers
     - 1,997
     - 1,987
   * - power, TT workload
     - 35.1 mW
     - 35.1 mW
   * - bench items passed
     - 12 of 15
     - 13 of 15 (loop latency 11 cycles read)

The lane's Liberty against its own timing of the same paths (``scripts/compare_lane_liberty.py``): 1,086 arcs compared. The largest difference with the top's derates taken out is +32.1 ps, on the earliest register-to-output arc of ``rx_err[1]`` at SS.

The top
-------

Run ``route-top-7``: the top from synthesis to views on the lane of ``route-lane-7``, with the flow of ``a62d068`` at 8 threads a stage. Synthesis to global route took 19 minutes, detailed route 50 minutes (0 violations at its sixth and last iteration), and the ECO 53 minutes, of which 48 were its whole new route from the guides (0 violations). The whole sign-off (``signoff run signoff/turaco_cdr.toml --record``, ``-j 8``) took 44 minutes, 42 of them in ``drc``, which ran beside the other checks.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (flow mode)
     - hold WNS
     - instances
     - hold buffers added
   * - clock tree (placement parasitics)
     - -185.3 ps
     - +11.8 ps
     - 44,045
     - 4,508
   * - global route
     - -59.6 ps
     - +14.7 ps
     - 44,653
     - 604
   * - ECO, before / after (sign-off's view, ``func``)
     - +130.1 / +138.5 ps
     - -24.7 / +6.4 ps
     - -
     - 520

The flow mode leaves ``scan_en`` free, so its worst setup paths at the tree and at global route run from ``scan_en`` into clock gate enables and the register port; sign-off holds ``scan_en`` by case analysis in both modes. The tree stage added 503 delay buffers on early leaves and split 73 far groups from their leaves. The ECO's port alignment moved 10 port registers.

Sign-off: SIGNOFF FAIL with 21 checks passed. ``electrical`` failed only because nothing fails under its pending row any more: the ECO's repair to its slew margin (``d584fcf``) removed the sixth pass's slew miss, and the row is gone. ``clocks`` is open on port skew. The function checks are open as at the lane, and ``levels`` is open because the lane's run is.

.. list-table::
   :header-rows: 1

   * - figure
     - scratch top ``eco-top-6s``
     - ``route-top-7``
   * - setup, SS func / shift
     - +208.1 / +902.7 ps
     - +138.5 / +930.1 ps
   * - hold, FF / SS
     - +5.1 / +10.6 ps
     - +6.4 / +33.2 ps
   * - port skew, SS / TT / FF
     - 63.5 / 66.1 / 67.4 ps
     - 61.4 / 64.7 / 65.5 ps (``rx_dec[112]``)
   * - register skew at SS (``make check-targets``)
     - 117.7 ps
     - 134.1 ps (646.4 to 780.4 ps)
   * - clock slew at TT
     - 32.9 ps
     - 38.2 ps
   * - slews over 320 ps at SS
     - 1
     - 0
   * - static IR drop, VDD / VSS (with the lane)
     - 1.17 / 1.28% (1.58 / 1.68%)
     - 1.43 / 1.12% (1.83 / 1.52%)
   * - hold buffers
     - 7,401
     - 5,632
   * - power, TT workload
     - -
     - 286.8 mW
   * - DRC (320 of 1,596 windows), LVS, routing
     - clean
     - clean

The port register over the limit, ``rx_dec[112]``, sits at the strip's south end beside lane 7. Every leaf within 40 um of it under the same gate arrives 40 to 59 ps after the mean, so the ECO's alignment found no nearer leaf. Its clock path shows why: the branch buffer ``clkbuf_3_0_1_clock_trunk_net_0_regs`` drives 22 loads (50 fF), and the split-off leaf buffer ``clock_split_14`` hangs on it at the far end of a wire of 44 ps with 154 ps of slew. The split step places such a buffer at the centre of its far group and feeds it from the branch, so that branch's wire grows. The same end of the strip sets the register skew of 134.1 ps.

The ECO again at 20 ps
----------------------

A move needs a leaf under the same gate, within 40 um, whose registers arrive at least half the limit nearer the mean. Around ``rx_dec[112]`` (+63.7 ps on the sign-off's extracted wires of ``route-top-7``) the nearest such leaves stood at +46.7 ps (``clock_split_61_leaf``, 9.3 um) and +48.4 ps (5.1 um): not near enough for a limit of 30 ps, near enough for 20. Run ``route-top-7b`` redid the ECO stage alone from the same routed database with ``ECO_PORT_ALIGN_PS`` = 20 (``5fbddad``), in a build folder of its own, while ``route-top-7`` was being signed off; its results then replaced that run's in the build folder, with the stamps that ``make`` finds up to date. The ECO moved 29 port registers (``rx_dec[112]`` from +61.2 to +46.8 ps in its view), added 515 hold buffers and routed the block again to 0 violations in 51 minutes.

Its whole sign-off gives SIGNOFF OPEN with 22 checks passed; only the function checks, ``goals`` and ``levels`` are open. It ran from that build folder's worktree, outside the project's usual place, so ``lock`` found no locked copy to compare and was not applicable there; ``signoff lock`` in the project passes. A first run was stopped 10 minutes in, once ``clocks`` had failed only on its pending row, and started again with the row removed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-top-7`` (30 ps)
     - ``route-top-7b`` (20 ps)
   * - port registers moved by the ECO
     - 10
     - 29
   * - port skew, SS / TT / FF
     - 61.4 / 64.7 / 65.5 ps
     - 55.4 / 58.4 / 59.9 ps (``rx_phase[63]``)
   * - setup, SS func / shift
     - +138.5 / +930.1 ps
     - +131.5 / +945.3 ps
   * - hold, FF / SS
     - +6.4 / +33.2 ps
     - +8.5 / +33.0 ps
   * - register skew at SS (``make check-targets``)
     - 134.1 ps
     - 134.7 ps (647.2 to 781.8 ps)
   * - clock slew at TT
     - 38.2 ps
     - 37.0 ps
   * - static IR drop, VDD / VSS
     - 1.43 / 1.12%
     - 1.43 / 1.13%
   * - hold buffers
     - 5,632
     - 5,627
   * - power, TT workload
     - 286.8 mW
     - 286.9 mW

The moves leave the register skew as it was: the late leaves at the strip's south end stay late, and the port registers there now hang on the earliest leaves nearby. The cause sits in the tree stage, which the next pass should fix.

Own checks on the same build
----------------------------

On the build of ``route-top-7b`` (the lane of ``route-lane-7``):

- ``make flat-timing`` (both netlists with each level's extracted parasitics, sta): PASS at every mode and corner. Setup at SS +23.2 ps (inside lane 1, ``u_regs/req_q`` to the loop filter's coefficients), hold at FF +7.0 ps (inside lane 2, a register to an SRAM address pin), hold at SS +33.0 ps. On ``route-top-7`` it read +23.2 and +6.4 ps.
- ``make scan-sim``: PASS; the lane's 4 chains (611 and 612 flops) and the top's 37 chains shifted their patterns at the traced lengths and polarities.
- ``make check-targets``: FAIL on one target, the top's register skew (134.7 ps against 125). The lane's register skew is 124.0 ps (295.2 to 419.1 ps), the lane fills 52.0% of its core, the channels are 10.8 um, no pin is off its side, SLVT is 0.05% of the lane's cells, the total IR drop is 1.83% / 1.53%, and no file names a 256x128 macro.
- ``make views-check``: PASS; every view of both levels read back in fresh sessions (sta in both modes at every corner, the GDS in KLayout), 1,086 arcs of the lane's Liberty compared with its own timing (largest difference +32.1 ps without the top's derates, on the earliest register-to-output arc of ``rx_err[1]`` at SS), and no 256x128 macro in the 18 view files.
