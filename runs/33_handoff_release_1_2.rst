Run 33: the hand-off views of release 1.2
=========================================

The views were built from the layout of the release sign-off (run 32), at
commit 93bfa0a, while that sign-off was still in its last checks. So as not to
touch the clone that sign-off was reading, a second clone of the same commit
was made and the release clone's ``build/synth``, ``build/layout``,
``build/r15`` and ``build/tb`` were copied into its empty build folder, with
four threads::

    make handoff RUN=33
    make handoff-check-bad
    make handoff-model-check
    make handoff-model-check-bad
    make handoff-model-check MODEL_CRPR=1 MODEL_DIR=build/model_check_crpr

No layout stage ran again: every stage's stamp matched its inputs. ``make
handoff`` took 3 min 35 s, and the manifest names commit 93bfa0a and run 33.

Results
-------

* The hand-off check passed 37 of 37 checks, both SDC modes among them
  (``check_handoff: 0 failed``).
* ``make handoff-check-bad`` refused each of its seven broken views (raw
  abstract, a missing pin, the SS view as FF, the source SDC, a GDS without
  taps, half a SPEF, and the ``func`` SDC as ``shift``).
* ``make handoff-model-check``: MODEL PASS at SS and FF. No port reads more
  than +0.01 ps above flat timing, and the most pessimistic reads 1.9 ps below
  it (``scan_out`` hold at SS).
* ``make handoff-model-check-bad`` refused both broken inputs (a Liberty of
  the wrong corner, 1,309 failures; a report cut in half, 723).
* The eight views other than the GDS have the same sha256 as those that ``make
  handoff RUN=31`` built in the working build from the same layout (RTU runs,
  run 29). The GDS differs in its header date records.

Common-path credit
------------------

``MODEL_CRPR=1`` times the flat block with credit for the clock path that a
port's flop shares with the reference flop inside the block, as the block's own
sign-off does. It was not run on release 1.1. On release 1.2 no port reads
higher through the model than flat with credit; the model reads up to 16.4 ps
lower on the ready and valid outputs and up to 40.4 ps lower on ``scan_out``
at SS (10.4 and 24.1 ps at FF), so the comparison fails its 10 ps bound for
pessimism, as it did on release 1.0 (RTU runs, run 21). The credit is real
inside the block but a top does not get it, so the figures through the model
are the ones to budget against (RTU integration notes, section Port timing).

Not covered
-----------

The views were not built in the release clone itself, but from a copy of its
build folder in a second clone of the same commit.
