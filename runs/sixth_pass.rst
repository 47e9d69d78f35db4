Sixth pass: new outline, leaf balance and the acquisition redesign
==================================================================

This pass works the closure list on three fronts at once: the lane's outline, placement and DRC, the top's register tree and repair margins, and the acquisition, which the loss-of-signal check had shown to be wrong. The physical changes were judged on scratch builds of the fifth pass's netlist, because the RTL was being redesigned at the same time. Each run below names the flow commit and the netlist it used.

Lane outline and placement
--------------------------

The limits now give the lane at most 14,900 um2 and the top at most 160,000 um2. The floorplan sized the core with 25% of growth from synthesis to routing, where the fifth pass grew 8% (4,040 to 4,370 um2), so the routed lane held 47.3% of its core. With the measured growth the lane is 176.26 x 84.24 um (14,848 um2), and the top 209.52 x 758.16 um (3.62 to 1) with 4.32 um margins north and south.

The placer packed the lane's cells to its fixed density of 0.62 in the middle of the core and left bands along the west, east and south edges empty. The density target now follows the free core's utilization plus 0.10 (0.475 for 0.375). Scratch build of the fifth pass's netlist with the flow of ``62ecac9`` (runs ``place-lane-6`` to ``eco-lane-6``):

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass (92.88 um tall, density 0.62)
     - new outline (84.24 um, density 0.475)
   * - global route, setup WNS (flow mode)
     - -35.1 ps, TNS -932.6 ps
     - 0.0 ps
   * - global route, hold WNS
     - +13.9 ps
     - +15.0 ps
   * - global route overflow
     - 0
     - 0
   * - instances after global route
     - 37,474
     - 36,825
   * - detailed route violations
     - 0
     - 0
   * - ECO view, setup / hold
     - +30.0 / +4.6 ps
     - +2.7 / +5.3 ps

A sign-off run of that scratch lane with ``--only`` the layout and timing checks passed 15 checks, among them slack (36 items), electrical, routing, IR, LVS and DRC (sampled windows), and failed ``clocks`` on one pin: ``rx_phase[6]`` at 60.6 ps of clock slew at TT against 60 ps. The tree builder had hung that register on a branch net whose driver stood 80 um away. The step that gives far registers a buffer of their own, until now run at the top only, now runs at both levels (``d2d3e9e``); on the same placement it split one group.

M4 markers at the mirrored SRAM
-------------------------------

The lane's M5 strap pairs stand every 5.4 um from x = 0.78 um. The mirrored ``u_pattern/u_bank1/u_ram`` had its pin edge at x = 135.88 um, under the VDD strap at 135.78 to 135.90 um, and the grid's VIA45 onto the SRAM's supply bar there ended 39 nm from the router's M4 wire on the neighbouring signal pin (M4.S.2, 40 nm). The macro row now starts at the first x from 60 um on the M5 grid at which every SRAM pin edge stands 1 um clear of a strap pair (62.496 um).

The flow's KLayout deck (the ASAP7 platform's ``asap7.lydrc``) ran with its M4 and V4 rules only, on a clip of each lane's GDS from x = 55 um to the east edge over the macro row, with the front-end layers removed:

.. list-table::
   :header-rows: 1

   * - rule
     - lane of the fifth pass
     - lane of the new outline
   * - M4.S.2
     - 18
     - 0

