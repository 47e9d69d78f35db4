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
- The final stage redoes by the content of its inputs, and GDS files carry one fixed date (``scripts/gds_fixed_dates.py``, commit ``d6756a9``). The lane's ECO ran again when its script changed, found no miss and wrote the same database, and the final stage then wrote a GDS that differed from the signed-off one only in its dates (678 bytes). The lane's GDS with fixed dates was signed off again (below), and a second run of its final stage wrote the same bytes.
- ``make check-targets`` holds the clock gates' clock pins to 60 ps at TT (``scripts/clock_gate_slew.tcl``), since sign-off reads register clock pins only. On ``route-top-10`` it reads 62.8 ps at ``u_histogram/g_bin[10].u_bin_gate/u_icg/CLK``, 8 of 45 gates over, and 9.7 ps in the lane. On the lane's tree with a 10 ps limit it fails (``make own-checks-fail``).

The lane
--------

The lane's whole sign-off ran again on its GDS with fixed dates (``signoff run signoff/cdr_lane.toml --record``, ``-j 4``, 26 minutes): SIGNOFF OPEN with 23 checks passed, open on bench, coverage, mutants, gate simulation and goals as before, with the same figures in ``signoff.csv``.
