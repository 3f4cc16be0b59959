Run 15: the three surviving mutants
===================================

Sign-off's mutation check left three mutants that the bench does not catch.
We gave 26 a bench check and a run that catch it, and 98 and 108 proofs that
they can't change what the block does from reset on, with one step of the
argument for 98 written out rather than proved. The design is unchanged. All
of it ran on the working tree at commit 0b3d253.

====  ============================================================  ================================
No.   Mutant                                                        Outcome
====  ============================================================  ================================
26    ``g_lane[3].u_lane.u_park.pending_q[28]`` (entry 5, bit 3)    caught by ``push_burst``
      stuck at 0
98    ``&a[30:23]`` stuck at 0 in ``a_is_nan`` of lane 2's          equal from reset on, two proofs
      compare A                                                     and an argument
108   ``~rst`` stuck at 1 in ``park_valid`` of lane 2's park queue  equal from reset on, proved
====  ============================================================  ================================

The patches that make each mutant from the RTL are in ``tests/formal/mutants``.
``make -f Makefile -f tests/formal/formal.mk`` runs the targets below until the
top Makefile includes ``tests/formal/formal.mk``.

Mutant 26: a stuck bit of a park's pending-push count
-----------------------------------------------------

The specification's reason for this one was that the bit can't be reached.
That is not so. A probe bound into the park queues for this study (not kept)
counted each park's pending pushes by entry. It found a count of 8 once in
``even_rays`` (lane 1, entry 2), and none of the other runs reached 8. A ray may start with three pushes queued while each of
the eleven rays ahead of it in the loop still has a push to make, so its park
can record up to 14, and the invariant "every count below 8" is false.

What the stuck bit does is let a park with 8 to 15 pending pushes leave 8
push writes early. The ray's own pushes were queued before its last start,
when the throttle held the queue below four entries, and the bank's
round-robin serves the lane at least once in four cycles, so they are written
before any later pop of the ray. No leaf or result word changes, only the
time at which a park leaves. The bench compares words, so none of its checks
sees this.

We added two things to the bench.

* A park-order check in ``tb/rtu_tb.sv``: for each lane it counts the pushes
  queued and written since the lane's reset, records the queued count at each
  park write, and fails the run when a park is taken before that many pushes
  are written. This is rule 2 of the RTU specification, section Stack order.
  It reads the lanes' inside, so, like the lane probe of run 14, it is
  compiled in only with ``+define+RTU_TB_LANE_PROBE`` (``make bench`` and
  ``make bench-verilator``). Sign-off's runs go without it.
* A run ``push_burst`` (case ``tests/cases/push_burst``, three frames of 40
  rays that push on every step of a 250-split chain and 1,000 rays that park
  after one step, 3,120 rays in all). Answers come in the next cycle and each
  ray keeps its slot, as in ``even_rays``. With the study's probe, every one
  of the 48 park-queue entries took at least one park with a count
  of 8 or more (entry 5 of lane 3 took five), and the highest count was 10.
  The run is in ``BENCH_RUNS`` but not in ``design.json``, which holds
  sign-off's limit of twelve runs and whose bench can't reach inside.

All 14 runs of ``make bench`` and of ``make bench-verilator`` pass,
``push_burst`` in 1 s and 0.8 s (32,076 cycles). ``make mutant-bench-bad``
applies ``pending_bit_stuck.patch`` to a copy of the sources and runs
``push_burst`` with the probe::

    ERROR cycle 3401: lane 3 gave a park with 8 of the pushes queued before it not yet written
    push_burst with the stuck bit: BENCH FAIL, 0.5 s

Verilator gives the same error at cycle 3401. In scratch runs, the same bit
stuck in each of the 48 entries of the four lanes failed ``push_burst`` every
time. Without the probe the mutant passes ``push_burst``, with the same
cycle count, which agrees with the effect being one of timing alone.

Not covered: sign-off's mutation check runs without the probe, so it will
still list 26 as surviving. Bit 4 of the count (16) stays out of reach as long
as the push queue holds at most 15, which the RTU specification argues in
section Lane queues and credits.

Mutant 98: the NaN test of compare A
------------------------------------

Compare A's only connected output is ``lt``. Its left operand is
``t_split_8`` on a step and the flight's ``t_far`` on a pop, and its right
operand is the flight's ``t_far`` on a step and its ``tmax`` on a pop.

``make proof-compare-nan`` (``tests/formal/compare_nan.sv``) compares the
compare against its mutant, with both operands free. ``lt`` agrees for every
pair except a negative NaN ``a`` against a ``b`` that is not a NaN. This is
proved (sby, k-induction on a combinational check). The broken input, the
same assertion without that exception, is refuted at once with
``a`` = 0xFF800001 and ``b`` = 0x7F800000, where the design gives 0 and the
mutant 1.

