Hand-off views: read-back and the lane's timing model
=====================================================

Each level hands on nine views under ``build/LEVEL/views/``: the GDS, an abstract LEF, Liberty at SS, TT and FF (``LEVEL_SS.lib``), the netlist, the SPEF and one SDC per mode (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``). The Liberty files come from one session per corner, as before. Each SDC now comes from a session of its own, which reads the level's SDC in that mode with its driving cells and writes it out with ``write_sdc``, so that the port budgets are bound to their reference registers and the file reads without the sign-off helpers or any setting.

We wrote the views of both levels from the final databases of the fifth pass (``6_final.odb``, ``6_final.spef``, ``6_final.gds``) in a scratch build, with ``flow/views.tcl`` as the Makefile calls it and 2 threads a session (22 s a session, 3 min 34 s for both levels). The views in the fifth pass's build folder were not rewritten. The lane's LEF and its three Liberty files came out identical byte for byte to those of the fifth pass, so the top's stages, whose stamps hold them, need not run again.

``make views-check`` then read every view back (``scripts/readback_views.sh``), held the lane's Liberty against the lane's own timing (``scripts/compare_lane_liberty.py``) and searched both views folders for a 256x128 macro.

Found while reading back
------------------------

- The netlist view held the taps, fill and decaps, which have no Liberty view, so OpenSTA did not link it (``module DECAPx10_ASAP7_75t_L not found``). It is now written without them, as ``6_final.v`` is.
- The top's SDC set its driving cells whatever ``WRITE_VIEWS`` said, so the top's Liberty counted a BUFx4 into every arc. In a trial read of the current top with ``set_driving_cell`` left out, the top's clock tree path arcs at SS dropped by 4.9 to 5.8 ps and the hold arc of ``adc_data[0]`` by 1.8 ps. The top's SDC now follows ``WRITE_VIEWS`` as the lane's does, which takes effect with the next top build.
- The top's GDS reaches 0.096 um west of its outline. The 393 pins of the west edge (``adc_data``, ``adc_valid``, ``clk``) were placed with their centre on x = 0, so half of each pin lay outside the die, in the DEF, the LEF and the GDS alike. The top's floorplan now places them at x = 0.096 um, which takes effect with the next top build.
- In shift mode the kit's clock gate Liberty stops every gated clock, as in flat timing. The read-back therefore reads the same run-time copies without the ICG condition that flat timing reads. Read with the kit's files, the lane's shift session at SS listed 2,784 unconstrained endpoints, so an integrator who times the shift SDC needs the same copies.
- The timing model lists ``VDD`` and ``VSS`` as plain input pins without capacitance. They stay open in the top's netlist and change no timing.
- The functional SDC of the lane now refers its budgets to ``u_datapath/u_interpolator/symbols[2].product_after[6]$_DFF_P_/CLK`` in place of ``u_datapath/u_adaptation/u_main/accumulator[12]$_SDFF_PP0_/CLK``, because the parasitics are read before the SDC.

Read-back
---------

