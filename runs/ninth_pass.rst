Ninth pass: the top's grid on the lanes' centre line and its hold cells
=======================================================================

This pass rebuilds the top alone, from its power grid on: the M7 strap pair that feeds the lanes now stands on the lanes' centre line, which closes the eighth pass's IR drop miss. A second top, built beside it with the tree and global-route stages repairing hold to 5 ps instead of 15 ps, had a third fewer hold cells and passed its own sign-off, but failed flat timing on a scan input. With the ECO's hold repair covering the scan inputs as it covers the ADC inputs, that top (``route-top-9b``) passes flat timing as well and is the build. The lane, the RTL and the testbench are those of the eighth pass (lane run ``route-lane-8``), and the acquisition's misses after a search stay open for the customer's decision (design review, row Q1).

Top grid
--------

Sign-off loads each lane at the midpoints of its supply pins, which lie on the lanes' centre line. The eighth pass's top placed its M7 pair at a fixed offset that had put the pair across the seventh pass's line (x = 92.88 um); the narrower lane of that pass moved the line to x = 91.368 um, and the top's drop on VDD rose from 1.43% to 1.79% against its 1.7% share (run record Eighth pass). ``flow/turaco_cdr/pdn.tcl`` now reads the line from the placed lanes, stops if the eight lanes do not share one, and sets the M7 offset so that the pair's midpoint falls on the line, rounded down to the 64 nm M7 track pitch: offset 3.840 um, VSS strap centred at 90.672 um and VDD at 92.016 um, midpoint 91.344 um. The eighth pass's pair stood at 92.208 um (VSS) and 93.552 um (VDD), so its VDD strap was 2.18 um from the load points.

The top of this pass (``route-top-9a``, commit ``67f3b78``) was built from the grid on with the tree stage of the eighth pass and first checked with ``signoff run --only ir``:

::

    PASS  drop/VDD: 1.2333 % (at most 1.7), 8.63 mV at u_lane0 (91.368, 711.537)
    PASS  drop/VSS: 1.0936 % (at most 1.7), 7.66 mV at clock_lane1_repeater_1 (178.524, 471.42)

So the pair's place was the cause of the eighth pass's miss. The pending row ``turaco_cdr:ir`` is removed.

Hold cells
----------

The eighth pass's top had 7,416 hold cells, which the README called mostly scan inputs. ``make hold-cells`` (``scripts/hold_cells.tcl``) now counts each hold cell under the pin where its chain ends. On ``route-top-8b`` 2,785 end on scan inputs, 720 on flop data inputs, 216 on lane inputs and 3,695 on inputs of other cells, so the scan inputs were not the most. The tree stage added 4,962 of them, global route 1,719 and the ECO 735.

``make hold-slack`` (``scripts/hold_slack.tcl``) reports every endpoint's hold slack at FF as the tree stage sees it (placement estimate, clock wires on M5) and on the final database with its extracted parasitics. On the tree of the eighth pass, which both tops of this pass rebuilt from their placement with the same figures (738 delay buffers on early leaves, latest register at 797.1 ps), before the repair:

.. list-table::
   :header-rows: 1

   * - endpoints, hold slack at FF
     - below 0
     - 0 to 5 ps
     - 5 to 10 ps
     - 10 to 15 ps
     - 15 ps and more
   * - scan inputs (5,958)
     - 95
     - 263
     - 396
     - 1,799
     - 3,405
   * - data inputs (5,914)
     - 1,314
     - 385
     - 262
     - 226
     - 3,727

2,458 scan inputs and 873 data inputs missed only the stage's 15 ps margin. Between the tree stage after its repair and the final database of ``route-top-8b``, the hold slack of scan inputs moved by a median of -1.2 ps, with 5% of them more than 3.6 ps worse and 1% more than 7.1 ps; that of data inputs by a median of -1.7 ps, 5% more than 9.3 ps worse and 1% more than 11.5 ps. The ECO repairs to 10 ps on the extracted parasitics, so it sees whatever moved. A second top therefore repaired hold to 5 ps at its tree and global-route stages (``TREE_HOLD_MARGIN``, top only, commit ``8524f04``).

