Loss of signal: relock through the search and the step into the eye
===================================================================

Design review finding S3 asked for a bench run of jitter tolerance after a long loss of signal. It is now the last part of bench run ``jitter`` (commit ``d0597bb``). All eight lanes lock under the run's 0.1 UI of sinusoidal jitter (0.5 to 7 MHz, one frequency a lane), then see 8,000 cycles of noise alone (4 codes rms, every word valid), and then the signal returns with the same jitter. Each lane must relock within 4,160 cycles (one sweep of the search and the PRBS13Q lock), within 0.75 UI of the centre, and then hold its lock for 4,000 cycles with no errored word and its phase within 0.5 UI of the relock value. The check was seen to fail on bad bounds (a relock bound of 500 cycles, a relock phase limit of 8/64 UI, a phase swing limit of 4/64 UI).

Result
------

With Verilator's seed 1, every lane loses lock, wraps its phase two to four times before the 2,048-word timeout and enters the search, and every lane relocks within its range (worst 1,801 cycles). Lanes 1, 2, 4 and 5 then fail:

.. list-table::
   :header-rows: 1

   * - lane
     - jitter (MHz)
     - relock (cycles)
     - relock phase (1/64 UI)
     - lock drops
     - errored words
   * - 0
     - 0.50
     - 1,236
     - -12
     - 0
     - 0
   * - 1
     - 2.00
     - 252
     - +24
     - 1
     - 16
   * - 2
     - 2.50
     - 252
     - +20
     - 1
     - 16
   * - 3
     - 3.00
     - 1,801
     - -8
     - 0
     - 0
   * - 4
     - 3.49
     - 279
     - +24
     - 1
     - 16
   * - 5
     - 4.00
     - 257
     - +12
     - 0
     - 34
   * - 6
     - 5.00
     - 1,020
     - -4
     - 0
     - 0
   * - 7
     - 7.02
     - 328
     - -12
     - 0
     - 0

Seeds 2 to 4 fail 2, 4 and 2 checks in the same way. ``rx_err`` matched the lanes' real decision errors in a traced run. The other eleven runs pass. The lane's sign-off of this build (``signoff run signoff/cdr_lane.toml --record``) therefore reads the bench, gate simulation and mutants as open and coverage and goals as unread (``signoff/pending``).

Cause
-----

Traces of the bench and the model point at the lock position, not the taps, the integrator, the detector offset or the checker:

- Over seeds 1 to 4 (32 relocks), all 10 lanes that relocked at +4/64 UI or later failed, and all 22 that relocked at -4/64 UI or earlier passed.
- The errors start 8 to 10 cycles after the lock, in the measure state, before any offset is measured. That is the loop latency of the +3/32 UI step that the search makes on lock.
- The failing locks used preset 0 (main tap 63, ``h1`` 0), loaded 37 words earlier. Clearing ``integ`` at the signal's return changed nothing in the model (6 of 24 runs fail).

The step of +3/32 UI into the eye assumes that the sweep met the eye at its early edge. After a loss longer than the timeout the sweep can start anywhere, also inside the eye, and the checker then locks at the first position whose preset opens it, which can lie near the late edge. The step takes the sampling point past that edge. A map of the eye in the model (loop held, channel phase near 0) shows the same fault in normal acquisition: locks at +12/64 UI and later err after the step, locks from -12 to +8/64 UI do not.

A loss shorter than the timeout (1,000 cycles, tried in a scratch copy of the bench) is a second fault that the bench does not yet check. The unlocked main-tap rule raises the main tap from 67 to 98 on noise, which gives only inner decisions, and 6 of 8 lanes relock without a search with the main tap at 84 to 91 and 19 to 99 errored words. Restoring the taps fixes it in the model, but that needs an indication of the loss that holds adaptation, which conflicts with the half-amplitude start that relies on the same rule.

Proposed change
---------------

``excerpts/search_walk_back.diff`` holds a proposed change of the plan (Acquisition), the model and four lane RTL files. It is not applied, has not been through design review, and was not synthesized or timed. A lock is taken only at a trusted position: the entry position in its first dwell, or any position once the early edge has been found. Elsewhere, 16 checked words in a row mark the eye open and the checker is held restarted until the dwell ends. The search then walks back by -1/16 UI a dwell while the eye stays open (at most 7 steps), and steps +1/8 UI after the first closed dwell, before the usual lock and step. It costs about 11 flops and two more move values in the phase register's move multiplexer.

In a scratch copy, with the proposed change:

