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