Most of the data inputs that miss before any margin are register copies, with only an inverter between the two registers, across two branches of the tree: 949 of the 1,314 are the snapshot registers of the histogram and of the error counters. The histogram's snapshot registers take its bin counters every cycle; the leaf balance gave the snapshot leaf six delay buffers and the bins' leaf one, and the snapshot register ``u_histogram/held[13]`` is clocked 62.8 ps after its counter at FF, against 41.8 ps of clock to output and 6.1 ps of inverter (``excerpts/ninth_pass_snapshot_hold_path.rpt``). A tighter leaf balance was tried on the same placement at the tree stage (``CLOCK_SPREAD_PS`` of 45 instead of 70 ps, with the 5 ps margin): it added 1,095 delay buffers instead of 738 and left 2,326 hold cells instead of 2,404, 279 cells more in all, so it was stopped there and not built.

Both tops were built side by side from the same placement, the second (``route-top-9``) in a separate work tree at ``9bbba0d``, whose flow files equal those of ``8524f04``; after its results were copied into the build, ``make top-views`` at ``8524f04`` found every stage up to date but the final stage, which it ran again with the build's lane GDS. ``route-top-9b`` (below) redid the ECO of ``route-top-9`` in a work tree of its own at ``3b3fcda``.

.. list-table::
   :header-rows: 1

   * - hold cells (``make hold-cells``)
     - ``route-top-8b``
     - ``route-top-9a`` (15 ps)
     - ``route-top-9`` (5 ps)
     - ``route-top-9b`` (5 ps, scan inputs in the ECO)
   * - added by the tree stage (endpoints repaired)
     - 4,962 (4,707)
     - 4,962 (4,707)
     - 2,404 (2,020)
     - 2,404 (2,020)
   * - added at global route
     - 1,719
     - 1,744
     - 1,312
     - 1,312
   * - added by the ECO (endpoints repaired)
     - 735 (335)
     - 340 (289)
     - 1,136 (999)
     - 1,151 (1,003)
   * - in the final database
     - 7,416
     - 7,046
     - 4,852
     - 4,867
   * - ending on scan inputs / data inputs / lane inputs / other cells
     - 2,785 / 720 / 216 / 3,695
     - 2,801 / 718 / 31 / 3,496
     - 851 / 526 / 81 / 3,394
     - 854 / 526 / 82 / 3,405
   * - ECO's view after it: setup at SS / hold at FF
     - +154.0 / +6.2 ps
     - +150.1 / +0.6 ps
     - +135.6 / +5.7 ps
     - +134.9 / +5.8 ps

The repair's log counts fewer buffers at global route (305 and 183) than the database gains, because each of its insertions can be a chain of cells. On ``route-top-9`` the extracted hold slack of scan inputs moved from the tree stage's by a median of -0.9 ps (5% more than 3.2 ps worse) and that of data inputs by -1.3 ps (5% more than 6.9 ps worse).

``route-top-9`` was signed off in whole: SIGNOFF OPEN with 23 checks passed (``ir`` among them, 1.233% / 1.113%), setup +135.6 ps at SS, hold +5.7 ps at FF and +10.3 ps at SS, port skew 49.2 / 45.3 / 42.6 ps, clock slew 50.1 ps at TT. Its views read back, its 37 chains shifted, but flat timing failed:

::

    flat_timing: func SS hold WNS -4.8 ps TNS -4.8 ps, 1 violating endpoints, worst scan_in[35] to g_counters[4].u_counters/held[38]$_DFF_P_/SI
    flat_timing: func FF hold WNS 0.6 ps TNS 0.0 ps, 0 violating endpoints, worst scan_in[30] to u_lane7/u_checker/scan_prev[18]$_DFFE_PP_/SI

