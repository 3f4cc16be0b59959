Run 37: the hand-off views of release 1.3
=========================================

The views were built at commit 03c7445, the commit of release 1.3's release
sign-off (run 36), while that sign-off was still running. So as not to touch
the clone that sign-off was reading, a second clone of the same commit was
made. The release clone's ``build/synth``, ``build/layout``, ``build/r15`` and
``build/tb`` were copied into its empty build folder once the release clone
had rebuilt release 1.2's database. With eight threads, as in the release
run::

    make eco-handoff THREADS=8 RUN=37
    MODEL_CRPR=1 make THREADS=8 LAYOUT_DIR=build/eco/layout \
        RESERVED_DIR=build/eco/r15 -o build/eco/layout/5_route.odb \
        HANDOFF_DIR=build/eco/handoff MODEL_DIR=build/eco/model_check_crpr \
        handoff-model-check

``make eco-handoff`` runs ``make handoff``, ``handoff-check-bad``,
``handoff-model-check`` and ``handoff-model-check-bad`` on the ECO's database,
``build/eco/layout/6_final``. No stage of release 1.2's layout ran again,
because every stage's stamp matched its inputs. The ECO stage, the release
1.2 repair, reserved-track and finish stages, and the GDS merge ran in the
second clone from 05:00 to 05:02 UTC. The views were written by 05:05, and
the model checks ended at 05:10.

Database
--------

The ECO's ``6_final.def`` has the same sha256 (``1088768eb55a...``) as the
one in the working build from which run 34's figures come. Release 1.2's
``6_final.def`` rebuilt in the release clone has the same sha256
(``75293e75ed6c...``) as that of release 1.2's own release clone (run 32).
The ECO stage printed the same choices as in run 34: 116 patch cells,
39 compare cells removed, the twelve bits in chains 99, 97, 95, 91, 89, 87,
80, 76, 75, 72, 66 and 32, 99,927 start cells locked, 153 new nets routed and
144 start nets extended, 0 routing violations, and 100,100 cells at the end.

Results
-------

* The hand-off check passed 37 of 37 checks (``check_handoff: 0 failed``).
  They include the M7 reservation in the abstract (1,800 blockages, none on or
  beside a reserved track), both SDC modes, the GDS against the layout
  (1,028,602 placements), and the two SPEFs. The check
  ``corners/clock_to_output`` compares the two Liberty views: at the least slew
  and load the latest output is 642.6 ps at SS and 343.2 ps at FF, and every
  output is slower at SS, at least 1.64 times. Each view is written in a
  session with only its own corner's libraries loaded. A fast view written
  with several corners loaded would carry the slow clock-to-output and hide
  hold misses at the top; this check refuses such a view (see below).
* ``make handoff-check-bad`` refused each of its seven broken views. Each
  failed on the intended check: the raw abstract (``lef/m7_reserved``), a
  missing pin (``lef/pins``), the SS view given as the FF one
  (``corners/clock_to_output``), the source SDC (``sdc/standalone``), a GDS
  without taps (``gds/instances``), half an FF SPEF (``spef/corners``), and
  the ``func`` SDC given as ``shift`` (``sdc_shift/mode``).
* ``make handoff-model-check`` gave MODEL PASS at SS (the reserved tracks
  filled, coupling doubled) and at FF, over 1,444 port checks at each corner.
  No port reads more than +0.01 ps above flat timing. The most pessimistic is
  ``res_ready`` hold, 5.09 ps below flat at SS and 2.58 ps at FF, inside the
  10 ps bound (release 1.2, run 33: 1.9 ps, on ``scan_out`` hold at SS).
* ``make handoff-model-check-bad`` refused both broken inputs: a Liberty view
  of the wrong corner (1,307 failures) and a report cut in half (723).
* The eight views other than the GDS have the same sha256 as those that run 34
  built in the working build. The GDS differs in its header's date records.

The hand-off stage's own slack printout read +32.2 ps setup at SS, +29.0 ps
hold at SS, +252.2 ps setup at FF, +11.6 ps hold at FF and +5,488.9 ps setup
in ``shift`` at SS. Its line "with the reserved tracks filled" (+20.5 ps)
counts port budgets from the older reference. Run 35 found this error and
corrected ``make reserved-timing``, which reads +15.5 ps on this database
(run 34). The printout was left as it is, because release 1.2's hand-off
stage shares it.

Common-path credit
------------------

With ``MODEL_CRPR=1`` no port reads higher through the model than it reads
flat with credit, so the model is never optimistic. It reads up to 27.9 ps
lower on ``scan_out`` at SS and 16.9 ps at FF, and up to 23.0 ps lower on the
ready and valid outputs at SS (13.8 ps at FF). That fails the check's 10 ps
bound for pessimism, as on release 1.2 (run 33: 40.4 ps on ``scan_out`` and
16.4 ps on ready and valid at SS). A top does not get that credit, so budget
against the figures through the model (RTU integration notes, section Port
timing).

Views
-----

``build/eco/handoff/manifest.txt`` names commit 03c7445 and run 37. Its sha256
values are::

    8657c81bd7d1b0976e4a020bdc489020dfe037c609002768577ff4ac2c5b9bdf  rtu.gds
    caa38001d844aec8573e5fdfe9f3f763113224f0d1997315829d2203c98b6c99  rtu.v
    97651b960781b7ec6ce1c0ecb01bef04e39514c37a5aea78ea8150c8acd179ee  rtu_func.sdc
    6a1e1bff45ba3b4466bc06ab3287ca293dfe745d581074a9ec324d7ae4eb9a57  rtu_shift.sdc
    e052a6f5cf1966043d8cce8026849ca676a5798e29dc890aa41bcf2048370283  rtu_ss.spef
    a1fd4a053d16937a334f3ba6377810bf830ea9912dd9836d7b187b5eb2a1b7a7  rtu_ff.spef
    d7e54d1d1789cf037f4c0d021a1fb1d3e8873b6bf7a3ecde40a90018ba1b0243  rtu.lef
    3a93063ca2d929c9231bae7e641e06f0a7db23bcd33bc7ec025a87e2b0ade74a  rtu_ss.lib
    a04c5a01769426f9cf2472616f5c1cfeeabad3a6178a9948f6006d703f935bba  rtu_ff.lib

Not covered
-----------

* The views were built from a copy of the release clone's build folder in a
  second clone of the same commit, not in the release clone itself. The ECO
  stage ran again in that clone, with the same thread count, and gave the
  same ``6_final.def``. Run 36 compares it with the release clone's own.
* Neither the top's flat timing with several copies nor a top built on these
  views was run.
