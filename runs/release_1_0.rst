Release 1.0: both levels from a clean checkout
==============================================

Release 1.0 is built from a fresh clone of commit ``2ca425d`` with an empty build folder. The design is not signed off. The acquisition after a search for the eye misses the jitter-transfer corner and the jitter tolerance, three well-founded attempts have missed it, and the ranges it leaves need the customer's decision (design review, row Q1). The release therefore goes on from this build, and every miss stays listed in ``signoff/pending`` and the README.

Later commits up to the tag ``v1.0`` change only the ``make release`` target (below), the documents, the run records and the layout picture. The stamps of every stage are the same at the tag, and ``make top-views`` there ran no stage on this build.

Steps and timings
-----------------

Every OpenROAD stage ran at 8 threads, as the Makefile pins it.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time
   * - both levels to GDS and views
     - ``make -j2 top-views`` in the fresh clone
     - 132 min (lane 24, top 107 after the lane's views, of which detailed routing 34 and the ECO 59)
   * - lane sign-off
     - ``signoff run signoff/cdr_lane.toml --release -j 4``
     - 24 min, beside the top's routing
   * - top sign-off
     - ``signoff run signoff/turaco_cdr.toml --release -j 8``
     - 37 min
   * - own checks
     - ``make scan-sim``, then ``make flat-timing``, ``check-targets``, ``reset-xcheck``, ``views-check`` and ``hold-cells``
     - 19 min for the scan shift simulation beside the top's sign-off, then 14 min
   * - layout pictures
     - ``make pictures``
     - under 1 min

The sign-off and the checks ran from a second clone of the same commit on the same build folder, since sign-off's ``lock`` check needs the locked limits beside the project. They are the steps of ``make release``, run one at a time so that the lane's sign-off could overlap the top's routing. A first ``make own-checks`` started beside the top's sign-off and was stopped, because flat timing and the targets read sign-off's netlist, parasitics and report, which that run had not yet written. Its flat timing failed on the missing files, as it should, and both checks ran again after the sign-off.

``make release`` passed ``--release --record``, which sign-off refuses (a release compares its figures with the record and cannot write it). The target now passes ``--release`` alone, and ``make signoff SIGNOFF_FLAGS=--record`` writes the record.

Rebuild against the build of the eleventh pass
----------------------------------------------

The lane came out bit for bit the same as ``route-lane-8`` at every stage, from the synthesized netlist to the GDS, LEF, Liberty and netlist views. Only the SPEF view differs, in its date line. The top's netlist, floorplan, grid, placement and the tree builder's database are the same as those of ``route-top-11``. The tree stage's database differs, because its last step, ``optimize_mirroring``, ended at 284,025.9 um of HPWL against 284,025.0 um, so routing and the ECO differ slightly from there on. Every stage's stamp of the rebuild equals that of the build of ``route-top-11`` but for the hash of its input database from the tree stage on, so the flow's files and settings were the same.

The tree stage ran four more times on the release's placement at 8 threads, in a scratch folder. One run wrote the release's database byte for byte, and the others differed. Their logs differ in one line only, the HPWL after ``optimize_mirroring`` (284,024.6, 284,025.0, 284,025.5 and 284,025.9 um, the last the release's, each after the same 11,544 mirrored cells; ``route-top-11`` read 284,025.0 um). In two of the runs the stage also wrote its database before the repairs, after each repair and after the detailed placement, and each of those was the same bytes in both runs. ``optimize_mirroring`` run on that last database in a fresh session, twice at 8 threads and twice at 1, wrote the same database each time, at 284,025.3 um, unlike any run of the stage. So the step depends on state inside the stage's session that the database does not carry. Running it in a session of its own, or leaving it out, is the change to try next. Either reruns the top from its tree, so it waits for the next rebuild of the tree.

.. list-table::
   :header-rows: 1

   * - top figure
     - ``route-top-11``
     - release 1.0
   * - ECO: port registers moved, hold cells in the first and second round
     - 31; 1,502 and 44
     - 32; 1,585 and 13
   * - setup at SS, func / shift
     - +149.3 / +929.2 ps
     - +138.6 / +914.7 ps
   * - hold at FF / SS
     - +8.0 / +17.6 ps
     - +8.0 / +21.3 ps
   * - port skew at SS / TT / FF
     - 54.2 / 50.6 / 47.7 ps
     - 41.9 / 41.8 / 40.8 ps (``rx_dec[11]``)
   * - register skew at SS (``make check-targets``)
     - 108.8 ps (672.5 to 781.3 ps)
     - 103.2 ps (667.8 to 771.0 ps)
   * - clock slew at TT, registers / clock gates
     - 40.8 / 43.9 ps
     - 38.6 / 45.1 ps
   * - static IR drop, VDD / VSS (with the lane)
     - 1.233 / 1.094% (1.640 / 1.494%)
     - 1.233 / 1.122% (1.640 / 1.521%)
   * - flat timing: setup SS / hold FF / hold SS
     - +24.8 / +3.0 / +17.6 ps
     - +24.8 / +2.5 / +21.3 ps
   * - hold cells (``make hold-cells``)
     - 2,935
     - 2,987, of which 748 end on scan inputs and 143 on lane inputs
   * - cell area, placed cells
     - 4,579.5 um2, 30,041
     - 4,583.6 um2, 30,091
   * - power, TT workload
     - 286.8 mW
     - 286.9 mW

Sign-off's ``record`` check passed at both levels, so every main figure lies within 2% of ``signoff.csv`` (route-lane-8 and route-top-11). The top's worst setup path runs from ``u_top_registers/read_index[2]`` to ``g_counters[2].u_counters/read_word[12]``. Flat timing's worst hold at FF runs from ``u_lane0/u_regs/cfg_rdata[8]`` into ``g_bus[0].u_stage/response_rdata_out[8]``, the same class of path as before, 5.5 ps below the top's own view because the lane's timing model carries only its latest clock to output.

Sign-off
--------

With the release bars an open item fails, so both levels give SIGNOFF FAIL, and each fails only on the checks that ``signoff/pending`` lists:

- ``cdr_lane``: 24 checks passed, ``record`` among them. Failed: bench, coverage, mutants, gate simulation and goals, all from the bench runs ``dead`` and ``jitter``.
- ``turaco_cdr``: 24 checks passed, ``record`` among them. Failed: bench, coverage, mutants, gate simulation, levels and goals, from the same two runs and the lane's open run.

Every physical check passed at both levels: placement, grid, size, structure, design, equivalence, LVS, electrical, parasitics, slack, corners, clocks, macros, constraints, exceptions, SDC, routing, power, IR drop, crossings and DRC (36 of 162 windows of the lane and 320 of 1,596 of the top, the windows outside the sample unchecked). The bench's failing items are those of the eleventh pass: at the worst phases lane 0 at +7/16 UI counts 2 errored words after the lock, and after a short loss lane 7 counts 1 errored word after the relock, among the misses that ``signoff/pending`` lists for row Q1.

Own checks
----------

- ``make scan-sim``: PASS, the lane's 4 chains and the top's 37.
- ``make flat-timing``: PASS in both modes at SS and FF (figures above).
- ``make check-targets``: PASS. The lane's registers spread over 123.9 ps against 125, 1.1 ps inside, as in ``route-lane-8``.
- ``make reset-xcheck``: PASS.
- ``make views-check``: PASS, every view of both levels read back, 1,086 arcs of the lane's Liberty compared, and no 256x128 macro in the 18 view files.
- ``make own-checks-fail``: every check failed on its bad input, as it must (21 minutes).

After the release run, ``signoff run signoff/turaco_cdr.toml --record -j 8`` ran on the same build into a folder of its own (36 minutes) and gave SIGNOFF OPEN with 23 checks passed, open on the same six. It renewed the top's rows of ``signoff.csv`` (setup, hold, cell area, power and wire length) with the release's figures. The lane's rows were already those of its identical build.

Router markers on the routed top
--------------------------------

The eleventh pass left open where the 355 violations lie that the router's first iteration finds on the routed top with no change at all. The same scratch run as there (fill out, incremental global route opened and closed, one detailed routing iteration, 6 threads) ran again on the ECO database of ``route-top-11`` and wrote its report. Every one of the 355 markers is a metal spacing on M1 (145) or M2 (210) in the strip (x = 178.1 to 202.7 um), and every one involves a clock net: 128 on histogram bin clocks, 75 on counter snapshot clocks, 55 on counter clocks, 44 on bus stage request clocks and the rest on the trunk and its delay nets. 312 of them are against the supply rails. They come from that route, since the ECO's own route had ended at 0.

The router's checker (``check_drc``) on the ECO's database as read from disk, fill in place, finds 275 markers of the router's own rules: 189 LEF58 end-of-line keep-outs, 50 metal spacings, 21 end-of-line spacings and 15 corner spacings, 271 of them in the strip and 261 on a single net. The flow's KLayout deck ran on 3 by 3 um clips of the top's final GDS around 24 of them, drawn from a seed, and around 12 spots of the strip drawn at random. It found no spacing marker within 0.25 um of any of the 24, and the clips showed the same classes of markers as the random spots (at the clip edges and in the rules that stock blocks break). These markers therefore do not reach the GDS as errors of the deck. They are what the ECO's second routing round meets first, which is why it took 24 minutes for 44 cells in ``route-top-11`` and 21 minutes for 13 cells here. The scratch scripts were not kept in the project.

Not run
-------

- ``make release`` and ``make signoff`` were not run as one command, for the reasons above. Their steps ran one at a time on the same build.
- CI (``bash .ci/run`` in a fresh clone with an empty HOME, 4 threads) passed on commit ``b3b0552``, which holds this record's first version, in 11.5 minutes, and again on ``e5c2185`` with the renewed record in 12.5 minutes. Later commits change only the documents.