Each timing session is a fresh ``sta`` with the cell libraries of its corner, the views of the level below (the lane's Liberty for the top, the SRAM Liberty for the lane), the netlist, the mode's SDC and the SPEF. It fails on a cell without a Liberty view, a loaded driver without parasitics, an endpoint that nothing constrains (a pin that only a ``set_max_delay`` bounds is listed apart), a clocking problem from ``check_setup``, a tool warning or a negative slack. An OpenROAD session holds the netlist's ports against the LEF macro and the Liberty cell at each corner, and KLayout holds the GDS against the LEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS (ps), SS / TT / FF
     - Hold WNS (ps), SS / TT / FF
   * - ``cdr_lane``
     - ``func``
     - 30.0 / 373.9 / 463.1
     - 26.9 / 15.0 / 5.2
   * - ``cdr_lane``
     - ``shift``
     - 4504.9 / 4621.5 / 4686.7
     - 26.9 / 15.0 / 5.2
   * - ``turaco_cdr``
     - ``func``
     - 139.3 / 370.9 / 485.0
     - 39.4 / 27.4 / 7.2
   * - ``turaco_cdr``
     - ``shift``
     - 804.6 / 942.2 / 1019.3
     - 39.4 / 27.4 / 7.2

Every session linked (35,149 instances in the lane, 36,497 in the top) and annotated every loaded driver (30 and 289 drivers without a load have no parasitics). No endpoint was unconstrained, except the first stage of the top's ``reg_clk`` reset synchronizer, which the SDC bounds with ``set_max_delay``. The functional figures equal those of the sign-off runs (lane setup +30.0 ps at SS and hold +5.2 ps at FF, top setup +139.3 ps at SS and hold +7.2 ps at FF). The lane's shift setup at SS reads +4,504.9 ps against the sign-off's +4,521 ps. Its worst path starts at ``cfg_req``, whose budget counts from the reference register, and the view session picks that register with the flow's own parasitics. We did not trace the 16 ps further. The ports match: 183 in the lane and 892 in the top, in the netlist, the LEF and each Liberty file. The lane's GDS has the single top cell ``cdr_lane``, 34 layers and a bounding box of 176.256 x 92.880 um, equal to its LEF. The top's has the top cell ``turaco_cdr`` and 47 layers, and fails on its outline as above. Each timing session took 16 to 24 s, the port check 6 to 8 s and the GDS check 2 s. The whole of ``make views-check`` took 6 min 21 s.

Each part was seen to fail on a bad copy of the lane's views (``func`` at SS only):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failure
   * - SPEF cut at half its lines
     - ``read_spef ... line 960270, syntax error``
   * - SPEF cut after the last whole net before half
     - ``17356 loaded drivers are unannotated or partly annotated``, then setup -7.5 ps and hold -43.2 ps
   * - netlist with one flop of an unknown cell (``SDFHx1_ASAP7_75t_X``)
     - ``cdr_lane did not link: ORD-2013`` (ports) and ``cdr_lane did not link, every cell must have a Liberty view`` (timing)
   * - GDS with the top cell renamed ``cdr_lane_old``
     - ``the top cell must be cdr_lane alone, not cdr_lane_old``
   * - SS Liberty without the setup arc of ``adc_data[0]``
     - ``SS setup adc_data[0]: flat timing finds a path, the model has no arc``
   * - views folder with a netlist naming ``fakeram7_256x128``
     - ``check_no_256x128: FAIL ... names 256x128 1 times``

The lane's timing model against its own timing
----------------------------------------------

For every input port we took the worst setup and hold path into a register, and for every output port the latest and earliest path from a register, in the lane's flat timing with the SPEF and the functional SDC without its driving cells, as the model is written. Each value is put in the model's terms: the setup arc is the data delay from the port, less the capture clock latency, plus the setup time, and the hold arc is the latency less the data delay plus the hold time. The clock-to-output arc is read at the SDC's 4 fF plus the pin's own capacitance, because the timer adds that capacitance to the net outside. The clock tree rows hold the model's clock tree path against the earliest and latest register clock pin. The difference is the Liberty value less the flat value.

The "Top derates" columns scale the model's clock-to-output arcs by the derates that the top applies to them (1.05 late, 0.95 early). The "No derates" columns compare with the lane's timing after ``unset_timing_derate``.

======  ============================  =====  ===============  =================  ================  =================  ===============  ===============
Corner  Path                          Ports  Difference (ps)  At                 Top derates (ps)  At                 No derates (ps)  At
======  ============================  =====  ===============  =================  ================  =================  ===============  ===============
SS      input to register, setup      101    -32.0            ``cfg_req``        -32.0             ``cfg_req``        +0.0             every port
SS      input to register, hold       101    -27.2            ``cfg_req``        -27.2             ``cfg_req``        +0.0             every port
SS      register to output, latest    79     -31.3            ``rx_dec[8]``      -2.6              ``scan_out[0]``    -2.5             ``scan_out[0]``
SS      register to output, earliest  79     +68.3            ``scan_out[0]``    +41.7             ``scan_out[0]``    +43.9            ``scan_out[0]``
SS      clock to register, latest     1      -17.5            ``clk``            -17.5             ``clk``            +0.0             every port
SS      clock to register, earliest   1      +13.2            ``clk``            +13.2             ``clk``            +0.0             every port
TT      input to register, setup      101    -24.2            ``cfg_req``        -24.2             ``cfg_req``        +0.0             every port
TT      input to register, hold       101    -20.6            ``cfg_wdata[25]``  -20.6             ``cfg_wdata[25]``  +0.0             every port
TT      register to output, latest    79     -23.3            ``rx_dec[8]``      -2.4              ``scan_out[0]``    -2.3             ``scan_out[0]``
TT      register to output, earliest  79     +41.7            ``scan_out[0]``    +22.6             ``scan_out[0]``    +23.8            ``scan_out[0]``
TT      clock to register, latest     1      -13.4            ``clk``            -13.4             ``clk``            +0.0             every port
TT      clock to register, earliest   1      +9.7             ``clk``            +9.7              ``clk``            +0.0             every port
FF      input to register, setup      101    -19.8            ``cfg_req``        -19.8             ``cfg_req``        +0.0             every port
FF      input to register, hold       101    -16.5            ``cfg_wdata[25]``  -16.5             ``cfg_wdata[25]``  +0.0             every port
FF      register to output, latest    79     -19.0            ``rx_dec[8]``      -2.0              ``scan_out[0]``    -1.9             ``scan_out[0]``
FF      register to output, earliest  79     +35.6            ``rx_dec[8]``      +16.8             ``rx_dec[8]``      +17.7            ``rx_dec[8]``
FF      clock to register, latest     1      -11.0            ``clk``            -11.0             ``clk``            +0.0             every port
FF      clock to register, earliest   1      +7.8             ``clk``            +7.8              ``clk``            +0.0             every port
======  ============================  =====  ===============  =================  ================  =================  ===============  ===============

- With no derates the model matches the lane's timing to 0.05 ps on every setup, hold and clock tree arc, and to 2.5 ps on the latest clock to output.
- ``write_timing_model`` sets the derates aside. At the top the top's derates scale the model's clock-to-output arcs, which brings the latest clock to output back within 2.6 ps, but not its setup and hold arcs. Timed through the model, the lane's inputs therefore meet setup up to 32.0 ps and hold up to 27.2 ps (at SS) and 16.5 ps (at FF) more easily than in the lane's own timing.
- The model has one clock-to-output arc, the latest. The top's hold check of a path out of a lane uses it, even with the early derate 16.8 ps later than the earliest path at FF (``rx_dec[8]``) and 41.7 ps at SS (``scan_out[0]``).
- Flat timing times through the lanes, so neither gap applies to it. Its FF hold slack (+0.2 ps, ending at ``u_lane1/u_regs/wdata_q[11]``) is 7.0 ps below the top's through the models (+7.2 ps, into ``u_lane0``'s ``cfg_wdata[2]``), which lies within the input hold gap at FF. We did not trace those two paths further. For the lane's ports, the flat timing is the hold check that counts.

Not checked
-----------

- ``make lane-views`` and ``make top-views`` were not run, because they would rewrite the fifth pass's build folder. The views were written by the same commands in a scratch build. A new lane GDS view makes the top's ``6_final.gds`` older than it, so the next ``make top-views`` also runs the top's final stage again.
- The top's outline failure stays until the top is built again from its floorplan.
- The SPEF views are the flow's own extraction. They were not held against the sign-off's extraction.