``make proof-fmul-nan`` (``tests/formal/fmul_nan_sign.sv``) shows that from
the first reset cycle on the multiplier's product register never holds a
negative NaN, whatever its inputs. Every stage register is free in the
induction step. It is proved by k-induction. The broken input,
``fmul_signed_nan.patch``, which gives the NaN pattern the product's sign, is
refuted in the first cycle after reset with a product of 0xFFC00000.

That leaves pops. The step below is an argument from the RTL, not a proof.
Within a lane, a context's ``t_far`` changes only at the decide stage, to
``t_split`` (a step's near end), to the ray's own ``tmax`` (a restart at the
root, or a pop whose entry ends beyond ``tmax``), or to a popped entry's end
f. The last happens only where the near interval is non-empty,
and when ``tmax < f`` is false that needs ``t_far < f``, which a NaN f fails.
``tmax`` passes each pass unchanged, except on a leaf step, which parks. So in
a lane a negative NaN ``t_far`` came in with the ray or equals its ``tmax``.
At issue the scheduler gives a new ray ``t_far`` = ``tmax``, and a ray back
from its leaf the ``t_far`` of its leaf park. A NaN ``tmax`` is never
replaced, because a hit word changes ``tmax`` only when its t compares less.
By induction over issues, a pop whose ``t_far`` is a negative NaN has a NaN
``tmax``, so compare A sees a NaN on the right and both versions give 0. With
the two proofs, compare A never meets the one case where the mutant differs.

Mutant 108: a park output left on in reset
------------------------------------------

Lane 2's ``park_valid`` goes only to the scheduler (``rtl/rtu.sv``). The
proof has two halves.

``make proof-reset-copies`` (``tests/formal/reset_copies.sv``, ``rtu_reset``
with the top's ten copies, ``rst_n`` and the initial state free) proves that
from the first edge that samples ``rst_n`` low, all copies of the internal
reset are equal, so the lane and the scheduler always see the same reset from
then on. k-induction. The broken input, ``reset_copy_from_pin.patch``, loads
one copy from ``rst_n`` directly and is refuted at step 1.

``make proof-park-valid-step`` (``tests/formal/park_valid_scope.sv`` and
``park_valid_step.ys``) takes lane 2 and the scheduler, wired as in the top,
once with the design and once with the mutant's park queue. Every other input
of either is free, including the other lanes' ``park_valid`` and park words,
``test_enable`` and the stack and node data. Clock gates become enables, and
every flop becomes a shared input for its present value and a compared output
for its next value. The two share one reset, which the first half justifies.
The miter asks whether any output of the lane or the scheduler, or any next
register value, can differ from any common state. The prover (ABC's
``iprove`` on the AIG of 30,903 inputs and 112,977 AND gates) finds that it
can't::

    UNSATISFIABLE
    proof-park-valid-step: 37.0 s

The broken input is the same step with the lane and the scheduler on separate
resets. The prover refutes it in 0.3 s, with the lane in reset and the
scheduler out of it. With one reset, the scheduler masks every park request while it is
high, so ``park_ready`` stays low and neither version takes a park, writes a
table entry or moves a credit. Nothing reaches the SRAMs, whose contents a
reset keeps, since a park writes only the table's flops.

Together: from the first edge that samples ``rst_n`` low, both versions start
every cycle in the same state, take the same next state and drive the same
ports. Before that edge the copies may disagree from power-up, and the two
versions are not compared there. The RTU interface document, section Reset,
describes the reset that starts this.

Commands and wall times
-----------------------

=================================  ===========  ====================================
Target                             Wall time    Result
=================================  ===========  ====================================
``proof-reset-copies``             0.4 s        successful proof by k-induction
``proof-park-valid-step``          37.0 s       UNSATISFIABLE
``proof-compare-nan``              0.4 s        successful proof by k-induction
``proof-fmul-nan``                 0.7 s        successful proof by k-induction
``bad-reset-copies``               0.3 s        refuted at step 1
``bad-park-valid-step``            24.9 s       SATISFIABLE, ``in_rst`` = 1,
                                                ``in_sched_rst`` = 0
``bad-compare-nan``                0.6 s        refuted
``bad-fmul-nan``                   0.7 s        refuted at step 1
``mutant-bench-bad``               0.6 s        BENCH FAIL on the park order
=================================  ===========  ====================================

``mutant-proofs`` took 39 s and ``mutant-proofs-bad`` 27 s. Each proof runs
under a limit of 300 s (``PROOF_LIMIT``), and a time-out, an error or an
undecided result fails the target.

Not done: no proof covers the pop step of mutant 98, and neither proof of 98
or 108 runs on the whole block at once.
