First full pass to GDS
======================

Both levels went from synthesis to GDS with scan chains, clock trees, routing, the ECO stage and hand-off views, and each had a whole ``signoff run``. RTL at commit ``b4a418d`` (minimum-mean-square-error interpolator), flow at ``f91c0fe`` to ``68520df``, 8 threads a stage.

Lane
----

The first lane run stopped in hold repair at the clock tree (RSZ-0060, 7,092 hold buffers). The port budgets were still counted from an ideal clock, so every input looked 200 ps early against the propagated tree. The tree stage now sets ``::clock_tree_built`` and reads the SDC again, as every later stage does. The second run met timing, and its sign-off failed on three items:

- Clock slew at TT of 136 ps against 60 ps, on a leaf net that carried three SRAM clock pins beside 25 flops. Each SRAM now gets its own leaf buffer.
- Every gate-level run of the final netlist, because the testbench expected ``scan_out`` at 0, which holds only before stitching. It now fails on an unknown value only.
- ``test_mode`` is read by no lane logic. It is listed under ``[[allow]]`` with its reason.

The flow mode of the SDC times ``scan_en`` against the clock gates' enable setup at the functional period, a path that exists in neither sign-off mode. It cost the ECO stage one round on the first run. The top's SDC gives the scan controls the whole period in that mode; the lane's keeps the old budget until its next rebuild.

.. list-table::
   :header-rows: 1

   * - stage (third run)
     - setup WNS at SS
     - hold WNS
     - cells
     - note
   * - placement
     - +16.4 ps
     - +18.5 ps
     - 33,828
     - 2,311 scan flops in 4 chains of 577 and 578
   * - clock tree
     - -0.3 ps
     - +11.5 ps
     - 35,923
     - hold repair at FF
   * - global route
     - -22.6 ps
     - +14.3 ps
     - 36,074
     - no overflow, M2 at 40% usage
   * - detailed route and ECO
     - +2.9 ps
     - +9.9 ps
     -
     - no router violation, no ECO needed

Sign-off of the lane (``signoff run signoff/cdr_lane.toml --record``): SIGNOFF OPEN, 23 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +24.1 / +359.3 / +449.7 ps
   * - hold slack, func and shift, FF
     - +9.9 ps
   * - clock latency, skew
     - 312 ps, 65 ps
   * - utilization
     - 47.5%
   * - power at the workload (TT)
     - 35.1 mW, 26.9 mW of it the five SRAMs (estimate)
   * - static IR drop
     - 0.39% (2.7 mV), against the lane's share of 0.8%
   * - DRC, router markers
     - 0, 0

Open on the lane: the bench runs ``dead`` and ``jitter`` fail (Loop acquisition and gain), and with them coverage, mutants, the same two runs at gate level, and the jitter corner figure, which is not read from a failing run.

Top
---

The top read the routed lane's views. Its first tree put the lanes' clock pins and the top's registers on one net. The builder then matched the registers to the lanes' insertion delay (257 to 412 ps at SS) with chains of up to 40 delay buffers per branch, and hold repair stopped at its buffer limit after 7,941 buffers (RSZ-0060) with 5,573 endpoints still short. The top's registers now hang on a trunk of four BUFx4 in the east strip, which stands in for most of the lanes' insertion delay. That reduced the hold misses at the tree from -107 ns to -58 ns in total (estimated wires), but they stay large: the latency of the top's registers spreads over about 110 ps within each group at SS, and the east output registers of lane 7 are reached through four long-wire buffers that the tree's repair added, up to 1,149 ps against about 890 ps for their neighbours.

So that every level reaches GDS and a whole sign-off run in this pass, the top was routed without hold repair (``HOLD_REPAIR=0``). Its hold misses are the next work, starting from a tree that balances the strip's registers along its length.

