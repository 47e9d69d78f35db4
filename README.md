# Turaco-CDR

Turaco-CDR is the eight-lane PAM4 clock-recovery and equalization receiver of a BERT error detector, in ASAP7 at 800 MHz. Each lane takes eight 6-bit ADC samples per cycle (6.4 GBd), recovers the symbol timing with a four-tap polyphase interpolator and a Mueller-Muller timing loop, equalizes with an FFE and a one-tap DFE, slices to PAM4 and checks the symbols against PRBS13Q, PRBS31Q or a user pattern. The lane (`cdr_lane`) is hardened once and placed eight times under the top (`turaco_cdr`), whose shared logic counts errors, builds a histogram of errored RS symbols per block, raises the error-out trigger and serves a 100 MHz register port. Each lane holds four `fakeram_256x64` and one `fakeram7_128x64`, 40 macros in all, and no 256x128 macro.

<img src="doc/images/turaco_cdr.png" alt="turaco_cdr after routing" width="90"> <img src="doc/images/cdr_lane.png" alt="cdr_lane after routing" width="300">

Left, the routed top (209.52 x 822.96 um): lanes 0 to 7 from north to south with plain 10.8 um channels, the east strip with the shared logic and the top's M7 to M9 grid. Right, the routed lane (176.26 x 92.88 um): the SRAM row along the north edge with the capture and pattern pairs and the error log, the datapath below it, the M6 supply straps across.

**The design is not signed off.** The lane is signed off: `signoff run signoff/cdr_lane.toml` gave SIGNOFF PASS at commit `403e2ca` (29 checks), and again on the third pass's build from an empty build folder at commit `18e2212` (28 checks, runs/third_pass.rst). The top's whole sign-off on the current RTL (fourth pass, top of commit `a9c3476`, runs/fourth_pass.rst) passed 24 checks, among them LVS, routing, IR drop, macros, gate simulation and mutants, and gave SIGNOFF FAIL: `levels` failed on a stale pending row only (it passed once the row was removed), and `slack` (one hold path 8 ps short at FF), `clocks` (port skew and clock slew), `electrical` (slews on the register tree) and `drc` (18 M4 markers inside a lane) stay open. The RTL is frozen at commit `9b6c6b8`. The pictures are from the fourth pass for the top and the second for the lane.

## Targets and results

Bench, coverage, mutant and lane figures are from the second pass (RTL of commit `9b6c6b8`, testbench of `6847b1f`, lane flow of `dc99dbd`, runs/second_pass.rst). Top figures are from the fourth pass (RTL `9b6c6b8`, top flow of `a9c3476`, runs/fourth_pass.rst). Figures that rest on the SRAMs' typical-only Liberty are estimates.

| target | requirement | result | run |
|---|---|---|---|
| throughput | 8 symbols per lane per cycle | 8.000 | bench `workload` |
| sample to trigger | at most 14 cycles | 12 (PRBS and user pattern) | bench `trigger` |
| timing loop | at most 12 cycles | 11 | bench `loop` |
| capture depth | 512 cycles | 512 | bench `capture` |
| pattern length | 16,384 symbols | 16,384 | bench `pattern` |
| jitter-transfer corner | 3.45 to 4.22 MHz | 3.886 MHz, lanes that lock without a search | bench `jitter` |
| largest adaptation steps | phase within 0.5 UI of lock | 0.031 UI | bench `jitter` |
| acquisition | lock from any sampling phase | 0 to 7/8 UI in the bench (5/8 to 3/4 and 1/2 UI after a search); +7/16 UI never locks in the model (open) | bench `dead`, model `edges` |
| coverage | 90% of lines and branches | top 99.2% lines, 98.2% branches; lane 98.8%, 97.3% | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 caught | top 30 and 20; lane 26 and 16 | `signoff --only mutants` |
| register access | at most 8 `reg_clk` cycles (interface note) | 5 register, 6 window | bench `registers` |
| model replay | every port line equal to the model | 5 of 5 cases | bench `model` |
| reset | no control output unknown after reset | pass | `make reset-xcheck` |
| lane cells | about 28,000 | 31,073 logic cells, 35,144 placed | lane sign-off |
| lane setup, SS with OCV | slack at least 0 | +30.0 ps (func), +4,521 ps (shift) | lane sign-off |
| lane hold, FF | slack at least 0 | +5.2 ps (func and shift) | lane sign-off |
| lane clocks | slew at most 60 ps at TT | 36.2 ps, port skew 37.4 ps | lane sign-off |
| lane utilization | 53% | 47.3% routed | lane sign-off |
| lane static IR drop | 0.8% of the 2.5% per rail | 0.41% | lane sign-off |
| lane DRC, LVS, routing, gate simulation | clean | clean | lane sign-off |
| lane power (TT workload) | none | 35.2 mW, 26.9 mW of it SRAMs (estimate) | lane sign-off |
| SLVT share | at most 35% | 0.18% of all cells (67 per lane, none at the top) | `make check-targets` |
| top outline | about four to one | 209.52 x 822.96 um (3.93) | top floorplan |
| channels | at most 12 um | 10.8 um | top floorplan |
| top setup, SS with OCV | slack at least 0 | +32.5 ps (both modes pass at every corner) | top sign-off |
| top hold, SS and FF | slack at least 0 | -8.0 ps at FF on 1 of 12,725 endpoints (open); -17.7 ps on 8 in flat timing | top sign-off, `make flat-timing` |
| top port skew | at most 62.5 ps | 289 ps at SS (open) | top sign-off |
| top static IR drop | 1.7% of the 2.5% per rail | 1.63% VDD, 1.36% VSS; with the lane 2.03% and 1.77% | top sign-off, `make check-targets` |
| top DRC | clean | 18 M4 spacing markers inside a lane (open); the top's router ended clean; LVS and routing clean | top sign-off |
| cells, all levels | about 234,000 | 271,161 cells | top sign-off |
| scan | full scan, chains per clock | 37 chains, all shift the pattern through | `scripts/scan_shift_sim.py` |
| 256x128 macros | none | none in any netlist or view | `scripts/check_no_256x128.sh` |

