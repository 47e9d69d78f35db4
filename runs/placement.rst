Placement of both levels
========================

Both levels were taken through floorplan, power grid and global placement (``make lane-place``, ``make top-place``, 8 threads) on the designed floorplans.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - utilization
   * - lane, ``FFE_TAPS`` 3
     - ``e80b2d7``
     - +49.3
     - 0
     - +2.7
     - 45.6%
   * - lane, ``FFE_TAPS`` 2
     - ``9c5a96a``
     - +22.3
     - 0
     - +3.1
     - 46.1%
   * - top, lanes as abstracts
     - ``9c5a96a``
     - +313.6
     - 0
     - +27.3
     - 78.6% with the lanes

The lane's worst paths run from the loop gain configuration register into the integral path of the loop filter and on to the phase and coefficient registers (stages 9 and 10 of the plan). They meet the period with 22 ps to spare before the clock tree and scan, so the RTL was left as it is. The top's worst ``clk`` endpoints are the 48-bit counter incrementers.

The lane die is 176.26 x 86.40 um, set by the macro row's width and by the sizing rule of the plan. The top is 209.52 x 771.12 um. ``make check-floorplan`` passed at both levels::

    check_floorplan: utilization 46.1% of a 14946 um2 core
    check_floorplan: PASS cdr_lane
    check_floorplan: utilization 78.6% of a 159997 um2 core
    check_floorplan: PASS turaco_cdr

Not run: scan insertion, the clock tree, routing and every check after it. The timing above is at SS with 5% derates and the uncertainty, with estimated wires and non-scan flops.
