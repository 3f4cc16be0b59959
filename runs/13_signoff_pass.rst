Run 13: make signoff compared with the record
=============================================

With the figures of run 12 in ``runs/signoff.csv`` and the rows for ``record``
and the filled reserved tracks out of ``signoff/pending``, ``make signoff`` ran
again at commit bb0370f (flow as of 946b266). Every stage was up to date, so the
layout is that of run 11. The project's own checks passed as in run 12, and the
sign-off ran with ``-j 8`` in 105 minutes, comparing its figures with the
record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rtu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures equal those of run 12 (setup +37.3 ps at SS, hold +11.2 ps at FF,
0.27% IR drop, 71.9 mW). ``frozen`` and ``rebuilt`` do not apply because the
configuration lists no frozen or rebuilt view, ``antenna`` because the kit has
no antenna rules, and ``levels`` because the block has no hardened
sub-block. The short excerpt of the report is in this folder.

Two of the project's own targets are still missed and stay in
``signoff/pending``: the placed size against the planned 50,000 cells, and the
64 gcell edges that global routing leaves one track over its reserved capacity.
