Turaco-CDR integration notes
============================

Turaco-CDR is one hard block, ``turaco_cdr``, that holds eight copies of the hardened lane ``cdr_lane`` and the shared logic beside them. It sits between the ADCs in the west and the analysis and host logic in the east. These notes give what the chip must provide and what it can rely on. The ports and registers themselves are in the Turaco-CDR interface note.

The block is being rebuilt with a new outline. Its floorplan scripts now give a shorter lane and so a shorter top, but the build folder still holds the previous outline. We give both below:

- Figures measured on the previous outline name the run that made them. The top's come from ``eco-top-6``, the ECO of commit ``fa179ab`` with its whole sign-off (run record Fifth pass: the top's register tree without far branches, section ECO with the parasitics read first). The lane's come from ``route-lane-3``, the lane layout of commit ``18e2212`` that the fifth pass kept unchanged, and from its latest sign-off (run record Loss of signal: relock through the search and the step into the eye).
- Figures of the new outline are derived from the floorplan scripts and are marked as derived.

Outline
-------

Lanes 0 to 7 are stacked from north to south with plain channels between them. A narrow column on the west edge holds the ADC and clock port buffers, and a strip on the east edge holds the shared logic, the register port and the top's clock tree. The widths in x do not change with the new outline.

.. list-table::
   :header-rows: 1

   * - figure
     - previous outline (measured)
     - new outline (derived)
   * - lane
     - 176.256 x 92.88 um (``route-lane-3``)
     - 176.256 x 84.24 um
   * - top
     - 209.52 x 822.96 um, 3.93 to 1 (``eco-top-6``)
     - 209.52 x 758.16 um, 3.62 to 1
   * - top area
     - 172,427 um2 (``eco-top-6``)
     - 158,850 um2, against the goal of 160,000 um2
   * - north and south margins
     - 2.16 um
     - 4.32 um
   * - south edge of lane ``n``
     - y = 727.92 - 103.68 n um
     - y = 669.60 - 95.04 n um

Common to both outlines:

- The lanes span x = 4.752 to 181.008 um. West of them lie a 0.432 um margin and the 4.32 um port column.
- The east strip is 28.08 um wide (x = 181.008 to 209.088 um), followed by a 0.432 um margin.
- The channels between lanes are 10.8 um. They carry routing and power only and have no rows.
- All steps are multiples of 0.432 um in x and 2.16 um in y, so the lanes' sites and tracks line up with the top's.

Pins
----

Every signal pin is on the die edge. The west pins are fixed by the floorplan script, while the east and south pins are placed by the pin placer within a region that the script gives. The block routes signals on M1 to M7. M8 and M9 carry only the supply grid.

.. list-table::
   :header-rows: 1

   * - port group
     - pins
     - edge
     - layer
     - previous outline, from the LEF of ``eco-top-6``
     - new outline (derived)
   * - ``adc_data[48n+47:48n]``, ``adc_valid[n]``
     - 49 per lane, 392
     - west
     - M4, 0.192 x 0.024 um
     - facing the lane's own pins, see the table below
     - facing the rebuilt lane's own pins, which are placed when the lane is built
   * - ``clk``
     - 1
     - west
     - M4, 0.192 x 0.024 um
     - y = 411.48 um
     - y = 379.08 um
   * - ``rx_dec``, ``rx_err``, ``rx_phase``, ``rx_valid``, ``rx_lock`` of lane ``n``
     - 42 per lane, 336
     - east
     - M4 and M6
     - beside lane ``n``, see the table below
     - within lane ``n``'s height less 1 um at each end
   * - ``rx_trig``
     - 1
     - east
     - M4
     - y = 406.81 um
     - within y = 374.08 to 384.08 um
   * - ``rst_n``, ``reg_rst_n``, ``reg_*``, ``scan_en``, ``test_mode``, ``scan_in[36:0]``, ``scan_out[36:0]``
     - 162
     - south
     - M5 and M7
     - x = 181.01 to 208.35 um
     - within x = 181.008 to 208.52 um
   * - ``VDD``
     - 32 straps
     - top face
     - M9, 1.6 um wide
     - x = 4.632 + 6.4 k um, y = 2.15 to 820.81 um
     - same x, over the core's height (y = 4.32 to 753.84 um)
   * - ``VSS``
     - 33 straps
     - top face
     - M9, 1.6 um wide
     - x = 1.432 + 6.4 k um, y = 2.15 to 820.81 um
     - same x, over the core's height (y = 4.32 to 753.84 um)

