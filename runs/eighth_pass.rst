Eighth pass: the lane at 53% and the top's register skew
========================================================

This pass rebuilds both levels from the RTL of ``a62d068`` with two physical changes: the lane's outline now holds the routed lane at 53%, and the top's tree stage no longer leaves the strip's far registers late. The acquisition is unchanged, and its misses after a search stay open for the customer's decision (design review, row Q1).

Lane outline
------------

The seventh pass sized the lane's core from the fifth pass's growth of 8% (synthesized to routed cell area) and rounded its height up to whole 2.16 um steps, which left the routed lane at 52.0%. The seventh pass's own growth was 6.3% (4,047 to about 4,300 um2). The floorplan now keeps the height at 84.24 um, so that eight lanes and their channels keep the top at about four to one, and takes the width from (1.065 x cells + taps + macros) / 0.53 in steps of 0.432 um: 173.23 um instead of 176.26 um. ``make check-targets`` reads the utilization target as 53% to the nearest half point (52.5 to 53.5%), where it read "at most 53%" before.

Top clock tree
--------------

On the seventh pass's top the registers spread over 134.7 ps at SS (647.2 to 781.8 ps, extracted), against 81.5 ps with global-route parasitics on the same tree. Two stages of that tree were far from their estimate:

- The latest registers hung on one branch net, ``clknet_3_3_1_clock_trunk_net_0_regs``: its BUFx12 drove 36 buffers over 130 um, 19 of them moved or split onto it by the tree corrections, and its far loads saw 178 ps of slew and arrived 55 ps after its near ones.
- The earliest were the registers of bus stage 1. Their clock gate, an ``ICGx1``, drove its branch's root buffer 110 um away: 363 ps of slew at global route, 223 ps once routed. The leaf balance, working on the estimate, gave them four delay buffers, and once routed they arrived up to 37.6 ps before any other register (647.2 against 684.8 ps).

The tree stage now moves every gated branch's root buffer beside its gate (39 at the top, none in the lane), gives every branch net that reaches over 60 um a level of buffers of its own, one for each group of loads within 30 um (34 buffers at the top, top only, ``CLOCK_BRANCH_SPAN_UM``), and lets the leaf balance run up to twelve rounds instead of four, because the gated leaves then start earlier. Trials on the seventh pass's placement, tree and global route in a scratch folder, register spread at SS with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - register arrivals
     - spread
     - delay buffers
   * - seventh pass (``skew-base``)
     - 779.0 to 860.5 ps
     - 81.5 ps
     - 503
   * - wide branches split (``skew-b``)
     - 785.9 to 863.8 ps
     - 78.0 ps
     - 442
   * - roots beside gates and wide branches split, four rounds (``skew-g4``)
     - 659.1 to 849.1 ps
     - 190.0 ps
     - 715
   * - roots beside gates and wide branches split, eight rounds (``skew-a``)
     - 751.4 to 847.2 ps
     - 95.9 ps
     - 836

The wide branches alone changed little at global route, and only ``skew-a`` had both stages that had gone wrong fixed at their cause, so that one was built (with twelve rounds). With four rounds the gated leaves stayed up to 140 ps early, which is why the balance runs longer now.

The lane
--------