Sign-off reads +10.3 ps on the same path at SS. Both sessions source the same SDC, whose port budgets count from the register nearest the mean clock arrival of every register that the session sees, macros left out. The top's session sees the top's registers and picks ``g_bus[7].u_stage/request_wdata_out[8]``, clocked at 644.7 ps (SS, early); the flat session also sees the lanes' registers and picks ``g_counters[2].u_counters/held[57]``, clocked at 629.6 ps. The scan input's data thus starts 15.1 ps earlier in the flat view. The ECO repairs hold at FF alone, where neither view read this path short, and the 5 ps tree stage had given it less delay than the 15 ps one (``route-top-9a`` reads +9.3 ps on it in flat timing at SS). The margin first went back to 15 ps (``1565cb6``), and ``route-top-9a`` was signed off with it (below). Then the ECO's hold repair took the 36 scan inputs of ``clk`` into the margin that it already gives the ADC inputs, 25 ps earlier than their budget (``3b3fcda``): chains 0 to 31 enter the lanes as the ADC words do, and the flat view starts every input 15.1 ps earlier at SS. With the 5 ps tree stage again (``c01e63f``), run ``route-top-9b`` redid the ECO stage from the routed database of ``route-top-9``: it moved 35 port registers, repaired 1,003 hold endpoints with 1,151 hold cells (999 and 1,136 without the scan inputs) and routed the block again to 0 violations. Flat timing then reads +25.3 ps of hold at SS and +4.9 ps at FF, and ``route-top-9b`` is the build. Because the ECO script changed, the lane's ECO stage ran again, found no miss and wrote the same database; its final stage wrote a GDS that differs in its header date, and the lane was signed off again on it (SIGNOFF OPEN with 23 checks passed and the figures of ``route-lane-8``).

No lockup latch is used: before any margin only 95 scan inputs missed hold on the tree, so latches at the chains' crossings between branches would spare few cells.

The top
-------