The functional mode first timed the scan ports against half the period, and paths from the south edge to lane 0 (up to 700 um) missed by up to 260 ps after routing. Scan data is never sampled in that mode, so the ports now get 90% of the period there. The top was built with the half-period budget in its flow mode, and the ECO stage read an SDC that gave them the whole period and found no setup miss. The next rebuild of the top takes the new SDC from its floorplan on.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS
     - cells
     - note
   * - placement
     - -214.2 ps
     - +12.7 ps
     - 38,730
     - ideal clocks against the lanes' propagated latency; 5,958 scan flops in chains 32 to 36
   * - clock tree
     - -248.7 ps
     - -295.1 ps
     - 39,698
     - worst setup paths are scan ports; no hold repair
   * - global route
     - -217.0 ps
     - -283.9 ps
     - 39,686
     - no overflow
   * - detailed route
     -
     -
     -
     - 9,409 markers after the first pass, 0 after 49 passes (about 45 minutes)
   * - ECO, functional mode
     - +211.1 ps
     - -314.4 ps (TNS -59.8 ns)
     -
     - no setup miss, so no ECO change

Sign-off of the top (``signoff run signoff/turaco_cdr.toml``, before its crossing entries and the scan port budget of 10% were added): SIGNOFF FAIL, where every failed check failed only on a pending row that the run had made stale. The open items with their figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +211.1 / +300.2 / +351.5 ps
   * - hold slack, func and shift, SS / FF
     - -319.1 ps (1,350 of 12,725 endpoints) / -258.9 ps (2,370), no hold repair
   * - port skew at SS
     - 228 ps against 62.5 ps (27 of 343 port registers over)
   * - clock latency and skew at SS
     - 833 ps, 300 ps
   * - clock slew at TT
     - 110 ps against 60 ps on 123 pins
   * - static IR drop, VDD / VSS
     - 7.77% / 6.06% against 1.7%, worst at the lanes' far corners
   * - power at the workload (TT)
     - 285.6 mW, 280.6 mW of it the eight lanes
   * - DRC
     - 39,347 V6 spacing markers in the via arrays between the lanes' M6 pins and the top's M7 straps, 16 M4 spacing markers at the north edge; router markers 0
   * - LVS, routing, antenna, placement, grid, equivalence
     - pass
   * - cells, all levels
     - 261,931 logic cells (8 lanes of 29,908 and 22,667 at the top)

The crossings check listed the register crossing and the resets with no entry. Their entries were then written with the scan port budget of 10%, and the recorded run (``signoff run signoff/turaco_cdr.toml --record``) passed 17 checks, crossings, SDC, LVS, routing, power, equivalence and the RTL checks among them. Open there are the items above, the bench-dependent checks and ``levels``, which waits for the lane's own run to pass.

The scan shift simulation (``scripts/scan_shift_sim.py`` at each level, as ``make scan-sim`` runs it) passed through the 4 chains of the lane's final netlist and all 37 chains of the top's, with the lane's final netlist in each of the eight places: chains 32 to 35 of 1,468 and 1,469 flops, chain 36 of 84.

What comes next, from these figures:

- A top tree that balances the strip's registers along its length, and hold repair with it.
- A denser top mesh on M8 and M9, or more feed points, for the IR drop. The bump map is set by the chip, so that assumption has to be confirmed at chip level.
- The via arrays between M6 and M7 with the cut pitch that the deck wants.
- The top floorplanned again from the final lane abstract, and the top's SDC change of this pass taken from the floorplan on.

Own checks
----------

``make flat-timing`` ran after the recorded top run. Its first session (func, SS) failed on 211,360 loaded drivers without parasitics (the lanes' SPEF did not annotate under their instance paths) and on unconstrained endpoints. With that partial annotation it read setup +13.1 ps and hold -284.1 ps. The script's SPEF reading needs mending before its figures count. ``make check-targets`` had not finished when this record was written; its rows in ``signoff/pending`` carry the figures of the sign-off runs.
