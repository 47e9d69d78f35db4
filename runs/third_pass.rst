Third pass: both levels from an empty build folder
==================================================

Both levels were built from synthesis to GDS and views with ``make -j2 top-views`` in an empty build folder, at commit ``18e2212`` (RTL of commit ``9b6c6b8``), 8 threads a stage; the top's detailed routing was then redone at commit ``6c2a6af``. It is the first top built with the chains stitched one clock group at a time, the lane's views stamped into the top's stages, and the bounded detailed routing with one rerouting round.

The empty build folder found one fault in the Makefile: the top's GDS named the lane's GDS view, which had no rule of its own, so ``make`` stopped before it began. The views that the abstract's sessions write now have a rule.

Lane
----

The lane came out as in the second pass, figure for figure:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (flow mode)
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

``signoff run signoff/cdr_lane.toml --record`` on this build gave SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record do not apply. ``--record`` wrote the 24 figures to ``signoff.csv``, and they equal the recorded ones (the file did not change).

::

    PASS  slack        36 of 36 items passed, 314 s
    PASS  clocks       10 of 10 items passed, 496 s
    SIGNOFF PASS cdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The top's floorplan, grid, placement, tree and global route read the views of this lane build.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (flow mode)
     - hold WNS
     - cells
   * - placement
     - +180.9 ps
     - +35.9 ps
     - 38,950
   * - clock tree
     - -694.3 ps
     - +11.6 ps
     - 44,646
   * - global route
     - -264.4 ps
     - +14.7 ps
     - 45,366

The chains stitched one clock group at a time (chains 32 to 35 of 1,468 and 1,469 flops over 24, 30, 18 and 13 clock nets, chain 36 of 84 ``reg_clk`` flops) cut the tree's hold buffers from the second pass's 7,153 to 4,621 (44,646 cells against 47,175), and global routing added 703 more (1,091 in the second pass). Global routing had no overflow. The setup misses are the flow mode's, from the free ``scan_en`` and ``reg_req``, as in the second pass.

Detailed routing. With ``DROUTE_END_ITER=10`` (commit ``18e2212``) the router went from 10,358 violations to 1,709, 1,485, 86 and then 37 at the fourth and fifth iterations, and its first stubborn-tile iteration had grown to 36 GB nine minutes in, at 40% of the tiles, so the run was stopped. At commit ``6c2a6af`` (``DROUTE_END_ITER=6``, two rerouting rounds) the same iterations repeated figure for figure, and the stubborn-tile iteration 6, which ran at 28 GB this time, ended at 8 violations: 2 shorts and 6 spacing violations, all on M3 against VDD or VSS at x = 189.2 to 201.8 um, beside the M2-to-M7 supply stacks under the east strip's M7 straps (report ``droute_drc.rpt``). The rerouting rounds made it worse: round 1 took the wires off the 7 nets named and ended at 13 violations, round 2 at 18 (12 spacing, 6 shorts). The routed database holds those 18, and antenna checking found no violation.

The ECO stage then read, from the extracted routed database, setup -2.4 ps and hold -18.0 ps (-1,282.9 ps total), inserted 453 hold buffers for 313 endpoints, and stopped in its detailed routing with DRT-1231: the scan input of ``g_counters[6].u_counters/held[92]$_DFF_P_`` has no access point. So this pass has no top ECO database, GDS, views or sign-off.

What the runs show for the next one:

- The rerouting rounds lose: each round's nets came back with more violations than they left. The top should keep the router's result after iteration 6 (``DROUTE_REROUTE_ROUNDS=0``), not tried.
- The ECO needs the remedy that the ASAP7 notes of ``signoff help closing`` give for DRT-1231: destroy the wires of the nets whose pins lost access too, and route again; not written.
- All violations of this pass and of the second lie on M3 beside the strip's supply stacks; keeping cell pins out from under those stacks, or a stack that leaves M3 free, would take them at the source. Neither was tried.

Not done in this pass: the top's ECO, GDS, views and sign-off, the flat timing and scan shift simulation on new netlists, the target checks on a new top, and so the RTL freeze, which waits for the top's sign-off.
