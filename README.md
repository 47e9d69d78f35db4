# Turaco-CDR

Turaco-CDR is the eight-lane PAM4 clock-recovery and equalization receiver of a BERT error detector, in ASAP7 at 800 MHz. Each lane takes eight 6-bit ADC samples per cycle (6.4 GBd), recovers the symbol timing with a four-tap polyphase interpolator and a Mueller-Muller timing loop, equalizes with an FFE and a one-tap DFE, slices to PAM4 and checks the symbols against PRBS13Q, PRBS31Q or a user pattern. The lane (`cdr_lane`) is hardened once and placed eight times under the top (`turaco_cdr`), whose shared logic counts errors, builds a histogram of errored RS symbols per block, raises the error-out trigger and serves a 100 MHz register port. Each lane holds four `fakeram_256x64` and one `fakeram7_128x64`, 40 macros in all, and no 256x128 macro.

<img src="doc/images/turaco_cdr.png" alt="turaco_cdr placement by unit" width="70">

The top of release 1.4 (RTL of commit `be31d5b`, flow of `444d37e`), drawn by `scripts/floorplan_picture.py`: eight lanes from north to south with their SRAMs (dark grey) and units in colour, 10.8 um channels, the east strip with the error counters (light green), the histogram (pink) and the register bus (green), and the ADC pins (red) on the west edge. The lane's own picture is in the plan.

**Release 1.4 is not signed off.** Its only change of the design is the histogram after a counter clear, which now starts its next block with the first word that the counters count, where release 1.3 dropped that word too. The top was built again from synthesis with the RTL of commit `be31d5b`, and a new flow stage after the ECO (`444d37e`) swapped the one driver that the ECO's last route left over the slew limit to its SLVT twin. The lane's build is release 1.3's, and it came out of the new stage with the same bytes. Both levels were signed off on that build with `--record` and with the release bars, and the project's own checks and the reset check ran on it, as the separate commands that `make release` runs, the last of them at commit `7de2c94` (run record Release 1.4: the histogram after a counter clear); the release carries the tag `v1.4`. Sign-off with its release bars gives SIGNOFF FAIL at both levels, with 24 checks passed at each and every failure on the list of open items. What stays open is the function: a lane that locked through the search for the eye misses the jitter-transfer corner and counts errored words under jitter. Three well-founded attempts have missed it, and the ranges it leaves need the customer's decision (design review, row Q1). With it the bench runs `dead` and `jitter`, their gate simulation, the jitter-corner goal, mutants and coverage stay open at both levels, and the top's `levels` too; every other bench run and goal is judged. Every physical check of both levels passes, and so do the project's own checks on the same build.

## Targets and results

