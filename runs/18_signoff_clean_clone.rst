Run 18: make signoff from a fresh clone
=======================================

Runs 12 and 13 reused the stages of run 11, so a clean rebuild had not yet
been shown to give the same layout. This run clones the repository into a new
folder, links ``build/`` to an empty one, and runs ``make signoff`` with eight
threads, which synthesizes, builds the layout to GDS, runs the project's own
checks and then the sign-off command, compared with ``runs/signoff.csv``.

The first call ran at commit 02f38b1 and went through synthesis, the layout
and the own checks in about six minutes. It was held before the sign-off step,
because the record still held the figures of run 11's layout. The record was
renewed from the same layout with a sign-off run of the bench, placement,
routing, power and slack checks and ``--record`` (commit 1d8641d, which
changes only ``runs/signoff.csv``). The clone was brought to that commit and
``make signoff`` called again. It redid no stage of synthesis or layout, since
every stamp was unchanged, ran the own checks again and then the whole
sign-off, which took 107 minutes.

Reproducibility
---------------

The synthesized netlist of the clone equals, byte for byte, the one of the
working build made hours before. The placed, clock-tree and final DEFs equal,
outside their header lines, those of layout G of run 17, built from the same
flow in another folder. ``signoff/rtu_power.toml``, which ``make signoff``
writes from the layout, came out unchanged. Extraction is the one step seen to
vary between two runs at the same thread count: the SS and FF SPEFs of the
hand-off, written in two sessions, number the nodes of some nets differently,
while every net's total capacitance agrees (run 19). The sign-off figures
equal those that the record run read from layout G, so the comparison with
the record passed with no figure moved.

Result
------

The sign-off gave SIGNOFF PASS with its figures compared with the record::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rtu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``frozen`` and ``rebuilt`` do not apply because the configuration lists no
frozen or rebuilt view, ``antenna`` because the kit has no antenna rules, and
``levels`` because the block has no hardened sub-block. ``lock`` had nothing
to compare in the clone (see Not covered). The goals include the outline
frozen with the RTL, which the die meets at 64,129.3 of at most 64,130 um2.

Figures
-------

=================================  ================  ================
Figure                             Run 13 (layout    Run 18
                                   of run 11)
=================================  ================  ================
Setup at SS, worst over modes      +37.3 ps          +27.3 ps
Setup at TT, FF                    +180.6, +254.6    +164.7, +241.5
Hold at FF                         +11.2 ps          +10.7 ps
Hold at TT, SS                     +18.8, +29.8      +17.0, +28.1
Placed cells                       118,687           117,581
Cell area                          23,051 um2        22,947 um2
Wire length                        1,317 mm          1,208 mm
Vias                               1,470,831         1,399,184
Power on the workload (TT)         71.9 mW           70.1 mW
Static IR drop                     0.27% (1.89 mV)   0.28% (1.94 mV)
Clock skew, port skew              30.9, 17.7 ps     29.6, 15.8 ps
Clock slew at TT                   24.7 ps           24.7 ps
Coverage, lines and branches       99.2%, 99.0%      99.5%, 99.3%
Mutants, all and control           96.7%, 90.0%      96.7%, 90.0%
=================================  ================  ================

Setup lost 10 ps, on the port path from ``res_ready`` to the intake's ready
clock gate, whose margin depends on where the placer puts the gate (runs 17 and
19). The shorter
scan links of run 17 took 109 mm of wire and 72,000 vias out of the layout.

The project's own checks in the same call::

    69 passed, 0 failed                         floorplan
    73 passed, 0 failed                         placed
    74 passed, 0 failed                         routed
    mirror: M7 reservation and layers clean
    SCAN PASS
    XCHECK PASS                                 unknown start and two random starts
    timing: setup ss 6_final_filled_x2.spef: wns 20.4 ps, tns 0.0 ps, 0 failing endpoints
    timing: hold ff 6_final_filled.spef: wns 11.0 ps, tns 0.0 ps, 0 failing endpoints
    cells 117581 (L 117581), SLVT share 0.00 %, cap 28 %

Not covered
-----------

The lock check had nothing to compare in the clone, which has no copy of the
locked limits beside it. ``signoff lock`` run in the clone afterwards, with
them in place, gave LOCK PASS, and the working repository's own sign-off runs
compare them. The run was not repeated at another thread count. The short
excerpt of the report is in this folder.