The previous LEF lists 892 signal ports: 393 on the west edge, 337 on the east edge and 162 on the south edge. Its west pins lie at x = -0.096 to 0.096 um, half outside the outline. The floorplan now places them at x = 0 to 0.192 um, which takes effect with the next top build.

Each lane's ADC bus faces that lane across the west column, and its outputs leave on the east edge beside it. In the previous build the east pins of lanes 0 to 3 came out on M4 near the south end of the lane, and those of lanes 4 to 7 mostly on M6 near its north end.

.. list-table::
   :header-rows: 1

   * - lane
     - ADC pins, previous (um)
     - east pins, previous (um)
     - lane, new (derived, um)
     - east pin region, new (derived, um)
   * - 0
     - y = 769.93 to 779.15
     - y = 729.18 to 737.05
     - y = 669.60 to 753.84
     - y = 670.60 to 752.84
   * - 1
     - y = 666.25 to 675.47
     - y = 625.50 to 633.37
     - y = 574.56 to 658.80
     - y = 575.56 to 657.80
   * - 2
     - y = 562.57 to 571.79
     - y = 521.82 to 529.69
     - y = 479.52 to 563.76
     - y = 480.52 to 562.76
   * - 3
     - y = 458.89 to 468.11
     - y = 418.14 to 426.01
     - y = 384.48 to 468.72
     - y = 385.48 to 467.72
   * - 4
     - y = 355.21 to 364.43
     - y = 397.21 to 404.94
     - y = 289.44 to 373.68
     - y = 290.44 to 372.68
   * - 5
     - y = 251.53 to 260.75
     - y = 293.53 to 301.26
     - y = 194.40 to 278.64
     - y = 195.40 to 277.64
   * - 6
     - y = 147.85 to 157.07
     - y = 189.85 to 197.58
     - y = 99.36 to 183.60
     - y = 100.36 to 182.60
   * - 7
     - y = 44.17 to 53.39
     - y = 86.17 to 93.90
     - y = 4.32 to 88.56
     - y = 5.32 to 87.56

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains. Its supply pins are the M9 straps above. Inside, M7 straps every 10.8 um and dense M8 and M9 feed the rails of the column and the strip and the lanes' M6 pins. The Turaco-CDR plan, Power grids, describes the grid.

The static IR-drop limit of 2.5% per rail is shared between the levels. Sign-off takes the supplies as ideal at the feed points below, so each share covers only the drop inside the block, from those points down.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured, VDD / VSS
     - run
   * - ``cdr_lane``
     - 0.8%
     - 0.39% / 0.41%, fed over its 17 M6 pins per rail
     - ``route-lane-3``
   * - ``turaco_cdr``
     - 1.7%
     - 1.16% / 0.95% (8.11 mV at a clock buffer of the strip, 6.65 mV in ``u_lane3``)
     - ``eco-top-6``
   * - both
     - 2.5%
     - 1.55% / 1.36%
     - ``eco-top-6``, ``make check-targets``

The top's share holds only with the feed points that sign-off assumes, and we take them as the chip's bump map:

- Each rail has a bump every 50 um in x and in y, on the columns x = 42.88, 92.88, 142.88 and 192.88 um. One column stands over the lanes' centre line (x = 92.88 um).
- The ``VDD`` bumps sit at y = 15 + 50 k um and the ``VSS`` bumps half a pitch along the same column, at y = 40 + 50 k um.
- A pad is 16 um square and must lie wholly on the die. It feeds every M9 strap of its rail that lies wholly under it (two or three), at seven points 2.5 um apart along the strap.

On the previous outline that is 64 pads per rail, which gave 1,008 ``VDD`` points and 1,120 ``VSS`` points in the sign-off of ``eco-top-6``. On the new outline the last row of each rail falls off the die, which leaves 60 pads per rail with 945 and 1,050 points. The feed points are written by ``scripts/bump_sources.tcl`` from the top's grid and copied into the top's sign-off settings, which now hold those of the new outline's grid.

