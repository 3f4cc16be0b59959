Run 38: canonical NaN ray fields and a timed shift mode, release 1.4
====================================================================

Release 1.3 broke one rule of the RTU interface and left its shift mode
without register timing. Both mends go into one change, release 1.4, laid out
once as a second ECO on release 1.3's final database. This run made it in the
working build, with four threads for the layout
stages after the first build and eight for sign-off::

    make synth eco-layout THREADS=8          # at 1e279e8: releases 1.2 and 1.3 from nothing
    make eco-nan-patch eco-layout THREADS=4   # release 1.4 on release 1.3, six tries below
    make eco-equiv-bad eco-checks eco-map THREADS=4
    make LAYOUT_DIR=build/eco/layout RESERVED_DIR=build/eco/r15_step_limit \
        -o build/eco/layout/5_route.odb reserved-timing THREADS=4
    signoff run signoff/rtu.toml -j 8 --record --out build/signoff_rtu          # at 2b6c989
    make gds
    signoff run signoff/rtu.toml --only drc,lvs -j 4 --out build/signoff_rtu_drc
    signoff run signoff/rtu_eco.toml -j 8 --record --out build/signoff_rtu_eco  # at f8d60da
    make eco-handoff THREADS=4 RUN=38                                            # at 5fae7ba
    MODEL_CRPR=1 make THREADS=4 LAYOUT_DIR=build/eco/layout_nan \
        RESERVED_DIR=build/eco/r15 -o build/eco/layout_nan/5_route.odb \
        HANDOFF_DIR=build/eco/handoff MODEL_DIR=build/eco/model_check_crpr \
        handoff-model-check

The build folder was empty at the start, so synthesis and every layout stage
of releases 1.2 and 1.3 ran from nothing. The final DEFs came out with the
sha256 of their release runs (``75293e75ed6c...`` for release 1.2 and
``1088768eb55a...`` for release 1.3, run 36).

NaN ray fields
--------------

Setup's flush replaced a subnormal by a zero of its sign but passed a NaN
through. With tmin 0 and tmax 0xFFC00000 on a root leaf, the leaf word came out
with t_far 0xFFC00000 and the result word with t 0xFFC00000, where the
interface and the model give 0x7FC00000. The RTL patch,
``eco/setup_nan_rtl.patch``, returns 0x7FC00000 from flush for an all-ones
exponent with a non-zero fraction. The copy's case generator adds the run
``nan_fields``, ten rays with a NaN tmin or tmax in five encodings on a root
leaf and on a split root:

==========================================  =====================  =====================
Copy                                        Four lanes             Three lanes
==========================================  =====================  =====================
All patches                                 BENCH PASS             BENCH PASS
All patches but ``setup_nan_rtl.patch``     BENCH FAIL, 8 errors   BENCH FAIL, 8 errors
==========================================  =====================  =====================

The bench has no lane-count setting, so the three-lane runs used a copy of the
copy's testbench with ``LANES`` set to 3, outside the project. First errors
without the patch::

    ERROR cycle 292: leaf 0 of ray 0 in slot 0: got 0000000000400001ffc0000000000000, expected 00000000004000017fc0000000000000
    ERROR cycle 314: result of ray 0 in slot 0: got 00000000ffc00000, expected 000000007fc00000

A NaN bound closes both intervals at a split, so on the split root only the
result words of the NaN-tmax rays show the fault. The ``directed`` run of
release 1.2 has NaN ends, but canonical ones, which is why the bench never
saw it. ``make eco-bench`` passes all 15 runs in both simulators, and ``make
eco-bench-nan-bad`` (in CI) requires the failure above. Sign-off's bench holds
twelve runs, so ``nan_fields`` runs under make only.

The ECO stage, ``eco/setup_nan_eco.tcl``, reads release 1.3's final database.
The patch module, ``eco/rtu_eco_setup_nan.sv``, tests each of the five flushed
fields (origin x, y and z, tmin, tmax) for a NaN and gives the canonical
fraction and sign bits. It is mapped at 300 ps to 170 cells (115 AND2, 15 OR4,
15 OR5, five each of AND4, AND5, INV, OA21 and OR2). The stage moves the 480
entry-register D pins of those bits to the patch's outputs, places the patch
cells at free sites with every start cell locked, bars start cells and nets
from repair, routes the 170 new nets and extends 162 start nets. The
release's ECO, reserved-track and finish stages then run on the result.
Six tries:

