Turaco-CDR integration notes
============================

Turaco-CDR sits between the ADCs in the west and the analysis and host logic in the east. This note lists what the chip must provide and what it can rely on. The ports and registers are in the Turaco-CDR interface note.

Placement and pins
------------------

- The block is a tall rectangle of 209.52 x 771.12 um. The ADC buses enter on the west edge, each lane's bus aligned with its lane. The lane outputs and ``rx_trig`` leave on the east edge. The register port, both resets and the scan ports are on the south edge.
- Signals use M1 to M7. M8 and M9 carry power only.

Clocks and resets
-----------------

- ``clk`` is 800 MHz from the ADC clock, on the west edge at mid-height. ``reg_clk`` is 100 MHz and asynchronous to ``clk``. In scan shift both run at 100 MHz.
- Both resets are active low and may be asserted asynchronously. Each must be held for at least 20 ns. The block releases them through its own synchronizers.
- The port budgets are those of the specification: ``adc_*`` inputs 500 ps, ``rx_*`` outputs 560 ps, ``reg_*`` half the ``reg_clk`` period each way, against the mean clock arrival at the port registers.

Power
-----

- The static IR-drop limit of 2.5% per rail is shared out as 0.8% in the lane and 1.7% in the top.
- The top's share holds at about 1.5 W/mm2 only if the chip feeds both rails from bump sites about 50 um apart per rail, with feed points on the M9 straps under each bump. We take this as the chip's bump map. The drop has not been analysed yet.
- Each active 256x64 macro is taken as 4 mW and each 128x64 as 2 mW.

Memories
--------

The memories are ASAP7 fakeram macros with typical-only timing views. Every timing and power figure that rests on them is an estimate. No 256x128 macro is used, and the build fails if any netlist or view names one.

Hand-off views
--------------

GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC are built by the Makefile once the flow reaches the routed database. In this state only the lane's placement-stage LEF and Liberty exist, and they serve the top's placement only.
