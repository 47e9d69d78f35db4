Turaco-CDR integration notes
============================

Turaco-CDR sits between the ADCs in the west and the analysis and host logic in the east. This note lists what the chip must provide and what it can rely on. The ports and registers are in the Turaco-CDR interface note.

Placement and pins
------------------

- The block is a tall rectangle of 209.52 x 822.96 um. The ADC buses enter on the west edge, each lane's bus aligned with its lane. The lane outputs and ``rx_trig`` leave on the east edge. The register port, both resets and the scan ports are on the south edge.
- Signals use M1 to M7. M8 and M9 carry power only.

Clocks and resets
-----------------

- ``clk`` is 800 MHz from the ADC clock, on the west edge at mid-height. ``reg_clk`` is 100 MHz and asynchronous to ``clk``. In scan shift both run at 100 MHz.
- Both resets are active low and may be asserted asynchronously. Each must be held for at least 20 ns. The block releases them through its own synchronizers.
- The port budgets are those of the specification: ``adc_*`` inputs 500 ps, ``rx_*`` outputs 560 ps, ``reg_*`` half the ``reg_clk`` period each way, against the mean clock arrival at the port registers.

Scan
----

- 37 chains, shifted at 100 MHz with ``scan_en`` and ``test_mode`` at 1. Chains 0 to 31 run through the lanes (lane N holds chains 4N to 4N+3, 577 or 578 flops each). Chains 32 to 35 hold the top's ``clk`` flops (1,468 or 1,469 each) and chain 36 its 84 ``reg_clk`` flops, so a chain carries one clock only.
- Every scan flop has only an inverted output, so each stage inverts the shifted data. A chain of even length passes the data unchanged.
- The synchronizer stages and the four flops with an asynchronous reset are not on any chain.

Power
-----

- The static IR-drop limit of 2.5% per rail is shared out as 0.8% in the lane and 1.7% in the top.
- The top's share holds only if the chip feeds both rails from bump sites every 50 um in x and in y per rail, 16 um pads on the M9 straps, with the VSS bumps half a pitch along the same column from the VDD bumps and one column pair over the lanes' centre line (x = 92.88 um). We take this as the chip's bump map, and sign-off feeds the top there (``scripts/bump_sources.tcl``). The lane's own drop is 0.41% at its workload (lane sign-off run of commit ``dc99dbd``).
- Each active 256x64 macro is taken as 4 mW and each 128x64 as 2 mW.

Memories
--------

The memories are ASAP7 fakeram macros with typical-only timing views. Every timing and power figure that rests on them is an estimate. No 256x128 macro is used, and the build fails if any netlist or view names one.

Hand-off views
--------------

``make lane-views`` and ``make top-views`` write each level's views under ``build/LEVEL/views/``, named by level, corner and mode: the GDS, an abstract LEF, Liberty at SS, TT and FF (``LEVEL_SS.lib``), the netlist without taps, fill and decaps, the SPEF, and one SDC per mode (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``). Each Liberty file comes from a session of its own with one corner loaded and from the functional SDC without driving cells, so that the clock-to-output and the clock tree latency are those of its corner. The lane's Liberty carries the lane's clock tree latency (257 to 412 ps at SS), which the top's tree allows for. Each SDC is the one that sign-off reads, with its BUFx4 driving cells and 4 fF loads, and its port budgets refer to a named register clock pin, so it reads without any helper script or setting. ``make views-check`` reads every view back in a fresh tool session.

The timing models carry no derates and only the latest clock-to-output. The run record Hand-off views: read-back and the lane's timing model gives, for each corner, how far the lane's model lies from the lane's own timing. In shift mode the kit's clock gate Liberty must be read without the condition on its falling arc, as flat timing does, or every gated register goes untimed.