1. Stopped at the first disconnect: release 1.3's ECO leaves every cell
   barred (do not touch). The stage now lifts the bar for its edits and sets
   it again before repair.
2. Moved every load of each flush gate's net. The stage's own timing report
   showed a path from the patch into ``u_node_bank_0``'s ``wd_in[31]``: the
   flush gates also drive the node banks' write data, which synthesis shares
   with the ray fields. Stopped there.
3. Moved only the entry registers and the buffers that feed nothing else, but
   compared cell names against the database's escaped names and moved
   nothing; the stage's check that every entry register takes the new bit
   stopped it.
4. Compared the register cells themselves: 480 pins moved, 0 cells added by
   repair, 0 router violations, every later stage and check passed. All 170
   cells started at their field's flush gates, and the five tight clusters
   left the incremental global route with an overflow of 164 and 44 gcell
   edges over the adjusted capacity.
5. The 120 cells that drive a canonical bit start at the middle of their four
   entry registers: overflow 61 and 9 edges, 0 router violations. The
   reserved-track stage then read release 1.2's path from lane 0's park read
   pointer to slot 62's tmax clock gate at 20.4 ps, under release 1.3's
   margin of 20.4 ps (20.5 ps in try 4), tried to size a start cell on it and
   stopped on the bar.
6. As try 5, with the reserved-track stage held at 20.0 ps for release 1.4,
   since an ECO may not size a start cell. The stage closed at once. Kept.

