Release 1.1: a repeatable tree stage
====================================

Release 1.1 is built with ``make -j2 release``, as one command, in a fresh clone of commit ``803b581`` with an empty build folder. It differs from release 1.0 in the clock tree stage alone, which now repeats exactly from any folder. The design is not signed off, for the reason that release 1.0 gave: the acquisition after a search for the eye misses the jitter-transfer corner and the jitter tolerance, three well-founded attempts have missed it, and the ranges it leaves need the customer's decision (design review, row Q1). Every miss stays listed in ``signoff/pending`` and the README.

Later commits up to the tag ``v1.1`` change only the documents, the run records, the layout picture and the model's ``isi`` report, which neither the bench nor sign-off reads. At the tag, ``make top-views`` on this build runs no stage. CI (``bash .ci/run`` in a fresh clone with an empty HOME, 4 threads) passed on ``f07307c`` in 10.3 minutes, on ``803b581`` in 11.9 and on ``96783f0``, which holds this record with the renewed sign-off figures, in 10.2.

The change
----------

Release 1.0 traced the top's one difference from its earlier build to the tree stage's last step, ``optimize_mirroring``, which gave a different database from run to run in the stage's session although every database before it was the same bytes. Two changes followed:

- ``f07307c``: the stage runs in two sessions. ``flow/cts.tcl`` builds and corrects the tree, repairs timing and writes ``5_2_repair.odb``. ``flow/cts_mirror.tcl`` reads it, mirrors cells, checks the placement and writes ``5_cts.odb`` and the stage's reports, with the parasitics estimated before the constraints are read, as in the other stages.
- ``803b581``: the top mirrors no cells in the tree stage (``CTS_MIRROR=0``). In a session of its own the mirroring repeated exactly from one folder, but not across folders. On the same ``5_2_repair.odb`` it gave 284,024.6 um of HPWL in two runs from a scratch folder and 284,025.0 um in the first clean checkout of ``f07307c``. The cause inside the tool was not traced. The lane keeps its mirroring, which gave the same database from each of the three folders that built it. Leaving the step out at the top costs 1.1% of HPWL at the tree stage (287,077.9 um against 284,024.6 um).

The first clean run, of ``f07307c``, was stopped in the top's global route once its tree stage had shown the difference, and the release started again from an empty build folder.

Repeatability
-------------

Each database named below was compared byte for byte:

- The lane came out the same as release 1.0 at every stage, from the synthesized netlist to the GDS, LEF, Liberty and netlist views. Its tree stage gave the same database in two scratch runs, in the stopped run and in the release, each from a different folder or with a different results path.
- The top's tree builder database (``5_1_tree.odb``) and its database after the repairs (``5_2_repair.odb``) were the same bytes in the two scratch runs, the stopped run and the release.
- With ``CTS_MIRROR=0`` the top's tree stage database (``5_cts.odb``) and global-route database (``6_1_groute.odb``) of the release are the same bytes as those of a scratch run from another folder.
- The top's placement databases (``4_place.odb``) of the release and of release 1.0 differ in 6 bytes, two short records swapped near a wire of net ``wire5082``. The tree stage wrote the same database from both, so the difference does not reach the layout.

Detailed routing and the ECO were not run twice on the same input in this session. The lane, which runs the same stages, has rebuilt bit for bit in every clean build.

Steps and timings
-----------------

Every OpenROAD stage ran at 8 threads, as the Makefile pins it. ``make -j2 release`` ran ``make signoff SIGNOFF_FLAGS=--release``: both levels to GDS and views, sign-off of the lane and then the top with the release bars, the own checks (flat timing, scan shift simulation, targets) and the four-state reset check.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - lane, synthesis to views
     - 23 min
   * - top, floorplan to views after the lane's views
     - 105 min (tree stage 4, global route 3, detailed routing 33, ECO 58)
   * - lane sign-off
     - 8 min
   * - top sign-off
     - 21 min
   * - own checks and reset check
     - 40 min (flat timing 13, scan shift simulation of both levels 21, targets and reset check 6)
   * - whole command
     - 192 min

``make views-check``, ``make hold-cells`` and ``make pictures`` ran after it on the same build, and ``make own-checks-fail`` on the release commit's scripts (5 min, 3 s and 10 s). ``make own-checks-fail`` ran in 6 minutes on commit ``97ad4a9``, whose scripts and check targets are those of ``803b581``.

Top against release 1.0
-----------------------

