Run 20: the release sign-off of release 1.0
===========================================

Release 1.0 is commit 1d8641d. Its three runs were made in one fresh clone of
the repository whose ``build/`` linked to an empty folder: ``make signoff``
(run 18), ``make handoff RUN=18`` (run 19) and, after them, the sign-off
command with its release bars::

    signoff run signoff/rtu.toml --release --out build/signoff_release -j 10

It ran with its own output folder, so the report of run 18 stayed in place, and
with ten cores. The locked limits were beside the clone this time, so the lock
check compared them.

The first call was started at once after run 18. Every check that it had ended
had passed, lock among them, when it was stopped from outside, with routing,
IR drop, goals, faults and record still running. The command was
then called again, unchanged, in the same clone at the same commit, and that
second call is this run. Nothing else in the clone had changed between the two
calls. Beside it ran the short timing sessions of runs 21 and 22 on four
threads, in other folders, and for 17 minutes near its end, while only two
single-threaded timing audits of it were left, a CI run on eight threads. It
took 121 minutes, and its largest process peaked at 14.8 GB of memory.

It ended with::

    SIGNOFF PASS rtu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With ``--release`` nothing may stand open, and no check did: every check that
applies passed, lock against the locked limits and record against
``runs/signoff.csv`` (18 of 18 items) among them, and no check was excused by
the pending list. Its only row, ``layout_cells`` (117,581 placed cells against
about 50,000), is one of the project's own targets, not a sign-off check, so it
stays open as the README says and is not part of this verdict. The figures
that the run printed are those of run 18: setup slack +27.3 ps, hold slack
+10.7 ps, 2.228 node steps per cycle, 70.1 mW, a die of 64,129 um2 and
1,207.8 mm of wire.

The whole list of check lines is in the excerpt beside this record.

The release record is this file together with the records of runs 18 and 19.
The README's release section names the commit, the runs, the hand-off views
and the open items.
