Run 24: the hand-off model no longer optimistic on outputs
==========================================================

In run 21 the hand-off Liberty model read the setup of ``scan_out[70]`` and
``scan_out[80]`` at SS up to 2.06 ps higher than the flat block, beyond the
model check's bound of 2 ps. This run finds the cause and changes how the
model is written, so that no output reads higher through the model than flat
at either corner. The bound stays at 2 ps.

The run used the layout and reserved-track folders of release 1.0, copied into
a build folder of its own. ``make`` was told with ``-o`` that ``6_final.odb``,
``6_final.gds`` and both filled extractions were up to date, so no layout stage
ran. The calls below ran at commit c07c7a6 with four threads::

    make handoff RUN=24 THREADS=4 -o build/layout/6_final.odb -o build/layout/6_final.gds \
        -o build/r15/6_final_filled_x2.spef -o build/r15/6_final_filled.spef
    make handoff-model-check THREADS=4
    make handoff-model-check-bad THREADS=4

``make handoff`` took 1 min 12 s and the model check 6 s. ``make
handoff-check-bad`` ran on the views of an earlier call whose scripts differed
from c07c7a6 only in comments, and whose summary lines were the same.

Cause
-----

We timed ``scan_out[80]`` flat without derates at a range of port loads, and
compared it with the late clock-to-output table of the SS model (rising
output, clock slew 0). The table's load axis starts at the pin's own 22.56 fF
and goes on at 46.08 and 92.16 fF, so the 10 fF of the west budget falls in
the middle of the first segment:

==========  ==========  ===========  ==============
Port load   Flat (ps)   Model (ps)   Model - flat
==========  ==========  ===========  ==============
0 fF        572.67      572.82       +0.15
4 fF        585.29      583.62       -1.67
7 fF        593.86      591.72       -2.14
10 fF       601.78      599.82       -1.96
23.52 fF    636.17      636.32       +0.15
45 fF       689.34      689.17       -0.17
==========  ==========  ===========  ==============

At the table's points the model is exact to 0.15 ps. Between them the flat
delay bends, because the last inverter drives 38.7 ps of output wire, and a
straight line between the points reads the output up to 2.1 ps early. The
top's 5% derate makes the 1.96 ps at 10 fF into the 2.06 ps of run 21. The
model's tables keep only two to six load points (three to five on most
outputs), so this can happen on any output with a long wire.

The other candidates were ruled out:

* the derates are the same on both sides (5% on every delay flat, 5% on the
  model's arcs), and the arcs themselves are nominal, as the table above shows;
* the top sees the same total load as the flat block (22.56 + 10 fF);
* common-path credit is off on both sides and plays no part in a
  clock-to-output arc;
* the slew at the port is an end point here and changes no slack.

Fix
---

The hand-off session now writes the model as ``rtu_<corner>_raw.lib`` and then
times every output flat at nine port loads (0, 2, 4, 7, 10, 15, 20, 30 and 45
fF), without derates like the arcs, for both edges and both the latest and the
earliest path. ``scripts/output_margin.py`` reads the two and writes
``rtu_<corner>.lib``. Each late table is raised by the most that a flat arrival
lies above it at those loads, and each early table is lowered by the most that
it lies above a flat arrival. A gap within the file's 0.01 ps is left alone.
The rule is redone with each new layout, since it runs in ``make handoff``.

=======  ======================  ======================
Corner   Late tables raised      Early tables lowered
=======  ======================  ======================
SS       175 of 554, most 2.15   48 of 554, most 0.44
         ps (``scan_out[80]``)   ps (``scan_out[51]``)
FF       71 of 554, most 1.39    19 of 554, most 0.23
         ps (``scan_out[7]``)    ps (``scan_out[31]``)
=======  ======================  ======================

Every other view is byte for byte that of release 1.0 (run 22), and the raw
models are the release's ``rtu_ss.lib`` and ``rtu_ff.lib``. The new models are
``rtu_ss.lib`` 368090fdf666fabc and ``rtu_ff.lib`` 463fc92677b17017 (sha256,
first 16).

Result
------

Worst model minus flat slack over the timed ports, in ps (a positive figure is
optimism):

=======  ===========  ==============  ==============
Corner   Check        Run 21          This run
=======  ===========  ==============  ==============
SS       setup, out   +2.06           +0.00
SS       hold, out    +0.26           +0.00
SS       setup, in    +0.00           +0.00
SS       hold, in     +0.01           +0.01
FF       setup, out   +0.60           +0.00
FF       hold, out    +0.00           +0.00
FF       setup, in    +0.01           +0.01
FF       hold, in     +0.00           +0.00
=======  ===========  ==============  ==============

The most pessimistic output setup now reads 1.79 ps below flat at SS
(``scan_out[21]``, 1.01 before) and 1.31 ps at FF (``scan_out[7]``, 0.56
before). Hold stays at most 1.93 ps below flat (``scan_out[28]`` at SS), so
every port is far inside the bound of 10 ps. The inputs did not change.
The two ports of run 21 now read::

    scan_out[70] max: model +146.95 ps, flat +146.96 ps
    scan_out[80] max: model +173.87 ps, flat +174.07 ps

and the comparison passes at both corners::

    scan_out output          setup    100       0      +45.73       +44.93  -1.79 to +0.00
    scan_out output          hold     100       0      +51.85       +51.65  -1.93 to +0.00
    MODEL PASS
    scan_out output          setup    100       0     +284.72      +284.56  -1.31 to +0.00
    scan_out output          hold     100       0      +20.34       +20.27  -0.94 to +0.00
    MODEL PASS

The worst west output through the model is now +44.9 ps at SS
(``scan_out[89]``, +45.1 in run 21). The other three figures of the output
table in the integration notes are unchanged.

The hand-off check passed 37 of 37, with the SS model still at least 1.59
times the FF one on every output::

    PASS corners/clock_to_output: latest output at the least slew and load 661.8 ps at SS, 363.5 ps at FF (at the greatest 984.1 and 639.4), SS at least 1.59 times FF, 0 outputs not slower, such as []

``make handoff-check-bad`` refused its seven broken views on the expected
checks, and ``make handoff-model-check-bad`` failed both broken models as in
run 21::

    corner: 1389 failures, first: FAIL disp_data[0] max: model +426.17 ps, flat +388.66 ps, the model is 37.51 ps optimistic
    half: 723 failures, first: FAIL leaf_data[17] min: only in the flat report

Not covered
-----------

The probes are taken with a sharp edge at ``clk``, and the same shift is put
on every row of a table, so the rule assumes that the bend does not depend on
the clock's slew. Loads above 45 fF were not probed. The comparison with common-path credit
(``MODEL_CRPR=1``) was not run again. The hand-off views of
release 1.0 were not changed. The views of release 1.1 are written with this
rule and pass the model check (RTU runs, run 28).
