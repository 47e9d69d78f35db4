First synthesis
===============

The lane was synthesized with the flow (``make lane-synth``, ASAP7 LVT at SS, 1250 ps) at each allowed ``FFE_TAPS``. The trial copies differ from the repository only in the parameter's default.

.. list-table::
   :header-rows: 1

   * - ``FFE_TAPS``
     - lane cells
     - of which checker
     - cell area (um2, with macros)
   * - 2
     - 30,797
     - 5,059
     - 6,167
   * - 3
     - 34,503
     - 5,059
     - 6,627
   * - 4
     - 38,683
     - 5,059
     - 7,115

Lines from ``build/cdr_lane/reports/synth_stat.txt`` at two taps::

     5059  643.663 cells
    25738 6.17E+03 cells
    30797 6.81E+03 cells

Two taps come nearest the estimate of 28,000 cells, so ``FFE_TAPS`` is 2 from commit ``9c5a96a``. The lane is still 10% above the estimate. Its datapath holds 32 interpolator products and the FFE, and the checker's user-pattern search compares 32 offsets a cycle, which together make most of the area.

The top's own logic is 24,559 cells against the estimate of 10,000. About 4,000 of its 5,966 flops are the live counters, the histogram bins and their snapshots. The plan restates the planned sizes. Nothing was padded or cut.
