Run 39: the release sign-off of release 1.4
===========================================

The release sign-off ran in a fresh clone of commit 15f5796 with an empty
build folder, an empty home folder and the locked limits beside it, with eight
threads for the layout and for sign-off::

    make signoff THREADS=8 SIGNOFF_ARGS="--release --out build/signoff_release" \
        ECO_SIGNOFF_ARGS="--release --out build/signoff_release_eco"

The clone stayed at 15f5796 and in its place from start to end. The call
started at 22:10 UTC and ended at 01:36 the next day, 3 h 26 min in all:

* 22:10 to 22:16, synthesis and release 1.2's layout to GDS. Every stage ran
  from nothing. The final DEF has the same sha256 (``75293e75ed6c...``) as in
  release 1.2's and release 1.3's release clones (runs 32 and 36).
* 22:16 to 22:22, the project's own checks on release 1.2's layout: the
  floorplan, placed and routed layout checks, the M7 reservation on the
  mirror, scan shift through all 100 chains (``SCAN PASS``, 379 shift
  cycles), the four-state reset in three runs (``XCHECK PASS``),
  reserved-track timing and the SLVT share (99,966 cells, none SLVT).
* 22:22 to 23:52, sign-off of ``signoff/rtu.toml`` with the release bars::

      SIGNOFF FAIL rtu (not signed off): 29 passed; failed: size; not applicable: frozen, antenna, rebuilt, levels

* 23:52 to 00:03, the patched copy, its cases (``CASES KEPT``: every frame
  of release 1.2's cases came back unchanged), its synthesis (32,842 flops), release 1.3's ECO (116 patch cells, 39 compare cells
  removed, 12 register bits, 100,100 cells; ``6_final.def`` sha256
  ``1088768eb55a...``, as in run 36), release 1.4's ECO on it (170 patch
  cells, 100,270 cells; ``6_final.def`` sha256 ``2545912673b1...``, as in the
  working build of run 38), and the project's own checks on release 1.4
  (``make eco-checks``): the routed netlist proved EQUIVALENT to the patched
  RTL with ``scan_en`` held at 0, the routed layout check (74 passed, 0
  failed, 32,842 flops in 100 chains of 328 to 329), the M7 reservation on
  the mirror, ``SCAN PASS`` through every
  chain of the ECO's netlist, ``XCHECK PASS`` three times on the patched RTL,
  reserved-track timing and the SLVT share (100,270 cells, none SLVT).
  No own check failed.
* 00:03 to 01:36, sign-off of ``signoff/rtu_eco.toml`` with the release
  bars::

      SIGNOFF FAIL rtu_eco (not signed off): 30 passed; failed: size; not applicable: antenna, rebuilt, levels

Under the release bars an open row of ``signoff/pending`` counts as a
failure. The only check that failed in either call is the size, whose rows
stay open (``rtu:size``, ``rtu_eco:size``): release 1.2 has 85,450
synthesized cells, buffers and ties aside, and release 1.4's patched RTL
85,314, against sign-off's bound of 75,000 and the specification's planned
size of about 50,000 placed cells. Every other check passed in both calls,
the record (18 of 18 in each, against the rows of run 38) and, for release
1.4, the frozen check against release 1.2's final database among them. So
neither configuration is signed off. The check lines and figures of both calls are in
``39_signoff_excerpt.txt``.

Figures
-------

