Run 34: the step-limit ECO on release 1.2's final database
===========================================================

Release 1.3 makes the step limit a field of the configuration packet
(RTU specification, sections Step limit and Step limit register). Release 1.2's
views are handed off, so the change is a functional ECO on its final database,
which ``make`` rebuilds unchanged from release 1.2's files. The RTL, model and
bench changes are patches in ``eco/`` that the build applies to a copy of the
sources. This run made the ECO in the working build at eight threads::

    make eco-synth eco-layout eco-report eco-checks THREADS=8
    make eco-handoff THREADS=4 RUN=34
    signoff run signoff/rtu_eco.toml -j 11 --record

The patch logic, the register's 12 reset gates, the adder and the four lanes'
compares, is the RTL patch's new logic written as a module of its own
between nets that the netlist already has, mapped with a 300 ps constraint.
The ECO stage reads release 1.2's final database and its extraction, takes
the fillers out and locks every start cell. It disconnects each lane's flight
limit bit in stage 3 from its constant compares and removes the 39 cells that
are then left without a load, adds the 12 register bits on the root
register's clock gate and scan enable, puts each into its own scan chain, and
adds the patch cells. Cells that feed one lane's compare alone start at that
lane's flight limit bit, the rest beside the root register, and the detailed
placer moves them to free sites. Start cells and nets are then barred, so that
the buffering here and the repairs of the later stages reach only the new
logic. New nets are routed and the start nets that gained or lost a pin are
extended. The release's own ECO, reserved-track and finish stages and the GDS
merge then run on the result unchanged.

Attempts
--------

The ECO took five attempts, each run to the reserved-track stage or further.

=====  ============================================================  =========  ==========  ========  ========  =======
Try    Change                                                        Setup SS   Filled x2   Hold FF   Hold      Placed
                                                                     own        setup       own       buffers   cells
=====  ============================================================  =========  ==========  ========  ========  =======
1      patch mapped for area, cells at the centre of their pins      -355.8     n/a         +12.0     n/a       n/a
2      patch mapped at 300 ps, register bits beside the root         +32.2      -40.7       +12.0     n/a       stopped
3      cells by lane or intake, slew repair, own reset buffer        +32.3      +19.8       +12.0     n/a       stopped
4      start nets extended, not rerouted; one bit in each of 12      +32.3      +20.6       +12.0     70        100,146
       chains, with an inverter
5      chains chosen by clock arrival, link buffers, start cells     +32.3      +20.5       +11.6     12        100,100
       and nets barred to repair
=====  ============================================================  =========  ==========  ========  ========  =======

Setup and hold are the ECO stage's own figures; the filled column is the
reserved-track stage's, which reads its constraints as release 1.2's did (see
the table below for the corrected figure).

1. Mapped for area, the adder became a chain of ten OR2 gates, and the
   register bits, placed at the centre of their pins, landed among the lanes,
   far from their clock gate. The new flops saw a clock slew of 238 ps and
   the path from the register to lane 0's limit bit missed by 355.8 ps.
2. Mapped at 300 ps and with the bits beside the root register, the block's
   own extraction met (+32.2 ps), but with the reserved tracks filled and the
   coupling doubled the register's path to the lanes read -40.7 ps: an OR3x1
   and the SDFHx1 drove 20 fF of wire each. The reserved-track stage then
   sized a locked start cell, a reset buffer that the new gates loaded, and
   the legalizer could not place it (DPL-0033).
3. With each patch cell started at its lane or at the intake, slew repair on
   the new nets and the new gates taking the reset through a buffer of their
   own, the new paths met, but release 1.2's worst filled path, lane 0's park
   read pointer to table slot 62's ``tmax`` gate, fell from +21.0 to +19.8 ps,
   because the 52 rerouted step-count nets ran beside it in new places. The
   stage sized a start inverter and stopped as before.
4. Start nets that gain a pin now keep their wires and are extended, and that
   path came back (+20.6 ps). The review of the change (RTU design review,
   R37) had found that all 12 bits in the root register's chain broke the
   balance of the chains, so each bit went into its own chain of 328. The
   ECO stage's hold repair then added 70 buffers: 23 on the links into the new
   bits, whose gate is clocked later than their neighbours', and 47 on start
   paths that its re-extraction read a little under its 8 ps margin.