The drop and the power figures are estimates, because they rest on the SRAMs' assumed power (Estimates below). At the TT workload the lane draws 35.2 mW (``route-lane-3``) and the top 287.2 mW (``eco-top-6``), of which 281.8 mW is the eight lanes.

Clocks
------

Both clocks come from the chip. The ``adc_*`` inputs are timed against ``clk``, so ``clk`` must be the clock of the ADC words. Scan shift runs both clocks at 100 MHz.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional
     - shift
     - relation
     - mean arrival at the registers, SS / TT / FF
   * - ``clk``
     - west, M4
     - 800 MHz
     - 100 MHz
     - asynchronous to ``reg_clk``
     - 697.5 / 532.7 / 438.6 ps at the top's registers (``eco-top-6``)
   * - ``reg_clk``
     - south, M5
     - 100 MHz
     - 100 MHz
     - asynchronous to ``clk``
     - 84.3 / 62.8 / 50.4 ps (``eco-top-6``)

The SDC gives both clocks 30 ps of setup and 10 ps of hold uncertainty. The tree of ``clk`` enters at mid-height and runs along the channel between lanes 3 and 4 to the strip, where a balanced tree reaches every lane's clock pin and a buffer beside its root feeds the strip's registers (Turaco-CDR plan, Top clock tree). The figures of the previous outline are:

- The top's ``clk`` registers arrive up to 839.8 ps after the pin at SS, with 460.6 ps of skew as the timer reports it, clock gates included (``eco-top-6``, ``make check-targets``). Their rising arrivals spread over 207.7 ps at SS, against the plan's 125 ps (``eco-top-6``).
- The port registers of ``clk`` lie within 58.8 ps of the mean at SS, against 62.5 ps, and those of ``reg_clk`` within 1.5 ps (``eco-top-6``). The worst clock slew is 41.0 ps at TT, against 60 ps (``eco-top-6``).
- Inside a lane, the registers arrive 324.8 / 239.0 / 191.0 ps after the lane's clock pin at SS / TT / FF (``route-lane-3``). The lane's Liberty of the same layout gives a clock tree path of 263.2 to 349.9 ps at SS for the rising edge.

Insertion delay, skew and slew have not been measured on the new outline.

Port budgets
------------

Every port budget counts from the mean clock arrival of that clock's registers inside the block, not from the clock pin. The SDC names the register nearest that mean as the reference pin. The chip's clock tree must therefore treat the block's ``clk`` pin as a sink with the mean arrival above as its insertion delay. The table gives the external delay that the chip may use. The minimum is 0 ps in every row, so a signal must not change before the reference edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``adc_data``, ``adc_valid`` (in)
     - ``clk``
     - 500 ps
     - 5,000 ps
   * - ``rx_dec``, ``rx_err``, ``rx_valid``, ``rx_lock``, ``rx_phase``, ``rx_trig`` (out)
     - ``clk``
     - 560 ps
     - 5,000 ps
   * - ``scan_in[35:0]``, ``scan_en``, ``test_mode`` (in)
     - ``clk``
     - 125 ps
     - 5,000 ps
   * - ``scan_out[35:0]`` (out)
     - ``clk``
     - 125 ps
     - 5,000 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in)
     - ``reg_clk``
     - 5,000 ps
     - 5,000 ps
   * - ``reg_ack``, ``reg_rdata`` (out)
     - ``reg_clk``
     - 5,000 ps
     - 5,000 ps
   * - ``scan_in[36]`` (in), ``scan_out[36]`` (out)
     - ``reg_clk``
     - 5,000 ps
     - 5,000 ps
   * - ``rst_n``, ``reg_rst_n`` (in)
     - none
     - at most 1,250 ps inside the block, no hold check
     - as ``func``

