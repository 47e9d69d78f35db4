# Turaco-CDR

Turaco-CDR is the eight-lane PAM4 clock-recovery and equalization receiver of a BERT error detector, in ASAP7 at 800 MHz. Each lane takes eight 6-bit ADC samples per cycle (6.4 GBd), recovers the symbol timing with a four-tap polyphase interpolator and a Mueller-Muller timing loop, equalizes with an FFE and a one-tap DFE, slices to PAM4 and checks the symbols against PRBS13Q, PRBS31Q or a user pattern. The lane (`cdr_lane`) is hardened once and placed eight times under the top (`turaco_cdr`), whose shared logic counts errors, builds a histogram of errored RS symbols per block, raises the error-out trigger and serves a 100 MHz register port. Each lane holds four `fakeram_256x64` and one `fakeram7_128x64`, 40 macros in all, and no 256x128 macro.

<img src="doc/images/turaco_cdr_place.png" alt="turaco_cdr after global placement" width="120">

The top after global placement: the west column of port buffers, lanes 0 to 7 from north to south with plain channels, and the east strip.

**The design is not signed off.** The flow stops at global placement, and the bench has open runs (below).

## Targets and results

Figures from commit `7912f43` and later, from the runs named. Figures that rest on the macros' typical-only Liberty are estimates.

| target | requirement | result | run |
|---|---|---|---|
| throughput | 8 symbols per lane per cycle | 8.000 | bench `workload` |
| sample to trigger | at most 14 cycles | 12 (PRBS and user pattern) | bench `trigger` |
| timing loop | at most 12 cycles | 11 | bench `loop` |
| capture depth | 512 cycles | 512 | bench `capture` |
| pattern length | 16,384 symbols | 16,384 | bench `pattern` |
| jitter-transfer corner | 3.45 to 4.22 MHz | 3.89 MHz | bench `jitter` |
| register access | at most 8 `reg_clk` cycles (interface note) | 5 register, 6 window | bench `registers` |
| model replay | every port line equal to the model | 5 of 5 cases | bench `model` |
| reset | no control output unknown after reset | pass | `make reset-xcheck` |
| lane cells | about 28,000 | 30,797 (`FFE_TAPS` = 2) | lane synthesis |
| top cells (own logic) | about 10,000 | 24,559 | top synthesis |
| lane setup at SS, placed | WNS no worse than -62 ps | +22.3 ps (hold +3.1 ps), estimate | lane placement |
| top setup at SS, placed | WNS no worse than -62 ps | +313.6 ps (hold +27.3 ps), estimate | top placement |
| lane outline | about 172 x 82 um | 176.26 x 86.40 um | lane floorplan |
| top outline | about four to one | 209.52 x 771.12 um (3.68) | top floorplan |
| channels | at most 12 um | 10.8 um | top floorplan |
| lane utilization | 53% routed | 46.1% placed, not routed | floorplan check |
| SLVT share | at most 35% | 0% (LVT only so far) | synthesis |
| static IR drop | 2.5% per rail | not analysed | none |

## Status

Closed in this state: the specification, the reference model and its replay cases, the RTL of both levels at full size, the testbench, constraints by mode, and the flow through global placement on the designed floorplans. `signoff run --early` passes at both levels.

Open, each with its figure in `signoff/pending`:

- The loop locks from sampling phase offsets of -3/16 to +3/8 UI of the reference channel, and not from the rest of the UI, where no four-tap interpolation of baud-rate samples opens the eye at the detector's lock point (Turaco-CDR plan, Acquisition range). The largest adaptation steps move the phase 0.63 UI in the bench against 0.5. Slow jitter is tracked with a gain of 0.98 and the corner reads 3.89 MHz.
- Scan insertion, clock trees, routing, IR drop, GDS, hand-off views and the full `signoff run` are not built yet. Mutants and coverage are not run yet.

## Use

Required tools, all installed on the build machine: `signoff` (the sign-off command), Yosys, OpenROAD, Verilator, Python 3 with NumPy, GNU make, and the ASAP7 platform under `$FLOW_HOME`.

The test command, which CI runs:

    bash .ci/run

It runs `make ci`: `signoff run --only lock,design,bench` at both levels, the four-state reset check (`make reset-xcheck`), the lane through global placement with its checks, and `signoff run --early` on each level.

| target | what it builds |
|---|---|
| `make lane-place`, `make top-place` | synthesis, floorplan, power grid and global placement of each level, under `build/` |
| `make lane-views` | the lane's LEF and one Liberty per corner, each from its own session |
| `make check-floorplan` | floorplan and settings check at both levels |
| `make check-256x128` | no 256x128 in any netlist or view |
| `python3 -m model vectors` | the replay cases in `tests/cases/` |
| `python3 -m model gains`, `python3 -m model long` | the loop gain derivation and the long model runs |

## Documents

- `doc/plan.rst`: the specification, with the pipeline, formats, floorplan and clocking.
- `doc/interface.rst`: ports, registers, memory windows, collisions and resets.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/model.rst`: the reference model, its decisions and its long runs.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