5. Each bit now goes in after the flop whose clock at FF comes least ahead of
   the root register's (each um of distance counted as 0.5 ps), its scan input
   comes through a buffer of its own, and start cells and nets stay barred to
   the later repairs. The repair needed 12 hold buffers, all on the new links.
   A first try of this selection read the root register's clock after its gate
   had gained the unplaced new bits (327.0 ps instead of 175.1 ps) and chose
   the wrong chains; the arrival is now taken before any edit.

The stages' logs of the kept attempt are in ``build/eco/layout``; its change
list, ``build/eco/layout/eco_changes.txt``, names every cell added, removed
and placed, and every net routed or extended.

Cells
-----

====================================================  =====
Cells                                                 Count
====================================================  =====
Patch logic: 12 reset gates, adder and four compares  116
Register bits (SDFHx1)                                12
Scan inverters and link buffers, 12 of each           24
Reset buffer and slew buffers on the limit's nets     9
Hold buffers on the new scan links                    12
Constant compares removed (AND3, AND4, AND5, OR4,     -39
OR5, AO21 and INV cells of the four lanes)
Net                                                   +134
====================================================  =====

The patch logic is 37 XOR2, 15 XNOR2, 13 NAND2, 9 INV, 7 OR3, 7 AND4 and 28
smaller gates. The placer moved 17 of the new cells more than 12 rows from
their start, the farthest 11.4 um. Release 1.2 had 99,966 placed cells, so
release 1.3 has 100,100, 100 over the specification's limit of 100,000, and
every one of the 134 is the change's own. The scheduler-side variant of the
review (R38) would have saved the compares but not the register, its reset
gates, a select gate for each bit or the scan overhead, about 70 cells in all,
and its select no longer exists as a net in the flat netlist.

Timing of the new logic
-----------------------

``make eco-report`` on the final database, own extraction::

    eco report: setup at SS through the new nets: 199.7 ps, g_lane[1].u_lane.context_2_inverted[126]$_DFF_P_/QN to g_lane[1].u_lane.g_flight[3].g_true.flight_stage_q[118]$_DFF_P_/D
    eco report: setup at SS from the new register bits: 323.1 ps, u_intake.limit_minus_one_q[0]$_DFF_P_/QN to g_lane[3].u_lane.g_flight[3].g_true.flight_stage_q[118]$_DFF_P_/D
    eco report: hold at FF into the new register bits: 18.0 ps, g_lane[0].u_lane.u_fmul.stage1_sign$_DFF_P_/QN to u_intake.limit_minus_one_q[11]$_DFF_P_/SI
    eco report: root register gate, 22 sinks, worst slew at SS 39.0 ps

The worst path through the new logic starts at the count in cycle 2, as the
specification estimated, and keeps 199.7 ps. The register's own path to the
lanes keeps 323.1 ps. The new scan links keep 18.0 ps of hold at FF in the
functional constraints, where ``scan_en`` is free.

Before and after
----------------

======================================================  ==================  ==================
Figure                                                  Release 1.2         Release 1.3 (ECO)
======================================================  ==================  ==================
Placed cells                                            99,966              100,100, listed
Start cells moved, resized, removed by the change       n/a                 0, 0, 39 (dead)
Setup at SS, own extraction, flow                       +32.3               +32.3
Hold at FF, own extraction, flow                        +12.0               +11.6
Setup at SS, tracks filled, coupling twice,             +15.0               +15.5
``make reserved-timing`` as corrected in run 35
Setup at SS, tracks filled, coupling twice, the         +21.0               +20.5
reserved-track stage's own reading
Global route, gcell edges over the reserved capacity    18                  18 (none new)
Scan chains                                             70 of 328, 30 of    58 of 328, 42 of
                                                        329                 329
Root register gate's sinks                              10                  22
======================================================  ==================  ==================

