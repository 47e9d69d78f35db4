Fifth pass: the top's register tree without far branches
========================================================

The top was taken from its clock tree to GDS and views again, 8 threads a stage, in the build folder of the fourth pass, with the flow of commit ``9c7f58b``. The lane's clock tree stage ran again because ``flow/cts.tcl`` changed and gave the same database byte for byte, and its ECO stage ran again and found no miss (setup +30.0 ps, hold +4.6 ps), so the lane's final database and views stayed as they were.

Cause
-----

The fourth pass's sign-off failed port skew (289 ps at SS against 62.5 ps), clock slew (165 ps at TT against 60 ps) and slew (746 ps against 320 ps at the input of ``clkbuf_leaf_86_clock_trunk_net_0_regs``). All three came from the register tree. The strip is 25 um wide and 820 um tall, and the tree builder gathered the branch points of each level near the middle of it. It hung 44 buffers on branches 60 to 411 um away. The leaf of 16 of lane 7's port registers (``rx_err`` and ``rx_phase`` bits at y = 60 to 90 um) hung on ``clknet_3_4_1_clock_trunk_net_0_regs``, whose driver stands at y = 492 um:

::

    clkbuf_3_4_1_clock_trunk_net_0_regs/Y (BUFx12_ASAP7_75t_L)    12  118.4 fF   60.6 ps   689.4 ps
    clkbuf_leaf_86_clock_trunk_net_0_regs/A (BUFx8_ASAP7_75t_L)          746.4 ps  249.8 ps   939.2 ps
    rx_phase[58]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)                       54.9 ps    2.3 ps  1054.0 ps

The registers' mean arrival was 708 ps, and 59 of the 344 port registers lay more than 62.5 ps from it: those 16 at 995 ps, 42 at y = 275 to 395 um at 773 to 798 ps behind branches 100 to 200 um away, and one bus register at 634 ps. The gated tree of ``g_bus[1].u_stage`` had its root buffer 120 um from its clock gate and a leaf 182 um from its registers, which gave the clock slew of 165 ps.

Fix
---

Commit ``9c7f58b`` adds three steps after the builder at the top (Top clock tree in the plan):