Run ``route-top-9a``: the top from its grid to views on the lane of ``route-lane-8`` (commit ``67f3b78``). The grid, placement, tree and global route took 17 minutes, detailed routing 34 minutes (0 violations, beside the second top's stages) and the ECO 36 minutes. The tree stage, as in the eighth pass, moved 39 gated roots beside their gates and gave 738 delay buffers to early leaves. The ECO moved 39 port registers, added 340 hold cells on 289 endpoints and routed the block again to 0 violations. Its whole sign-off (``signoff run signoff/turaco_cdr.toml --record``, ``-j 8``) gave SIGNOFF OPEN with 23 checks passed: ``ir`` now passes, and the function checks, ``goals`` and ``levels`` are open as at the lane.

Run ``route-top-9b`` (commit ``3b3fcda``, the build): the ECO stage of ``route-top-9`` again, with the scan inputs in the ECO's input margin (above), 37 minutes. Its whole sign-off gives SIGNOFF OPEN with 23 checks passed, open on the same checks, with ``levels`` reading the lane's new run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-top-8b``
     - ``route-top-9a``
     - ``route-top-9`` (not the build)
     - ``route-top-9b`` (the build)
   * - setup, SS func / shift
     - +154.0 / +951.5 ps
     - +150.1 / +943.7 ps
     - +135.6 / +926.3 ps
     - +134.9 / +928.2 ps
   * - hold, FF / SS
     - +6.2 / +31.0 ps
     - +0.6 / +19.4 ps (``rx_err[64]`` to ``rx_err[65]``, a scan neighbour)
     - +5.7 / +10.3 ps
     - +5.8 / +25.3 ps
   * - port skew, SS / TT / FF
     - 56.8 / 52.3 / 49.0 ps
     - 55.3 / 51.4 / 48.4 ps (``rx_dec[11]``)
     - 49.2 / 45.3 / 42.6 ps
     - 48.8 / 44.8 / 42.2 ps
   * - register skew at SS (``make check-targets``)
     - 90.5 ps (694.1 to 784.6 ps)
     - 96.0 ps (680.2 to 776.2 ps)
     - not run
     - 85.1 ps (696.6 to 781.7 ps)
   * - clock slew at TT
     - 39.8 ps
     - 39.2 ps
     - 50.1 ps
     - 49.1 ps (``u_histogram/g_bin[6].count[33]``)
   * - static IR drop, VDD / VSS
     - 1.79 / 1.16% (VDD over its 1.7%)
     - 1.23 / 1.09%
     - 1.23 / 1.11%
     - 1.23 / 1.11%
   * - IR drop with the lane, VDD / VSS
     - 2.20 / 1.56%
     - 1.64 / 1.49%
     - not run
     - 1.64 / 1.51%
   * - flat timing, setup SS / hold
     - +24.9 / +5.0 ps (FF)
     - +24.8 / +0.6 ps (FF), +9.3 ps at SS
     - +24.9 ps / -4.8 ps (SS, fails)
     - +24.9 / +4.9 ps (FF), +25.3 ps at SS
   * - hold cells in the final database
     - 7,416
     - 7,046
     - 4,852
     - 4,867
   * - cell area (sign-off)
     - 5,007.6 um2
     - 4,982.4 um2
     - 4,747.4 um2
     - 4,748.5 um2
   * - power, TT workload
     - 286.9 mW
     - 286.8 mW
     - 286.8 mW
     - 286.8 mW
   * - DRC (320 of 1,596 windows), LVS, routing
     - clean
     - clean
     - clean
     - clean

On ``route-top-9a`` the hold at FF, +0.6 ps, is a scan shift between two port registers of the strip, ``rx_err[64]`` and ``rx_err[65]``; the ECO's port alignment moved ``rx_err[65]`` to another leaf (from +48.5 to +37.9 ps off the mean) and left ``rx_err[64]`` at +39.0 ps. The ECO repairs hold to its 10 ps margin and then routes the whole block again; its own report after the new routes reads +0.6 ps on this pair, as sign-off and flat timing do. The eighth pass's top read +6.2 ps on the same pair. On ``route-top-9b`` the worst hold at FF, +5.8 ps, is a scan shift from ``g_bus[3].u_stage/response_count_out[1]`` into ``rx_lock[5]``, and the worst at SS, +25.3 ps, one into ``rx_dec[22]``. Its worst clock slew, 49.1 ps at TT on a register of the histogram's bins, is 10 ps above that of ``route-top-9a`` and inside the 60 ps limit; ``route-top-9`` read 50.1 ps on the same pin. The cause was not traced.

Own checks on the final build
-----------------------------

On the build of ``route-top-9b`` (the lane of ``route-lane-8``, signed off again on its new GDS):

- ``make flat-timing``: PASS at every mode and corner. Setup at SS +24.9 ps (inside lane 2, ``u_regs/adapt_step`` to the precursor tap's accumulator), hold at FF +4.9 ps (inside lane 2, a scan neighbour into ``u_regs/req_q``), hold at SS +25.3 ps (``g_bus[0].u_stage/response_rdata_out[2]`` into ``rx_dec[22]``).
- ``make scan-sim``: PASS; the lane's 4 chains and the top's 37 chains shifted their patterns at the traced lengths and polarities.
- ``make check-targets``: PASS. The top's registers spread over 85.1 ps (696.6 to 781.7 ps) and the lane's over 123.9 ps, the lane fills 52.96% of its core, the top is 3.672 to 1 with 10.8 um channels, SLVT is 0.04% of all cells, the total IR drop is 1.640% / 1.511%, and no file names a 256x128 macro.
- ``make views-check``: PASS; every view of both levels read back in fresh sessions, the lane's Liberty compared with its own timing on 1,086 arcs (largest difference +32.2 ps without the top's derates, as before), and no 256x128 macro in the 18 view files.
- ``make hold-cells``: 4,867 hold cells at the top (854 on scan inputs, 526 on flop data inputs, 82 on lane inputs, 3,405 on other cell inputs); the lane's 2,102 are unchanged (900 on scan inputs, 92 on data inputs, 236 on SRAM inputs, 874 on other cell inputs).

``make hold-slack`` ran on the build of ``route-top-9``, which has the same tree before its repair; the figures of ``route-top-8b`` above came from the same commands in a scratch session, before ``scripts/hold_slack.tcl`` was written.

On ``route-top-9a``: flat timing PASS (setup +24.8 ps, hold +0.6 ps at FF and +9.3 ps at SS on ``scan_in[35]``), scan shift PASS, check-targets PASS (register skew 96.0 ps, IR 1.640% / 1.493%), views read-back PASS, 7,046 hold cells. On ``route-top-9``: flat timing FAIL (above), scan shift PASS, views read-back PASS; check-targets was not run on it.

Not run
-------

- The lane was not rebuilt: its tree, global-route and ECO stages ran again because their scripts changed, global route and the ECO wrote the same databases as before, and only the final stage wrote a GDS with a new header date, on which the lane was signed off again.
- The acquisition: nothing changed in the RTL, the model or the testbench, and the bench, gate simulation, mutants and coverage fail as before.
- A balance of the tree that keeps the two ends of register copies, such as the histogram's snapshot, on leaves of equal delay.