The whole deck on the whole lane did not finish in 80 minutes on this machine and was stopped. Other M4 and V4 classes appear in both clips (M4.S.5, V4.M5.AUX.2 and others, among them the clip's own cut edges), and sign-off judges them by class.

Top register tree
-----------------

Run ``groute-top-g0`` built the top's tree and global route on the fifth pass's placement with the flow of ``62ecac9``; ``groute-top-g70`` did the same with delay buffers on every leaf more than 70 ps ahead of the latest register (``CLOCK_SPREAD_PS``). Register arrivals with global-route parasitics at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - figure
     - without balance
     - with balance
   * - register arrivals
     - 740 to 914 ps (174 ps)
     - 827 to 912 ps (85 ps)
   * - delay buffers added
     - 0
     - 455
   * - instances after global route
     - 45,064
     - 45,373
   * - worst hold after the stage's repair, SS
     - +28.5 ps
     - -0.9 ps

Raising the early registers moves the strip's mean later against the lanes, so paths from the lanes' outputs into the strip lose hold; the ECO repairs them. The plan's skew budget (125 ps, Clock trees) is checked by ``make check-targets``, which read 101.1 ps in the lane and 207.7 ps at the top of the fifth pass.

Acquisition
-----------

The proposed walk back to the early edge was reviewed with only the requirements and the plan as input. The review (rows R1 to R13 of the design review) found that it could still lock near the late edge (entry position trusted, fixed steps past the edge), that a loss sent plain-range lanes through the search, that the offset kept moving the phase during a loss, and that +7/16 UI still could not lock. Two designs were then worked in parallel:

- The walk back as proposed, with the taps and integral held after a loss of lock and a slower main tap while unlocked. It fixed both losses in the model, but the review's findings stood, and a plain lane's coverage of the phase wrap in run ``jitter`` failed. It was not taken.
- A signal detector on the raw ADC words, which holds the phase, integrator and taps and the timeout during a loss, and a search that takes no lock during its scan, walks back and forward over the open positions with five presets and tracks at their midpoint (``f516fe4``). It was taken.

A second review of the taken design (rows Q1 to Q11) agreed to go ahead with changes: a user pattern of inner levels alone never reaches the detector's threshold, the detector would see 50 to 100 false losses a second at 0.8 of nominal amplitude, and several rules are unstated. The requirement of lock from every phase, and of the jitter corner and no errored word after a searched lock, is still not met by the model (Turaco-CDR plan, Acquisition). The bench's new runs, written from the plan apart from the RTL, show the same.

The 1/64 UI difference of ``rx_phase`` between the RTL and the model on searched replay cases was traced to the model: on the first tracking cycle after the measure state it added a stale proportional term and fed the loop a word registered while measuring. The RTL follows the plan. The model is fixed, and the searched replay case ``search_loss`` matches line for line.

The lane of the redesigned RTL
------------------------------

The lane of ``f516fe4`` was built from synthesis to views with the flow of that commit (run ``route-lane-6``) and signed off in whole (``signoff run signoff/cdr_lane.toml --record``, testbench of ``88fdc66``, 22 minutes at ``-j 4``): SIGNOFF OPEN, 23 checks passed, with bench, coverage, mutants, gate simulation and goals open on the function misses above. Synthesis gave 4,021 um2 of cells (4,041 before), so the outline is the same.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass's lane (``route-lane-3``)
     - ``route-lane-6``
   * - outline
     - 176.26 x 92.88 um, 16,370 um2
     - 176.26 x 84.24 um, 14,848 um2
   * - setup, SS func
     - +30.0 ps
     - +5.6 ps (``u_regs/loop_gain`` to the loop filter's integral)
   * - hold, FF
     - +4.6 ps
     - +5.0 ps
   * - clock slew at TT, port skew at SS
     - 36.2 ps, 37.4 ps
     - 34.5 ps, 32.7 ps
   * - static IR drop, VDD
     - 0.41%
     - 0.41%
   * - cell area (sign-off)
     - 4,370 um2
     - 4,323 um2
   * - hold buffers
     - 2,263
     - 1,997
   * - power, TT workload
     - 35.2 mW
     - 35.1 mW

The setup slack fell to +5.6 ps on a path from a configuration register to the loop filter, which now spans the spread placement. It passes, but with little margin. The gate simulation ran every run on the synthesized and the final netlist from four starting states, and the nine runs that pass on the RTL pass on both netlists.

Scratch top on the new outline
------------------------------

The top was built from its floorplan to views with the flow of ``e7dba02`` on the scratch lane above (fifth pass's netlist, new outline), in a build folder of its own (run ``eco-top-6s``, 8 threads a stage; about 2 hours 25 minutes, of which detailed route about 70 minutes and the ECO about 50, while the lane was routed beside it). Its sign-off ran with ``--only`` the layout and timing checks (the bench, coverage, mutants, gate simulation and levels were left out, because its lanes are not those of a commit's RTL): 17 checks passed, ``drc`` failed only because nothing fails under the pending row of the M4 markers any more, and ``clocks`` failed on port skew.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass (``eco-top-6``)
     - ``eco-top-6s``
   * - outline
     - 209.52 x 822.96 um, 172,427 um2
     - 209.52 x 758.16 um, 158,850 um2
   * - setup, SS func
     - +139.3 ps
     - +208.1 ps
   * - hold, FF / SS
     - +7.2 / +39.4 ps
     - +5.1 / +10.6 ps
   * - port skew, SS / FF
     - 58.8 ps / -
     - 63.5 / 67.4 ps (2 and 9 of 344 over 62.5 ps)
   * - register skew at SS (``make check-targets``)
     - 207.7 ps
     - 117.7 ps (759.2 to 876.8 ps)
   * - clock slew at TT
     - 41.0 ps
     - 32.9 ps
   * - slews over 320 ps at SS
     - 3 (BUFx2 to lane scan inputs)
     - 1 (an AND4x1 93 um from its register, 330 ps)
   * - static IR drop, VDD / VSS (with the lane)
     - 1.16 / 0.95% (1.55 / 1.36%)
     - 1.17 / 1.28% (1.58 / 1.68%)
   * - hold buffers (tree, global route, ECO)
     - 10,093 (ECO 5,103)
     - 7,401 (4,832, 1,044, 1,525)
   * - scan inputs behind hold buffers
     - 5,318
     - 2,653
   * - DRC markers outside the stock classes (320 of 1,596 windows)
     - 18 (M4.S.2 in lane 1)
     - 0
   * - detailed route violations, ECO route
     - 0, 0
     - 0, 0

The port registers came out late after the leaf balance: the latest, ``rx_phase[33]``, arrives 63.5 ps after the mean at SS. They were aligned to the mean with placement estimates, and the balance moved the mean later. The ECO's hold repair stopped at +5.1 ps in its own view, below its 10 ps margin, on a path inside the error counters; sign-off read the same. The tree stage still adds 4,832 hold buffers at its 15 ps margin, most on scan inputs. The ECO now repairs slews to its margin on every run (``d584fcf``), which this top did not have.

Flat timing and the scan shift simulation were not run on this top, because its lanes' sign-off run kept no parasitics of its own and the lanes are scratch builds.

The lane's tree on the new outline
----------------------------------

The scratch lane's register skew read 268.5 ps in ``make check-targets``: the SRAM ``u_capture/u_bank0`` was clocked at 151.9 ps, because its leaf buffer was fed beside the builder's short leaf at the root, which clocks only the clock gates and the register trunk. SRAM leaf buffers now hang only beside leaves that clock flops, and the lane's early leaves get delay as the top's do (``23d9ce7``). Tree-only runs on the scratch lane's placement, placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - tree
     - earliest clock pin
     - latest clock pin
   * - ``d2d3e9e``
     - 181.2 ps (the SRAM)
     - 460.5 ps
   * - ``23d9ce7``
     - 369.4 ps (a flop)
     - 478.5 ps

Not run or unfinished
---------------------

- The lane of ``04309aa`` (the second review's changes) was started from synthesis with the flow of ``d584fcf``; global route read -17.0 ps (``u_regs/loop_gain`` to the loop filter, flow mode) and the ECO began at -16.6 ps of setup and -9.4 ps of hold. It had not finished when this record was written, and neither it nor any top on it was signed off.
- No top was built on the lane of ``f516fe4`` or ``04309aa``.
- The whole flow deck did not finish on the lane and was stopped (M4 section above).