- A group of registers more than 25 um from the buffer that drives them gets a buffer of its own beside it, on every net of the tree and not only on its leaves (83 groups).
- A tree buffer more than 60 um from its driver moves to the branch of the same depth, under the same clock gate, whose driver is nearest (44 buffers, among them the leaf of lane 7's port registers, from 411 um to 90 um).
- A port register more than 20 ps from the mean arrival moves to the leaf within 40 um, under the same gate, whose registers arrive nearest the mean (14 registers; 32 others found no nearer leaf).

The ECO's hold repair keeps 25 ps of margin and counts slack below it as a miss (``ECO_HOLD_MARGIN``), and the ECO repairs slew and capacitance misses too (``ECO_REPAIR_DESIGN``).

Run ``tree-top-4`` rebuilt the fourth pass's tree alone on its placement and ``tree-top-5`` the new one, both read with placement parasitics at SS in ``func`` by a script outside the repository:

.. list-table::
   :header-rows: 1

   * - figure
     - ``tree-top-4``
     - ``tree-top-5``
   * - register arrivals
     - 678 to 1,024 ps
     - 653 to 804 ps
   * - port registers off the mean
     - 270 ps, 18 over 62.5 ps
     - 47 ps, none over
   * - worst clock slew at registers
     - 270 ps, 34 pins over 60 ps
     - 43 ps

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (flow mode), fourth pass
     - fifth pass
     - hold WNS, fifth pass
     - cells, fifth pass
   * - clock tree
     - -694.3 ps
     - -178.9 ps
     - +13.0 ps
     - 44,781
   * - global route
     - -302.7 ps
     - -39.9 ps
     - +10.5 ps
     - 45,036

Global routing had no overflow. Detailed routing went from 8,940 violations to 826, 626, 8, 1, 1 and 0 at iteration 6, in 45 minutes at a peak of 19.4 GB, with 337,158 um of wire.

The ECO read setup +143.4 ps (fourth pass +17.7 ps) and hold -11.7 ps on the extracted route. Of the endpoints, 19 had less than 0 ps of hold slack at FF, 135 less than 10 ps, 378 less than 15 ps and 3,886 less than 25 ps, most of them scan inputs that the repair at global route had left 15 to 20 ps above zero. The repair inserted 2 buffers for 5 slew misses and 4,648 hold buffers (643 in the fourth pass). The whole block routed again went from 9,887 violations to 1,163, 602, 4 and 0 at iteration 4, in 46 minutes at a peak of 22.2 GB, with 341,819 um of wire. The ECO then read setup +148.8 ps and hold +12.5 ps.

Sign-off of the top (commit ``1246c4d``)
----------------------------------------

``signoff run signoff/turaco_cdr.toml --record -j 4`` ran in full on this top (flow of ``9c7f58b``, testbench of ``d0597bb``), reading the lane's run of the same testbench, in 80 minutes:

::

    FAIL  clocks       16 of 17 items passed, 625 s
            fail pending/*: nothing fails under the pending row turaco_cdr:clocks: remove the row
    SIGNOFF FAIL turaco_cdr (not signed off): 19 passed; failed: clocks; open: bench, coverage, mutants, gatesim, drc, slack, electrical, levels, goals

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass
     - fifth pass
   * - setup WNS at SS
     - +32.5 ps
     - +148.8 ps
   * - hold WNS at FF
     - -8.0 ps (1 endpoint)
     - -9.5 ps (62 endpoints, port inputs)
   * - port skew at SS / TT / FF
     - 289 / 268 / 254 ps
     - 54.1 / 49.8 / 50.8 ps
   * - clock slew at TT
     - 165 ps, 45 pins over 60 ps
     - 38.0 ps
   * - pins over the 320 ps slew limit at SS
     - 19, worst 746 ps (register tree)
     - 49, worst 386 ps (scan enable tree)
   * - IR drop, VDD / VSS
     - 1.63% / 1.36%
     - 1.16% / 0.95%
   * - power, TT workload
     - 287.3 mW
     - 287.1 mW
   * - wire
     - 337,915 um
     - 341,820 um

- ``clocks`` passes every item and failed only on its stale pending row, which is now removed.
- ``slack``: the misses are port paths. The ADC inputs into the lanes (worst ``adc_data[153]`` to ``u_lane3``, 62 endpoints with the register port's inputs) miss hold by up to 9.5 ps at FF, and ``scan_in[34]`` misses by 2.2 ps at SS. Sign-off refers these inputs to ``u_reg_core/cmd_addr[0]``, the register nearest the mean arrival (438.8 ps at FF). The ECO had read the SDC before the parasitics and took a register about 20 ps later, so it saw these paths 20 ps better and repaired them to its 25 ps margin only. Commit ``fa179ab`` reads the parasitics first; with that order the lane's ECO reads hold +5.2 ps, as the lane's sign-off does.
- ``electrical``: all 49 pins are on the scan enable's buffer tree in ``u_histogram``. The ECO's slew repair found 5 misses elsewhere and left this tree alone.
- ``drc``: the same 18 M4.S.2 markers as in the fourth pass, inside lane 1 at x = 140.6 um. They lie in the lane's own routing at the M4 pins of ``u_pattern/u_bank1/u_ram``, a ``fakeram_256x64`` placed mirrored (MY) with its pins at the lane's x = 135.88 um. The router's VIA45 landings on those pins end 39 nm short of the wires that leave them, and the top's run of the lane's GDS has no pin shapes between them. Every lane has the same layout. The lane's own sign-off takes the SRAMs as their LEF pins and draws 36 of its 180 windows, none of which covers this spot.
- ``bench``, ``gatesim``, ``mutants``, ``coverage``, ``goals`` and ``levels`` are open on the run jitter's loss-of-signal check (``loss_of_signal.rst``).

The project's own checks on this build: ``make flat-timing`` passes every mode and corner (setup +33.1 ps at SS inside lane 3, hold +3.1 ps at FF on ``g_bus[1].u_stage`` into lane 1, +26.9 ps at SS), where the fourth pass missed hold by 17.7 ps; ``make scan-sim`` passes, all 37 top chains and the lane's 4; ``make check-targets`` passes, with total IR drop of 1.55% on VDD and 1.36% on VSS, and the top's ``clk`` tree at 457.8 ps of skew and 839.5 ps of insertion at SS.

ECO with the parasitics read first (commit ``fa179ab``)
-------------------------------------------------------

The ECO stage ran again on the same routed top with the parasitics read before the SDC and the slew repair run with the scan controls free. The lane's ECO stage, which ran again for the new script, read hold +5.2 ps, as the lane's sign-off does, and found no miss.

The top's ECO now read hold -20.9 ps (-391.0 ps total) where the fifth pass's had read -11.7 ps, because the port inputs into the lanes came out as sign-off sees them. The slew repair found 6 misses and inserted 3 buffers: freeing the scan controls did not make it see the scan enable's tree. The hold repair inserted 5,103 buffers at its 25 ps margin. The whole block routed again went from 9,667 violations to 1,033, 664, 3 and 0 at iteration 4, in 50 minutes at a peak of 22.0 GB, with 341,970 um of wire. The ECO then read setup +139.3 ps and hold +7.2 ps.

Its whole sign-off (at commit ``fa179ab``, whose pending list still had the slack row) ran in 76 minutes:

::

    FAIL  slack        36 of 37 items passed, 355 s
            fail pending/*: nothing fails under the pending row turaco_cdr:slack: remove the row
    SIGNOFF FAIL turaco_cdr (not signed off): 20 passed; failed: slack; open: bench, coverage, mutants, gatesim, drc, electrical, levels, goals

- ``slack`` passes every item (setup +139.3 ps at SS, hold +7.2 ps at FF and +39.4 ps at SS) and failed only on its stale row, which is now removed.
- ``clocks`` passes: port skew 58.8 ps at SS against 62.5 ps, which leaves 3.7 ps, and clock slew 41.0 ps at TT.
- ``electrical``: 3 pins over 320 ps at SS only, the outputs of three BUFx2 placement buffers at the strip's west edge with one load each (``place5113`` 344 ps, ``place5074`` 336 ps, ``place5071`` 323 ps). The scan enable's tree now passes.
- ``drc``: the same 18 markers inside lane 1, and none elsewhere in the windows checked.
- IR drop 1.16% and 0.95%, power 287.2 mW, 341,970 um of wire.

The project's own checks on this build: ``make flat-timing`` passes every mode and corner, with hold +0.2 ps at FF on ``g_bus[1].u_stage`` ``request_wdata_out[11]`` into lane 1, which leaves no margin; ``make check-targets`` passes (total IR drop 1.55% and 1.36%, the top's ``clk`` tree at 460.6 ps of skew and 839.8 ps of insertion at SS). The scan shift simulation was run on the fifth pass's netlist, before this ECO, and not again.
