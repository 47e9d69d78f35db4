# Turaco-CDR

Turaco-CDR is the eight-lane PAM4 clock-recovery and equalization receiver of a BERT error detector, in ASAP7 at 800 MHz. Each lane takes eight 6-bit ADC samples per cycle (6.4 GBd), recovers the symbol timing with a four-tap polyphase interpolator and a Mueller-Muller timing loop, equalizes with an FFE and a one-tap DFE, slices to PAM4 and checks the symbols against PRBS13Q, PRBS31Q or a user pattern. The lane (`cdr_lane`) is hardened once and placed eight times under the top (`turaco_cdr`), whose shared logic counts errors, builds a histogram of errored RS symbols per block, raises the error-out trigger and serves a 100 MHz register port. Each lane holds four `fakeram_256x64` and one `fakeram7_128x64`, 40 macros in all, and no 256x128 macro.

<img src="doc/images/turaco_cdr.png" alt="turaco_cdr placement by unit" width="70">

The top of the sixth pass (run `eco-top-6s`, a scratch build of the flow of `e7dba02` with lanes of the fifth pass's netlist), drawn by `scripts/floorplan_picture.py`: eight lanes from north to south with their SRAMs (dark grey) and units in colour, 10.8 um channels, the east strip with the error counters (light green), the histogram (pink) and the register bus (green), and the ADC pins (red) on the west edge. The lane's own picture is in the plan.

**The design is not signed off.** The acquisition was redesigned in this pass (`f516fe4`: a signal detector and a search that tracks the middle of the eye) after two design reviews, and the bench, written from the plan, still fails three of its twelve runs on it: a lane that locked after a search misses the jitter-transfer corner and counts errored words under 0.1 UI of jitter, and lanes at +13/32 to +15/32 UI count errored words after the lock. The second review's findings (a user pattern of inner levels never reaching the signal detector, false losses at the low amplitude end and others) are answered in `04309aa`, which a scratch bench run passes but for the searched lanes under jitter and the +13/32 to +15/32 UI band. The RTL is not frozen. The lane of `f516fe4` on the new outline gives SIGNOFF OPEN with 23 checks passed, and the function checks (bench, gate simulation, mutants, coverage, goals) open. The top has not been built on that lane; the new outline, leaf balance and repair margins were checked on a scratch top with lanes of the fifth pass's netlist (runs/sixth_pass.rst).

## Targets and results

Bench and function figures are from the lane's sign-off of `f516fe4` with the testbench of `88fdc66` (run `route-lane-6`), unless a row names another run. Top figures come from the scratch top `eco-top-6s` and its sign-off with `--only` the layout and timing checks, and from the fifth pass's top (`eco-top-6`, ECO of `fa179ab`) where the row says so. Figures that rest on the SRAMs' typical-only Liberty and assumed power are estimates.

| target | requirement | result | run |
|---|---|---|---|
| throughput | 8 symbols per lane per cycle | 8.000 | `route-lane-6`, bench `workload` |
| sample to trigger | at most 14 cycles | 12 (PRBS and user pattern) | `route-lane-6`, bench `trigger` |
| timing loop | at most 12 cycles | 11 (scratch bench of `f516fe4`); sign-off reads no figure while run `loop` fails its search test | bench `loop` |
| jitter-transfer corner | 3.45 to 4.22 MHz | 3.886 MHz for lanes that lock without a search; 1.06 to 1.29 MHz after a search (open) | bench `jitter` |
| acquisition | lock from any sampling phase | model of `04309aa`: clean from -1/2 to -15/64 UI and from -10/64 to +21/64 UI; errored words at -14/64 to -11/64 and +22/64 to +31/64 UI, and 3 of 384 runs at +26/64 and +29/64 UI find no lock (open) | model `sweep`, bench `dead` |
| loss of signal | relock, then no errored word under 0.1 UI of jitter | `f516fe4`: plain lanes hold their phase and relock in 42 to 55 cycles, searched lanes drift 5 to 6/64 UI before detection (open); `04309aa` (scratch bench, seed 1): runs `jitter` and `short_loss` pass | bench `jitter` |
| input amplitude | the plan's range, 0.8 to 1.2 of nominal | `f516fe4`: a lane at -1/2 UI and 1.2 did not lock within the bound (open); `04309aa` (scratch bench, seed 1): passes | bench `dead` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | not read while three runs fail (last whole reading, second pass: lane 98.8% and 97.3%, top 99.2% and 98.2%; mutants lane 26 and 16, top 30 and 20) | sign-off |
| register access | at most 8 `reg_clk` cycles | 5 register, 6 window | bench `registers` |
| model replay | every port line equal to the model | 7 of 7 cases | `route-lane-6`, bench `model` |
| reset | no control output unknown after reset | pass | `make reset-xcheck` |
| lane outline | at most 14,900 um2 | 176.26 x 84.24 um, 14,848 um2 | `route-lane-6` |
| lane setup, SS with OCV | slack at least 0 | +5.6 ps (func), +4,584 ps (shift) | `route-lane-6` |
| lane hold, FF | slack at least 0 | +5.0 ps | `route-lane-6` |
| lane clocks | slew at most 60 ps at TT, port skew at most 62.5 ps | 34.5 ps, 32.7 ps | `route-lane-6` |
| lane static IR drop | 0.8% of the 2.5% per rail | 0.41% | `route-lane-6` |
| lane DRC, LVS, routing, equivalence | clean | clean (DRC on the sign-off's windows; the M4 markers at the mirrored SRAM are gone, runs/sixth_pass.rst) | `route-lane-6` |
| lane power (TT workload) | none | 35.1 mW, most of it the SRAMs' assumed power (estimate) | `route-lane-6` |
| lane hold buffers | none | 1,997 | `route-lane-6` |
| top outline | at most 160,000 um2, about four to one | 209.52 x 758.16 um, 158,850 um2 (3.62 to 1) | `eco-top-6s` |
| channels | at most 12 um | 10.8 um | `eco-top-6s` |
| top setup, SS with OCV | slack at least 0 | +208.1 ps (func; shift +902.7 ps) | `eco-top-6s` |
| top hold, FF | slack at least 0 | +5.1 ps at FF, +10.6 ps at SS | `eco-top-6s` |
| top port skew | at most 62.5 ps | 63.5 ps at SS, 67.4 ps at FF (open; 58.8 ps in `eco-top-6`) | `eco-top-6s` |
| top register skew | at most 125 ps (plan, Clock trees) | 117.7 ps (759.2 to 876.8 ps at SS); 207.7 ps in `eco-top-6` | `make check-targets` on `eco-top-6s` |
| top static IR drop | 1.7% of the 2.5% per rail | 1.17% VDD, 1.28% VSS; with the lane 1.58% and 1.68% | `eco-top-6s` |
| top slew | at most 320 ps | one register input at 330 ps at SS (open; the BUFx2 of `eco-top-6` are gone) | `eco-top-6s` |
| top DRC, LVS, routing | clean | no marker outside the stock classes on 320 of 1,596 windows (18 M4 markers in `eco-top-6`); LVS and routing clean | `eco-top-6s` |
| top hold buffers | none | 7,401 (10,093 in `eco-top-6`), 1,525 of them from the ECO (5,103) | `eco-top-6s` |
| flat timing, scan shift | hold at least 0 at FF; every chain shifts | not run on `eco-top-6s` (its lanes are scratch builds); `eco-top-6`: flat hold +0.2 ps at FF, 37 chains shift | `make own-checks` |
| 256x128 macros | none | none in any netlist or view | `scripts/check_no_256x128.sh` |

## Status

Closed in this state: the specification, the reference model and its replay cases, the RTL of both levels at full size, the testbench written from the plan, constraints by mode, the flow of both levels to GDS with scan chains, clock trees, routing, an ECO stage and hand-off views named by level, corner and mode, their read-back (`make views-check`), and the integration notes.

Open, each with its figure in `signoff/pending`:

- Acquisition: after a search a lane misses the jitter-transfer corner and counts errored words under 0.1 UI of jitter, and lanes from +22/64 to +31/64 UI count errored words or find no eye. The plan (Acquisition) names the four-tap interpolator's linear range at the searched points as the limit; three attempts each by two designers missed it.
- The second design review (rows Q1 to Q11) found that a user pattern of inner levels alone never reached the signal detector, 50 to 100 false losses a second at 0.8 of nominal amplitude, and gaps in the search's rules. `04309aa` answers them in the plan, model and RTL (a scratch bench run passes `amplitude` and `short_loss` with it), but its lane has not been built or signed off, and its replay case `search_no_eye` is too long for the bench's runs and is not run by sign-off.
- The bench's `loop` run carries the search test too, so while that test fails, sign-off reads no loop latency figure.
- Function checks at both levels (bench, gate simulation, mutants, coverage, goals) and the top's `levels` stay open until the acquisition passes. The RTL freeze will be declared again then.
- The top has not been built or signed off on the lane of `f516fe4`. The new outline, leaf balance and repair margins were checked on the scratch top `eco-top-6s` only.
- The scratch top's port skew (63.5 ps at SS against 62.5 ps) and one register input at 330 ps at SS; the ECO now repairs to its slew margin on every run, which that top did not have.
- The top's CTS stage still adds 4,832 hold buffers at its 15 ps margin, most on scan inputs; lockup latches between clock-gate branches were not added.
- The lane's register skew on the new outline (268.5 ps on the scratch lane, an SRAM clocked beside a root leaf): `23d9ce7` fixes the SRAM's leaf and delays early leaves (369 to 479 ps, tree only), not yet built. The lane's setup slack of `f516fe4` is +5.6 ps, on a configuration register's path to the loop filter.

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
| `python3 -m model gains`, `long`, `loop`, `edges`, `sweep`, `loss`, `detector` | the loop gain derivation, the long model runs, the bench's loop runs in the model, the edges of the acquisition range, the sweep over the whole UI on a 1/64 UI grid, losses of signal, and the signal detector's decision rates |

## Documents

- `doc/plan.rst`: the specification, with the pipeline, formats, floorplan and clocking.
- `doc/interface.rst`: ports, registers, memory windows, collisions and resets.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/model.rst`: the reference model, its decisions and its long runs.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