Run ``route-lane-8``: floorplan to views with the flow of ``08aaef4`` (synthesis unchanged). Floorplan to views took 30 minutes, and detailed routing ended with no violation. The ECO found no miss. Its tree stage moved no gated root (every lane gate drives a buffer within 1 um), so the new tree steps leave the lane as before. The whole sign-off (``signoff run signoff/cdr_lane.toml --record``, ``-j 4``) gives SIGNOFF OPEN with 23 checks passed. The ECO stage ran again on the same routed database after the top's ECO change of ``873fe36`` (the stage reads that script), found no miss and wrote the same database. Its GDS differs from the first in the header date only, and the lane was signed off again on it (SIGNOFF OPEN with 23 checks passed and the same figures).

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-lane-7``
     - ``route-lane-8``
   * - outline, utilization
     - 176.26 x 84.24 um, 52.0%
     - 173.23 x 84.24 um, 52.96%
   * - setup, SS func
     - +19.8 ps
     - +21.6 ps (``u_regs/adapt_step`` to the precursor tap's accumulator)
   * - hold, FF
     - +6.2 ps
     - +3.8 ps (a scan neighbour into ``u_regs/req_q``)
   * - clock slew at TT, port skew
     - 40.7 ps, 31.4 ps
     - 36.8 ps, 35.5 ps
   * - register skew at SS (``make check-targets``)
     - 124.0 ps
     - 123.9 ps (292.7 to 416.7 ps)
   * - static IR drop, VDD / VSS
     - 0.41% / 0.40%
     - 0.41% / 0.40%
   * - cell area (sign-off)
     - 4,341 um2
     - 4,351 um2
   * - hold buffers
     - 1,987
     - 2,102
   * - power, TT workload
     - 35.1 mW
     - 35.1 mW

The top
-------

Run ``route-top-8``: the top from its floorplan to views on the lane of ``route-lane-8`` (commit ``08aaef4``). Floorplan to global route took 18 minutes and detailed routing 35 (0 violations). The tree stage moved 39 gated roots beside their gates, split 55 far groups, gave 34 buffers to wide branch nets and 738 delay buffers to early leaves, and its balance ended after eight rounds with no early leaf. The ECO moved 45 port registers, added 89 hold buffers and routed the block again to 0 violations.

Its whole sign-off gave SIGNOFF FAIL with 22 checks passed, on ``ir`` alone:

::

    FAIL  ir           1 of 2 items passed, 1077 s
            fail drop/VDD: 1.791 % (at most 1.7), 12.5 mV at u_lane0 (91.368, 711.537)

The first run of that sign-off read 1.783% with the feed points of the seventh pass's outline. The feed points came from ``scripts/bump_sources.tcl`` with the bump column fixed at x = 92.88 um; the script now reads the lanes' centre line from the layout (``4e3ebac``), and the whole sign-off was run again on the regenerated points (840 ``VDD`` and 945 ``VSS`` points), with the result above. The eight worst nodes are the eight lanes' load points, all on the lanes' centre line at x = 91.368 um. The seventh pass's top put an M7 strap pair across that line at 92.88 um, where sign-off loads each lane pin at its midpoint (flow/turaco_cdr/pdn.tcl), and read 1.43%. With the narrower lane the line moved 1.512 um west of the pair. The sum with the lane's own drop, 2.20%, is inside the 2.5% per rail. Placing the M7 pair from the lanes' centre line needs the top rebuilt from its grid, which did not fit in this pass, so the cause is not confirmed by a run.

Flat timing on that build failed hold at FF in both modes, on 47 ADC inputs into the lanes:

::

    flat_timing: func FF hold WNS -4.0 ps TNS -72.7 ps, 47 violating endpoints, worst adc_data[31] to u_lane0/u_datapath/u_interpolator/word[31]$_DFF_P_/D

The views read-back failed the same way at the top's FF view (-1.0 ps on ``adc_data[31]`` into ``u_lane0``). The top's own sign-off and its ECO time these inputs through the lane's timing model, which passed them. With the top's derates, the model meets input hold up to 14.6 ps more easily at FF than the lane's netlist does, and 25.5 ps at SS (``make views-check``, the lane's Liberty against its own timing); without derates the two agree. On the seventh pass's build the same inputs passed flat timing, with the lane of ``route-lane-7``. The ECO's hold repair now sees the ADC inputs 25 ps earlier than their budget (``ECO_LANE_INPUT_HOLD_PS``, ``873fe36``), and the budget is restored for every later step and report.

