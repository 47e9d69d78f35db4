Acquisition after the second review
===================================

The second review of the acquisition (design review, rows Q1 to Q11) found that the signal detector never saw a user pattern of inner levels, took false losses at 0.8 of nominal, and that the search could throw away a found point, judge a position on words from the previous one, miss an eye narrower than a position and run without end. The lane now counts large samples (6 or more, or -7 or less) over 64-word blocks and their halves, skips the first 8 words of every dwell, gives each position one second dwell, offsets its grid after five sweeps, gives up after ten, and returns from a loss in the measure state to the centre dwell. ``STATUS`` gains the walk in [11:10] and a search that gave up in [12]. The plan's Acquisition section gives the rules and figures.

Detector block length
---------------------

The first version of the new detector took a loss only at the end of a 64-word block below 140 large samples. The model's loss runs then relocked searched lanes at -1/2 UI 1,014 to 1,275 words after the return, against 43 to 74 before:

::

    phase -0.500 UI seed 1 loss  500: relock 1014, search False, errored 0, unlocked 0, P moved +0.0054
    phase -0.500 UI seed 2 loss  500: relock 1275, search False, errored 0, unlocked 0, P moved +0.0144

A trace showed the cause. With the offset on, noise gives a detector word of ``-offset >>> 3``, about -100 at -1/2 UI, so the loop runs off at about 0.004 UI a word until the loss is seen. In the 100 words that the long block took, ``P`` moved by 0.22 UI and ``integ`` reached -80,108, and the lane wandered for a full UI before it relocked. A loss is now also taken at the end of a half block below 56, which sees it within 32 to 64 words as the old detector did. ``P`` then moves by 0.106 UI before the hold and the lane relocks 43 to 69 words after the return. The half-block rule costs one false loss in about 16 hours for random inner levels at 0.8 of nominal (model ``detector``).

Testbench
---------

The twelve runs of the sign-off configuration, with the model replay split in two because the give-up case passes the replay run's watchdog on its own, were run with Verilator on the lane RTL before (commit ``f516fe4``, seven replay cases) and after the change (ten cases), at seeds 1 and 2:

.. list-table::
   :header-rows: 1

   * - run
     - before, seed 1
     - before, seed 2
     - now, seed 1
     - now, seed 2
   * - ``workload``, ``patterns``, ``trigger``, ``loop``, ``capture``, ``pattern``, ``log``, ``registers``, ``resets``
     - pass
     - pass
     - pass
     - pass
   * - ``dead`` (with ``acquire`` and ``amplitude``)
     - fail, 16 checks
     - fail, 16 checks
     - fail, 16 checks
     - fail, 16 checks
   * - ``jitter`` (with ``short_loss`` and ``searched_jitter``)
     - fail, 18 checks, searched corner 1.023 MHz
     - fail, 19 checks, searched corner 1.331 MHz
     - fail, 18 checks, searched corner 2.184 MHz
     - fail, 19 checks, searched corner 1.027 MHz
   * - ``model``
     - pass, 7 cases
     - pass, 7 cases
     - pass, 9 cases
     - pass, 9 cases
   * - ``model`` (``search_no_eye``)
     - not run
     - not run
     - pass
     - pass

The new cases fail on the previous RTL as they should: ``measure_loss`` in 3,101 lines, ``user_inner`` in 1,456 (the phase stays at 0, because the old detector sees no signal) and ``search_no_eye`` in 23,764.

The failing checks are the same before and after, and each is listed as open or as a check that no longer follows the plan (plan, Testbench checks):

::

    BENCH FAIL acquire, worst phase: lane 1 at -0.500 UI, PRBS13Q, amplitude 1.00 lost lock 10 times and had 0 errored words in the 4000 cycles after the lock
    BENCH FAIL amplitude, amplitude end: lane 0 at 0.000 UI, PRBS13Q, amplitude 0.40 did not lock within 14352 cycles
    BENCH FAIL jitter, lane 0: the unlocked phase never wrapped before the timeout, so the case is not covered
    BENCH FAIL searched_jitter, searched lanes: the jitter corner is 1.027 MHz, outside 3.45 to 4.22 MHz

- ``acquire`` takes the first ``rx_lock`` pulse of the scan as the lock and counts the later pulses as drops. Lane 2 at +13/32 UI counts 188 and 201 errored words, the plain lock's errors in that band.
- ``amplitude`` runs at 0.4 and 1.9 of nominal, outside the accepted 0.8 to 1.2.
- ``jitter`` expects the phase to wrap during a loss, which the detector's hold has prevented since the detector came in.
- ``searched_jitter`` is review row Q1. At seed 2 lane 7 of ``jitter`` and ``short_loss`` count one errored word at 7 MHz, the plain loop's own tolerance.

Synthesis, gate simulation, mutants, coverage and sign-off of the changed lane were not run, so the added area (21 flops and about 170 gates) and the timing of the detector's count are estimates. The 10^9-word detector run, the testbench counts of detector losses, eyes of 0.03 and 0.05 UI and the runs at ``lock_run`` 4 that the review proposed were not run.

The runs above used the testbench of ``f516fe4``. With the testbench of ``88fdc66``, which follows the redesigned plan, the same RTL at seed 1 in a Verilator scratch build passes the base test of each of the twelve runs and ``amplitude`` and ``short_loss``, and fails ``acquire`` (4 lanes in the +13/32 to +15/32 UI band: 1 to 182 errored words after the first 1,000 cycles), ``search_disturb`` (5 checks: the searched lanes under jitter drop their lock 11 to 28 times) and ``searched_jitter`` (18 checks, review row Q1). The replay case ``search_no_eye`` (45,500 lines) is not in the bench's runs, because the signoff tool allows twelve and the shared replay run's watchdog does not reach it; it passed alone (``+test=model +cases=search_no_eye``) and is not run by sign-off.

