Run 36: the release sign-off of release 1.3
===========================================

The release sign-off ran in a fresh clone of commit 03c7445 with an empty
build folder and the locked limits beside it, with eight threads for the
layout and for sign-off::

    make signoff THREADS=8 SIGNOFF_ARGS="--release --out build/signoff_release" \
        ECO_SIGNOFF_ARGS="--release --out build/signoff_release_eco"

The clone stayed at 03c7445 and in its place from start to end. The call
started at 04:39 UTC and ended at 09:23, 4 h 44 min in all:

* 04:39 to 04:46, synthesis and release 1.2's layout to GDS. Every stage ran
  from nothing. The final DEF has the same sha256 (``75293e75ed6c...``) as
  that of release 1.2's own release clone (run 32).
* 04:46 to 04:54, the project's own checks on release 1.2's layout: the
  floorplan, placed and routed layout checks, the M7 reservation on the
  mirror, scan shift through all 100 chains, the four-state reset in three
  runs, reserved-track timing and the SLVT share.
* 04:54 to 07:07, sign-off of ``signoff/rtu.toml`` with the release bars::

      SIGNOFF PASS rtu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

* 07:07 to 07:18, the patched copy, its cases (``CASES KEPT``: every frame
  of release 1.2's cases came back unchanged), its synthesis (86,255 cells),
  the ECO to GDS, and the project's own checks on the ECO (``make
  eco-checks``): the routed layout check (74 passed, 0 failed, 32,842 flops in
  100 chains of 328 to 329), the M7 reservation on the mirror, ``SCAN PASS``
  through every chain of the ECO's netlist (379 shift cycles), ``XCHECK
  PASS`` three times on the patched RTL, reserved-track timing and the SLVT
  share (100,100 cells, none SLVT).
* 07:18 to 09:23, sign-off of ``signoff/rtu_eco.toml`` with the release bars::

      SIGNOFF PASS rtu_eco: 31 passed; not applicable: antenna, rebuilt, levels

The ECO's ``6_final.def`` has the same sha256 (``1088768eb55a...``) as the
one in the working build from which run 34's figures come, and as the one
that run 37 built for the hand-off views in a second clone. The check lines
and figures of both calls are in ``36_signoff_excerpt.txt``.

Figures
-------

==================================  ======================  ======================
Figure                              Release 1.2 (this run)  Release 1.3 (this run)
==================================  ======================  ======================
Placed cells                        99,966                  100,100
Added, removed, resized, moved      n/a                     173, 39, 0, 0
Nets rerouted                       n/a                     479
Synthesized cells                   85,908                  86,245
Setup at SS, TT, FF                 +40.3, +174.3, +247.9   +39.6, +173.6, +248.0
Hold at FF, TT, SS                  +11.7, +18.7, +30.9     +11.6, +18.7, +31.1
Node steps per cycle, bench cycles  2.228, 22,039           2.228, 27,099
Power on the workload (TT)          69.4 mW, clock 10.8     68.3 mW, clock 10.7
Static IR drop, worst rail          0.28% (1.97 mV)         0.28% (1.94 mV)
Clock skew, port skew               45.6, 18.0 ps           45.6, 18.0 ps
Clock-pin slew at TT                26.7 ps                 26.7 ps
Coverage, lines and branches        99.5%, 99.3%            99.5%, 99.3%
Mutants, all and control            96.7%, 90.0%            96.7%, 90.0%
DRC, LVS, router                    0, pass, 0              0, pass, 0
Reserved tracks filled, x2 setup    +15.0 ps                +15.5 ps
==================================  ======================  ======================

Release 1.2's figures are those of run 32, figure for figure. Release 1.3's
bench, coverage, mutants, gate simulation and power ran on the patched copy's
own cases, with frames at lowered limits.

Against release 1.3's targets
-----------------------------

* Function: every bench run passed on the patched copy's cases, directed
  frames at lowered limits and a limit set between frames of the workload
  among them (``bench`` 15 of 15), and the patched model produced those cases.
  Met.
* Node steps per cycle at the limit 4,096: 2.228, at least 2.0. Met.
* Cells added, removed, resized and moved, and nets rerouted, are reported by
  the frozen check above, and no start cell moved (goal ``cells_moved`` 0).
  Met.
* Placed cells: 100,100, over the specification's limit of 100,000 by 100
  cells, all of them the change's own (run 34). Missed, listed in
  ``signoff/pending`` as ``eco_placed_cells``.
* Setup at SS and hold at FF in both modes: SIGNOFF PASS with the release
  bars. Met.
* Setup at SS with the reserved M7 tracks filled and their coupling counted
  twice: +15.5 ps (``make reserved-timing`` above), under the aim of +20.4 ps.
  The worst path is release 1.2's start path from ``disp_header[0]``, which
  reads +15.0 ps on release 1.2 in this run. Missed, listed as
  ``reserved_tracks_setup``.
* Global route over the reserved capacity: 18 gcell edges, none new (run 34),
  at most 18. Met against release 1.3's target. The specification asks for
  none, so the row ``global_route_reserve`` stays listed.
* Everything else: outline, pins and pin order as frozen, SLVT share 0%, IR
  drop 0.28%, the M7 reservation on the layout and its mirror, scan shift
  through every chain, the four-state reset, coverage and mutant bars on the
  patched RTL, all passed in this run. The hand-off model reads no port more
  than +0.01 ps above flat timing (run 37). Met.

Not covered
-----------

* The hand-off views were built in a second clone from a copy of this clone's
  build folder (run 37), not in this clone.
* After this run a probe of the patched copy found that ``make
  mutant-proofs`` stopped in it: the formal scope of the park-valid proof
  instantiates the lane without the new ``step_limit`` input, and the proof
  read the undriven input as an error. Sign-off's mutants check is not
  affected (it passed above). Commit 7c4268d adds ``eco/formal.patch``, which
  connects the limit as a free input of the scope, and ``make
  eco-mutant-proofs``: the four proofs then passed on the patched copy, the
  park-valid one in 54 s, and each broken input still failed (``make
  eco-mutant-proofs-bad``). The same probe ran the bench's lane assertion and
  park-order check on their faults in the copy; both caught them (``make
  eco-faults``, commit b4e148c). Both targets are in CI from those commits.
  The released design is unchanged by either.
* The top's flat timing with several copies was not run. Power and IR drop
  rest on the SRAMs' typical-only views and are estimates.
