Run 32: the release sign-off of release 1.2
===========================================

The release sign-off ran in a fresh clone of the repository with an empty
build folder and the locked limits beside it, with eight threads for the
layout and eleven for sign-off::

    make signoff THREADS=8 SIGNOFF_ARGS="--release -j 11 --out build/signoff_release"

The clone was made at commit 4d4d48c and fast-forwarded to the release commit
93bfa0a 21 minutes in, 5 minutes after its sign-off call had started. 93bfa0a
changes only ``runs/signoff.csv``, with the timing audit's figures of record
run 31 (RTU runs, run 31). The call took 2 h 18 min and ended::

    SIGNOFF PASS rtu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check that applies passed with the release bars, in both modes and at
every corner, among them lock against the locked limits and record against
``runs/signoff.csv`` (18 of 18 figures within 2%). The project's own checks
passed in the same call (floorplan and routed-layout checks, scan shift,
four-state reset, reserved-track timing and the SLVT share). The check lines
and figures are in ``32_signoff_excerpt.txt``.

==================================  ======================  ======================
Figure                              Release 1.1 (run 27)    Release 1.2 (run 32)
==================================  ======================  ======================
Placed cells                        109,540                 99,966
Setup at SS, TT, FF                 +38.2, +178.2, +250.1   +40.3, +174.3, +247.9
Hold at FF, TT, SS                  +9.0, +16.0, +19.0      +11.7, +18.7, +30.9
Power on the workload (TT)          69.6 mW, clock 11.4     69.4 mW, clock 10.8
Static IR drop, VDD and VSS         0.31%, 0.28%            0.28% (1.97 mV), 0.26%
Clock skew, port skew               72.2, 18.5 ps           45.6, 18.0 ps
Clock-pin slew at TT                29.6 ps                 26.7 ps
Coverage, lines and branches        99.5%, 99.3%            99.5%, 99.3%
Mutants, all and control            96.7%, 90.0%            96.7%, 90.0%
DRC, LVS, router                    0, pass, 0              0, pass, 0
==================================  ======================  ======================

The hand-off views of the release are run 33.

Not covered
-----------

The record figures of the timing audit were committed while this run was going
(run 31), so the run started at one commit and ended at the next, which
differs only in that file. The top's flat timing with several copies was not
run. Power and IR drop rest on the SRAMs' typical-only views and are
estimates.