The top's figures moved with the new tree stage and the ECO's whole new route. Sign-off's ``record`` check passed at both levels, so every recorded figure lies within 2% of ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - top figure
     - release 1.0
     - release 1.1
   * - tree stage HPWL
     - 284,025.9 um (mirrored)
     - 287,077.9 um (not mirrored)
   * - ECO: port registers moved; new or resized cells in the first and second round
     - 32; 1,606 and 13
     - 39; 2,074 and 80
   * - setup at SS, func / shift
     - +138.6 / +914.7 ps
     - +130.5 / +925.8 ps
   * - hold at FF / SS
     - +8.0 / +21.3 ps
     - +8.1 / +26.2 ps
   * - port skew at SS / TT / FF
     - 41.9 / 41.8 / 40.8 ps (``rx_dec[11]``)
     - 56.0 / 53.4 / 50.8 ps (``rx_dec[11]``)
   * - register skew at SS (``make check-targets``)
     - 103.2 ps (667.8 to 771.0 ps)
     - 105.5 ps (692.8 to 798.2 ps)
   * - clock slew at TT, registers / clock gates
     - 38.6 / 45.1 ps
     - 39.1 / 48.6 ps
   * - static IR drop, VDD / VSS (with the lane)
     - 1.233 / 1.122% (1.640 / 1.521%)
     - 1.233 / 1.087% (1.640 / 1.486%)
   * - flat timing: setup SS / hold FF / hold SS
     - +24.8 / +2.5 / +21.3 ps
     - +24.7 / +2.5 / +23.8 ps
   * - hold cells (``make hold-cells``)
     - 2,987
     - 3,519, of which 792 end on scan inputs and none on lane inputs
   * - cell area, placed cells
     - 4,583.6 um2, 30,091
     - 4,621.8 um2, 30,623
   * - routed wire length
     - 321,180 um
     - 322,244 um
   * - power, TT workload
     - 286.9 mW
     - 286.9 mW

The worst setup path runs from ``u_top_registers/read_index[2]`` to ``g_counters[2].u_counters/read_word[6]``, and the worst hold path at FF from ``u_histogram/block_end`` to the scan input of ``u_top_registers/control_word[23]``. Flat timing's worst hold at FF runs from ``u_lane1/rx_dec[13]`` into the top's port register ``rx_dec[29]``, 5.6 ps below the top's own view because the lane's timing model carries only its latest clock to output.

The port skew is 6.5 ps inside its limit of 62.5 ps, against 20.6 ps in release 1.0 and 8.3 ps in ``route-top-11``. As before, the latest port register is ``rx_dec[11]``, whose leaf is fixed by the ECO's alignment before the whole new route, and the route then moves the trunk's crossing to the strip.

Sign-off
--------

With the release bars an open item fails, so both levels give SIGNOFF FAIL, and each fails only on the checks that ``signoff/pending`` lists:

- ``cdr_lane``: 24 checks passed, ``record`` among them. Failed: bench, coverage, mutants, gate simulation and goals, all from the bench runs ``dead`` and ``jitter``.
- ``turaco_cdr``: 24 checks passed, ``record`` among them (25 of 25 figures). Failed: bench, coverage, mutants, gate simulation, levels and goals, from the same two runs and the lane's open run.

Every physical check passed at both levels: placement, grid, size, structure, design, equivalence, LVS, electrical, parasitics, slack, corners, clocks, macros, constraints, exceptions, SDC, routing, power, IR drop, crossings and DRC. The bench's failing items are those of release 1.0: at the worst phases lane 0 at +7/16 UI counts 2 errored words after the lock, and after a short loss lane 7 counts 1 errored word after the relock.

Own checks
----------

- ``make scan-sim``: PASS, the lane's 4 chains and the top's 37.
- ``make flat-timing``: PASS in both modes at SS and FF (figures above).
- ``make check-targets``: PASS. The lane's registers spread over 123.9 ps against 125, 1.1 ps inside, as before; the top's over 105.5 ps; the clock gates' clock pins read at most 48.6 ps at TT (``u_histogram/g_bin[10].u_bin_gate``); the drops of both levels add to 1.640% on VDD and 1.486% on VSS against 2.5%.
- ``make reset-xcheck``: PASS.
- ``make views-check``: PASS, every view of both levels read back, 1,086 arcs of the lane's Liberty compared (the same table as release 1.0, since the lane's views are the same bytes), and no 256x128 macro in the 18 view files.
- ``make own-checks-fail``: every check failed on its bad input, as it must.
- ``make hold-cells``: the top's 3,519 hold cells end on scan inputs (792), flop data inputs (348), lane inputs (none) and other cell inputs (2,379); release 1.0's 2,987 ended on 748, 147, 143 and 1,949. Which paths took the extra cells was not traced.

After the release run, ``signoff run signoff/turaco_cdr.toml --record -j 8`` ran on the same build into a folder of its own (35 minutes) and gave SIGNOFF OPEN with 23 checks passed, open on the same six. It renewed the top's rows of ``signoff.csv`` (setup, hold, cell area, power and wire length) with this release's figures. The lane's rows were already those of its identical build.

The excerpts folder beside the run records holds this run's sign-off verdicts, ECO summary, flat timing, targets and hold-cell lines, taken unchanged from its logs.

Not run
-------

- The top's detailed routing and ECO were not repeated on the same input (above).