======================================  ===================  ===================  ===================
Figure (flow's own timing)              Release 1.3          Try 4                Release 1.4 (try 6)
======================================  ===================  ===================  ===================
Placed cells                            100,100              100,270              100,270
Setup at SS, hold at FF                 +32.3, +11.6 ps      +32.3, +11.6 ps      +32.3, +11.6 ps
Through the patch, stage estimate:      n/a                  +197.3, +29.9 ps     +162.9, +29.2 ps
setup SS, hold FF
Gcell edges over the adjusted           none                 44                   9
capacity, ECO's global route
Reserved tracks filled, x2 setup        +15.5 ps             +14.4 ps             +16.6 ps
Reserved tracks filled, setup, hold     +29.9, +12.0 ps      +29.2, +12.0 ps      +27.5, +12.0 ps
======================================  ===================  ===================  ===================

The filled figures come from ``make reserved-timing`` in this run, release
1.3's into a folder of its own. The worst filled path is release 1.2's port
path from ``disp_header[0]`` to the intake's ready gate in all three, with
the same cells and the same data delays. It starts earlier or later by a
picosecond or so because the register at the tree's mean arrival, from which
port budgets count, moves with the coupling that the new wires bring.

``make eco-checks`` passed on release 1.4: the proof of the routed netlist
against the patched RTL (EQUIVALENT, scan_en at 0), the routed layout check
(74 passed, 0 failed, 32,842 flops in 100 chains of 328 to 329), the mirror,
``SCAN PASS`` through every chain, ``XCHECK PASS`` three times, reserved-track
timing and the SLVT share (100,270 cells, none SLVT). ``make eco-equiv-bad``
ran the same proof on release 1.3's routed netlist and got NOT-EQUIVALENT
(exit 1).

Shift mode
----------

The shift constraints held ``scan_en`` at 1 by case analysis. With SE held at
1, OpenSTA passes no clock through the kit's clock gate, and every register
of the block sits behind one. Read as sign-off and a top read them, with the
clock propagated:

=============================================  =====================  =====================
Shift, OpenSTA                                 Release 1.3's SDC      Release 1.4's SDC
=============================================  =====================  =====================
Unconstrained endpoints, synthesized netlist   33,247                 0
SE pins with a slack, synthesized netlist      0 of 576               576 of 576
SE pins with a slack, placed netlist           n/a                    33,406 of 33,406
Unconstrained endpoints, release 1.4 routed    65,320                 0
SE pins with a slack, release 1.4 routed       n/a                    33,418 of 33,418
Setup at SS, hold at FF, release 1.4 routed    n/a                    +4,750.8, +11.3 ps
=============================================  =====================  =====================

The router's timer does not stop the clock at a gate with SE held, so the
project's constraint check, which ran in it, passed on the old constraints.
It now runs in OpenSTA and requires in both modes an empty
``check_setup -unconstrained_endpoints``, and in shift a slack on every SE pin.
``make sdc-check-bad`` appends the case analysis to the shift constraints and
sees the check fail (576 of 576 SE pins untimed); ``make sdc-check-placed``
runs it on the placed netlist. Both are in CI. The check was also run by hand
on release 1.4's routed netlist (``NETLIST=build/eco/layout_nan/6_final.v``),
clean in both modes. The hand-off check now wants
the shift SDC to hold nothing on ``scan_en``.

Sign-off
--------

Both configurations were signed off with ``--record`` against the limits of
the specification, which plan about 50,000 placed cells, so the size check
fails on both and stands open under ``rtu:size`` and ``rtu_eco:size``.

* ``signoff/rtu.toml``, release 1.2's database, about 1 h 30 min::

      SIGNOFF FAIL rtu (not signed off): 26 passed; failed: drc, lvs; open: size

  drc and lvs stopped at once: ``files.gds: there is no file
  build/layout/6_final.gds``. The working build had been made with ``make
  eco-layout``, which builds release 1.2's database for the ECOs but not its
  GDS; ``make signoff`` makes the GDS first. After ``make gds``, ``--only
  drc,lvs`` passed both (DRC 0 violations, LVS 7 of 7). Every check but the
  size has therefore passed on release 1.2's database, but not in one call.
* ``signoff/rtu_eco.toml``, release 1.4's ECO, 1 h 33 min::

      SIGNOFF OPEN rtu_eco (not signed off): 29 passed; open: size

  The frozen check passed against release 1.2's final database: 343 cells
  added (173 of release 1.3 and 170 of the NaN ECO), 39 removed (release
  1.3's compares), none resized or moved, 1,310 nets rerouted.

==================================  ======================  ======================
Figure                              Release 1.2             Release 1.4
==================================  ======================  ======================
Placed cells                        99,966                  100,270
Synthesized cells (logic)           85,908 (85,450)         85,789 (85,314)
Setup at SS, TT, FF                 +40.3, +174.3, +247.9   +40.0, +173.7, +248.1
Hold at FF, func and shift          +11.7, +9.6             +11.6, +10.0
Hold at SS, TT (worst of modes)     +21.0, +18.7            +21.2, +18.7
Shift setup at SS                   +4,774.8                +4,773.7
Timed endpoints                     169,344 (135,938)       169,404 (135,986)
Node steps per cycle, bench cycles  2.228, 22,039           2.228, 27,099
Power on the workload (TT)          69.4 mW, clock 10.8     68.3 mW, clock 10.7
Static IR drop, worst rail          0.28% (1.97 mV)         0.28% (1.94 mV)
Clock skew, port skew               45.6, 18.0 ps           45.6, 18.0 ps
Clock-pin slew at TT                26.7 ps                 26.7 ps
Coverage, lines and branches        99.5%, 99.3%            99.5%, 99.3%
Mutants, all and control            96.7%, 90.0%            96.7%, 90.0%
DRC, LVS, router                    0, pass, 0              0, pass, 0
==================================  ======================  ======================

Release 1.4's configuration was then run once more with the release bars, in
the same working build at commit 8c9b4ad, whose design files are those above
(``signoff run signoff/rtu_eco.toml -j 8 --release``, 1 h 46 min)::

    SIGNOFF FAIL rtu_eco (not signed off): 30 passed; failed: size

Under the release bars an open row counts as a failure, so the size fails
this call, and every other check passed, the record (18 of 18, against the
rows just written) among them. This is not the release run: it was not made
from a fresh clone with an empty build folder.

The timed endpoints in brackets are release 1.2's and release 1.3's from
before this change (run 36). The worst hold of both is now the shift mode's
path from ``scan_en`` to the SE pin of ``u_setup.u_recip.g_bank[1].sum_q[7]``,
with 0 ps of input delay at the mean clock arrival. The record rows of both
configurations in ``runs/signoff.csv`` were renewed by these calls. Release
1.4's bench, coverage, mutants, gate simulation and power ran on the patched
copy's own cases; ``nan_fields`` is not among them. The check lines are in
``38_signoff_excerpt.txt``.

Hand-off views
--------------

``make eco-handoff RUN=38`` wrote release 1.4's nine views from
``build/eco/layout_nan/6_final``; the manifest names commit 5fae7ba, whose
design files are those of the sign-off runs. The hand-off check passed 37 of
37, among them ``sdc_shift/mode`` (clock 10,000 ps, ``scan_en`` held at
nothing), and refused each of the seven broken views on its own check. The
shift SDC was timed in its own SS session: worst setup +4,783.5 ps, worst hold
+7.2 ps, from ``scan_en`` to the SE pin of ``u_sched.g_slot[63].tmax_q[7]``.
That session reads the handed-off SDC, which has no driving cell, so
``scan_en`` arrives with an ideal edge, where sign-off drives it with a BUFx4.
``make handoff-model-check`` gave MODEL PASS at SS and FF, no port more than
0.01 ps above flat timing, and both broken models were refused. With ``MODEL_CRPR=1`` (folder
``build/eco/model_check_crpr``), no port reads higher through the model than
flat with common-path credit, so the model is never optimistic. It reads up to
36.1 ps lower on ``scan_out`` at SS (21.0 ps at FF) and up to 16.3 ps lower on
the ready and valid outputs at SS. That fails the check's 10 ps bound for
pessimism, as on release 1.3 (27.9 ps, run 37) and release 1.2 (40.4 ps, run
33).

====================  ================================================================
View                  sha256
====================  ================================================================
rtu.gds               44725f2ee52b63561d5cf3399f1d66436dfb9cf84d057e67aae9800aac41bee7
rtu.v                 d0fc26aa83e703d1f37172c4a0ed204ba5ae634190b737df2804ae23ad04126b
rtu_func.sdc          e990327766737334db7ab86e1040fd009e60dd34fb408f76bb002f04f2a2f0e1
rtu_shift.sdc         91650e98d73ebf65fb54652605eadad2e05cee8808f62de7491ac83fde4e1a03
rtu_ss.spef           5d1e5f0c42e0e75ffd2dad5df80ac589fc4cc57eca6f0b5e0d4b4aa964fd8d9a
rtu_ff.spef           190698d25972c1e537af5b4c882c65a1ec35079910905fe089a7b18370d164f5
rtu.lef               d7e54d1d1789cf037f4c0d021a1fb1d3e8873b6bf7a3ecde40a90018ba1b0243
rtu_ss.lib            34e33062acc9bc84ae59e4e67601d17f79e13c96b3960874f8568e6ce6049d8e
rtu_ff.lib            c8e71edcf07c37db92156658c642d467acd286b06f680023fcff2c2d6c0706e3
====================  ================================================================

Not run or not checked
----------------------

* The release run from a fresh clone was not made; the release bars ran on
  release 1.4 in the working build only.
* ``nan_fields`` is not among sign-off's bench and gate-simulation runs.
* The three-lane runs used a testbench copy outside the project.
* The model check compares the ``func`` mode; the shift views are checked for
  their mode and ports only.
* The reserved-track stage's stamp holds neither ``ECO_SETUP_MARGIN`` nor
  ``eco/eco.mk``, so a change of the margin alone does not redo the stage.
  Release 1.4's stage ran at 20.0 ps from an empty folder here; the stamp was
  left as it is, because release 1.2's stage shares it.
* Release 1.2's database, which ``make`` still builds and ``signoff/rtu.toml``
  signs off, keeps the NaN fault.
