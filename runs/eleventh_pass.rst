Eleventh pass: global route's clock estimate and a second ECO hold round
=========================================================================

This pass rebuilds the top from its clock tree on the placement of the ninth pass, with three changes. Global route no longer repairs hold at the top, because its estimate of the register tree is 54 ps slow at FF. The ECO repairs hold a second time after its whole new route. Each group of copy gates hangs on a BUFx12 of its own, as in the trial ``route-top-10b``. The lane, the RTL and the testbench are those of the eighth pass (lane run ``route-lane-8``), and the acquisition's misses after a search stay open for the customer's decision (design review, row Q1).

Global route's hold cells
-------------------------

The tenth pass left untraced why global route added 1,716 hold cells at 680 endpoints on ``route-top-10``. ``scripts/clock_estimates.tcl`` reads the clock arrivals at FF on the tree stage's database with the tree stage's placement estimate and with global route's, and on the ECO's database with the extracted wires (``excerpts/eleventh_pass_clock_estimates.txt``):

.. list-table:: Clock arrivals at FF on ``route-top-10``
   :header-rows: 1

   * - figure
     - placement estimate
     - global route's estimate
     - extracted
   * - strip's registers (5,970), mean
     - 412.7 ps
     - 466.8 ps
     - 411.2 ps
   * - strip's registers, range
     - 52.3 to 443.5 ps
     - 53.0 to 500.1 ps
     - 45.0 to 451.4 ps
   * - lanes' clock pins
     - 231.7 to 231.9 ps
     - 231.1 to 238.2 ps
     - 223.6 to 252.1 ps
   * - ``delaybuf_41_clk/Y`` less ``delaybuf_40_clk/Y``
     - 72.7 ps
     - 116.8 ps
     - 81.2 ps
   * - hold endpoints below 0 ps
     - 0
     - 498, 496 of them from lane outputs
     - 0 (with global route's hold cells in place)

Global route's estimate puts the registers 54.1 ps later on average than the placement estimate, and 44 ps of that lies on one net, ``delaynet_40_clk``, the register trunk's 174 um crossing from the west column (x = 3.8 um) to the strip (x = 178.1 um). The lanes' own tree is built by hand and moves by -0.6 to +6.5 ps. After routing, extraction reads the registers 1.5 ps earlier than the placement estimate on average (-15.7 to +24.0 ps), so global route's lag is not real. Its repair treated the paths from the lanes' outputs into the strip's registers as up to 55.1 ps short and added 1,716 hold cells for them.

The top's global-route stage now repairs setup and slews and leaves hold to the ECO, which repairs on extracted wires (``TOP_ROUTE_ENV_GROUTE = HOLD_REPAIR=0``, commit ``0da1a25``). The lane's stage is unchanged.

Second ECO hold round
---------------------

The ECO repairs hold to 10 ps and then routes the whole block again, which moved the worst path of ``route-top-10`` to +1.8 ps at FF, with 3 endpoints under 5 ps and 23 under 8 ps. In the trial ``route-top-10b`` the port alignment moved two port registers on one scan chain 56 ps apart, and that shift ended at -0.5 ps. The ECO now extracts the result of its first round and, if any hold slack is below ``ECO_LAST_HOLD_MARGIN`` (8 ps at the top), repairs again to that margin and routes only the nets that it touched (``flow/eco.tcl``, commit ``87274a0``).

Other changes
-------------

- Copy gates: each group hangs on a BUFx12 of its own, and no far buffer moves onto its net, as in ``route-top-10b``.
- The tree stage's procedures are split into one file for each correction (``flow/clock/``), with their bodies unchanged. The lane's tree stage ran again and wrote the same database.
- The final stage redoes by the content of its inputs, and GDS files carry one fixed date (``scripts/gds_fixed_dates.py``, commit ``d6756a9``). The lane's ECO ran again when its script changed, found no miss and wrote the same database, and the final stage then wrote a GDS that differed from an earlier write of the same database only in its dates (678 bytes). The lane's GDS with fixed dates was signed off again (below), and a second run of its final stage wrote the same bytes.
- ``make check-targets`` holds the clock gates' clock pins to 60 ps at TT (``scripts/clock_gate_slew.tcl``), since sign-off reads register clock pins only. On ``route-top-10`` it reads 62.8 ps at ``u_histogram/g_bin[10].u_bin_gate/u_icg/CLK``, 8 of 45 gates over, and 9.7 ps in the lane. On the lane's tree with a 10 ps limit it fails (``make own-checks-fail``).

The lane
--------

The lane's whole sign-off ran again on its GDS with fixed dates (``signoff run signoff/cdr_lane.toml --record``, ``-j 4``, 26 minutes): SIGNOFF OPEN with 23 checks passed, open on bench, coverage, mutants, gate simulation and goals as before, with the same figures in ``signoff.csv``.

The top
-------

Run ``route-top-11`` (commit ``0da1a25``): the top from its tree to views on the placement of the ninth pass and the lane of ``route-lane-8``, in the build. The tree stage took 4 minutes, global route 4, detailed routing 34 (0 violations), the ECO 62 and the final stage and views 2. At the landing commit ``make top-views`` redoes nothing on this build.

The tree stage gathered the same eleven groups of copy gates as before, now each on a BUFx12, and repaired 1,086 hold endpoints with 1,389 cells, with 368 delay buffers on early leaves and 292 on launching leaves. Its figures equal those of the trial ``route-top-10b`` on the same scripts (40,956 instances, hold +1.9 ps on its estimate). Global route repaired setup and slews only and ended at -49.0 ps of hold on its own estimate. The ECO's port alignment moved 31 port registers, its first round repaired 1,338 endpoints with 1,502 hold cells and routed the block again to 0 violations in 37 minutes, and its extraction read +1.4 ps at FF. The second round repaired the 44 endpoints under 8 ps with 44 cells and routed them in 24 minutes. Its router's first iteration ended at 457 violations and its fourth at 0. Two scratch runs on the ECO's database of ``route-top-11`` looked for the source. Fill out, the incremental global route opened and closed with no change, and one detailed route ended its first iteration at 355 violations, so most of the 457 come with any new detailed route over the whole block, not from the second round's cells. The same steps after an extraction stopped with ``checkConnectivity break`` on 3,398 nets, which fits the ECO script's note that extraction drops the router's patches from the database in memory. Where the 355 violations lie was not read. The ECO's own report after it reads +8.0 ps at FF.

The whole sign-off (``signoff run signoff/turaco_cdr.toml --record``, ``-j 8``, 35 minutes) gave SIGNOFF OPEN with 23 checks passed, open on the same checks as before.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-top-10``
     - ``route-top-11`` (the build)
   * - setup, SS func / shift
     - +144.4 / +922.5 ps
     - +149.3 / +929.2 ps
   * - hold, FF / SS
     - +1.8 / +23.6 ps
     - +8.0 / +17.6 ps (FF: ``g_counters[2]`` snapshot ``held[133]`` into ``read_word[3]``)
   * - port skew, SS / TT / FF
     - 33.9 / 34.4 / 34.6 ps
     - 54.2 / 50.6 / 47.7 ps (``rx_dec[11]``)
   * - register skew at SS (``make check-targets``)
     - 86.1 ps (700.7 to 786.8 ps)
     - 108.8 ps (672.5 to 781.3 ps)
   * - clock slew at TT, registers / clock gates
     - 35.4 / 62.8 ps (8 gates over 60 ps)
     - 40.8 / 43.9 ps
   * - static IR drop, VDD / VSS
     - 1.23 / 1.14%
     - 1.23 / 1.09%
   * - flat timing, setup SS / hold FF / hold SS
     - +24.9 / +1.8 / +23.6 ps
     - +24.8 / +3.0 / +17.6 ps
   * - hold cells in the final database (``make hold-cells``)
     - 4,378 (tree 1,367, global route 1,716, ECO 1,295)
     - 2,935 (tree 1,389, ECO 1,546)
   * - hold cells on lane outputs' paths (chains from a lane output)
     - 469
     - 111
   * - cell area (sign-off)
     - 4,689.2 um2
     - 4,579.5 um2
   * - power, TT workload
     - 287.0 mW
     - 286.8 mW
   * - DRC (320 of 1,596 windows), LVS, routing
     - clean
     - clean

The hold cells end on 779 scan inputs, 183 flop data inputs, 1 lane input and 1,972 other cell inputs (740, 613, 98 and 2,927 before). Leaving hold to the ECO cost it 251 cells more than before and saved 1,716 at global route.

Two margins are thinner. At FF the registers arrive 18.6 ps earlier on average than in ``route-top-10`` (392.6 against 411.2 ps, extracted, ``scripts/clock_estimates.tcl``), and 19.1 ps of that lies on the trunk's crossing net ``delaynet_40_clk``, which the ECO's whole new route made faster (62.1 against 81.2 ps from ``delaybuf_40_clk/Y`` to ``delaybuf_41_clk/Y``). The histogram's registers moved 22.8 ps, the error counters' 16.0 to 19.5 ps, and the port registers ``rx_dec`` and ``rx_err`` only 12.4 and 13.3 ps. At SS the mean moved 25.3 ps earlier (682.4 against 707.7 ps) and the earliest register 28.2 ps, while the latest port register stayed near its place (``rx_dec[11]`` at 736.6 against 741.6 ps for ``rx_err[74]``). Port skew therefore rose to 54.2 ps against 62.5 ps, and the register spread to 108.8 ps against 125 ps. The ECO's port alignment found no leaf nearer the mean for ``rx_dec[0]``, ``rx_dec[10]`` and other port registers of the strip's ungated tree. ``rx_dec[11]`` and the 15 other registers of its leaf (``clknet_leaf_44_clock_trunk_net_0_regs``) arrive at FF only 4.7 ps earlier than in ``route-top-10`` (444.2 against 448.9 ps), On its capture clock path at FF (a hold report to ``rx_dec[11]``, late-derated), the crossing's stage is 21.1 ps faster than in ``route-top-10``, but the ECO's new route made later stages of the path slower (``clkbuf_1_1_2_clock_trunk_net_0_regs`` +7.4 ps, ``clkbuf_3_5_1_clock_trunk_net_0_regs`` +3.8 ps, four others +0.9 to +1.5 ps), and together the stages after the crossing took back 15.9 ps of it. Nothing in the flow balances port registers after that new route, since the ECO aligns them before it. Flat timing reads the worst hold at FF from ``u_lane1/u_regs/cfg_rdata[1]`` into ``g_bus[1].u_stage/response_rdata_out[1]`` at +3.0 ps, 5 ps below the ECO's view, because the lane's timing model carries only its latest clock to output.

Own checks on the final build
-----------------------------

On the build of ``route-top-11`` and ``route-lane-8``:

- ``make flat-timing``: PASS at every mode and corner. Setup at SS +24.8 ps (inside lane 1), hold at FF +3.0 ps and at SS +17.6 ps.
- ``make scan-sim``: PASS, the lane's 4 chains and the top's 37 chains.
- ``make check-targets``: PASS. The top's registers spread over 108.8 ps, the lane's over 123.9 ps, the clock gates read 43.9 ps at the top and 9.7 ps in the lane at TT, and the total IR drop is 1.640% / 1.494%.
- ``make views-check``: PASS, every view of both levels read back, the lane's Liberty compared on 1,086 arcs, and no 256x128 macro in the 18 view files.
- ``make own-checks-fail``: every check failed on its bad input, the new clock gate row among them (11.2 ps against a 10 ps limit on the lane's tree).
- ``make hold-cells``: 2,935 at the top, 2,102 in the lane.

Not run
-------

- The lane was not rebuilt. Its tree stage ran again on the split scripts and wrote the same database, and its ECO ran again on the new ECO script, found no miss and wrote the same database.
- The acquisition: nothing changed in the RTL, the model or the testbench, and the bench, gate simulation, mutants and coverage fail as before.
- The second ECO round was tried first on a scratch copy of ``route-top-10``'s routed top, and that run was stopped in its first round's routing to keep memory free for the build. The build's ECO is its only complete run.
- The header of ``flow/clock_tree.tcl`` lists the files that it reads, which the style of the flow scripts does not ask for. Any edit of it runs the top's tree stage again, so it waits for the next rebuild of the tree.
