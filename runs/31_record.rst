Run 31: the record of release 1.2
=================================

The layout of release 1.2 is the final layout of run 29, trial f, built in the
working build from commit b5ee5c1 with eight threads. Its figures were written
into ``runs/signoff.csv`` by two sign-off calls with ``--record``, before the
release run (run 32), since sign-off refuses ``--record`` together with
``--release``::

    make finish gds power-sources reserved-timing THREADS=8
    signoff run signoff/rtu.toml --only bench,size,placement,routing,power,slack --record -j 10
    signoff run signoff/rtu.toml --only constrained,exceptions --record -j 14

The first call took 47 minutes, most of it in the routing check's rule deck,
and renewed the figures of its six checks; they were committed with commit
eea61fe, whose message names only the specification's edit that went with
them. The second took 91 minutes and
renewed the timing audit's figures (``timed_endpoints``, ``exceptions``,
``excepted_endpoints``), which the store's smaller netlist moves and which the
record of release 1.1 had carried over from release 1.0: the timed endpoints
went from 159,714 to 135,938, beyond the record's 2%, and the two exceptions
and no excepted endpoint stayed. Its figures are commit 93bfa0a, the release
commit of release 1.2.

The release run (run 32) was started from a fresh clone of commit 4d4d48c
while this second call was still running, to finish within the session. When
the call ended, its figures were committed as 93bfa0a, which changes nothing
but ``runs/signoff.csv``, and the clone was fast-forwarded to it at 20:01 UTC,
21 minutes into run 32 and 5 minutes after its sign-off call had started. The
record check, which needs the other checks' figures, compares them at the end
of the call. The layout and every other input of run 32 are the same at both
commits.

A first record call on trial c' was stopped after its power check, when the
one-gate change of trial f was taken, and wrote nothing.

=================================  ======================  ======================
Figure                             Release 1.1 (run 26)    Release 1.2 (run 31)
=================================  ======================  ======================
Synthesized cells                  91,090                  85,908
Placed cells                       109,540                 99,966
Registers                          38,802                  32,830
Cell area (placed)                 22,469 um2              20,002 um2
Die                                277.280 x 231.120 um    269.600 x 224.640 um
Die area                           64,085 um2              60,563 um2
Setup at SS, TT, FF (``func``)     +38.2, +178.2, +250.1   +40.3, +174.3, +247.9
Hold at FF, TT, SS                 +9.0, +16.0, +19.0      +11.7, +18.7, +30.9
Power on the workload (TT)         69.62 mW                69.36 mW
Clock network power                11.38 mW                10.75 mW
Macro power                        28.74 mW                28.71 mW
Wire length                        1,196 mm                1,089 mm
Vias                               1,399,452               1,297,043
Router violations                  0                       0
Node steps per cycle               2.228                   2.228
=================================  ======================  ======================

Lines from the two calls::

    PASS  size         2 of 2 items passed, 48 s
    PASS  bench        15 of 15 items passed, 77 s
    PASS  placement    4 of 4 items passed, 99 s
    PASS  slack        36 of 36 items passed, 1831 s
    PASS  power        3 of 3 items passed, 1958 s
    PASS  routing      6 of 6 items passed, 2791 s
    SIGNOFF PARTIAL rtu (not signed off): 6 passed; not applicable: record
    PASS  exceptions   3 of 3 items passed, 5474 s
    PASS  constrained  19 of 19 items passed, 5474 s
    figures: timed_endpoints=1.3594e+05 exceptions=2 excepted_endpoints=0

Not covered
-----------

A record run is no sign-off: run 32 is. The other checks of sign-off ran only
there.
