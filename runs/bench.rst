Testbench runs
==============

``signoff run signoff/turaco_cdr.toml --only lock,design,bench`` at commit ``7912f43`` gave lock and design PASS and the bench OPEN, 12 of 16 items. The bench's CPU time was about 12 s and the whole check 54 s.

Two faults were in the bench, not the design:

- The reference channel in the bench was still the single-pole one. It was changed to the plan's smooth pulse.
- The check that a ``PAT_LEN`` write drops the lock read ``rx_lock`` after ``reg_ack``, by which time the lane had locked again (its relock takes 33 words, the access about 40 cycles). The check now requires a falling edge of ``rx_lock`` after the write. A trace of lane 6 showed the fall at the cycle after the write reached the lane.

The jitter run used 0.2 UI of jitter, outside the acquisition range, and every lane lost lock. At 0.1 UI no lane loses lock.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``patterns``
     - fail (lock check)
     - pass
   * - ``jitter``
     - fail, lock lost, corner 3.23 MHz
     - fail, slow-jitter gain 0.60, corner 4.61 MHz, adaptation excursion 0.67 UI
   * - ``dead``
     - fail, lock at 0 UI only
     - fail, lock from 0 to 1/4 UI only
   * - ``model``
     - PRBS cases match, user pattern 420 cycles late
     - all five cases match line for line

The user-pattern mismatch came from the start of the pattern search, which the plan left open. The RTL scans from word 0 in the first cycle of the search, whether or not valid words arrive, so its first alignment depends on the cycles before the first valid word. The plan now states that rule and the model follows it. The model has no register port, so the case gives it the number of search cycles that pass before its line 0 in the bench (34,380, found with an instrumented copy of the checker outside the repository). A change of the bench's register sequence before that case moves the number, and the case then fails until it is measured again.

The figures of the passing runs are in the README. Mutants, coverage and gate simulation have not been run.

Four-state reset check
----------------------

``make reset-xcheck`` runs the top in Icarus from an all-unknown start, holds both resets for 41.3 ns and checks every falling ``clk`` edge from 40 cycles after the release::

    reset_xcheck: PASS 180 samples with every control output known and rx_err, reg_rdata 0

A copy of the RTL without the reset of the lane enable register failed it (``reset_xcheck: FAIL 98 errors in 180 samples``). The check is weak where an unknown only reaches an ``if`` condition, which Icarus takes as false. A copy without the reset of the crossing's request level still passed for that reason, and gate simulation from random starts must cover that case.
