Second pass with the search for the eye
=======================================

Both levels were rebuilt from synthesis on the RTL with the search for the eye and the step limit (commits ``dc27394`` and ``9b6c6b8``), the lane's leaf clusters cut to 20 um, the top's new clock tree and the top's dense M8 and M9 grid (commit ``dc99dbd``). 8 threads a stage, from a clean worktree of each commit.

Lane
----

The first lane build on the new RTL (commit ``9b6c6b8``) signed off everything but the clocks. Six register clock pins of the register interface hung on a leaf whose buffer stood 40 um away, because the tree builder's clusters may span 40 um, and their slew read 99.8 ps at TT against 60 ps. The lane now builds its tree with a cluster diameter of 20 um, and its clocks pass.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS
     - cells
   * - placement
     - +39.8 ps
     - +23.4 ps
     - 35,020
   * - clock tree
     - -6.0 ps
     - +12.8 ps
     - 37,105
   * - global route
     - -35.1 ps
     - +13.9 ps
     - 37,474
   * - detailed route and ECO
     - +30.0 ps
     - +4.6 ps
     - 

The setup misses at the tree and at global route are the flow mode's ``scan_en`` paths to the clock gates, which neither sign-off mode has. Scan gives 4 chains of 598 flops.

``signoff run signoff/cdr_lane.toml --record`` passed 26 checks. Figures against the first full pass:

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - this pass
   * - setup slack, func SS
     - +24.1 ps
     - +30.0 ps
   * - hold slack, FF
     - +9.9 ps
     - +5.2 ps
   * - clock slew, TT
     - pass
     - 36.2 ps
   * - port skew
     - pass
     - 37.4 ps
   * - static IR drop
     - 0.39%
     - 0.41%
   * - power at the TT workload
     - 35.1 mW
     - 35.2 mW (26.9 mW of it SRAMs)
   * - outline
     - 176.26 x 90.72 um
     - 176.26 x 92.88 um
   * - routed utilization
     - 47.5%
     - 47.3%
   * - cells (synthesis)
     - 32,350
     - 33,589
   * - bench, coverage, gate simulation
     - 10 of 12 runs, not counted, not run
     - 12 of 12, pass, pass
   * - mutants (all, control)
     - not run
     - 22 and 14 of 30 and 20 at sign-off; 26 and 16 with the testbench of commit 6847b1f and its successor (26 needed)

Hold at FF is 5.2 ps, close to the 4 to 6 ps by which flat timing of a partition can read worse than the partition alone.

With the testbench of commit ``403e2ca``, which catches 26 of the lane's 30 drawn mutants, a whole ``signoff run signoff/cdr_lane.toml`` of the same lane build gave SIGNOFF PASS: 29 checks passed, ``record`` matched the recorded figures, and frozen, antenna, rebuilt, levels and faults do not apply.

::

    PASS  gatesim      24 of 24 items passed, 389 s
    PASS  mutants      2 of 2 items passed, 470 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS cdr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's tree and grid were reworked on the previous lane, each in a build of its own, and then combined in this pass.

Clock tree. The previous tree left the lane clock pins at 538 to 770 ps and spread the strip's registers, so hold repair ran out of buffers. The ``clk`` port now drives a balanced tree of BUFx12 with a BUFx8 beside each lane clock pin, and the top's registers hang on one trunk buffer, ahead of which the tree builder adds the delay that the lanes' insertion delay asks for. Registers more than 25 um from their leaf buffer get a leaf of their own, and the kit's HB delay cells are allowed for the top's hold repair. The figures at the tree, with placement parasitics and one corner a session, are in the plan (Top clock tree): lane pins at 389.3 to 389.5 ps at SS, no register clock pin over 60 ps of slew, and hold met at SS and FF after 5,872 HB cells. 3,870 of those feed scan inputs, because chains stitched by location cross between the 45 clock gates' branches. Stitching each chain within a gate's registers is the next step and was not tried.

Power grid. The drop came from the lanes' M6 pins, which sign-off loads at their midpoints on the lanes' centre line, while the nearest M7 straps stood 3.5 and 7.3 um away. One M7 pair now straddles that line, M8 and M9 are dense (pitch 5.4 and 6.4 um, since no signal uses them), and the M2-to-M7 stacks take the 78 nm cut pitch, which removes every V6 marker. The figures are in the plan (Power grids): 1.52% on VDD and 1.32% on VSS against 7.77% and 6.06%, and no V6 marker. Both come from a top built on the previous lane with an earlier version of the tree, in which 36 supply pins of hand-built clock buffers were left open, so they were read on a copy with those pins tied. The 16 M4 markers lie inside the lane, at a V4 landing by the mirrored pattern bank, and need a lane reroute.

This pass (commit ``dc99dbd``). Its floorplan and tree read the views of the lane's first build on the new RTL, the one with 40 um leaves, because that lane's second build wrote its views eleven minutes after the top's tree had started, and the top's tree stamp did not hold the lane's views. The Makefile now stamps them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (flow mode)
     - hold WNS
     - cells
   * - placement
     - +197.5 ps
     - +12.6 ps
     - 38,914
   * - clock tree
     - -926.2 ps
     - +8.8 ps
     - 47,175 (7,153 hold buffers)
   * - global route
     - -351.6 ps
     - +14.7 ps
     - 48,297 (1,091 more)

The setup misses are all in the flow mode, from the free ``scan_en`` and from ``reg_req`` into the ``reg_clk`` registers, which neither sign-off mode times. Detailed routing fell from 9,840 violations to 33 in seven iterations and then stayed at 33 through the stubborn-tile iterations, over an hour in. It was stopped before the session ended, so this pass has no routed top, no top views and no top sign-off. The top's last recorded sign-off is still the first full pass, on the earlier RTL.

Not done in this pass: the top's sign-off, flat timing and the scan shift simulation on the new netlists, and the target checks on the new top.