In ``func`` the SDC holds ``scan_en`` and ``test_mode`` at 0, and in ``shift`` at 1. Scan data carries nothing in ``func``, and a scan port crosses up to 700 um of the die to its lane, so the scan ports keep 90% of the period inside the block. Every port is timed with a BUFx4 driver and a 4 fF load.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk`` (Turaco-CDR interface note, Register port). The host holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` with ``reg_req`` until it sees ``reg_ack``, and ``reg_rdata`` is valid while ``reg_ack`` is 1. The crossing to ``clk`` is inside the block, so the chip times the port against ``reg_clk`` alone, with half the period each way as in the table above. An access completes within 8 ``reg_clk`` cycles of the edge that first samples ``reg_req`` at 1. The bench measures 5 cycles for a register read and 6 for a memory window (bench run ``registers``, read in the sign-off of ``eco-top-6``).

Resets
------

Both resets are active low, asserted asynchronously at the ports and released through synchronizers inside the block (Turaco-CDR interface note, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - released through
     - minimum length
     - clears
   * - ``rst_n``
     - a 2-flop synchronizer in ``clk``, then relay registers to every lane and to the top's registers
     - 20 ns
     - every ``clk`` register of the lanes and the top, the memory pointers and counters, and the ``clk`` half of the register crossing
   * - ``reg_rst_n``
     - a synchronizer in ``reg_clk``, and a 2-flop synchronizer in ``clk``
     - 20 ns
     - both halves of the register crossing

The minimum of 20 ns is two ``reg_clk`` periods, so that the synchronizer of the other domain always sees the reset. While ``rst_n`` is asserted the lanes ignore ``adc_data``, and ``rx_valid``, ``rx_err``, ``rx_lock`` and ``rx_trig`` are 0. The register port accepts no request while either half of the crossing is in reset.

Scan
----

The block has 37 chains, each on one clock. They shift at 100 MHz with ``scan_en`` and ``test_mode`` at 1. Every scan flop has only an inverted output, so each stage inverts the shifted data, and a chain of odd length returns its input inverted.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops per chain
     - at ``scan_out``
   * - 0 to 31
     - chain ``k`` of lane ``n`` on ``scan_in[4n+k]`` and ``scan_out[4n+k]``
     - ``clk``
     - 598
     - as shifted in
   * - 32 and 34
     - ``scan_in[32]``, ``scan_in[34]`` and their outputs
     - ``clk``
     - 1,468
     - as shifted in
   * - 33 and 35
     - ``scan_in[33]``, ``scan_in[35]`` and their outputs
     - ``clk``
     - 1,469
     - inverted
   * - 36
     - ``scan_in[36]``, ``scan_out[36]``
     - ``reg_clk``
     - 84
     - as shifted in

The lengths come from the scan reports of the previous build (``route-lane-3`` for the lane, ``eco-top-6`` for the top). They follow from the register count of the frozen RTL, so we expect the same lengths from the new outline, but they are not yet measured there. The stages of every synchronizer and the four flops with an asynchronous reset are not on any chain. Every chain shifted its pattern through in the scan shift simulation of the fifth pass's netlist, before the ECO of ``fa179ab``, and it was not run again after that ECO.

Estimates
---------

The memories are ASAP7 fakeram macros (four ``fakeram_256x64`` and one ``fakeram7_128x64`` per lane). Their Liberty is typical only, and sign-off counts each ``fakeram_256x64`` at 4 mW and each ``fakeram7_128x64`` at 2 mW on top of its Liberty power. The following figures rest on them and are estimates:

- the lane's timing at SS and FF on every path through an SRAM, and so the lane's Liberty views at those corners and the top's timing through them
- the lane's power of 35.2 mW at the TT workload, 26.9 mW of it in the SRAMs (``route-lane-3``), and the top's 287.2 mW (``eco-top-6``)
- the static IR drop of both levels

No 256x128 macro is used, and the build fails if any netlist or view names one.

DRC coverage
------------

The kit has no sign-off deck, so sign-off runs the flow's KLayout deck of 258 rules on windows of 10 um. A die of more than 36 windows is checked on 36 of them or a fifth, whichever is more, drawn from a seed. Markers in the rules that stock blocks also break are counted but not judged. The windows outside the sample were not checked.

.. list-table::
   :header-rows: 1

   * - level
     - windows checked, previous outline
     - markers judged
     - windows, new outline (derived)
   * - ``cdr_lane``
     - 36 of 180 (``route-lane-3``)
     - none, with the SRAMs taken as their LEF pins
     - 36 of 162
   * - ``turaco_cdr``
     - 349 of 1,743 (``eco-top-6``)
     - 18 M4.S.2 inside lane 1
     - 320 of 1,596

The lane's 36 windows do not cover the spot where the top's run found its 18 markers. The lane's own run also takes the SRAMs as their LEF pins, which the top's run of the lane's GDS does not.

Known misses
------------

The design is not signed off. Each item below is open in the sign-off pending list, in the Turaco-CDR README, Status, or in the run record named with it.

- The bench's runs ``dead`` and ``jitter`` fail on the frozen RTL. After 8,000 cycles of noise, lanes 1, 2, 4 and 5 relock through the search for the eye at its late edge and count 16 to 34 errored words. A loss shorter than the search's timeout leaves 7 of 8 lanes with wrong taps (2 to 65 errored words). Until the RTL is changed, the bench, gate simulation, mutants, coverage and goals stay open at both levels, and the top's ``levels`` with them.
- Acquisition has gaps. A lane at +7/16 UI never locks, no lane locks at the amplitude ends of 0.4 and 1.9, and a lane that locked after a search has a jitter-transfer corner of 0.928 MHz against 3.45 to 4.22 MHz. The requirement on the corner therefore holds only for lanes that lock without a search (Turaco-CDR plan, Acquisition).
- On two replay cases with a search, the RTL and the reference model differ by 1/64 UI in ``rx_phase``. This was not traced.
- The relock check for the user pattern passes within 3 cycles of its bound of 552 words. Mutant 2 of the lane's draw cannot be caught in Verilator.
- Sign-off's DRC finds 18 M4.S.2 spacing markers at x = 140.6 um, y = 688 to 691 um, inside lane 1's own routing (``eco-top-6``). The router's VIA45 landings on the pins of the mirrored SRAM ``u_pattern/u_bank1/u_ram`` end 39 nm short of the pin wires. Every lane has the same layout. The new lane floorplan moves the SRAM row clear of the M5 straps to remove them, which is not yet checked.
- Three BUFx2 placement buffers at the strip's west edge drive one load each at up to 344 ps at SS, against 320 ps (``place5113`` 344 ps, ``place5074`` 336 ps, ``place5071`` 323 ps, ``eco-top-6``).
- The top's registers spread over 207.7 ps at SS against 125 ps (``eco-top-6``), and the lane's over 101.1 ps (``route-lane-3``), as ``make check-targets`` reads them. Delay buffers on early leaves brought the fifth pass's placement to 85 ps at global route, which is not yet routed or signed off.
- The routed lane fills 47.3% of its core against 53% (``route-lane-3``). The new outline routed at 52.4% in a trial on the fifth pass's netlist, which is not the built lane.
- Flat timing leaves +0.2 ps of hold at FF on a bus path into lane 1 (``eco-top-6``). Timed through the lane's model, the lanes' inputs meet setup up to 32.0 ps and hold up to 27.2 ps more easily at SS than in the lane's own timing (run record Hand-off views: read-back and the lane's timing model), so for the lanes' ports the flat timing is the hold check that counts.
- In the build of ``eco-top-6`` the clock tree and global route stages read the SDC before the parasitics, and ``make`` ran a level's ECO again on every call. The flow has since changed both, and neither change has been through a full build.

Hand-off views
--------------

``make lane-views`` and ``make top-views`` write each level's views under ``build/LEVEL/views/``, named by level, corner and mode: the GDS, an abstract LEF, Liberty at SS, TT and FF (``LEVEL_SS.lib``), the netlist without taps, fill and decaps, the SPEF, and one SDC per mode (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``). Each Liberty file comes from a session of its own with one corner loaded and from the functional SDC without driving cells, so that the clock-to-output and the clock tree latency are those of its corner. The lane's Liberty carries the lane's clock tree latency (263.2 to 349.9 ps at SS for the rising edge, ``route-lane-3``), which the top's tree allows for. Each SDC is the one that sign-off reads, with its BUFx4 driving cells and 4 fF loads, and its port budgets refer to a named register clock pin, so it reads without any helper script or setting. ``make views-check`` reads every view back in a fresh tool session.

The views now in the build folder are those of the fifth pass and predate this naming. They hold one SDC per level, the top's Liberty counts a BUFx4 driver into every arc, and the top's west pins stand half outside its outline. The next build of each level writes them as described above.

The timing models carry no derates and only the latest clock-to-output. The run record Hand-off views: read-back and the lane's timing model gives, for each corner, how far the lane's model lies from the lane's own timing. In shift mode the kit's clock gate Liberty must be read without the condition on its falling arc, as flat timing does, or every gated register goes untimed.
