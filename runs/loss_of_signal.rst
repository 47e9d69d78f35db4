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