Figures come from the release run `release-1.4` (sign-off with its release bars at both levels, the RTL of `be31d5b` and the flow of `444d37e`, the top's run at commit `7de2c94`), from the project's own checks on the same build, or from the run named in the row. The lane of the release gives every sign-off figure of `route-lane-8` and releases 1.0 to 1.3. Figures that rest on the SRAMs' typical-only Liberty and assumed power are estimates.

| target | requirement | result | run |
|---|---|---|---|
| throughput | 8 symbols per lane per cycle | 8.000 | bench `workload` |
| sample to trigger | at most 14 cycles | 12 through the lane mask and through the block trigger (PRBS and user pattern) | bench `trigger` |
| timing loop | at most 12 cycles | 11 | bench `loop` |
| jitter-transfer corner | 3.45 to 4.22 MHz | 3.886 MHz for lanes that lock without a search; 1.218 MHz after a search (open) | bench `jitter` |
| acquisition | lock from any sampling phase, then no errored word | the bench's worst phases lock, but lanes at +13/32 to +15/32 UI and -15/32 UI count 2 to 152 errored words after the lock and a disturbed search drops its lock; the model sweep of `04309aa` finds no lock in 2 of 384 runs at +26/64 UI (open) | bench `dead`, model `sweep` |
| loss of signal | relock, then no errored word under 0.1 UI of jitter | plain lanes hold their phase and relock without errors; searched lanes drift 5/64 UI against 4/64, and one lane counted 1 errored word after a short loss (open) | bench `jitter` |
| input amplitude | the plan's range, 0.8 to 1.2 of nominal | locks at both ends | bench `dead` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | not read while two runs fail (last whole reading, second pass: lane 98.8% and 97.3%, top 99.2% and 98.2%) | sign-off |
| register access | at most 8 `reg_clk` cycles | 5 register, 6 window | bench `registers` |
| model replay | every port line equal to the model | 9 of 9 cases in sign-off; `search_no_eye` (too long for sign-off's runs) matched in a scratch run | bench `model` |
| reset | no control output unknown after reset | pass | `make reset-xcheck` |
| lane outline, utilization | at most 14,900 um2; 53% | 173.23 x 84.24 um, 14,593 um2; 52.96% | `release-1.4` |
| lane setup / hold | slack at least 0 (SS with OCV / FF) | +21.6 ps / +3.8 ps | `release-1.4` |
| lane clocks | slew at most 60 ps at TT, port skew at most 62.5 ps, register skew at most 125 ps | 36.8 ps, 35.5 ps, 123.9 ps | `release-1.4`, `make check-targets` |
| lane static IR drop | 0.8% of the 2.5% per rail | 0.41% | `release-1.4` |
| lane DRC, LVS, routing, equivalence | clean | clean (DRC on 36 of 162 windows) | `release-1.4` |
| lane power (TT workload) | none | 35.1 mW, 26.9 mW of it the SRAMs' assumed power (estimate) | `release-1.4` |
| top outline | at most 160,000 um2, about four to one, channels at most 12 um | 206.50 x 758.16 um, 156,557 um2, 3.67 to 1, 10.8 um | `release-1.4` |
| top setup / hold | slack at least 0 (SS with OCV / FF) | +32.2 ps, on a bin counter's incrementer (+41.8 ps in `release-1.3`); the block trigger's path +173.1 ps / +8.0 ps (shift setup +1,001.5 ps) | `release-1.4` |
| flat timing | slack at least 0, both modes, SS and FF | setup +24.9 ps, hold +2.3 ps at FF and +14.6 ps at SS | `make flat-timing` |
| top port skew | at most 62.5 ps | 26.0 / 24.0 / 26.2 ps at SS / TT / FF (46.5 ps in `release-1.3`, 56.0 ps in `release-1.2`) | `release-1.4` |
| top register skew | at most 125 ps (plan, Clock trees) | 82.2 ps, 743.0 to 825.2 ps at SS (73.9 ps in `release-1.3`, 105.5 ps in `release-1.2`) | `make check-targets` |
| top clock slew, electrical | 60 ps at TT; Liberty and SDC limits | 32.2 ps at the registers and 25.1 ps at the clock gates (62.8 ps in `route-top-10`); no pin over after the electrical stage (one at 331.7 ps before it) | `release-1.4`, `make check-targets` |
| top static IR drop | 1.7% of the 2.5% per rail | 1.23% VDD, 1.12% VSS; with the lane 1.640% and 1.520% (1.79% VDD in `route-top-8b`) | `release-1.4`, `make check-targets` |
| top DRC, LVS, routing, equivalence | clean | clean (DRC on 320 of 1,596 windows) | `release-1.4` |
| top power (TT workload) | none | 288.3 mW (estimate) | `release-1.4` |
| hold cells | none | lane 2,102; top 2,444, of which 1,096 end on scan inputs (2,329 in `release-1.3`, 3,519 in `release-1.2`, 7,416 in `route-top-8b`) | `make hold-cells` |
| scan | every chain shifts | 37 chains at the top, 4 in the lane | `make scan-sim` |
| hand-off views | read back as an integrator would | every view, both levels; lane Liberty within 32.2 ps of the lane's own timing | `make views-check` |
| 256x128 macros | none | none in any netlist or view | `make check-targets` |

## Status

Closed: the specification, the reference model and its replay cases, the RTL of both levels at full size, the testbench written from the plan, constraints by mode, the flow of both levels to GDS with scan chains, clock trees, routing, an ECO stage, an electrical stage after it and hand-off views named by level, corner and mode, their read-back, and the integration notes. A clean checkout rebuilds both levels and signs them off with `make release` (192 minutes for release 1.1 and 191 for release 1.2 as one command; release 1.3 took 30 minutes for the lane, 125 for the top and 72 for the release's sign-off and checks; release 1.4's top took 129 minutes from synthesis to its views, and the new electrical stage, final stage and views 3 more), and the clock tree stage repeats exactly from any folder (run record Release 1.1: a repeatable tree stage). The lane's outline holds the routed lane at 53%, the top's registers spread over 82.2 ps against the plan's 125 ps, and the top's M7 strap pair on the lanes' centre line holds its static IR drop at 1.23% against its 1.7% share.

Open, each with its figure in `signoff/pending` or below:

- Acquisition after a search (design review Q1): a searched lane tracks at an eighth of the loop gain and misses the jitter-transfer corner and the 0.1 UI tolerance; lanes at +13/32 to +15/32 UI and -15/32 UI count errored words after the lock. The plan (Acquisition) names the four-tap interpolator's linear range at the searched points as the limit, and a bound from the model (`python3 -m model bound`) estimates that with 0.1 UI of jitter amplitude a fixed baud-rate FFE and one-tap DFE, whatever feeds it, can be free of errored words at 7 MHz only from about -1/8 to +3/16 UI; three attempts on each of two designs missed it (run records Loss of signal: relock through the search and the step into the eye, and Sixth pass: new outline, leaf balance and the acquisition redesign), and the decision is the customer's, between those ranges and an ADC sampling phase set within that band (plan, Limits after a search). Until then the bench runs `dead` and `jitter`, their gate simulation and the jitter-corner goal stay open at both levels, mutants and coverage with them because sign-off reads them only when every run passes, and the top's `levels`; the RTL freeze is not declared.
- The top holds 2,444 hold cells (2,329 in release 1.3, 3,519 in release 1.2, 7,416 in the eighth pass): 1,268 from the tree stage and 1,176 from the ECO's two rounds. Of these, 1,096 end on scan inputs, 119 on flop data inputs, none on lane inputs and 1,229 on other cell inputs (`make hold-cells`), and no lockup latches are used. How many the ECO adds moves with the route of the register trunk (2,074 in the first round of release 1.2, 1,169 now): on release 1.1's route two nets of the trunk were 16 ps slower at FF than on release 1.0's. Twice the spacing on the trunk's nets lengthened the trunk at global route and was not carried on (run record The top's clock trunk on its routes). Global route no longer repairs hold, because its estimate of the register tree was traced 54 ps slow at FF, and the ECO repairs hold a second time after its new route (run record Eleventh pass: global route's clock estimate and a second ECO hold round).
- The bench's checks of the block trigger see few events: 4 blocks above the limit in the four-lane run of `trigger`, and in its latency measurement every block ends on the second row of a word. No limit above 2 and no saturation of the block's sum reach the trigger path, and the bench does not model the cycle in which a `HIST_CTRL` write drops a word (run record Release 1.3: the block trigger in its cycle).
- The bench's test of a clear while counting (`histogram_clear`, in the run `trigger`) checks the number of blocks in the bins against the counted words, not the bin of each block, and keeps the block trigger off. The block trigger across a clear was checked only in a scratch run outside the repository. The test cannot tell a counter and a histogram that are both off by the same word, because it accepts any cycle of the clear's write (run record Release 1.4: the histogram after a counter clear).
- The lane's registers spread over 123.9 ps, 1.1 ps inside 125 ps: 94.6 ps among its flops and its SRAMs' clock pins 20 to 29 ps after the latest flop.
- Port skew and register spread at the top move with the tree and the ECO's whole new route. Release 1.4 reads 26.2 ps against 62.5 ps and 82.2 ps against 125 ps, release 1.3 46.5 and 73.9 ps, releases 1.1 and 1.2 56.0 and 105.5 ps, release 1.0 41.9 and 103.2 ps, and `route-top-11`, built from the same files as release 1.0, 54.2 and 108.8 ps. The trunk's 174 um crossing to the strip is routed anew each time, and the ECO aligns port registers before that route, not after it (run record Eleventh pass: global route's clock estimate and a second ECO hold round).
- Flat timing reads the top's worst hold at FF at +2.3 ps, on a lane output into a top port register (`u_lane7/rx_dec[13]` into `rx_dec[125]`), 5.7 ps below the top's own view, because the lane's timing model carries only its latest clock to output.
- The ECO's second hold round takes about 20 minutes for a few cells (24 minutes for 7 in release 1.4, 23 for 9 in release 1.3, 20 for 80 in release 1.1, 21 for 13 in release 1.0), because its router first meets markers of its own rules. A detailed route of the routed top with no change at all finds 355 on M1 and M2, all on the strip's clock nets, and the router's checker finds 275 on the database as read from disk. The flow's KLayout deck found none of them in the GDS at 24 spots checked (run record Release 1.0: both levels from a clean checkout).
- A snapshot taken while words flow holds the bins one word behind the counters, by reading of the RTL: a counter adds a word's increment on the second edge after the port registers show it, and a bin adds its block on the third. The interface note states that one snapshot is consistent across lanes and holds the counts up to the cycle before it acts, and does not say which word the bins hold. This was not changed, and no test covers it, because the bench compares only counters in its snapshots during traffic.
- The top's `test_mode` net, one BUFx5 that drives the eight lanes' `test_mode` pins, reads 2.4 ns of slew at `u_lane0/test_mode` in the flow's extraction with the scan controls free. The lanes' timing model gives its input pins no slew limit, so neither the flow nor sign-off judges that pin. The net is constant in both modes (run record Release 1.4: the histogram after a counter clear).
- Repeatability: the tree stage now mirrors cells in a session of its own, and the top mirrors none there, because the mirroring still moved with the folder the flow ran from. The top's tree and global-route databases were then the same bytes from two folders, and the lane rebuilt bit for bit again. The top's placement databases of releases 1.1 and 1.2 differ in 6 bytes, which the tree stage's database does not show, (run record Release 1.1: a repeatable tree stage). They come from a tie in the placement's mirroring of two chained repeaters, which tips with the folder that the flow runs from, in a session of its own as well, so the flow is unchanged (run record The top's placement: a tie in the mirroring). Routed again from the release's global-route database in another folder, the top's detailed routing, ECO and final stage wrote the same databases, DEF, GDS and netlists, and the same extraction but for its date line; the SPEF views now carry a fixed date, and every view of both levels came out the same bytes from both folders (run record The top's clock trunk on its routes).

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
| `make release` | `make signoff` with sign-off's release bars (`--release`, nothing may be open), whose figures are compared with those in `runs/signoff.csv`; `make signoff SIGNOFF_FLAGS=--record` writes that record |
| `make own-checks` | flat timing of the top with every lane (sta, both modes, SS and FF), the scan shift simulation through every chain, and the targets that `signoff` does not measure |
| `make own-checks-fail` | each own check on a bad input, passing only if each one fails |
| `make views-check` | every view of both levels read back in fresh sessions (sta, OpenROAD, KLayout), the lane's Liberty against the lane's own timing, and no 256x128 in any view; run after the views are built |
| `make hold-cells`, `make hold-slack` | reports: each level's hold cells by the pins where their chains end and begin, and the top's hold slack at FF at the tree stage and on the final database |
| `make check-floorplan`, `make check-256x128` | floorplan, scan chain and settings checks, and no 256x128 in any netlist or view |
| `make pictures` | the layout pictures in `doc/images/` |
| `python3 -m model vectors` | the replay cases in `tests/cases/` |
| `python3 -m model gains`, `long`, `loop`, `edges`, `sweep`, `loss`, `detector`, `isi` | the loop gain derivation, the long model runs, the bench's loop runs in the model, the edges of the acquisition range, the sweep over the whole UI on a 1/64 UI grid, losses of signal, the signal detector's decision rates, and the residual ISI of balanced linear equalizers of 4, 6 and 9 taps over the UI |

## Documents

- `doc/plan.rst`: the specification, with the pipeline, formats, floorplan and clocking.
- `doc/interface.rst`: ports, registers, memory windows, collisions and resets.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/model.rst`: the reference model, its decisions and its long runs.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
