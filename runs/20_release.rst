Run 20: the release sign-off of release 1.0
===========================================

Release 1.0 is commit 1d8641d. Its three runs were made in one fresh clone of
the repository whose ``build/`` linked to an empty folder: ``make signoff``
(run 18), ``make handoff RUN=18`` (run 19) and, after them, the sign-off
command with its release bars::

    signoff run signoff/rtu.toml --release --out build/signoff_release -j 10

It ran with its own output folder, so the report of run 18 stayed in place, and
with ten cores, since nothing else ran beside it. The locked limits were beside
the clone this time, so the lock check compared them.

The run was started at once after run 18. The check lines that it had printed
when this record was written are in the excerpt beside it: every check that had
ended had passed, lock among them, and routing, IR drop, goals, faults and
record had not yet ended. Its verdict is therefore not part of this record,
and the release bars are open until it is.

The release record is this file together with the records of runs 18 and 19.
The README's release section names the commit, the runs, the hand-off views
and the open items. Later commits change only documents, run records, CI and
the labels of the hand-off check.
