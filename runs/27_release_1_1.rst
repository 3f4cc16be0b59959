Run 27: the sign-off of release 1.1
===================================

Release 1.1 is commit e5358f5. We cloned the repository into a new folder,
linked ``build/`` to an empty one, put the locked limits beside the clone so
that the lock check could compare them, and called::

    make signoff THREADS=8 SIGNOFF_ARGS="--release --out build/signoff_release"

This one call builds synthesis and every layout stage from nothing, runs the
project's own checks, and then runs the sign-off command with its release
bars in an output folder of its own, compared with ``runs/signoff.csv``. For
release 1.0 ``make signoff`` and the release run were two calls (runs 18 and
20). Here the release bars were given to the sign-off of ``make signoff``
itself, since both would have judged the same layout and a second whole
sign-off takes nearly two hours. The call took 107 minutes. The views of run
28 were written in the same clone beside its sign-off.

Rebuild
-------

The clean build gave the same synthesized netlist as the working build of run
26, byte for byte, and the same placed, clock-tree and final DEFs outside their
header lines. Layout and own checks took about 13 minutes before the sign-off
began.

Result
------

The project's own checks passed: floorplan (69), placement (73) and routed
layout (74 items), the M7 reservation of the mirror, scan shift through all
100 chains, the four-state reset check from an unknown and two random starts,
reserved-track timing (+10.8 ps at SS with the coupling counted twice) and the
SLVT share. The sign-off ended with::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       10 of 10 items passed, 3986 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rtu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With ``--release`` nothing may stand open, and no check did. ``frozen`` and
``rebuilt`` do not apply because the configuration lists no frozen or rebuilt
view, ``antenna`` because the kit has no antenna rules, and ``levels`` because
the block has no hardened sub-block. The two rows of ``signoff/pending`` are
the project's own and no check of sign-off. The clocks check took the intake's
second entry, clocked 41 to 45 ps ahead of the mean, as the offset that the
configuration lists, and held every other register on a port path within its
window (port skew 18.5 ps). The check lines are kept beside this record.

=================================  ==================  ==================
Figure                             Release 1.0         Release 1.1
                                   (runs 18 and 20)    (run 27)
=================================  ==================  ==================
Setup at SS, worst over modes      +27.3 ps            +38.2 ps
Setup at TT, FF                    +164.7, +241.5      +178.2, +250.1
Hold at FF                         +10.7 ps            +9.0 ps
Hold at TT, SS                     +17.0, +28.1        +16.0, +19.0
Synthesized, placed cells          96,630, 117,581     91,090, 109,540
Cell area                          22,947 um2          22,469 um2
Die area                           64,129.3 um2        64,085.0 um2
Wire length                        1,208 mm            1,196 mm
Power on the workload (TT)         70.1 mW             69.6 mW
Clock network power                11.6 mW             11.4 mW
Static IR drop, worst rail         0.28% (1.94 mV)     0.31% (2.18 mV)
Clock skew, port skew              29.6, 15.8 ps       72.2, 18.5 ps
Clock-pin slew at TT               24.7 ps             29.6 ps
DRC, LVS, router                   0, pass, 0          0, pass, 0
Coverage, lines and branches       99.5%, 99.3%        99.5%, 99.3%
Mutants, all and control           96.7%, 90.0%        96.7%, 90.0%
Node steps per cycle               2.228               2.228
=================================  ==================  ==================

The clock skew grew, because the SRAM gates and the intake's gates now take
their clock higher on the tree on purpose (run 25). The skew that matters for
a port is the port skew, which stayed within sign-off's window.

Not covered
-----------

The placed size (109,540 cells against 100,000) and the global-route reserve
(71 gcell edges over it) are missed targets of the project's own and stand in
``signoff/pending``. The top's flat timing with several copies of the block
was not run. Power and IR drop rest on the SRAMs' typical-only views and are
estimates.
