Loop acquisition and gain
=========================

The first model runs (``python3 -m model gains`` and the case generator) used a single-pole channel. The lane never locked from sampling phase offsets of 0.3 UI and -0.4 UI, and at the largest adaptation steps it never locked at all.

The single-pole pulse has a sharp rising edge, so sampling late gives a first precursor of half the main cursor and the eye closes within 0.2 UI of the peak. The reference channel was changed to a smooth pulse with half-Gaussian flanks (0.40 UI early, 0.55 UI late), which has both a precursor and a post-cursor. A sweep of the frozen loop showed the remaining cause. The interpolator works on baud-rate samples of a signal with energy up to the Nyquist frequency, so the detector's mean has false zeros away from the lock point.

.. list-table::
   :header-rows: 1

   * - sampling phase offset (UI)
     - -0.5 to -0.2
     - 0
     - 0.2
     - 0.3 to 0.5
   * - single-pole channel
     - no lock
     - lock at word 47
     - no lock
     - no lock
   * - smooth channel
     - no lock
     - lock at word 47
     - lock at word 47
     - no lock

Two cheap changes were tried in the model and dropped, because neither widened the range: a phase step of 3/8 UI every 256 unlocked words, and holding all taps but the main tap's steering while unlocked.

The detector gain on the smooth channel is 861 TED units per UI. The reset ``LOOP_GAIN`` became 0x313D. The model's lane run at 0.05 UI of jitter puts the relative -3 dB point at 3.93 MHz, and 4.13 MHz at 0.1 UI. The response at 0.5 MHz is only 0.6, which the same interpolation error explains.

Open: the acquisition range, the slow-jitter gain, and the largest adaptation steps (0.67 UI of phase movement against 0.5 in the bench). A wider range needs a change of the plan, such as oversampled detection or an acquisition aid that the bench can show to work.
