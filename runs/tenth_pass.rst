Tenth pass: the top's copy gates and launching leaves
=====================================================

This pass rebuilds the top from its clock tree on the placement of the ninth pass, with two changes to the tree stage that cut the hold cells of the register copies at their cause, and one that splits clock gates off the builder's far delay nets. The lane, the RTL and the testbench are those of the eighth pass (lane run ``route-lane-8``), and the acquisition's misses after a search stay open for the customer's decision (design review, row Q1). It also traces the top's clock slew of 49.1 ps and the lane's register spread of 123.9 ps, which the ninth pass left untraced.

Register copies across clock gates
----------------------------------

The ninth pass found 949 of the 1,314 data inputs that missed hold on the top's tree, before any repair, to be snapshot registers of the histogram and of the error counters: each takes a register under another clock gate with only an inverter between them (run record Ninth pass). The path from ``u_histogram/g_bin[0].count[13]`` to its snapshot ``u_histogram/held[13]`` on the tree of ``route-top-9`` (``excerpts/tenth_pass_snapshot_hold_path.rpt``) shows two causes:

- The two clock paths part at ``clkbuf_0_clock_trunk_net_0``, 183 ps from the port at FF, so the 5% derates act on the 220 to 260 ps of each side below it, and common path pessimism removal gives back only 22.5 ps.
- The snapshot register is clocked 62.8 ps after the counter at FF (466.6 against 403.8 ps). The histogram's 815 snapshot registers hang three buffer levels below their one clock gate, each bin's counters two levels below their own, and the leaf balance only raises leaves that arrive more than 70 ps before the latest register, so it leaves such a pair wherever the builder put it within that window.

The path's hold slack before repair was -7.3 ps at FF, against 41.8 ps of clock to output and 6.1 ps of inverter.

Two steps of the tree stage now act on these causes (``flow/clock_tree.tcl``, commit ``3b262f4``):

- Copy gates (``CLOCK_COPY_GATES_UM`` = 30): clock gates whose registers copy each other without logic, at least four pairs of them, hang on one buffer of their own at their mean position, a copy of the leaf buffer nearest that position fed from the same net. On the top that made eleven groups: the histogram's 16 bin gates with its snapshot gate, each error counter's counter gate with its snapshot gate, and two groups of register-bus gates. The gates of bus stages 0 to 3 lie 123 um apart and were left as they were.
- Launching leaves (``CLOCK_PULL_PASSES`` = 6): after the leaf balance, a leaf that launches at least four paths that miss hold at FF into registers of other leaves gets a delay buffer, pass by pass, while its registers arrive more than 20 ps before the latest register, so that the latest arrival does not move.

The copy gates alone, tried first on the same placement and not built further, left the histogram's pair with 45.1 ps of pessimism given back but a slack of -10.7 ps, because the snapshot branch is still a level deeper, and 1,175 data inputs short before repair, all 815 histogram snapshot registers among them. With the launching leaves as well, the bin counter's leaf has two delay buffers and the same path reads +15.0 ps.

.. list-table:: The top's tree stage on the placement of the ninth pass (FF, placement estimate, ``make hold-slack`` without SPEF)
   :header-rows: 1

   * - figure
     - ``route-top-9`` tree
     - copy gates alone (not built)
     - ``route-top-10`` tree
   * - data inputs short before repair (of 5,914)
     - 1,314, 949 of them snapshots, 513 of the histogram
     - 1,175, 815 of them histogram snapshots
     - 385, 1 of them a histogram snapshot
   * - scan inputs short before repair (of 5,958)
     - 95
     - 41
     - 149
   * - delay buffers on leaves (balance, launching leaves)
     - 738
     - 413
     - 413 and 273
   * - endpoints repaired, hold cells added by the tree stage
     - 2,020, 2,404
     - not run
     - 1,064, 1,367

The 385 data inputs still short are mostly the error counters' read registers and snapshots (186 and 121) and the register port's held write data and address (49).

Clock gates' clock pins
-----------------------

Sign-off's clock slew check reads the clock pins of registers. On ``route-top-9b`` an OpenSTA session at TT with the final SPEF also read the clock pins of the clock gates: the request gate of bus stage 4 saw 63.6 ps and that of bus stage 0 50.6 ps. Both hung on the builder's delay nets (``delaynet_11_clk``, ``delaynet_10_clk``), 70 and 84 um from their drivers, which the split of far sinks did not cover because it read only the builder's leaf nets. It now covers the delay nets at the top (``CLOCK_SPLIT_DELAY_NETS``), and the gate of bus stage 4 hangs on its group's copy-gate buffer.

