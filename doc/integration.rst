Turaco-CDR integration notes
============================

Turaco-CDR is one hard block, ``turaco_cdr``, that holds eight copies of the hardened lane ``cdr_lane`` and the shared logic beside them. It sits between the ADCs in the west and the analysis and host logic in the east. These notes give what the chip must provide and what it can rely on. The ports and registers themselves are in the Turaco-CDR interface note.

Figures come from release 1.4, whose top was built again from synthesis with the RTL of commit ``be31d5b`` and finished by the electrical stage of ``444d37e``, and which was signed off by the commands that ``make release`` runs, given one by one on that build (run record Release 1.4: the histogram after a counter clear). The figures name the run that made them. The release run ``release-1.4`` signed both levels off with the release bars. The lane of the release gives every sign-off figure of releases 1.0 to 1.3 and of ``route-lane-8`` (run record Eighth pass: the lane at 53% and the top's register skew), so a lane figure that names ``release-1.1`` below holds for ``release-1.4`` as well.

Outline
-------

Lanes 0 to 7 are stacked from north to south with plain channels between them. A narrow column on the west edge holds the ADC and clock port buffers, and a strip on the east edge holds the shared logic, the register port and the top's clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - lane
     - 173.232 x 84.24 um, 14,593 um2, against the goal of 14,900 um2 (``release-1.1``)
   * - top
     - 206.496 x 758.16 um, 156,557 um2, 3.67 to 1, against the goal of 160,000 um2 (``release-1.4``)
   * - north and south margins
     - 4.32 um
   * - south edge of lane ``n``
     - y = 669.60 - 95.04 n um

- The lanes span x = 4.752 to 177.984 um. West of them lie a 0.432 um margin and the 4.32 um port column.
- The east strip is 28.08 um wide (x = 177.984 to 206.064 um), followed by a 0.432 um margin.
- The channels between lanes are 10.8 um. They carry routing and power only and have no rows.
- All steps are multiples of 0.432 um in x and 2.16 um in y, so the lanes' sites and tracks line up with the top's.

Pins
----

Every signal pin is on the die edge. The west pins are fixed by the floorplan script, while the east and south pins are placed by the pin placer within a region that the script gives. The block routes signals on M1 to M7. M8 and M9 carry only the supply grid. The figures below are read from the LEF of ``route-top-8b``; the pins of release 1.1 are the same (every signal pin's shapes in its LEF equal those of release 1.0), because its floorplan and pin placement are unchanged.

.. list-table::
   :header-rows: 1

   * - port group
     - pins
     - edge
     - layer
     - place
   * - ``adc_data[48n+47:48n]``, ``adc_valid[n]``
     - 49 per lane, 392
     - west
     - M4, 0.192 x 0.024 um
     - facing the lane's own pins, see the table below
   * - ``clk``
     - 1
     - west
     - M4, 0.192 x 0.024 um
     - y = 379.08 um
   * - ``rx_dec``, ``rx_err``, ``rx_phase``, ``rx_valid``, ``rx_lock`` of lane ``n``
     - 42 per lane, 336
     - east
     - M4 and M6
     - beside lane ``n``, see the table below
   * - ``rx_trig``
     - 1
     - east
     - M4
     - y = 374.36 um
   * - ``rst_n``, ``reg_rst_n``, ``reg_*``, ``scan_en``, ``test_mode``, ``scan_in[36:0]``, ``scan_out[36:0]``
     - 162
     - south
     - M5 (72) and M7 (90)
     - x = 177.98 to 205.42 um
   * - ``VDD``
     - 32 straps
     - top face
     - M9, 1.6 um wide
     - centred at x = 4.632 + 6.4 k um, y = 4.31 to 753.85 um
   * - ``VSS``
     - 32 straps
     - top face
     - M9, 1.6 um wide
     - centred at x = 1.432 + 6.4 k um, y = 4.31 to 753.85 um

The LEF lists 892 signal ports: 393 on the west edge at x = 0 to 0.192 um, 337 on the east edge and 162 on the south edge.

Each lane's ADC bus faces that lane across the west column, and its outputs leave on the east edge beside it. The east pins of lanes 0 to 3 come out on M4 near the south end of the lane, and those of lanes 4 to 7 on M4 and M6 (13 each) near its north end.

.. list-table::
   :header-rows: 1

   * - lane
     - lane (um)
     - ADC pins (um)
     - east pins (um)
   * - 0
     - y = 669.60 to 753.84
     - y = 705.46 to 714.70
     - y = 670.80 to 678.70
   * - 1
     - y = 574.56 to 658.80
     - y = 610.42 to 619.66
     - y = 575.76 to 583.66
   * - 2
     - y = 479.52 to 563.76
     - y = 515.38 to 524.62
     - y = 480.72 to 488.62
   * - 3
     - y = 384.48 to 468.72
     - y = 420.34 to 429.58
     - y = 385.68 to 393.58
   * - 4
     - y = 289.44 to 373.68
     - y = 325.30 to 334.54
     - y = 367.25 to 372.65
   * - 5
     - y = 194.40 to 278.64
     - y = 230.26 to 239.50
     - y = 272.21 to 277.61
   * - 6
     - y = 99.36 to 183.60
     - y = 135.22 to 144.46
     - y = 177.17 to 182.57
   * - 7
     - y = 4.32 to 88.56
     - y = 40.18 to 49.42
     - y = 82.13 to 87.53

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
     - 0.41% / 0.40%, fed over its 16 M6 pins per rail
     - ``release-1.1``
   * - ``turaco_cdr``
     - 1.7%
     - 1.23% / 1.12% (8.6 mV at lane 0's load point on the lanes' centre line, 7.8 mV at the clock buffer ``clock_lane0``)
     - ``release-1.4``
   * - both
     - 2.5%
     - 1.640% / 1.520%
     - ``release-1.4``, ``make check-targets``

The top's share holds only with the feed points that sign-off assumes, and we take them as the chip's bump map:

- Each rail has a bump every 50 um in x and in y, on the columns x = 41.368, 91.368, 141.368 and 191.368 um. One column stands over the lanes' centre line (x = 91.368 um).
- The ``VDD`` bumps sit at y = 15 + 50 k um and the ``VSS`` bumps half a pitch along the same column, at y = 40 + 50 k um.
- A pad is 16 um square and must lie wholly on the die. It feeds every M9 strap of its rail that lies wholly under it (two or three), at seven points 2.5 um apart along the strap.

That is 60 pads per rail on this outline, with 840 ``VDD`` points and 945 ``VSS`` points. The feed points are written by ``scripts/bump_sources.tcl`` from the top's grid and copied into the top's sign-off settings.

The drop and the power figures are estimates, because they rest on the SRAMs' assumed power (Estimates below). At the TT workload the lane draws 35.1 mW and the top 288.3 mW (``release-1.4``), of which 280.8 mW is the eight lanes.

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
     - 730.8 / 555.4 / 455.3 ps at the top's registers (``release-1.4``)
   * - ``reg_clk``
     - south, M5
     - 100 MHz
     - 100 MHz
     - asynchronous to ``clk``
     - 90.3 / 66.6 / 53.0 ps (``release-1.4``)

The SDC gives both clocks 30 ps of setup and 10 ps of hold uncertainty. The tree of ``clk`` enters at mid-height and runs along the channel between lanes 3 and 4 to the strip, where a balanced tree reaches every lane's clock pin and a buffer beside its root feeds the strip's registers (Turaco-CDR plan, Top clock tree). The figures are:

- The top's ``clk`` registers arrive 743.0 to 825.2 ps after the pin at SS, a spread of 82.2 ps against the plan's 125 ps (``release-1.4``, ``make check-targets``). The timer's own skew figure, clock gates included, is 514.2 ps.
- The port registers of ``clk`` lie within 26.0 / 24.0 / 26.2 ps of the mean at SS / TT / FF, against 62.5 ps, and those of ``reg_clk`` within 1.1 ps (``release-1.4``). The farthest at SS is a register of the lane bus (``g_bus[0].u_stage/request_wdata_out[10]``, 26.0 ps early). The ECO moved 1 port register to a leaf nearer the mean (Port budgets below). The worst clock slew at a register is 32.2 ps at TT, against 60 ps, and at a clock gate's clock pin 25.1 ps (``make check-targets``, which holds the clock gates to the same 60 ps, since sign-off's clock slew check reads register clock pins only).
- Inside a lane, the registers arrive on average 328.4 / 239.1 / 188.9 ps after the lane's clock pin at SS / TT / FF, and from 292.7 to 416.7 ps at SS (``release-1.1``; 123.9 ps of spread against 125 ps).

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

The register port is a four-phase handshake on ``reg_clk`` (Turaco-CDR interface note, Register port). The host holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` with ``reg_req`` until it sees ``reg_ack``, and ``reg_rdata`` is valid while ``reg_ack`` is 1. The crossing to ``clk`` is inside the block, so the chip times the port against ``reg_clk`` alone, with half the period each way as in the table above. An access completes within 8 ``reg_clk`` cycles of the edge that first samples ``reg_req`` at 1. After a reset, a request raised before the port is ready waits and completes by the 16th ``reg_clk`` edge after the release (Turaco-CDR interface note, Handshake). The bench measures 5 cycles for a register read and 6 for a memory window (bench run ``registers``, read in the sign-off of ``route-top-10``).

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

The minimum of 20 ns is two ``reg_clk`` periods, so that the synchronizer of the other domain always sees the reset. ``clk`` must run during either reset, because both reset chains count its edges. While ``rst_n`` is asserted the lanes ignore ``adc_data``, and ``rx_valid``, ``rx_err``, ``rx_lock`` and ``rx_trig`` are 0 from the fourth ``clk`` edge after ``rst_n`` falls until the release. The register port accepts no request while either half of the crossing is in reset.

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
   * - 0 to 31, ``k`` = 0 or 2
     - chain ``k`` of lane ``n`` on ``scan_in[4n+k]`` and ``scan_out[4n+k]``
     - ``clk``
     - 611
     - inverted
   * - 0 to 31, ``k`` = 1 or 3
     - chain ``k`` of lane ``n`` on ``scan_in[4n+k]`` and ``scan_out[4n+k]``
     - ``clk``
     - 612
     - as shifted in
   * - 32 to 35
     - ``scan_in[32]`` to ``scan_in[35]`` and their outputs
     - ``clk``
     - 1,458
     - as shifted in
   * - 36
     - ``scan_in[36]``, ``scan_out[36]``
     - ``reg_clk``
     - 84
     - as shifted in

The lengths are those that the scan shift simulation (``make scan-sim``) traced in the final netlists of release 1.4 (the top's four strip chains were 1,468 and 1,469 flops long in release 1.3), and every chain shifted its pattern through at the traced length and polarity. The stages of every synchronizer and the four flops with an asynchronous reset are not on any chain.

Estimates
---------

The memories are ASAP7 fakeram macros (four ``fakeram_256x64`` and one ``fakeram7_128x64`` per lane). Their Liberty is typical only, and sign-off counts each ``fakeram_256x64`` at 4 mW and each ``fakeram7_128x64`` at 2 mW on top of its Liberty power. The following figures rest on them and are estimates:

- the lane's timing at SS and FF on every path through an SRAM, and so the lane's Liberty views at those corners and the top's timing through them
- the lane's power of 35.1 mW at the TT workload, 26.9 mW of it in the SRAMs, and the top's 288.3 mW (``release-1.4``)
- the static IR drop of both levels

No 256x128 macro is used, and the build fails if any netlist or view names one.

DRC coverage
------------

The kit has no sign-off deck, so sign-off runs the flow's KLayout deck of 258 rules on windows of 10 um. A die of more than 36 windows is checked on 36 of them or a fifth, whichever is more, drawn from a seed. Markers in the rules that stock blocks also break are counted but not judged. The windows outside the sample were not checked.

.. list-table::
   :header-rows: 1

   * - level
     - windows checked
     - markers judged
   * - ``cdr_lane``
     - 36 of 162 (``release-1.4``)
     - none, with the SRAMs taken as their LEF pins
   * - ``turaco_cdr``
     - 320 of 1,596 (``release-1.4``)
     - none

The lane's own run takes the SRAMs as their LEF pins, which the top's run of the lane's GDS does not. The M4 spacing markers that the fifth pass's top showed beside the mirrored SRAM were removed at their cause in the lane's floorplan and checked with the flow's deck on that region (run record Sixth pass: new outline, leaf balance and the acquisition redesign, section M4 markers at the mirrored SRAM).

Known misses
------------

The design is not signed off. Each item below is open in the sign-off pending list, in the Turaco-CDR README, Status, or in the run record named with it.

- Acquisition after a search: a lane that locked through the search for the eye follows jitter with a corner of 1.218 MHz against 3.45 to 4.22 MHz and counts 33 to 304 errored words under 0.1 UI of jitter. Lanes at +13/32 to +15/32 UI and at -15/32 UI count 2 to 152 errored words after the lock, a search disturbed by a register write ends with lock drops, and a lane that lost its signal briefly counted 1 errored word after the relock. The requirement on the corner therefore holds only for lanes that lock without a search (3.886 MHz). The Turaco-CDR plan, Acquisition, names the four-tap interpolator's linear range at the searched points as the limit, and the design review's row Q1 leaves the decision to the customer. The plan's bound (Limits after a search) estimates that with 0.1 UI of jitter amplitude a baud-rate FFE and one-tap DFE can be free of errored words at 7 MHz only from about -1/8 to +3/16 UI. A chip that sets each ADC's sampling phase inside that band keeps every lane out of the search, and such a lane meets the corner and counts errored words under 0.1 UI of jitter only at 5 and 7 MHz, about one in 10,000 cycles. The bench runs ``dead`` and ``jitter`` fail on it, and with them the bench, gate simulation, mutants, coverage and the jitter-corner goal at both levels, and the top's ``levels``.
- The lane's registers spread over 123.9 ps at SS, 1.1 ps inside the plan's 125 ps (``release-1.4``, ``make check-targets``).
- The top's hold at FF is +8.0 ps in its own sign-off, from a counter's read register into a preset strobe (``g_counters[0].u_counters/read_word[6]`` into ``u_top_registers/preset_strobe[2]``), and +2.3 ps in flat timing, on a lane output into a top port register (``u_lane7/rx_dec[13]`` into ``rx_dec[125]``), ``release-1.4``. The lane's timing model carries only its latest clock to output, so hold from the lanes' outputs reads looser at the top than flat. Timed through the lane's model with the top's derates, the lanes' inputs meet setup up to 35.4 ps and hold up to 25.5 ps more easily at SS than in the lane's own timing (``scripts/compare_lane_liberty.py`` on the views of ``route-lane-8``), so for the lanes' ports the flat timing is the hold check that counts; the top's ECO repairs the ADC and scan inputs with 25 ps of extra hold for that reason. Flat timing takes its port reference among all registers, the lanes' included, which at SS arrives 15.1 ps earlier than the top's own reference (run record Ninth pass), so a chip that times the block flat reads input hold that much tighter.
- The top's port skew and register spread move with the tree and the ECO's whole new route. Release 1.4 reads 26.2 ps against 62.5 ps and 82.2 ps against 125 ps, release 1.3 46.5 ps and 73.9 ps, releases 1.1 and 1.2 56.0 ps and 105.5 ps, release 1.0 41.9 ps and 103.2 ps, and ``route-top-11``, built from the same files as release 1.0, 54.2 ps and 108.8 ps (run records Eleventh pass, Release 1.0, Release 1.1, Release 1.3 and Release 1.4).
- The top holds 2,444 hold cells: 1,096 end on scan inputs, 119 on flop data inputs, none on lane inputs and 1,229 on other cell inputs (``make hold-cells``, ``release-1.4``). The tree stage added 1,268 of them and the ECO's two rounds 1,169 and 7. How many the ECO adds moves with the route of the register trunk: release 1.2's ECO added 2,130, because on release 1.1's route two nets of the trunk were 16 ps slower at FF than on release 1.0's, while both read the same hold at the tree stage (run record The top's clock trunk on its routes). No lockup latches are used.

Hand-off views
--------------

``make lane-views`` and ``make top-views`` write each level's views under ``build/LEVEL/views/``, named by level, corner and mode: the GDS, an abstract LEF, Liberty at SS, TT and FF (``LEVEL_SS.lib``), the netlist without taps, fill and decaps, the SPEF, and one SDC per mode (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``). The GDS and the SPEF carry fixed dates, so the same layout always gives the same files; a second route of release 1.1's top from another folder gave every view of both levels with the same bytes (run record The top's clock trunk on its routes). The SPEF views of the tag ``v1.1`` were written before that change and carry their extraction's date. Each Liberty file comes from a session of its own with one corner loaded and from the functional SDC without driving cells, so that the clock-to-output and the clock tree latency are those of its corner. The lane's Liberty carries the lane's clock tree latency, which the top's tree allows for. Each SDC is the one that sign-off reads, with its BUFx4 driving cells and 4 fF loads, and its port budgets refer to a named register clock pin, so it reads without any helper script or setting.

``make views-check`` read every view of release 1.4 back in fresh tool sessions (OpenSTA with LEF, Liberty, netlist, SPEF and SDC in both modes at every corner; the GDS in KLayout), compared the lane's Liberty against the lane's own timing of the same paths (1,086 arcs; the largest difference with the top's derates taken out is +32.2 ps, on the earliest register-to-output arc of ``cfg_rdata[0]`` at SS), and found no 256x128 macro in any of the 18 view files.

The timing models carry no derates and only the latest clock-to-output. The run record Hand-off views: read-back and the lane's timing model gives, for each corner, how far the lane's model lies from the lane's own timing. In shift mode the kit's clock gate Liberty must be read without the condition on its falling arc, as flat timing does, or every gated register goes untimed.
