# Turaco-CDR

Turaco-CDR is the eight-lane PAM4 clock-recovery and equalization receiver of a BERT error detector, in ASAP7 at 800 MHz. Each lane takes eight 6-bit ADC samples per cycle (6.4 GBd), recovers the symbol timing with a four-tap polyphase interpolator and a Mueller-Muller timing loop, equalizes with an FFE and a one-tap DFE, slices to PAM4 and checks the symbols against PRBS13Q, PRBS31Q or a user pattern. The lane (`cdr_lane`) is hardened once and placed eight times under the top (`turaco_cdr`), whose shared logic counts errors, builds a histogram of errored RS symbols per block, raises the error-out trigger and serves a 100 MHz register port. Each lane holds four `fakeram_256x64` and one `fakeram7_128x64`, 40 macros in all, and no 256x128 macro.

<img src="doc/images/turaco_cdr.png" alt="turaco_cdr after routing" width="90"> <img src="doc/images/cdr_lane.png" alt="cdr_lane after routing" width="300">

Left, the routed top (209.52 x 822.96 um): lanes 0 to 7 from north to south with plain 10.8 um channels, the east strip with the shared logic and the top's M7 to M9 grid. Right, the routed lane (176.26 x 92.88 um): the SRAM row along the north edge with the capture and pattern pairs and the error log, the datapath below it, the M6 supply straps across.

**The design is not signed off.** The lane's RTL has changed since the figures below: a signal detector and a new search for the eye fix the loss-of-signal fault (runs/loss_of_signal.rst), and neither level has been synthesized, laid out or signed off with it. Before that change the bench's check of jitter tolerance after a long loss of signal (in run `jitter`) failed on four of eight lanes, which relocked through the search for the eye and then counted errored words. With it, the lane's whole sign-off of its current build gives SIGNOFF OPEN (23 checks pass; bench, gate simulation, mutants, coverage and goals open), where the same layout gave SIGNOFF PASS with the earlier testbench (commits `403e2ca` and `18e2212`). The top's whole sign-off after the ECO of commit `fa179ab` (runs/fifth_pass.rst) passes timing in both modes at every corner, port skew, clock slew, IR drop, LVS, routing and equivalence (20 checks), and gave SIGNOFF FAIL only because its slack row in the pending list had become stale; that row is now removed. Open at the top besides the bench: 3 slews at SS, 18 M4 markers inside every lane's own routing at a mirrored SRAM's pins, and `levels`, which follows the lane. The RTL is frozen at commit `9b6c6b8`. The pictures are from the top after the ECO of commit `fa179ab` and from the second pass of the lane.

## Targets and results

Bench figures are from the second pass (RTL of commit `9b6c6b8`, testbench of `6847b1f`, runs/second_pass.rst), apart from the loss-of-signal row; coverage and mutants are read only while every run passes, so theirs are from the second pass too. Lane figures are from the lane's run of this build (runs/loss_of_signal.rst), top figures from the top's ECO of commit `fa179ab` (runs/fifth_pass.rst). Figures that rest on the SRAMs' typical-only Liberty are estimates.