The ECO's incremental global route stored no congestion marker of its own
(GRT-1279: the 20 markers in the database are release 1.2's), so the 18 edges
of release 1.2's global route are all that stand.

Checks
------

* ``make eco-bench``: all 14 runs on the patched RTL in the simulator and in
  Verilator, BENCH PASS, workload 2.228 node steps per cycle; ``make
  eco-bench-bad``: the directed run fails on release 1.2's RTL at the first ray
  after a limit-only packet (error bit missing).
* ``make eco-unit-lane``: the patched lane with its limit tied to 4,096 in lock
  step with release 1.1's lane, four seeds pass; tied to 4,095 it fails at
  once.
* ``make eco-checks``: routed floorplan check 74 passed, 0 failed, and the M7
  reservation clean on the mirror; scan shift through all 100 chains of the
  ECO netlist, SCAN PASS; ``xcheck`` of the patched RTL, XCHECK PASS from an
  unknown and two random starts; reserved-timing as in the table; SLVT 0%.
* ``make eco-handoff``: the nine views of the ECO's database, 0 hand-off checks
  failed, all 7 broken views refused, MODEL PASS at SS and FF with no port
  more than +0.01 ps above flat timing. With common-path credit
  (``MODEL_CRPR=1``) the model is never optimistic and up to 23.0 ps
  pessimistic, so it fails its 10 ps pessimism bound, as release 1.2's did
  (up to 40 ps).

Sign-off
--------

``signoff run signoff/rtu_eco.toml -j 11 --record`` on the working build
(report excerpt in ``runs/34_signoff_excerpt.txt``) passed 29 checks and failed
one, ``frozen``, because the configuration then excepted ``FILLER*`` as well,
and the check fails an exception that matches no change: it does not count
fillers. With that name taken out, ``--only frozen`` passed all 7 items::

    PASS  frozen       7 of 7 items passed, 303 s
            note: placement: frozen.except allows 39 changes
            note: clock_tree: frozen.except allows 12 changes
    figures: cells_added 173, cells_removed 39, cells_resized 0, cells_moved 0, nets_rerouted 479

The 479 nets are the 153 new ones, the 144 start nets that the ECO extended and
the nets of the later stages' repairs. The record call wrote release 1.3's 16
figures to ``runs/signoff.csv``: setup at SS +39.6 ps (release 1.2: +40.3),
hold at FF +11.6 ps (+11.7), 69.4 mW, 100,100 placed cells, IR drop 0.28%,
clock-pin slew at TT 26.7 ps, port skew 18.0 ps, coverage 99.5% and 99.3%,
mutants 96.7% and 90.0%, 0 DRC and router violations, LVS pass. The goal of no
moved start cell passed.

That run's bench read release 1.2's cases: the testbench takes its cases from
``tests/cases`` by default, and the configuration's plusargs did not point it
at the copy's. The patched testbench now takes ``+cases=DIR`` and the
configuration gives the copy's folder; ``--only bench --record`` then passed 15
of 15 with the lowered-limit frames (workload 27,099 cycles, 2.228 node steps
per cycle) and renewed the four bench figures. Coverage, mutants, gate
simulation and power of the record run were measured on release 1.2's cases
and are run again on the copy's in the release run.

Not run or open
---------------

* The placed count is over the limit by 100 cells and the setup figure with the
  reserved tracks filled and the coupling counted twice (+15.5 ps) is under
  release 1.3's target of +20.4 ps. Both stand listed. The worst path of the
  latter is the start path from ``disp_header[0]`` to the intake's ready gate,
  which the ECO leaves as it is; release 1.2 reads +15.0 ps on it (run 35).
* The first version of the ECO stage was committed while the review of the
  change was still going on; its finding R37 changed the stage afterwards.
* The release sign-off of release 1.3 from a fresh clone was not run in this
  run; the record above is from the working build.

After these commits, ``signoff run signoff/rtu_eco.toml --release -j 11`` on
the working build at 44f6d82 (the same ECO database) gave **SIGNOFF PASS**:
31 checks passed with the release bars, frozen, goals, faults and record against
``runs/signoff.csv`` among them, with the bench, coverage, mutants, gate
simulation and power on the copy's cases (power 68.3 mW). It ran in the working
build, not in a fresh clone, so it is not the release run.

CI (``.ci/run`` on a clean clone of 44f6d82 with an empty HOME) passed 27 of
27 checks in 26.5 minutes, the ECO's bench, bad-input bench, sign-off bench,
reset check, lane lock-step check and synthesis among them, while a sign-off
run used eleven threads beside it.