The top's register clock slew
-----------------------------

``route-top-9b`` read 49.1 ps of clock slew at TT on ``u_histogram/g_bin[6].count[33]``, ``route-top-9a`` 39.2 ps at its worst, on the same placement and the same leaf: ``clkdelay_217_out``, a BUFx12 driving 14 registers spread over 27 um, with the driver near the middle. In the extracted parasitics the resistance from the driver to ``count[33]`` is 2,034 ohm in ``route-top-9b`` and 755 ohm in ``route-top-9a``, with about the same total (3,109 and 3,440 ohm): the ECO's full reroute chained the net's registers one after the other, and ``count[33]`` is the last of the chain. No change was made for it.

The lane's register spread
--------------------------

The lane's 123.9 ps (``make check-targets``, extracted, SS) is 94.6 ps among its flops, from 292.7 ps (the adaptation's tap accumulators, behind their clock gates) to 387.3 ps (the checker), and its five SRAMs' clock pins at 407.0 to 416.7 ps, which hang on leaf buffers of their own beside their pins. The lane was not rebuilt in this pass.

Timing views one corner a session
---------------------------------

Each Liberty view of the lane comes from a session with one corner loaded (``flow/views.tcl``, ``Makefile``). The first entry of the rising-edge clock-to-output tables over the 79 output arcs of the lane's views reads 426.8 to 584.9 ps at SS, 312.6 to 425.5 ps at TT and 246.9 to 333.4 ps at FF, so the fast view does not carry the slow delays.

The top
-------

Run ``route-top-10`` (commit ``3b262f4``): the top from its tree to views on the placement of the ninth pass and the lane of ``route-lane-8``, built in a work tree and copied into the build, whose final stage then ran again with the build's lane GDS. The tree stage took 6 minutes, global route 7, detailed routing 32 (0 violations), the ECO 38 and the final stage 4. The tree stage gathered eleven groups of copy gates and gave 413 delay buffers to early leaves and 273 to launching leaves; global route repaired 680 hold endpoints (575 before), and the ECO 1,043 with 1,295 hold cells (1,003 with 1,151 before) and routed the block again to 0 violations. Its whole sign-off (``signoff run signoff/turaco_cdr.toml --record``, ``-j 8``) gave SIGNOFF OPEN with 23 checks passed, open on the same checks as before.