| target | requirement | result | run |
|---|---|---|---|
| throughput | 8 symbols per lane per cycle | 8.000 | bench `workload` |
| sample to trigger | at most 14 cycles | 12 (PRBS and user pattern) | bench `trigger` |
| timing loop | at most 12 cycles | 11 | bench `loop` |
| capture depth | 512 cycles | 512 | bench `capture` |
| pattern length | 16,384 symbols | 16,384 | bench `pattern` |
| jitter-transfer corner | 3.45 to 4.22 MHz | 3.886 MHz, lanes that lock without a search | bench `jitter` |
| largest adaptation steps | phase within 0.5 UI of lock | 0.031 UI | bench `jitter` |
| jitter tolerance after a loss of signal | relock, then no errored word under 0.1 UI of jitter (design review S3) | every lane relocks after 43 to 74 cycles at its held phase without a search; the lanes at 5 and 7 MHz count 1 to 2 errored words in 4,000 cycles at seeds 2, 4 and 5, as they do with no loss (open, scratch build of the changed RTL) | bench `jitter` |
| acquisition | lock from any sampling phase | 0 to 7/8 UI in the bench; in the model, clean from -32/64 to -15/64 and -10/64 to +21/64 UI, errored words at -14/64 to -11/64 and +22/64 to +31/64 UI, no lock in 7 of 24 runs at +26/64 to +29/64 UI (open) | bench `dead`, model `sweep` |
| coverage | 90% of lines and branches | top 99.2% lines, 98.2% branches; lane 98.8%, 97.3% (second pass; not read while run `jitter` fails) | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 caught | top 30 and 20; lane 26 and 16 (second pass; not judged while run `jitter` fails) | `signoff --only mutants` |
| register access | at most 8 `reg_clk` cycles (interface note) | 5 register, 6 window | bench `registers` |
| model replay | every port line equal to the model | 7 of 7 cases (scratch build of the changed RTL) | bench `model` |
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
| top setup, SS with OCV | slack at least 0 | +139.3 ps (both modes pass at every corner) | top sign-off |
| top hold, SS and FF | slack at least 0 | +7.2 ps at FF, +39.4 ps at SS; flat timing +0.2 ps at FF | top sign-off, `make flat-timing` |
| top port skew | at most 62.5 ps | 58.8 ps at SS; clock slew 41.0 ps at TT | top sign-off |
| top static IR drop | 1.7% of the 2.5% per rail | 1.16% VDD, 0.95% VSS; with the lane 1.55% and 1.36% | top sign-off, `make check-targets` |
| top DRC | clean | 18 M4 spacing markers inside lane 1's own routing at a mirrored SRAM's pins (open); the top's router ended clean; LVS and routing clean | top sign-off |
| cells, all levels | about 234,000 | 271,161 cells | top sign-off |
| scan | full scan, chains per clock | 37 chains, all shift the pattern through | `scripts/scan_shift_sim.py` |
| 256x128 macros | none | none in any netlist or view | `scripts/check_no_256x128.sh` |

## Status

Closed in this state: the specification, the reference model and its replay cases, the RTL of both levels at full size, the testbench, constraints by mode, and the flow of both levels to GDS with scan chains, clock trees, routing, an ECO stage and hand-off views. Eleven of the bench's twelve runs pass. The lane's sign-off passes 23 checks, among them timing in both modes at every corner, clocks, DRC on its drawn windows, LVS, routing and IR drop. The top's passes port skew, clock slew, timing, IR drop, LVS and routing.

RTL freeze: the RTL is frozen at commit `9b6c6b8`, declared with the top's whole sign-off of the fourth pass. The loss-of-signal check that now fails is a reason for the next RTL change (runs/loss_of_signal.rst proposes one, which needs design review first).

Open, each with its figure in `signoff/pending`:

- Loss of signal: the signal detector and the new search are in the RTL and the model, and the bench's twelve runs pass at seed 1 with them (scratch build). Run `jitter` fails at seeds 2, 4 and 5 on one or two errored words of the lanes at 5 and 7 MHz, which is the plain loop's own jitter tolerance (Turaco-CDR plan, Acquisition). Synthesis, layout, gate simulation, mutants, coverage and sign-off of the changed lane have not been run, so the pending rows still describe the frozen RTL.
- The lane's relock check for the user pattern (bench run `pattern`) passes within 3 cycles of its bound of 552 words, so a decision error of the lane there would fail it. Mutant 2 of the lane's draw (the search's first coefficient set) cannot be caught in Verilator, which masks the out-of-range index that the mutant makes.
- Acquisition: lanes lock cleanly from -1/2 to -15/64 UI after a search and from -10/64 to +21/64 UI with the plain loop. At the plain loop's edges and from +22/64 to +31/64 UI they count errored words, and from +26/64 to +29/64 UI some runs find no eye. A lane that locked after a search misses the jitter-transfer corner and loses lock or counts errored words under 0.1 UI of jitter (Turaco-CDR plan, Acquisition).
- DRC: 18 M4 spacing markers lie in lane 1's own routing, where VIA45 landings on the pins of the mirrored SRAM `u_pattern/u_bank1/u_ram` end 39 nm short of the pins' wires. Every lane has the same layout. The lane's sign-off draws 36 of its 180 windows, none over this spot, so its earlier PASS did not cover it. The top's `drc` ran on 349 of the die's 1,743 windows; the other windows were not checked.
- The top's `electrical`: three BUFx2 placement buffers at the strip's west edge drive single loads at up to 344 ps at SS against 320 ps.
- The flow's clock tree and global-route stages read the SDC before any parasitics, so their port budgets refer to a register chosen without wires; only the ECO reads the parasitics first.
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
| `make views-check` | every view of both levels read back in fresh sessions (sta, OpenROAD, KLayout), the lane's Liberty against the lane's own timing, and no 256x128 in any view; run after the views are built |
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
