Run 28: the hand-off views of release 1.1
=========================================

The views of release 1.1 were written in the fresh clone of commit e5358f5
whose ``make signoff`` is run 27, once that call had built the layout and run
the project's own checks, and beside its sign-off. The targets ran with four
threads::

    make handoff RUN=28
    make handoff-check-bad
    make handoff-model-check
    make handoff-model-check-bad

Together they took 4 min 52 s.

Views
-----

``make handoff`` wrote the nine views (GDS, netlist, ``func`` and ``shift``
SDC, SPEF at SS and FF, LEF, Liberty at SS and FF) and a manifest that names
commit e5358f5 without local changes and run 28. Each corner's Liberty now
goes through the output probes of run 24. The hand-off check passed 37 of 37
checks, among them::

    PASS lef/m7_reserved: 1852 M7 blockages, 0 shapes on or beside a reserved track, such as []
    PASS sdc_shift/mode: clock period [10000.0] ps (wanted 10000), scan_en held at ['1'] (wanted 1)
    PASS gds/instances: 1074123 cell placements against 1074123 components of the layout
    PASS spef/corners: 113530 of 113530 nets with the same total capacitance to 0.5% at SS and FF
    PASS corners/clock_to_output: latest output at the least slew and load 661.1 ps at SS, 355.7 ps at FF

The sessions that wrote the views read setup +27.6 ps and hold +18.7 ps at SS,
+10.8 ps at SS with the reserved tracks filled and their coupling counted
twice, hold +9.1 ps at FF, and in ``shift`` mode setup +5,478 ps at SS.

``make handoff-check-bad`` refused each of its seven broken views: the raw
abstract, an abstract without ``leaf_valid``, the SS Liberty handed in as the
FF one, the source SDC, a GDS without its taps, an FF SPEF cut short, and the
``func`` SDC handed in as the ``shift`` one.

The same views had been written in the working build at commit eeb5daf from
the same layout. Eight of the nine are byte for byte the same. The GDS files
have the same size and differ only in the dates of their 127 library and
structure header records.

Model against flat
------------------

========  =================  =====================  ============
Corner    Port checks        Model minus flat, ps   Verdict
========  =================  =====================  ============
SS        1,444              -3.45 to +0.00         MODEL PASS
FF        1,444              -1.86 to +0.01         MODEL PASS
========  =================  =====================  ============

No port reads more than 0.01 ps above flat, against the bound of 2 ps, and
the most pessimistic is the hold of ``disp_valid`` at SS, 3.45 ps below flat,
against the bound of 10 ps. ``make handoff-model-check-bad`` refused the SS
model read as the FF one (1,396 failures) and a model report cut after its
first half (723 failures).

The flat sessions take no common-path credit inside the block, as in run 21.
The comparison with that credit (``MODEL_CRPR=1``) was not run.
