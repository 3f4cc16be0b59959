Run 14: one-cycle resets in heavy traffic
=========================================

The lane assertions ``returned_ray_is_head`` and ``returned_ray_requests``
(``rtl/rtu_lane.sv``) fired once on a one-cycle
``rst_n`` pulse in a three-lane smoke test. The suspicion was that
``disable iff (rst)`` reads the reset of the later cycle while the consequent's
sampled values come from a cycle in which ``rst`` was high. The new testbench
run ``reset_pulse`` looks for that case at four lanes.

The run drives one tree with root 0 and 60 frames of 64 rays (case
``tests/cases/reset_pulse``, 3,840 rays, 13,239 leaf visits), with no
dispatcher gaps, leaf ready 80%, result ready 90% and answers in 0 to 4
cycles, reordered. Every reset is one cycle of ``rst_n`` low. Three land in the
first tree write at random rows. The others wait 10 to 120 cycles and then
for 40 or more rays in the block, and then for a point of their kind: any
cycle (half of them), a hit word on the port, a leaf word held at the port
(``leaf_ready`` is then held low over edges k and k+1), a pair of pulses one
cycle apart, or a row of three to five. The bench drops the frame that a reset
cuts, as in ``reset_many``, and keeps all of its checking: model comparison of
every leaf and result word after each reset, the port levels in reset, the
held-word rules and the access in the first cycle that the ports accept. No
assertion is switched off.

The bench counts twenty targets and fails a run in which one is never hit. The
lanes' own are seen through a probe that only ``make bench`` and ``make
bench-verilator`` compile in (``+define+RTU_TB_LANE_PROBE`` in the bench's
file list): sign-off forbids a bench that reaches inside the design, and runs
the bench on netlists too. Without the probe the lane targets print as not
counted. Seed 1 in the four-state simulator (11,647 cycles, 1 s) and in
Verilator (0.4 s) gives the same counts (targets 0 to 11 on one line here)::

    pulses 84, 69 of them with 40 or more rays in the block
    TARGET  0..11  59 each, 58 for cycles 8 and 10  loop cycle occupied in the reset cycle
    TARGET 12     23 park write in the reset cycle
    TARGET 13     22 park write in the cycle before the reset cycle
    TARGET 14     36 ray into an empty return FIFO in the cycle before the reset cycle
    TARGET 15     38 hit word taken at edge k or k+1
    TARGET 16     22 leaf word waiting at edge k or k+1
    TARGET 17      6 node-write packet taken at edge k or k+1
    TARGET 18     11 pulse one cycle after the one before
    TARGET 19      7 third pulse of a row, each one cycle apart
    BENCH PASS

Seeds 1 to 10 pass in both simulators, with no target below 4. No assertion
fired. Target 14 is the antecedent of the two assertions with its consequent in
the reset cycle. A monitor bound into the lanes for this study only (not kept)
found 38 to 52 such cases a seed in which ``returned_ray_requests``' consequent
is false. In seed 1, lane 2: ``rst_n`` is sampled low at edge 795 (k). In the
cycle before edge 796, ``rst`` is low and ray 25 is written into the empty
return FIFO. In the cycle before edge 797, ``rst`` is high, ray 25 is the head
with a step, ``ray_read_allowed`` and ``push_room`` are high, and
``node_request`` is low because it is gated by ``~rst``. ``rst`` falls after
edge 797, so at edge 797 its value after the NBA region is 0. Both simulators
disable the attempt anyway. A ``disable iff`` condition is read asynchronously
from current values, and it disables an attempt if it is true at any time
from the attempt's start to its end. Here ``rst`` rises in the NBA region of
edge 796, before the attempt starts in that edge's Observed region. A
small module with the same timing fires in both simulators without
``disable iff`` and is disabled in both with it. With three lanes (a copy of
the RTL with ``LANES`` = 3), ``reset_pulse``, ``reset_many`` and ``reset_mid``
pass in both simulators. The four-state check with 40 random starts never
fired these two assertions either. Others do fire at the first edge, before
reset acts, which is why ``make xcheck`` runs with assertions off. The
smoke-test firing is not reproduced.

Decision: neither the assertion nor the design is wrong. The design does what
the Reset section of the RTU interface document says: "The internal reset is
high from edge k+1, clears the block's state at edge k+2", and "Rays in flight
at a reset are lost and produce no result word". The returned ray is held in
the reset cycle and cleared at edge k+2. The assertion is correct under the
standard's semantics, which both of the project's simulators follow, so the
RTL is unchanged. It would fail only in a tool that reads the disable
condition at the end of the attempt alone. Writing ``rst |`` into the consequent would remove that dependence. It is
not made under the RTL freeze, since both simulators in use follow the
standard.

To show that the assertion is live in this run, the fault
``tests/faults/returned_ray_waits.patch`` makes a ray written into an empty
return FIFO wait one cycle at the head before it asks for its bank. ``make
bench-assert-bad`` applies it to a copy of the sources in the build folder and
runs ``reset_pulse``. The simulator exits 1, with 4,283 failures of
``returned_ray_requests`` over the four lanes, and the target passes. The
bench's own verdict is still BENCH PASS, because the fault only delays rays.
Verilator stops at 663 ns on the same assertion. This showed that the four-state simulator
rule of ``make bench`` read only the last line of the log, so a failed
assertion passed there. The rule now also needs the simulator's exit status to
be 0.

``reset_pulse`` is in ``BENCH_RUNS``. Sign-off allows twelve runs, so in
``design.json`` it replaces ``reset_many +seed=3``, which still runs in
``make bench``. ``signoff --only design,bench`` passes, with 12 runs and no
place where the bench reaches inside the design.

Not covered: the lane targets are counted only in the RTL runs of ``make
bench``, not in sign-off's runs, which run the same stimulus. The loop-cycle
targets count resets in which some lane holds a ray in that cycle, not each
lane. The run is at four lanes only. A ``park_valid`` left on in the reset
cycle is not targeted. ``returned_ray_is_head`` has no fault of its own. The
run can't show the behaviour of a simulator other than the two the project
uses.