Every check item of both calls reads as in run 38's calls in the working
build, word for word apart from folder names and run times, and drc, lvs and
the record, which run 38's call on release 1.2 did not pass or did not compare
(compared item by item from the two calls' ``report.json``):

==================================  ======================  ======================
Figure                              Release 1.2 (this run)  Release 1.4 (this run)
==================================  ======================  ======================
Placed cells                        99,966                  100,270
Added, removed, resized, moved      n/a                     343, 39, 0, 0
Synthesized cells (logic)           85,908 (85,450)         85,789 (85,314)
Setup at SS, TT, FF                 +40.3, +174.3, +247.9   +40.0, +173.7, +248.1
Hold at FF, func and shift          +11.7, +9.6             +11.6, +10.0
Node steps per cycle, bench cycles  2.228, 22,039           2.228, 27,099
Power on the workload (TT)          69.4 mW                 68.3 mW
Static IR drop, worst rail          0.28%                   0.28%
Coverage, lines and branches        99.5%, 99.3%            99.5%, 99.3%
Mutants, all and control            96.7%, 90.0%            96.7%, 90.0%
DRC, LVS                            0, pass                 0, pass
Reserved tracks filled, x2 setup    +15.0 ps                +16.6 ps
==================================  ======================  ======================

The last row comes from ``make reserved-timing`` among the project's own
checks of this run. Release 1.4's bench, coverage, mutants, gate simulation
and power ran on the patched copy's own cases; the case ``nan_fields`` is not
among them (it runs under ``make eco-bench``, run 38).

Hand-off views
--------------

The views were built in a second clone of 15f5796, as in run 37, so as not to
touch the clone that sign-off was reading. The release clone's
``build/synth`` and ``build/layout`` were copied into its empty build folder
once release 1.2's GDS was written (22:16). Then, with eight threads for the
views and four for the comparison with common-path credit, as in run 38::

    make eco-handoff THREADS=8 RUN=39
    MODEL_CRPR=1 make THREADS=4 LAYOUT_DIR=build/eco/layout_nan \
        RESERVED_DIR=build/eco/r15 -o build/eco/layout_nan/5_route.odb \
        HANDOFF_DIR=build/eco/handoff MODEL_DIR=build/eco/model_check_crpr \
        handoff-model-check

No stage of release 1.2's layout ran again. Both ECOs, their reserved-track
and finish stages and the GDS merge ran in the second clone, and gave the same
``6_final.def`` as the release clone (``2545912673b1...``). The views were
written by 22:22 and the model checks ended at 22:26; the comparison with
common-path credit ran at 22:32.

* The hand-off check passed 37 of 37, among them ``sdc_shift/mode`` (clock
  10,000 ps, ``scan_en`` held at nothing) and ``corners/clock_to_output``
  (latest output at the least slew and load 642.2 ps at SS and 343.3 ps at
  FF). Each view is written in a session with only its own corner loaded.
* ``make handoff-check-bad`` refused each of its seven broken views on its
  own check.
* ``make handoff-model-check`` gave MODEL PASS at SS (reserved tracks filled,
  coupling doubled) and at FF, over 1,444 port checks at each corner, no port
  more than +0.01 ps above flat timing. ``make handoff-model-check-bad``
  refused both broken inputs (1,307 and 723 failures).
* The stage's own printout: setup +32.3 ps and hold +29.0 ps at SS, setup
  +251.9 ps and hold +11.6 ps at FF, and in ``shift`` at SS setup +4,783.5 ps
  and hold +7.2 ps (``scan_en`` with an ideal edge, since the handed-off SDC
  has no driving cell).
* With ``MODEL_CRPR=1``, no port reads higher through the model than flat with
  common-path credit (0 optimistic failures), but the model reads up to
  36.06 ps lower on ``scan_out`` at SS and 21.10 ps at FF. That fails the
  comparison's 10 ps bound for pessimism (MODEL FAIL at both corners), with
  the same figures as run 38.

``build/eco/handoff/manifest.txt`` names commit 15f5796 and run 39. The eight
views other than the GDS have the sha256 of run 38's; the GDS differs from run
38's only in the date fields of its library and structure headers (1 BGNLIB
and 127 BGNSTR records, read record by record)::

    0bb4a96450a288fc5a308fdf886690c2d73186e65dd77fc0425d61dc45f66af8  rtu.gds
    d0fc26aa83e703d1f37172c4a0ed204ba5ae634190b737df2804ae23ad04126b  rtu.v
    e990327766737334db7ab86e1040fd009e60dd34fb408f76bb002f04f2a2f0e1  rtu_func.sdc
    91650e98d73ebf65fb54652605eadad2e05cee8808f62de7491ac83fde4e1a03  rtu_shift.sdc
    5d1e5f0c42e0e75ffd2dad5df80ac589fc4cc57eca6f0b5e0d4b4aa964fd8d9a  rtu_ss.spef
    190698d25972c1e537af5b4c882c65a1ec35079910905fe089a7b18370d164f5  rtu_ff.spef
    d7e54d1d1789cf037f4c0d021a1fb1d3e8873b6bf7a3ecde40a90018ba1b0243  rtu.lef
    34e33062acc9bc84ae59e4e67601d17f79e13c96b3960874f8568e6ce6049d8e  rtu_ss.lib
    c8e71edcf07c37db92156658c642d467acd286b06f680023fcff2c2d6c0706e3  rtu_ff.lib

Not covered
-----------

* Neither configuration is signed off: the size row fails under the release
  bars, as above.
* The hand-off views were built from a copy of the release clone's first
  build folders in a second clone, not in the release clone itself.
* ``nan_fields`` is not among sign-off's bench and gate-simulation runs.
* The model check compares the ``func`` mode; the shift views are checked for
  their mode and ports only.
* The top's flat timing with several copies was not run. Power and IR drop
  rest on the SRAMs' typical-only views and are estimates.
