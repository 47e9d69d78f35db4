Turaco-CDR runs
===============

Every run that decided something has a record here. ``runs.csv`` holds the figures of each run: stage reached, setup WNS and TNS and hold WNS at SS, routing overflow and DRC count where routed, synthesized cell area (macros aside) and cell count. Timing before routing uses estimated wires and the macros' typical-only Liberty, so it is an estimate.

- ``first_synthesis.rst``: cell counts and the choice of ``FFE_TAPS``.
- ``placement.rst``: both levels through global placement.
- ``loop_acquisition.rst``: the reference channel, the loop gain and the acquisition range.
- ``bench.rst``: the state of the testbench runs.
- ``full_pass.rst``: both levels from synthesis to GDS, with scan, clock trees, routing, views and a whole sign-off run of each.
- ``second_pass.rst``: both levels rebuilt with the search for the eye, the lane signed off but for mutants, the top's new tree and grid.
- ``third_pass.rst``: both levels from an empty build folder, the lane signed off again, the top's chains by clock group and its bounded detailed routing.
- ``fourth_pass.rst``: the top's grid with one-cut stacks routed clean, its ECO routing the whole block again, the top's whole sign-off and the project's own checks on it, and the RTL freeze.
- ``fifth_pass.rst``: the top's register tree without far branches, port skew and clock slew passing, the top's whole sign-off and the project's own checks on it.
- ``views_readback.rst``: the hand-off views of both levels read back in fresh tool sessions, and the lane's timing model held against the lane's own timing at every corner.
- ``loss_of_signal.rst``: the bench's check of jitter tolerance after a long loss of signal, which fails on four lanes, its cause and a proposed change of the search.
- ``excerpts/search_walk_back.diff``: that proposed change of the plan, the model and the lane RTL, which the design review turned down.
- ``sixth_pass.rst``: the lane's new outline and placement, the M4 markers at the mirrored SRAM, the top's leaf balance, and the acquisition redesign after two design reviews.
- ``second_acquisition_review.rst``: the signal detector and search rules after the second acquisition review, the detector's half-block rule, and the testbench runs before and after.
- ``seventh_pass.rst``: both levels built from one RTL and signed off in whole on that build, the loop gain copy, the ECO's port alignment on extracted wires, and the project's own checks on the same build.
- ``eighth_pass.rst``: the lane's outline at 53%, the top's tree with gated roots beside their gates and wide branches split, the top's register skew within its budget, its IR drop miss, and the ECO's hold margin on the ADC inputs.
- ``ninth_pass.rst``: the top rebuilt from its grid with the M7 pair on the lanes' centre line, which closes its IR drop; its hold cells counted by where they end, the tree stage's hold margin against its estimate, and a top with a 5 ps margin that failed flat timing.
- ``tenth_pass.rst``: the top rebuilt from its tree with the clock gates of register copies on a buffer of their own and delay on leaves that launch hold misses, the clock slew at its clock gates, the traces of the ninth pass's register clock slew and of the lane's register spread, and a trial top with BUFx12 copy-gate buffers that missed hold.
- ``eleventh_pass.rst``: the top rebuilt from its tree with copy-gate buffers of BUFx12, no hold repair at global route, whose clock estimate was traced 54 ps slow, and a second ECO hold round; the clock gates' slew held by ``make check-targets``, GDS files with fixed dates, and the lane's sign-off again.
- ``release_1_0.rst``: release 1.0, both levels from a clean checkout with an empty build folder and signed off with the release bars, the rebuild held against the eleventh pass, and where the router's own markers on the routed top lie.
- ``release_1_1.rst``: release 1.1, built and signed off by ``make release`` as one command from a clean checkout, with the tree stage's mirroring in a session of its own and left out at the top, so that the stage repeats exactly from any folder.
- ``release_1_2.rst``: release 1.2, built and signed off by ``make release`` from a clean checkout, the same layout as release 1.1 to the byte, with views that repeat to the byte.
- ``release_1_3.rst``: release 1.3, the histogram's block trigger moved to two cycles after the port registers, the testbench's new trigger checks, both levels built again in an empty build folder and signed off with the release bars.
- ``excerpts/release_1_3_summary.txt``: that run's verdicts, ECO lines, own checks, targets, hold cells and the block trigger's path.
- ``release_1_4.rst``: release 1.4, the histogram's first block after a counter clear, the testbench's test of it, the top built again with a new electrical stage after the ECO, and both levels signed off on that build.
- ``excerpts/release_1_4_summary.txt``: that build's verdicts, ECO and electrical-stage lines, own checks, targets and hold cells.
- ``trunk_routes.rst``: the top's hold cells of release 1.1 traced to the routes of its register trunk, a trial of twice the spacing on the trunk judged at global route, and the top's detailed routing and ECO repeated from release 1.1's input in another folder.
- ``placement_mirroring.rst``: the top's two placement databases traced to a tie in the mirroring of two chained repeaters, which a session of its own does not settle.
- ``excerpts/clock_spacing_trial.diff``: that trial's change of the flow, which was not carried on.
- ``excerpts/eleventh_pass_clock_estimates.txt``: clock arrivals at FF on ``route-top-10`` with the placement estimate, global route's estimate and extracted wires, written by ``scripts/clock_estimates.py``.
- ``excerpts/tenth_pass_snapshot_hold_path.rpt``: the hold path from a histogram bin counter to its snapshot register on the trees of the ninth and tenth passes, copied from OpenSTA sessions.
- ``excerpts/ninth_pass_snapshot_hold_path.rpt``: the hold path from a histogram bin counter to its snapshot register on the eighth pass's tree, copied from an OpenSTA session.
- ``excerpts/third_pass_top_droute_drc.rpt``: the router's own violation report of the third pass's top after iteration 6, copied from the build.
- ``signoff.csv``: the main figures of the last recorded sign-off run of each level, written by ``signoff run --record``.
