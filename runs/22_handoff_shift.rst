Run 22: hand-off views with the shift SDC
=========================================

This run builds the hand-off views again from the layout of run 18, release
1.0, now with the ``shift`` SDC among them. It ran in a fresh clone of commit
e9a17b5 whose ``build/`` held the layout and reserved-track folders of the
release clone, linked file by file and read only. ``make`` was told with ``-o``
that ``6_final.odb``, ``6_final.gds`` and the filled extraction were up to date,
so no layout stage ran; every view was written again, since the clone's
scripts were newer than the copied views::

    make handoff RUN=18 THREADS=4
    make handoff-check-bad THREADS=4
    make handoff-model-check THREADS=4
    make handoff-model-check-bad THREADS=4

The first call was made at commit f2f9079 and took 1 min 41 s. At that commit
``make handoff-check-bad`` depended on ``handoff`` and wrote the manifest again
without the run, so commit e9a17b5 makes it depend on the views alone, and
``make handoff RUN=18`` was called once more at e9a17b5. That call rewrote no
view, passed the check and wrote the manifest that names e9a17b5 and run 18.
``make handoff-check-bad`` then took 5 min 34 s, most of it in copying the GDS
without its tap cells.

Views
-----

The session of the shift mode reads the routed block at SS with the hand-off
extraction and the shift constraints without their driving cells, and writes
them as timed::

    handoff: shift ss worst max slack 5482.1 ps
    handoff: shift ss worst min slack 27.4 ps

Like the ``func`` file, ``rtu_shift.sdc`` counts each port's delay from the
clock pin of one flop at the tree's mean arrival, named with
``-reference_pin``, and stands without any script of ours.

The other eight views are byte for byte those of release 1.0: their sha256 in
the new manifest equal the ones in the manifest of run 19.

=================  ================================================================
View               sha256 (first 16), run 22
=================  ================================================================
``rtu.gds``        043d8a1aa7e5e213, as in run 19
``rtu.v``          0afb8575ed030333, as in run 19
``rtu_func.sdc``   995171b558440ef4, as in run 19
``rtu_shift.sdc``  30bb7a97bf9bc3a7, new
``rtu_ss.spef``    e0c183ced8d5d974, as in run 19
``rtu_ff.spef``    db8d1151a5ef3c9a, as in run 19
``rtu.lef``        a0993ca4eb610e54, as in run 19
``rtu_ss.lib``     684e6e9665ebff62, as in run 19
``rtu_ff.lib``     22040a5241781fe2, as in run 19
=================  ================================================================

Checks
------

The hand-off check passed all 37 of its checks (0 failed). The four new ones
are on the two SDC files::

    PASS sdc/mode: clock period [1000.0] ps (wanted 1000), scan_en held at ['0'] (wanted 0)
    PASS sdc_shift/standalone: 1752 lines, 0 that run or call scripts, such as []
    PASS sdc_shift/ports: clock clk defined 1 times, 721 of 721 ports with max and min delays, without: []
    PASS sdc_shift/mode: clock period [10000.0] ps (wanted 10000), scan_en held at ['1'] (wanted 1)

``make handoff-check-bad`` refused all seven broken views, the six of run 19 on
the same checks as there, and the new one::

    shift: FAIL sdc_shift/mode: clock period [1000.0] ps (wanted 10000), scan_en held at ['0'] (wanted 1)

``make handoff-model-check`` on the rebuilt views printed the same comparison
as run 21, line for line: MODEL PASS at FF, and MODEL FAIL at SS on the same two
setup checks of ``scan_out[70]`` and ``scan_out[80]``, 2.03 and 2.06 ps
optimistic. ``make handoff-model-check-bad`` refused both broken models.