.. list-table::
   :header-rows: 1

   * - case
     - frozen RTL
     - with the change
   * - bench run ``jitter``, seeds 1 / 2
     - 4 / 2 checks fail
     - pass
   * - bench run ``jitter``, seeds 3 and 4
     - 4 and 2 checks fail
     - pass, relock at -12 to 0/64 UI, worst 2,872 cycles
   * - other eleven runs, seeds 1 and 2
     - pass
     - pass
   * - model, 8,000-cycle loss with jitter, seeds 1 to 6
     - 13 of 48 lane runs fail
     - none fail
   * - model, 8,000-cycle loss without jitter, seeds 1 to 6
     - 19 of 48 fail
     - none fail
   * - model, 8,000-cycle loss, seeds 7 to 12
     - 12 of 48 fail
     - none fail
   * - model ``loop``, searched lanes
     - lock at lines 2,357 to 3,127, 7 of 18 runs drop lock
     - lock at lines 2,871 to 4,159, none drops lock
   * - model ``edges``, searched runs with a drop
     - 31 of 66
     - 13 of 66

Open points: the 1,000-cycle loss is not fixed by it; a ``lock_run`` below 16 bypasses it; and on two new replay cases with a search, the frozen RTL and the model differ by 1/64 UI in ``rx_phase`` from the moment the offset turns on (with or without the change), which was not traced. The bench's five replay cases come out the same from the changed model.

Fix
---

The walk back was reviewed before it was applied and not taken (design review, the rows of the walk-back review). The lane now has a signal detector and a new search for the eye (Turaco-CDR plan, Acquisition):

- The detector counts words with a sample of 16 or more, or -17 or less, in blocks of 32 valid words. With fewer than 8 such words in a block the signal is lost, and the loop, the taps and the timeout hold until a block reaches 8 again. A loss of any length therefore leaves the lane where it was, and no lane enters the search because of it. The short loss that raised the main tap on noise is covered by the same hold.
- The search no longer locks where the checker first locks. It walks back with the same preset to the first closed position, walks forward to the first closed position after the eye and tracks at the midpoint. The scan takes the next of five presets (up to a main tap of 208) at every position, which also lets +7/16 UI lock.

The detector is 10 flops, the search keeps 7 more than before, and the two together are roughly 100 gates (about 16 um2, 0.4% of the lane's cells, estimated by hand, not synthesized). No new path reaches the phase register or the DFE loop: the detector's output is a register, and the new moves of ``P`` are a select on the existing move multiplexer.

The bench's loss-of-signal check was changed with the plan. It asked that the unlocked phase wrap before the timeout, which the detector now prevents. It now asks that ``rx_phase`` holds from 128 cycles into the loss to its end, within 4/64 UI of its value before the loss, that no lane is searching at the end, and that every lane relocks within the plan's 128 words. Run against the frozen RTL (seed 1), it fails on every lane: ``rx_phase`` moves in 7,574 to 7,851 of the 7,872 cycles, every lane is searching at the end of the loss, and none relocks within 128 cycles. Two replay cases, ``plain_loss`` and ``search_loss``, compare the detector and the search with the model line by line. Because a searched lane now locks for one cycle at every position that the search tries, the first lock that run ``dead`` records is a position of the scan. The run now also asks that every searched lane tracks with the offset on and ``rx_lock`` high within the plan's lock bound of 31,232 words, and with an impossible state asked instead, the check fails on all five searched lanes.

Bench run ``jitter`` (Verilator, scratch build of the bench):

.. list-table::
   :header-rows: 1

   * - seed
     - frozen RTL
     - signal detector and new search
   * - 1
     - 4 checks fail (lanes 1, 2, 4, 5 relock through the search and count 16 to 34 errored words)
     - pass, every lane relocks after 43 cycles at its held phase, no errored word
   * - 2
     - 2 checks fail
     - 1 check fails: lane 7 (7 MHz) counts 2 errored words after relocking in 43 cycles
   * - 3
     - 4 checks fail
     - pass
   * - 4
     - 2 checks fail
     - 2 checks fail: lanes 6 and 7 count 1 errored word each
   * - 5
     - not run
     - 1 check fails: lane 6 counts 1 errored word

The remaining errors are not caused by the loss. With no loss at all, the model's lanes 6 and 7 of this run (5 and 7 MHz, 0.1 UI) count 2 to 5 errored words in 40,000 cycles, at the late edge of the eye, where the residual jitter above the corner carries the sampling point. With the frozen RTL, lane 7 of seed 2 also counted 5. This is the plain loop's jitter tolerance, and it stays open. The other eleven runs pass at seeds 1 and 2, the searched lanes of run ``dead`` track with the offset on by cycle 5,382 to 5,638 of its phase sweep, and the model run replays all seven cases with no mismatching line.

Not run: synthesis, timing, gate-level simulation, mutants, coverage and the sign-off of either level. The pending list still describes the frozen RTL.