Run ``route-top-8b`` redid the ECO stage alone from the routed database of ``route-top-8`` with that margin. It moved the same 45 port registers, found 335 hold endpoints instead of 83, added 735 hold buffers instead of 89 and routed the block again to 0 violations in about 40 minutes. Its whole sign-off gives SIGNOFF OPEN with 22 checks passed; ``ir`` is open on its pending row with the same drop as before (1.791% / 1.157%), and the function checks, ``goals`` and ``levels`` are open as at the lane.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-top-7b``
     - ``route-top-8``
     - ``route-top-8b``
   * - outline
     - 209.52 x 758.16 um, 3.62 to 1
     - 206.50 x 758.16 um, 3.67 to 1
     - same
   * - setup, SS func / shift
     - +131.5 / +945.3 ps
     - +147.9 / +950.6 ps
     - +154.0 / +951.5 ps
   * - hold, FF / SS
     - +8.5 / +33.0 ps
     - +6.4 / +21.2 ps
     - +6.2 / +31.0 ps
   * - port skew, SS / TT / FF
     - 55.4 / 58.4 / 59.9 ps
     - 55.5 / 51.1 / 47.8 ps (``rx_dec[11]``)
     - 56.8 / 52.3 / 49.0 ps (``rx_dec[11]``)
   * - register skew at SS (``make check-targets``)
     - 134.7 ps (647.2 to 781.8 ps)
     - 89.6 ps (694.3 to 784.0 ps)
     - 90.5 ps (694.1 to 784.6 ps)
   * - clock slew at TT
     - 37.0 ps
     - 37.5 ps
     - 39.8 ps
   * - static IR drop, VDD / VSS
     - 1.43 / 1.13%
     - 1.79 / 1.16%
     - 1.79 / 1.16%
   * - flat timing, setup SS / hold FF
     - +23.2 / +7.0 ps
     - +24.9 / -4.0 ps (ADC inputs)
     - +24.9 / +5.0 ps (inside lane 0)
   * - hold cells in the final database
     - 5,627
     - 6,770
     - 7,416
   * - power, TT workload
     - 286.9 mW
     - 286.8 mW
     - 286.9 mW
   * - DRC (320 of 1,596 windows), LVS, routing
     - clean
     - clean
     - clean

The hold cells rose with the tree's 738 delay buffers (503 before), which leave more chain neighbours on leaves of different delay, and in ``route-top-8b`` with the ADC inputs' margin. The tree stage itself added 4,962 (4,508 before) and global route 925 (604 before).

Own checks on the final build
-----------------------------

On the build of ``route-top-8b`` (the lane of ``route-lane-8``):

- ``make flat-timing``: PASS at every mode and corner. Setup at SS +24.9 ps (inside lane 0, ``u_regs/adapt_step`` to the precursor tap's accumulator), hold at FF +5.0 ps (inside lane 0, a scan neighbour into ``u_regs/req_q``), hold at SS +30.2 ps. On ``route-top-8`` it failed at FF as above.
- ``make scan-sim``: PASS; the lane's 4 chains (611 and 612 flops) and the top's 37 chains shifted their patterns at the traced lengths and polarities.
- ``make check-targets``: PASS. The top's registers spread over 90.5 ps (694.1 to 784.6 ps) and the lane's over 123.9 ps (292.7 to 416.7 ps), the lane fills 52.96% of its core, the top is 3.672 to 1 with 10.8 um channels, no pin is off its side, SLVT is 0.04% of all cells, the total IR drop is 2.198% / 1.557%, and no file names a 256x128 macro.
- ``make views-check``: PASS; every view of both levels read back in fresh sessions, 1,086 arcs of the lane's Liberty compared with its own timing (largest difference +32.2 ps without the top's derates, on the earliest register-to-output arc of ``cfg_rdata[0]`` at SS), and no 256x128 macro in the 18 view files. On ``route-top-8`` the top's FF view had failed hold by 1.0 ps on ``adc_data[31]``.

Not run
-------

- The top rebuilt with an M7 pair on the lanes' centre line.
- The acquisition: nothing changed in the RTL, the model or the testbench, and the bench, gate simulation, mutants and coverage fail as before.