Its clock gates' clock pins were read as above: the histogram's buffer, a copy of its BUFx8 leaf buffer with a far leaf buffer also moved onto it, gave the histogram's 18 gates 55.7 to 62.8 ps at TT, 8 of them over 60 ps (one clock gate pin over 60 ps in ``route-top-9b``), while every other clock gate read 22.6 ps or less (63.6 and 50.6 ps before for the gates of bus stages 4 and 0). The registers' worst clock slew fell to 35.4 ps. A trial top (``route-top-10b``, branch ``copy-gates`` at ``c419487``, built in a work tree and not copied into the build) hung each group of copy gates on a BUFx12 of its own, fed from the net that feeds the nearest leaf buffer, and kept far buffers off its net. Its clock gates read 44.1 ps at most at TT, and it ended with 4,334 hold cells, but its ECO left a hold miss of -0.5 ps at FF in its own report after routing the block again: a scan shift from ``rx_dec[74]`` into ``rx_dec[70]``, port registers of the strip that the ECO's port alignment had moved to leaves 56 ps apart. It was not signed off, and ``route-top-10`` is the build. A hold repair after the ECO's port alignment on the routed block, which would close such a miss, is not written.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-top-9b``
     - ``route-top-10`` (the build)
     - ``route-top-10b`` (trial, ECO's own report)
   * - setup, SS func / shift
     - +134.9 / +928.2 ps
     - +144.4 / +922.5 ps
     - +154.4 ps / not read
   * - hold, FF / SS
     - +5.8 / +25.3 ps
     - +1.8 / +23.6 ps (``g_counters[2]`` snapshot ``held[81]`` into ``read_word[0]``)
     - -0.5 ps / not read
   * - port skew, SS / TT / FF
     - 48.8 / 44.8 / 42.2 ps
     - 33.9 / 34.4 / 34.6 ps (``rx_err[74]``, ``rx_err[79]``)
     - not read
   * - register skew at SS (``make check-targets``)
     - 85.1 ps (696.6 to 781.7 ps)
     - 86.1 ps (700.7 to 786.8 ps)
     - not run
   * - clock slew at TT, registers / clock gates
     - 49.1 / 63.6 ps
     - 35.4 / 62.8 ps
     - not read / 44.1 ps
   * - static IR drop, VDD / VSS
     - 1.23 / 1.11%
     - 1.23 / 1.14%
     - not run
   * - IR drop with the lane, VDD / VSS
     - 1.64 / 1.51%
     - 1.64 / 1.54%
     - not run
   * - flat timing, setup SS / hold FF / hold SS
     - +24.9 / +4.9 / +25.3 ps
     - +24.9 / +1.8 / +23.6 ps
     - not run
   * - hold cells in the final database (``make hold-cells``)
     - 4,867
     - 4,378
     - 4,334
   * - delay buffers on leaves (tree stage)
     - 738
     - 686
     - 660
   * - cell area (sign-off)
     - 4,748.5 um2
     - 4,689.2 um2
     - not read
   * - power, TT workload
     - 286.8 mW
     - 287.0 mW
     - not read
   * - DRC (320 of 1,596 windows), LVS, routing
     - clean
     - clean
     - not run

On ``route-top-10`` the hold cells end on 740 scan inputs, 613 flop data inputs, 98 lane inputs and 2,927 other cell inputs (854, 526, 82 and 3,405 on ``route-top-9b``). The tree stage added 1,367 of them and the ECO 1,295, so global route added the rest (1,716): it repaired 680 endpoints against 575 on ``route-top-9``. Which endpoints those were was not traced; the launching leaves are judged on the tree stage's placement estimate, not on global route's parasitics. The worst hold at FF, +1.8 ps, is a path with logic from a counter's snapshot register into its read register; the read register sits on the ungated register tree, whose leaf arrives 114 ps after the snapshot leaf at FF, and the ECO's own report after routing the block again reads the same +1.8 ps on this path.

Own checks on the final build
-----------------------------

On the build of ``route-top-10`` (the lane of ``route-lane-8``, whose sign-off run stands, since its GDS did not change):

- ``make flat-timing``: PASS at every mode and corner. Setup at SS +24.9 ps (inside lane 2, as before), hold at FF +1.8 ps and at SS +23.6 ps, both on the top's counter paths above.
- ``make scan-sim``: PASS; the lane's 4 chains and the top's 37 chains shifted their patterns at the traced lengths and polarities.
- ``make check-targets``: PASS. The top's registers spread over 86.1 ps (700.7 to 786.8 ps), the lane's over 123.9 ps, and the total IR drop is 1.640% / 1.543%.
- ``make views-check``: PASS; every view of both levels read back, the lane's Liberty compared on 1,086 arcs, and no 256x128 macro in the 18 view files.
- ``make hold-cells``: 4,378 at the top, 2,102 in the lane.

The top's tree stage run again on the same placement with the same scripts (only a comment of ``flow/clock_tree.tcl`` changed) gave the same figures in its summary (setup -82.9 ps with the flow's free scan enable, hold +1.8 ps, 40,960 instances) and the same database before repair (``5_1_tree.odb``), but its final database differed from that of ``route-top-10`` in 30 bytes, so global route would have run again. That run was stopped, the comment change taken back and the build of ``route-top-10`` restored; the stage is not bit-reproducible at 8 threads, and a rebuild from the committed files may differ from ``route-top-10`` in a few cells.

Not run
-------

- The lane was not rebuilt. Its tree stage ran again because ``flow/clock_tree.tcl`` changed and wrote the same database; nothing after it ran again.
- The acquisition: nothing changed in the RTL, the model or the testbench, and the bench, gate simulation, mutants and coverage fail as before.
- A hold repair after the ECO's port alignment on the routed top, and with it a build of the BUFx12 copy-gate buffers that passes hold.
- The comment above the copy gates in ``flow/clock_tree.tcl`` puts the parting of the copies' clock paths about 350 ps from the port at FF, where the path above parts at 183 ps (``excerpts/tenth_pass_snapshot_hold_path.rpt``). It is corrected on branch ``copy-gates``; on the build's commit it waits for the next rebuild of the top's tree, since any change of the script runs that stage again.