## Status

Closed in this state: the specification, the reference model and its replay cases, the RTL of both levels at full size, the testbench, constraints by mode, and the flow of both levels to GDS with scan chains, clock trees, routing, an ECO stage and hand-off views. Every bench run passes, and coverage passes at both levels. The lane's sign-off passes all 29 of its checks (SIGNOFF PASS), among them timing in both modes at every corner, clocks, DRC, LVS, routing, gate simulation, mutants and IR drop.

RTL freeze: the RTL is frozen at commit `9b6c6b8`, its last change, declared with the top's whole sign-off of the fourth pass, none of whose open items calls for an RTL change. Later RTL changes need a reason from a report, a review or a failing test.

Open, each with its figure in `signoff/pending`:

- The lane's relock check for the user pattern (bench run `pattern`) passes within 3 cycles of its bound of 552 words, so a decision error of the lane there would fail it. Mutant 2 of the lane's draw (the search's first coefficient set) cannot be caught in Verilator, which masks the out-of-range index that the mutant makes.
- Acquisition: lanes lock from sampling phases -3/16 to +3/8 UI with the plain loop and from most of the rest after a search for the eye, but never at +7/16 UI, and lanes at the edges of the plain range drop their lock from time to time (Turaco-CDR plan, Acquisition). A lane that locked after a search loses lock under 0.1 UI of jitter at -1/2 UI, so the jitter-transfer requirement holds only for lanes that lock without a search. In the bench, the searched lane at -1/2 UI dropped its lock about 1,400 words after it started tracking.
- The top's sign-off (fourth pass): one hold path from the register bus into lane 1 misses by 8 ps at FF (17.7 ps in flat timing, 8 endpoints), because the ECO's whole new route moved it by 13 ps past its 5 ps margin; the port skew is 289 ps against 62.5 ps and the register tree's clock pins see up to 165 ps of slew at TT against 60 ps, with a leaf buffer's input at 746 ps at SS; 18 M4 markers lie inside a lane, near where the first pass's lay on the mirrored pattern bank's pins and called for a lane reroute.
- The top's `drc` ran on 349 of the die's 1,743 windows, as sign-off draws them; the other windows were not checked.
- `make` runs the ECO stage of a level again on every call when that stage found no miss, because its copied database keeps the old date; its results do not change.

## Use

Required tools, all installed on the build machine: `signoff` (the sign-off command, which is the project's sign-off), Yosys, OpenROAD with OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, and the ASAP7 platform under `$FLOW_HOME`.

The test command, which CI runs:

    bash .ci/run

It runs `make ci`: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the four-state reset check (`make reset-xcheck`), the lane through global placement with its checks, and `signoff run --early` on each level.

| target | what it builds |
|---|---|
| `make lane-views`, `make top-views` | each level from synthesis to GDS (`build/LEVEL/6_final.*`) and its hand-off views (`build/LEVEL/views/`) |
| `make lane-place`, `make lane-cts`, `make lane-groute`, `make lane-route`, `make lane-final` (and `top-` likewise) | the flow up to one stage; each stage is redone only when the content of its inputs changes |
| `make signoff` | every level to GDS, `signoff run` of the lane and then the top, the project's own checks and the four-state reset check |
| `make own-checks` | flat timing of the top with every lane (sta, both modes, SS and FF), the scan shift simulation through every chain, and the targets that `signoff` does not measure |
| `make own-checks-fail` | each own check on a bad input, passing only if each one fails |
| `make check-floorplan`, `make check-256x128` | floorplan, scan chain and settings checks, and no 256x128 in any netlist or view |
| `make pictures` | the layout pictures in `doc/images/` |
| `python3 -m model vectors` | the replay cases in `tests/cases/` |
| `python3 -m model gains`, `long`, `loop`, `edges` | the loop gain derivation, the long model runs, the bench's loop runs in the model, the edges of the acquisition range on a fine grid |

## Documents

- `doc/plan.rst`: the specification, with the pipeline, formats, floorplan and clocking.
- `doc/interface.rst`: ports, registers, memory windows, collisions and resets.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/model.rst`: the reference model, its decisions and its long runs.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
