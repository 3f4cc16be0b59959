RTU specification
=================

The RTU is the kd-tree traversal unit of one shader core. It takes rays and tree
nodes from the ray dispatcher, walks each ray down a kd-tree of up to 1,024
nodes, sends every leaf that a ray reaches to the triangle tester, and returns
the closest hit of each ray. One RTU is hardened as a flat ASAP7 block and
placed 48 times in the GPU, once per shader core. It runs at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C).

The ports, packets and words are defined in the RTU interface document.

Traversal
---------

A ray has an origin o, a reciprocal direction r (computed once at setup) and an
interval [tmin, tmax]. Its walk keeps a current node, a current interval
[t_near, t_far], a short stack of eight entries, a step count, and its best hit.
The ray's tmax and best hit are written only by hit words (RTU interface,
section Hit word).

An interval [a, b] is *empty* unless a < b in the FP32 ordered compare, so a
single point, a reversed interval and any interval with a NaN end are empty.
The functions min and max below are defined as ``min(a, b) = b < a ? b : a``
and ``max(a, b) = a < b ? b : a``, so with a NaN operand they return a.

A ray starts at the root node with [t_near, t_far] = [tmin, tmax] and a step
count of zero. The first step is taken even when that interval is empty, so a
root that is a leaf sends one leaf word in any case. It then performs *steps* and *pops*.

Step
~~~~

A step reads the current node and adds one to the step count.

On a split node with axis a, split position s and lower child c:

1. ``t_split = (s - o[a]) * r[a]``, an FP32 subtract and an FP32 multiply.
2. The near child is c and the far child c+1 when the sign bit of r[a] is 0,
   and the other way round when it is 1. A direction of -0 therefore counts as
   negative.
3. The near interval is [t_near, min(t_far, t_split)] and the far interval is
   [max(t_near, t_split), t_far].
4. If both intervals are non-empty, the far child is pushed with the far
   interval's end (t_far) and the ray goes on to the near child with the near
   interval. If only one is non-empty, the ray goes on to that child with that
   interval. If both are empty, the ray pops.

When the split lies on the origin and the direction component is zero,
``t_split`` is 0 times infinity, a NaN, and both intervals keep the whole
current interval. The ray walks the near child over that interval and pushes the
far child. When that entry is popped, its interval starts at the t_far reached
in the near subtree, which is normally the entry's own end, so the entry is
dropped. A ray lying in a split plane therefore walks one side of it.

On a leaf node the ray sends a leaf word with its current interval and waits
for the hit word. When the hit word has been applied, the ray pops.

Pop
~~~

A pop uses the current t_far and the ray's tmax.

1. If [t_far, tmax] is empty, the ray finishes.
2. If the stack is empty, the ray restarts at the root with the interval
   [t_far, tmax]. The step count is kept.
3. Otherwise the top entry (node n, end f) is taken off the stack. The interval
   [t_far, min(f, tmax)] is checked. If it is non-empty, the ray goes on to
   node n with it. If it is empty, the entry is dropped and the ray pops again.

Stack
~~~~~

Each ray has eight entries in a circular buffer, with a top pointer and a count
of 0 to 8. A push writes at top+1 (modulo 8), moves the top there and adds one
to the count up to 8. When the stack is full, a push therefore overwrites the
oldest entry, which is lost. A pop reads at the top, moves the top down by one
and takes one from the count.

Step limit
~~~~~~~~~~

A ray may take at most L steps, where L is the step limit, 1 to 4,096. The
configuration packet sets it (RTU interface, section Configuration packet), and
reset sets it to 4,096. When a step on a split node brings the count to L, the
ray finishes with the error bit set instead of going on. When the L-th step is
on a leaf, the leaf word goes out as usual, and the ray finishes with the error
bit set once its hit word has been applied: the pop that would follow is not
made, so a ray whose stack is empty does not restart at the root. The check
comes before the step's own outcome, so a split step that brings the count to L
sets the error bit even where both its intervals are empty and the ray would
have finished anyway.

A ray of a bad tree, such as one with a cycle, therefore holds its slot for at
most L steps. A ray alone in the block takes exactly 12 cycles a step, so it
holds the slot for about 50,000 cycles at a limit of 4,096. Under load a step
takes up to one node-bank read for each ray that shares the bank, because a bank
serves one read a cycle, and 64 rays looping on one bank take about 64 cycles a
step each. A new ray also waits in its lane while returning rays go first
(section Lane queues and credits), so the rays of a bad tree delay other rays by
up to their own walk.

A configuration packet is taken only when no slot is busy (RTU interface,
section Configuration packet), so the limit never changes under a ray. Release
1.2 and earlier have a fixed limit of 4,096 and ignore the packet's limit
field.

Finish
~~~~~~

A finished ray sends its result word (RTU interface, section Result word) with
its tmax, best hit and error bit. Its slot is free once the result word is
taken.

Arithmetic
----------

All arithmetic is FP32 with round to nearest, ties to even. Every input of every
operation is flushed to zero of the same sign when it is subnormal. A result is
rounded to a 24-bit significand as if the exponent range were unbounded, and is
then flushed to zero of its sign when its magnitude is below 2^-126, or becomes
infinity of its sign when it is 2^128 or more.

====================  =======================================================
Case                  Result
====================  =======================================================
NaN in                The canonical NaN, 0x7FC00000
inf - inf, 0 * inf    The canonical NaN
x + (-x)              +0
(-0) + (-0)           -0
1 / (+-0)             +-inf
1 / (+-inf)           +-0
====================  =======================================================

The reciprocal is correctly rounded. The ordered compare a < b is false when
either operand is a NaN, and treats -0 and +0 as equal. The reference model
fixes every case, and the RTL matches it bit for bit.

Microarchitecture
-----------------

Units
~~~~~

============================  ================================  ==============================================
Module                        Instance                          Job
============================  ================================  ==============================================
``rtu_intake``                ``u_intake``                      Two-entry skid buffer on the dispatcher port,
                                                                packet decode, slot-busy check, the wait
                                                                of node-write and configuration packets,
                                                                and the root and step-limit registers
``rtu_setup``                 ``u_setup``                       Subnormal flush, reciprocal direction,
                                                                ray-store write, new-ray write into the table
``rtu_recip``                 inside ``u_setup``                FP32 reciprocal, one per cycle
``rtu_ray_store``             ``u_ray_store``                   One 64x256 bank per lane, each holding every
                                                                ray
``rtu_sched``                 ``u_sched``                       Ray-state table, its two write ports, issue
                                                                to the lanes, finish
``rtu_lane``                  ``u_lane_0`` to ``u_lane_3``      Lane queue, 12-cycle step pipeline, push and
                                                                park queues
``rtu_context_store``         inside each lane                  Context store of 12 entries and the return
                                                                queue's head and ring
``rtu_fadd``                  inside each lane                  FP32 subtract, two cycles
``rtu_fmul``                  inside each lane                  FP32 multiply, three cycles
``rtu_fcmp``                  inside each lane                  FP32 ordered compare
``rtu_xbar``                  ``u_xbar``                        Four bank arbiters, lane requests, one return
                                                                register per lane, node writes
``rtu_node_bank``             ``u_node_bank_0`` to ``_3``       One 256x64 node bank
``rtu_stack``                 ``u_stack``                       Two 256x64 stack banks with their arbiters
                                                                and return registers
``rtu_leaf_out``              ``u_leaf_out``                    Leaf-word queue of four entries
``rtu_hit_in``                ``u_hit_in``                      Hit-word register in front of the hit port
``rtu_result``                ``u_result``                      Result-word queue of four entries
``rtu_reset``                 ``u_reset``                       Reset entry register and its local copies
``rtu_sram_256x64``           inside the banks                  Wrapper around ``fakeram_256x64``
``rtu_sram_64x256``           inside the ray store              Wrapper around ``fakeram7_64x256``
``rtu_clock_gate``            everywhere                        Wrapper around the kit's ICG cell
============================  ================================  ==============================================

Data flow
~~~~~~~~~

The intake takes a ray packet once its slot is free. Setup computes the
reciprocal direction, writes the ray row into every ray-store bank, and then
writes the new ray into the ray-state table, where it becomes ready. The
scheduler issues ready rays to the lanes. A lane walks its ray one node per
pass through its 12-cycle pipeline, reading nodes through the crossbar and
pushing and popping the ray's stack, until the ray reaches a leaf or finishes.
Either way the ray leaves the lane through the table's park port. A leaf park
sends the leaf word, the hit word comes back through the hit port, and the ray
is ready again, this time to pop. A finished ray waits in the table until its
result word has left.

The state of a walking ray travels with it through the lane as a context
(``context_t``: ID, operation, node, t_near, t_far, tmax, stack top and count,
steps). Its tmax and best hit live only in the table. The lane gets a copy of
tmax at issue and does not write it back, so a hit word can't be lost to a
stale copy.

Step pipeline
~~~~~~~~~~~~~

Cycle 0 is the cycle in which a ray is at the head of its lane queue. A step
visits a split or leaf node. A pop takes the same pipeline without a node read.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Cycle
     - Step
     - Pop
   * - 0
     - The head requests node bank ``node[1:0]`` and reads its lane's ray-store
       bank, both only while ``ray_read_allowed`` is high. On ``node_grant``
       it moves into the pipeline, and the address and enable are registered
       into the macros at the end of the cycle. A head that loses retries in
       the next cycle.
     - With a count of 0 the head moves on at once. Otherwise it requests the
       stack bank of its ray for slot top, only while the lane's push queue is
       empty, and moves on at ``stack_grant``.
   * - 1
     - SRAM read, data about 218 ps after the edge. The crossbar selects the
       granted bank and loads the lane's return register.
     - Stack read into the stack unit's return register.
   * - 2
     - Node and ray row arrive. Node decode, selection of origin[axis] and
       recip[axis].
     - Stack entry (node n, end f) arrives.
   * - 3 to 4
     - ``rtu_fadd``: split minus origin[axis].
     -
   * - 5 to 7
     - ``rtu_fmul``: times recip[axis], giving t_split.
     -
   * - 8
     - Compares A = t_split < t_far, B = t_near < t_split,
       C = t_near < t_far.
     - Compares t_far < tmax, tmax < f, t_far < f.
   * - 9
     - Order the children by the sign bit of recip[axis]. Near end =
       A ? t_split : t_far, far start = B ? t_split : t_near. The near
       interval is non-empty when (A ? B : C), the far one when (B ? A : C).
     - f' = min(f, tmax) and whether [t_far, f'] is empty.
   * - 10
     - Decide: push far and go near, go near, go far, pop, leaf, or finish at
       the step limit.
     - Decide: finish, restart at the root, go to node n, pop again, or finish
       at the step limit.
   * - 11
     - The next pass is already in the ray's entry of the lane's context
       store, written at the end of cycle 10. Its index goes into the return
       queue or the park queue, and a push into the push queue.
     - As for a step.

The next pass queued at the end of cycle 11 is at the head in cycle 12, so a
descending step without conflicts takes 12 cycles. The return queue's head
register is loaded directly when the queue is empty, so there is no
combinational path from cycle 11 to cycle 0.

The loop length is fixed, so long paths are fixed in the RTL (one-hot grants,
AND-OR muxes) rather than by adding a stage. Three are tight by construction. In
cycle 0 the path runs from the head through the bank decode, the arbiter and the
grant into the SRAM address mux, and the grant also moves the head. In cycle 1
the SRAM data arrive about 240 ps into the cycle after derating and still have
to cross the bank mux and the wire from the centre channel to the lane. The
scheduler's 64-to-1 table read is split over two cycles.

Lane queues and credits
~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a new-ray register of one entry, filled by the scheduler, and a
return queue of ``LANE_CREDITS`` = 12 entries, filled from its cycle 11. The
head is the return queue's first entry when there is one, and otherwise the
new-ray register, so returning rays always go ahead of new ones. A head that
loses arbitration waits while the stages behind it keep moving, and their rays
queue in the return queue.

The scheduler holds the credits. It counts the rays in each lane, one up at an
issue and one down when that lane's park is taken, and issues to a lane only
while its count is below 12 and its new-ray register is empty. A ray in a lane
is always in one place (the new-ray register, the return queue, a
pipeline stage or the park queue), so the return queue and the park queue, 12
entries each, can't overflow. Twelve is also the loop length: twelve rays
can keep a lane busy in every cycle, and a thirteenth would only wait.

The push queue has 16 entries and drains into the stack through the lane's
stack port. The head does not move on while the push queue holds four or more
entries. At most three are then queued, and each of the twelve rays in the
pipeline adds at most one more, so it holds 15 at most.

Lane context store
~~~~~~~~~~~~~~~~~~

Since release 1.2 a lane keeps the contexts of its queued rays in one store of
12 entries (``rtu_context_store``), and its return and park queues hold entry
indices. Up to release 1.1 the return FIFO and the park queue held 12 contexts
each, although a lane never holds more than 12 rays. The index is the ray's
credit in the lane. It is taken at issue from a mask of free indices (lowest
free index first) and given back at the edge at which the table takes the
ray's park. The scheduler's credit count guarantees a free index at every
issue.

A ray's index travels with it through the new-ray register and stages 1 to 11.
Its ID and step count are final in cycle 2, so they are written into its entry
at the end of cycle 2 and stages 3 to 10 don't carry them. At the end of cycle
10 the ray writes the rest of its next context into the entry, whether it
returns or parks. In cycle 11 its index goes into the return queue or, with
the park kind, the error bit and the ID, into the park queue. The return queue
keeps a head register that holds the whole context, as the FIFO did, so the
head is still a register in cycle 0. Behind it is a ring of 11 indices. The
park queue's pending-push counts and ready bits are unchanged.

The store has two write ports and three read ports:

============  ==================================  ===================================================
Port          When                                Path
============  ==================================  ===================================================
Early write   End of cycle 2                      ID and new step count into the entry of ``index_2``
Write         End of cycle 10                     Decide stage's next context, without ID and steps,
                                                  into the entry of ``index_10``
Head read     At each load of the return queue's  Ring index (or ``index_11`` when the ring is empty),
              head register                       decode, 12-to-1 AND-OR, head register
ID read       Cycle 11                            ID of the entry of ``index_11``, for the push and the
                                                  park queue
Park read     Every cycle                         Park queue's head index, decode, 12-to-1 AND-OR,
                                                  park word's data fields to the table's park port
============  ==================================  ===================================================

Each entry has one clock gate for each write port, and neither opens in reset:
the store holds no state that reset must clear. The park read runs through a
stale index while the park queue is empty, and the table takes the park word
only with ``park_valid``, so that value is never used. The park word's kind,
error bit and ID come from the queue and not from the store, because the table
decodes the ID into its slot enables late in the cycle. With the ID taken from
the store, that path had +7.9 ps at SS (RTU runs, run 29). The head read had
+56.5 ps and the write +210.5 ps on the same layout.

The fields that a lane keeps for a ray, with the cycles that write and read
them (N is the new-ray register, S the store):

==============  ====  ===========================  ==========================================
Field           Bits  Written                      Read
==============  ====  ===========================  ==========================================
ID              6     Issue (N), 2 (S)             0 (ray row, pop's stack row), 11 (push and
                                                   park queue)
Operation       1     Issue, 10                    0, 2, 3, 5, 7, 9, 10
Node            10    Issue, 2 (leaf, pop), 10     0 (bank and row), 9, 10, park
t_near          32    Issue, 2 (pop), 10           8, 9, 10, park
t_far           32    Issue, 10                    8, 9, 10, 11 (push end), park
tmax            32    Issue, 2 (leaf), 10          2, 8 and 9 (pop), 10 (restart), park (leaf)
Top, count      7     Issue, 10                    0 (pop slot and count), 10, 11 (push), park
Steps           13    Issue (N), 2 (S)             2 (limit), park
Index           4     Issue                        Every stage, 2 and 10 (store writes), 11
==============  ====  ===========================  ==========================================

The flight stages carry every field that cycles 8 to 10 read and the index.
A split step's tmax is carried only to be written back, but a pop reads it in
cycles 8 to 10, so it stays on the stages.

Flops of one lane before and after:

=================================================  =============  =============
Structure                                          Release 1.1    Release 1.2
=================================================  =============  =============
Return FIFO, head and 11 entries                   1,596          --
Return queue, head with its index, 11 indices      --             181
Return control                                     27             27
Park queue payloads                                1,596          144
Park queue control                                 108            108
Context store                                      --             1,596
Flight stages 3 to 10                              1,088          968
Cycle-11 registers                                 180            54
Free mask, new-ray index, indices of stages 1, 2   --             24
Total                                              4,595          3,102
=================================================  =============  =============

That is 1,493 flops fewer a lane, 5,972 for the block, and synthesis keeps
32,830 flops against 38,802 (RTU runs, run 29).

Each index belongs to one ray, and a ray is in one place at a time, so a write
and a read that count never meet in one entry, and the return and park queues
never hold the same index. A queued index was written at the end of cycles 2
and 10 of the same pass. A freed index can be taken by a new ray at the
earliest one cycle after the park read it, and that ray writes the entry at
the end of its cycle 2, three cycles later still. A lane reset clears the
queues and the free mask, and leaves the store as it is. A hit word never meets
a ray in the lane, because the table takes a ray's hit word only while its leaf
is outstanding and the ray is out of the lanes, so the store's tmax is the
same copy as the context's was.

Step limit register
~~~~~~~~~~~~~~~~~~~

From release 1.3 the step limit is a register of the intake,
``u_intake.limit_minus_one_q``, 12 bits that hold the configuration packet's
field, the limit minus one. It sits beside the root register and shares its
clock gate, ``u_intake.u_root_gate``, whose enable is a configuration packet
taken from the queue's head or ``rst``. Reset loads 4,095, a limit of 4,096.
The intake adds one and sends the 13-bit limit L to the four lanes.

Each lane compares L in cycle 2 with the step count that it writes into the
ray's entry at the end of that cycle (section Lane context store), which is the
count plus one for a step and the count for a pop. Equality sets the flight's
limit bit, which cycle 10 reads as before. A step on a split node that brings
the count to L and the pop after the L-th step, a leaf, both finish with the
error bit; no other step or pop can see the count equal to L, because the count
never passes L. This one compare replaces the two constant compares of release
1.2 (count = 4,095 for a step, 4,096 for a pop).

The lanes' cycle-2 logic is the only reader of the register, in every cycle in
which a lane holds a ray in cycle 2. The register changes only at a taken
configuration packet, when no slot is busy and so no lane holds a ray, and at
reset, which empties the lanes. A ray therefore sees one limit from its first
step to its finish. The path from the register through the adder to the lanes
is timed as a single-cycle path like any other; it has no exception.

The 12 flops are scan flops. Each joins its own scan chain of 328 flops, which
then holds 329, so the chains stay balanced. The kit's scan flop inverts, so an
inverter after each new flop keeps its chain's polarity between ``scan_in``
and ``scan_out``. The root register's gate sits late on the clock tree, so each
new flop goes in after the chain's flop whose clock comes least ahead of it and
takes its scan input through a buffer of its own, and the hold repair adds what
the link still needs. After a scan shift the register holds what was shifted
in, like every other register, and a reset is needed before functional use
(RTU interface, section Scan), which brings the limit back to 4,096.

Release 1.3 makes this change as a functional ECO on release 1.2's routed
database (section RTL freeze). The patch logic (the reset gates of the register,
the adder and the four compares) is mapped on its own, and the ECO puts it into
free rows with every start cell locked, removes the constant compares that lose
their load, and routes the new nets and extends the start nets that gained a
pin. The release's own ECO, reserved-track and finish stages then run on the
result, with release 1.2's cells and nets barred to their repairs. The change
costs 173 cells and frees 39 (RTU runs, run 34):

====================================================  =====
Cells                                                 Count
====================================================  =====
Patch logic: 12 reset gates, adder and four compares  116
Register bits (scan flops)                            12
Scan inverters and link buffers, 12 of each           24
Reset buffer and slew buffers on the limit's nets     9
Hold buffers on the new scan links                    12
Constant compares removed                             -39
====================================================  =====

Release 1.2 places 99,966 cells and release 1.3 100,100 (section Size). No
start cell is moved, resized or removed to make room. The scheduler-side
variant that keeps the lanes' fixed compares (RTU design review, R38) was not
taken, because in the flat netlist its select no longer exists as a net. The worst setup path through the new logic at SS is +199.7 ps, and
from the register +323.1 ps, on the block's own extraction.

Stack order
~~~~~~~~~~~

The stacks are two single-port banks, with bank = ray ID[0] and row =
{ray ID[5:1], slot}. Each bank has a round-robin arbiter over the lanes, and a
push or pop that loses waits in its lane. Two rules keep a ray's stack right
while accesses wait:

1. A lane's stack accesses reach the bank in the order the lane made them.
   Pushes go before the head's pop, and a pop requests the bank only when the
   lane's push queue is empty.
2. A park, at a leaf or to finish, waits at the head of the park queue until
   every push that its lane queued before it has been written. The lane counts
   pushes queued and pushes written, and each park records the queued count.

A ray changes lanes only through a park, so rule 2 puts all its pushes into the
bank before any later pop of it can be requested in any lane. It also keeps a
late push of a finished ray out of a slot that a new ray has taken. Inside one
lane rule 1 is enough, because the same ray's next access is at least a pass
later.

For example, three lanes that each walk ten even-numbered rays, pushing on three
successive steps, queue about 90 pushes for bank 0 within 36 cycles. The bank
writes one a cycle, so the last of them waits about 54 cycles. Without rule 2
such a ray could reach a leaf, get its hit word and be issued to an idle fourth
lane, whose pop would read the old row.

Ray-state table
~~~~~~~~~~~~~~~

The scheduler keeps one entry per slot in flops, each entry behind its own
clock gate.

==================  ======  ======================================================
Field               Bits    Meaning
==================  ======  ======================================================
busy                1       Slot taken, from the ray packet's transfer to the
                            result word's
state               3       Free, setup, ready, in lane, waiting for hit, done
leaf outstanding    1       A leaf word is out and its hit word not yet applied
op                  1       Next pass: step for a new ray, pop after a hit word
t_a                 32      tmin of a new ray, or the t_far saved at the leaf
tmax                32      From the ray packet, then lowered only by hit words
top, count          3, 4    Stack top and count, as parked
steps               13      Step count, as parked
first primitive     22      First primitive of the outstanding leaf
best primitive      22      Best hit so far
hit                 1       Some hit word has lowered tmax
error               1       The ray reached the step limit
==================  ======  ======================================================

The issue pick chooses a ready slot round robin, marks it in lane at the pick so
that it can't be picked twice, and reads the entry in the next cycle. A new ray
goes out as a step at the root node with [t_near, t_far] = [tmin, tmax], an
empty stack and no steps. A ray after its hit word goes out as a pop with the
saved t_far, the table's current tmax, and its stack and steps as parked.

Ray-state table writes
~~~~~~~~~~~~~~~~~~~~~~

The table has two write ports.

* The hit port applies one hit word a cycle from ``rtu_hit_in``, as the
  RTU interface, section Hit word, defines. It writes only tmax, the best
  primitive, the hit bit, the leaf-outstanding bit and the ready state. It
  does not wait, so ``hit_ready`` is high whenever the block is out of reset
  and the lanes can't hold up the triangle tester.
* The park port takes one write a cycle, round robin over setup's new rays and
  the park queues of the lanes. A leaf park writes the entry (waiting for hit,
  leaf outstanding, saved t_far, stack, steps, first primitive) and puts the
  leaf word into ``rtu_leaf_out`` at the same edge, so it is granted only when
  that queue has room. A finish park marks the slot done, with its error bit.

Since a leaf word enters its queue at the edge of its park write, the entry
holds the leaf before ``leaf_valid`` can rise, and a hit word can't arrive
ahead of the park it answers. The busy bit is written elsewhere. The intake
sets it when it takes the ray packet, and ``rtu_result`` clears it when the
result word is taken. Done slots go into the result queue while it has room,
round robin by ray ID, starting after the ID that entered last.

Setup and the ray store
~~~~~~~~~~~~~~~~~~~~~~~

Setup flushes subnormal fields to zero, replaces a NaN field by the canonical
NaN (from release 1.4; see below), computes the three reciprocals in ``rtu_recip`` one a cycle, and forms the
ray row (origin, reciprocal direction, tmin, tmax). It writes the row into all
``LANES`` ray-store banks, and once every bank has taken it, asks the park port
for a new-ray write. A ray is
therefore ready only when every bank holds it, and no lane can read a row
before it is written.

In release 1.3 and earlier the flush only zeroes subnormals, so a NaN origin,
tmin or tmax is stored with its own sign and payload, and a NaN tmin or tmax
reaches the table's tmax and the t fields of leaf and result words as it came
(0xFFC00000 where 0x7FC00000 is due). Release 1.4 mends this as an ECO on
release 1.3's database. The patch tests each of the five flushed fields for a
NaN (all-ones exponent, non-zero fraction) and then drives the canonical
fraction and sign into the four entry registers. The exponent bits of a NaN
are already all ones. The flush gates also feed the node banks' write data,
which keeps its bits, so only the 480 entry-register inputs move to the new
bits. The direction reaches the row only as its reciprocal, which
``rtu_recip`` already returns canonical. The patch is 170 cells, removes
none and moves no start cell (RTU runs, run 38). The map shows the cells of
both ECOs on release 1.4's layout (``make eco-map``): the NaN patch in purple
beside the five fields' flush gates, the step limit's patch logic in blue, its
register bits in red, scan inverters and link buffers in orange, repair
buffers in green, and the compares that release 1.3 removed as crosses.

.. image:: images/rtu_eco_map.png
   :width: 420
   :alt: New and removed cells of releases 1.3 and 1.4

A bank takes the write in a cycle in which its lane does not read it. When the
write has waited four cycles, the ray store drops ``ray_read_allowed`` for that
lane for a cycle and the write takes the bank. The lane then holds its request
as if it had lost a bank arbitration. Setup overlaps the reciprocals of the
next ray with the write of the last one and sustains one ray every four cycles.
Rays can be as short as about ten steps, which at 2.0 steps per cycle means a
new ray every five cycles.

Arbitration
~~~~~~~~~~~

==================  ===============================  ===============================================
Resource            Requesters                       Rule
==================  ===============================  ===============================================
Node bank (4)       Lane heads, intake node write    The node write first (no ray walks then),
                                                     otherwise round robin over the lanes. The grant
                                                     comes in the same cycle.
Stack bank (2)      Lanes                            Round robin. Within a lane pushes go first, and
                                                     a pop only with the push queue empty.
Ray-store bank      Its lane's read, setup's write   The read, until the write has waited four
                                                     cycles
Lane head           Return queue, new-ray register   Return queue first
Park port           Setup, the lanes' park queues    Round robin. A leaf park only with room in the
                                                     leaf queue.
Issue               Ready slots, lanes               One a cycle. Slots round robin, and lanes round
                                                     robin among those with a credit and an empty
                                                     new-ray register.
Result queue        Done slots                       Round robin while the queue has room
Hit port            ``rtu_hit_in``                   None, one word a cycle
==================  ===============================  ===============================================

Throughput
----------

A node step is one node visited by one lane. The sustained workload must reach
at least 2.0 node steps per cycle, 0.5 per lane. The testbench's workload run
(``+test=workload``) measures it and prints ``FIGURE node_steps_per_cycle``,
and sign-off holds that figure to the goal.

We size the block on the workload's hardest ray, a diagonal ray through the
balanced 1,023-node tree that hits nothing, with 88 steps and 22 leaves.

* Rays in flight. A step takes one 12-cycle pass, so 2.0 steps per cycle need
  2.0 x 12 = 24 rays on steps at any time. Every leaf is followed by at least
  one pop, which takes a pass without visiting a node. At 22 pops per 88 steps
  that is 0.5 more passes per cycle and six more rays. From its leaf park to
  its next issue a ray spends about ten cycles (leaf queue, tester, hit port,
  issue pick), so at 0.5 leaves per cycle about five more wait outside the
  lanes. About 35 of the 64 slots are busy, and the 30 rays in the lanes are
  well within the 48 credits of four lanes.
* Node banks. Four lanes on four banks, each head retrying its bank until it
  wins, serve at most about 2.62 requests per cycle when the banks are chosen
  at random (the head-of-line limit of a 4 x 4 crossbar, 0.655 per lane). The
  workload needs 2.0, which is 76% of that ceiling. Ray-store writes that take
  a bank from its lane add to the losses.
* Lane heads. Each head starts 0.5 steps and 0.125 pops a cycle, so it is busy
  in about 63% of cycles before conflicts.
* Stack banks. About 22 pushes and 22 pops per 88 steps make 1.0 access per
  cycle, half of what the two banks serve when ray IDs are mixed.
* Table ports. The park port carries one new ray, 22 leaf parks and one finish
  per 88 steps, 0.55 writes per cycle. The hit port carries 0.5.
* Issue. About 0.5 reissues after hit words and 0.02 new rays per cycle, against
  one issue per cycle.

The node banks have the thinnest margin. These figures only size the block, and
the workload run decides.

Memories
--------

=========  ==============================  ===================  =============  ======================================
Memory     Instances                       Macro                Size (um)      Use
=========  ==============================  ===================  =============  ======================================
Nodes      ``u_node_bank_0`` to ``_3``     ``fakeram_256x64``   16.72 x 42.0   Bank = node[1:0], row = node[9:2].
                                                                               Written by node-write packets, read
                                                                               on every step.
Ray store  ``u_ray_store.u_bank_0``        ``fakeram7_64x256``  33.25 x 46.8   One bank per lane, row = ray ID,
           to ``_3``                                                           every bank holds every ray. Written
                                                                               at setup, read by its lane on every
                                                                               step.
Stacks     ``u_stack.u_bank_0``, ``_1``    ``fakeram_256x64``   16.72 x 42.0   Bank = ray ID[0], row =
                                                                               {ray ID[5:1], slot}. An entry holds
                                                                               the node and t_far (42 of 64 bits).
=========  ==============================  ===================  =============  ======================================

All ten macros are single-port with a registered read, so the data appear
about 218 ps after the edge that samples the address, and a read and a write
can't share a cycle. Their pins lie on the left edge on M4, and their inputs
need about 50 ps of hold at every corner. Their Liberty views are typical only,
so timing derates them by 10% instead of 5%, and every figure that rests on them
is an estimate. The kit ships only an empty model of ``fakeram7_64x256``, so the
project has one in tb/models/. Together the macros cover 10,437.8 um2.

Clocking and reset
------------------

There is one clock, ``clk``, with no generated or asynchronous clocks. Every
register bank is clocked through ``rtu_clock_gate``, and every gate's test
enable is ``scan_en``, so a scan shift clocks every flop.

====================================  ===============================================
Gated clock                           Enable
====================================  ===============================================
Pipeline stage                        Valid of the data entering it, or ``rst``
Stages 1 to 11 of a lane, one gate    A ray moving on from the head or in any of
                                      stages 1 to 10, or ``rst``
Queue entry and other register bank   Its load, or ``rst``
Ray-state table entry                 Any write of that entry, or ``rst``
SRAM macro                            ``chip_enable``, or ``rst``
====================================  ===============================================

Valid, busy, state and pointer bits have a synchronous reset. Data registers
have none.

The eleven stages of a lane share one gate. With a gate each, neighbouring
stages hung on different branches of the tree, and at FF the capture of a copy
from one stage to the next came about 29 ps after its launch, so 4,200 copies
with no logic between them needed a hold buffer (RTU runs, run 29). A stage
that loads while it holds no ray changes nothing, because every stage register
is read only with its stage's valid. A busy lane now clocks all its stages in
every cycle, which costs about 1.6 mW on the workload against a gate for each
stage.

``rst_n`` is synchronous and active low. ``u_reset`` registers it once where it
enters, and a local copy of that register for each region (intake and setup,
scheduler and table, each lane, crossbar and stacks, leaf and hit queues,
result) drives the region's internal reset ``rst``. The copies keep the fan-out
of the reset local. The RTU interface, section Reset, gives the edges at which
the internal reset rises and falls. Every ready and valid at a port is ANDed
with its region's ``~rst``, so no port transfers while the logic behind it is
in reset.

The minimum reset is one cycle of ``rst_n`` low. That is enough because every
state bit has a synchronous reset and every clock gate is open while ``rst`` is
high, including the gates of table entries and queues with no write pending.
One asserted cycle of the internal reset therefore clears every valid, busy,
state and pointer bit, and with them every pipeline, queue and handshake, from
any start state. The SRAMs keep their contents. The node banks keep the tree,
a stack row is read only after its ray has pushed it, and a ray-store row is
written before its ray is ready.

The clock tree is built once for the whole clock: registers, the 566 logic
clock gates and the ten SRAM gates, all from LVT cells (BUFx4 to BUFx12f, a
BUFx16f root), at a skew bound of 20 ps and a sink slew of at most 50 ps at SS,
which leaves room under the 60 ps limit at TT. Clock wires are estimated on M5
and routed on M4 to M7. Each SRAM has its own clock gate. Before the tree the
SRAM clock pins are taken off their gates, each gate moves to its SRAM's clock
pin and becomes an ICGx5, and the pins are put back. After the tree each SRAM
gate first takes its clock from the branch whose arrival plus the gate's own
delay comes nearest to the registers' mean without passing it. Without that,
the SRAMs were clocked a gate delay late and every SRAM input wanted about
110 ps of hold buffers (RTU runs, runs 03 and 05). That rule does not count the
wire from the chosen branch to the gate, which left one ray-store bank 50 ps
late on the placement of release 1.1. So each SRAM gate, and each gate whose
registers mostly capture input ports, then tries its branch and the three
above it and keeps the one that leaves the least hold to repair at FF over the
whole block, as long as its own inputs keep some setup slack at SS (30 ps for
an SRAM, 100 ps for registers). In release 1.1 the SRAM clock pins lie 65 ps
ahead of the registers' mean to 4 ps after it, and the intake's second entry
is clocked 41 to 45 ps ahead of the mean, which the sign-off configuration
lists as an offset for pin timing (RTU runs, runs 25 and 26).

Hold is repaired at FF to a margin of 8 ps on the routed, extracted layout.
Sign-off reads hold about 2 ps below the flow's extraction, and the top's flat
timing can read hold inside a block a few ps worse again, so the block keeps
that much in hand.

Scan
----

Full scan uses mux-D flops. The RTL has plain flops, and the layout swaps each
for the kit's scan twin after the floorplan. That flop has only an inverted
output, so a chain may invert what it shifts. After the first global placement
the flops are stitched by location into ``SCAN_CHAINS`` balanced chains, from
``scan_in[i]`` to ``scan_out[i]``, of at most 400 flops each and differing by
at most one flop, and ``scan_en`` gets a buffer tree. The RTL ties ``scan_out``
low and leaves ``scan_in`` unread.

After the clock tree the chains are cut again. Stitched by location alone,
neighbours in a chain hang on different branches of the tree, and the 5%
derates on the branches that they don't share take the whole clock-to-Q margin
at FF, so nearly every link needed a hold buffer. The flops are therefore listed
in the order of a walk through the tree, and the list is cut into the 100
chains, which go to the scan pins by height. This took the hold buffers from
18,700 to about 4,300 (RTU runs, run 06). At each branch the walk visits the
flops and branches below it along a short path, nearest first and then
shortened by 2-opt, with each branch standing at the centre of its flops.
Taking simply the nearest one next left the far members of a branch for last,
and 2,900 links over 20 um crossed the bank cluster and took most of global
routing's overflow. The short path leaves about 1,200 and 149 mm of scan wire
in all, against 252 mm (RTU runs, run 17).

``SCAN_CHAINS`` was set from the flop count at the first synthesis: 38,802
flops need at least 98 chains of 400, and 100 chains give 388 or 389 flops
each, with room for a few more flops. Release 1.2 has 32,830 flops, 328 or 329
a chain. In ``shift`` mode
``scan_en`` is 1 and ``clk`` runs at 100 MHz, so loading a chain of 400 flops
takes 4 us. Every port has a 4 ns budget in that mode.

Floorplan
---------

The outline is a rectangle 1.2 wide to 1 tall at a starting utilization of 45%,
counting standard cells and macros over the core. From the cell area
A\ :sub:`cells`:

* A\ :sub:`core` = (A\ :sub:`cells` + 10,437.8 um2) / 0.45
* W = 0.032 + 0.192 n um, the smallest such width at or above
  sqrt(1.2 A\ :sub:`core`)
* H = W / 1.2, rounded up to whole rows of 0.270 um

The core sits 2.16 um inside the die on every side (8 rows, 40 sites and 45 M4
pitches, so that a macro flush with the core edge keeps its M4 pins on tracks),
and its height is kept to whole blocks of 8 rows. Among the widths near the
rule the floorplan script takes the one whose utilization and aspect come
nearest to 45% and 1.2. Until RTL freeze it computes the outline from the
synthesized cell area, and at RTL freeze the outline is fixed. The width rule
is explained in Layers and power.

The first estimate of 9,000 um2 of cells gave a die of about 228 x 190 um.
Release 1.0 synthesized to 17,629 um2 of cells (RTU runs, run 01), which gave
n = 1,445 and a die of 277.472 x 231.120 um. The RTL of release 1.1 synthesizes
to 17,316 um2, so A\ :sub:`core` = 61,675 um2, and the script takes n = 1,444:
a die of 277.280 x 231.120 um (aspect 1.1997) and a core of 272.916 x
226.800 um, at 44.8% utilization before the scan swap. The cells went down by
only 1.8%, because the inverters that release 1.1 saves are the kit's
smallest cells, so the die lost one width step. The lane context store of
release 1.2 brought the cells to 15,695 um2, so A\ :sub:`core` = 58,072 um2,
and the script takes n = 1,404: a die of 269.600 x 224.640 um (aspect 1.2001)
and a core of 265.248 x 220.320 um, at 44.7% utilization.

The plan follows the data flow from west to east::

   +----------------------------------------------------------------------+
   |               RS 0            stack 0            RS 1                | north
   |  intake            lane 0    +------+  +------+    lane 1    leaf    |
   |  setup                       |  NB  |  |  NB  |              and     |
   |  recip                       |  MY  |  |  R0  |              hit     |
   |  table                       +------+  +------+              queues  |
   |  scheduler                   |  NB  |  |  NB  |                      |
   |  result                      |  MY  |  |  R0  |                      |
   |                    lane 2    +------+  +------+    lane 3            |
   |               RS 2            stack 1            RS 3                | south
   +----------------------------------------------------------------------+
     west pins                     18 um channel                east pins

* West third: intake, setup and reciprocal, the ray-state table and scheduler,
  and the result queue, next to the dispatcher and result pins.
* Centre: the four node banks (NB) in a 2 x 2 cluster with an 18 um vertical
  channel between the columns. The left banks are placed MY and the right ones
  R0, so all four pin edges face the channel, which holds the bank arbiters,
  the return muxes and the banks' hold buffers.
* Stack banks: one against the north edge above the cluster, one against the
  south edge below it.
* Lanes: one in each quadrant around the cluster, lanes 0 and 1 north, lanes 2
  and 3 south. Each lane's ray-store bank (RS) sits against the north or south
  edge beside it, pins facing the lane.
* East third: the leaf and hit queues, next to their pins.

Macros are placed only in R0 or MY, so their pins stay on a vertical edge.
Each has a 1.08 um halo (4 rows, 20 sites), and the cells in front of a pin
edge leave room for about five hold buffers per input pin at half density:

* fakeram_256x64: 75 inputs x 5 x 0.0729 um2 / 0.5 / 42.0 um = 1.3 um
* fakeram7_64x256: 265 inputs x 5 x 0.0729 um2 / 0.5 / 46.8 um = 4.2 um

The pin room is a planning figure for the cells in front of a pin edge. The
flow doesn't enforce it, because a soft blockage of that depth in front of
every SRAM made global routing worse (RTU runs, run 17).

The node-bank rows are 4.32 um apart. Below M6 the gap between the two banks of
a column is the only way across it, so global placement is kept out of the gap
by a soft blockage, which leaves its taps in place (RTU runs, run 17). The
channel leaves 18 - 2 x 1.08 = 15.84 um of rows, above the 14 um below which a
row piece gets no tap. The stack
banks sit over the channel, flush with the north and south core edges, both R0
with their pins west. The ray-store banks are flush with the same edges, their
pin edges 8 um outside the cluster's sides (lanes 0 and 2 MY with pins east,
lanes 1 and 3 R0 with pins west), so each lane's logic lies between its
ray-store bank and the cluster. Macro x positions are multiples of 0.432 um,
the common step of the 0.054 um site and the 0.048 um M5 pitch.

The west edge carries 543 signal pins with 100 scan chains (dispatcher 274,
result 66, scan 201, ``clk`` and ``rst_n`` in the middle), and the east edge
180, all on M4. Each chain's ``scan_in`` and ``scan_out`` sit as a pair,
spread from bottom to top in index order.

The two pictures below show the layout of release 1.2 (RTU runs, run 29,
trial f) and were drawn by ``make floorplan-pictures``. The first gives the
placement with the ten macros labelled by role, the pins coloured by group and
the cell density. The second is the congestion map of global route. It has 18
gcell edges over the reserved capacity, all horizontal and each with free
tracks, where release 1.1 had 71 and release 1.0 none.

.. figure:: images/rtu_floorplan_final.png
   :width: 100%

   Placement of run 29, trial f. The macros are labelled by role, the
   ticks outside the die are the pins, and cells are coloured by the
   standard-cell area in each 2.16 um bin.

.. figure:: images/rtu_congestion.png
   :width: 100%

   Global-route congestion of run 29, trial f, after its repair, as usage over
   capacity for each direction. The circles mark the 18 gcell edges over the
   reserved capacity.

Layers and power
----------------

Signals use M1 to M7. The block has no shapes on M8 or M9, which carry the
top's power.

The M7 tracks lie at x = 0.016 + 0.064 k um from the die's left edge. Those with
k divisible by 3 belong to the top for the shader core's buses and are reserved
across the whole die. They get routing blockages before global routing, no
power strap, and no block shape after routing. With W = 0.032 + 0.192 n, the die
has 3n + 1 tracks, from k = 0 at the left edge to k = 3n at the right, and n + 1
of them are reserved (1,405 of 4,213 at n = 1,404).

The width rule keeps the reservation in a mirrored copy. MY maps a track at x to
W - x, so track k goes to track k' with 0.016 + 0.064 k' = W - 0.016 - 0.064 k,
that is k + k' = (W - 0.032) / 0.064 = 3n. Then k' is divisible by 3 if and
only if k is. At a width of 228 um, for example, k + k' = 3,562, which leaves a
remainder of 1, and a mirrored copy would put its reserved tracks on the top's
free ones and its straps under the top's buses.

Only minimum-width (0.032 um) M7 wires fit between two reserved tracks. These
are 0.192 um apart, centre to centre, and after the spacing to each of them
0.096 um is left, while the next width in the technology LEF's table is
0.160 um.

Timing is closed on two extractions of the routed block: its own, with the
reserved tracks empty, and one with a minimum-width wire on every reserved
track whose coupling to the block's wires counts twice for setup at SS, since
the top's bus may switch the other way. After routing, a sizing stage upsizes
drivers on the paths that miss in the second case until they have 10 ps in
hand, within their cell family and Vt, and routes the touched nets again.

The power grid runs from the M1 and M2 rails through M5 and M6 straps to
minimum-width M7 straps on unreserved tracks, which are the block's power pins.

=======  ==========================================================
Layer    Shapes
=======  ==========================================================
M1, M2   0.018 um rails on every row
M5       0.12 um straps, pitch 1.8 um
M6       0.288 um straps, pitch 2.7 um
M7       0.032 um straps, VDD on track 3j + 1 and VSS on track 3j + 2
         of one group, pitch 2.688 um (14 groups)
=======  ==========================================================

The platform's pitches (5.4, 5.4 and 5.376 um) gave 6.2% of static drop in the
router's own analysis at an input activity of 0.2, and the finer pitches above
brought it to 2.1% to 2.5%, at the cost of about a fifth of the M5 and M6
tracks. The M6 to M7 vias use a cut pitch of 0.34 x 0.08 um.
The straps of one net repeat at a multiple of 0.192 um, so each keeps its track
class. A mirrored copy swaps classes 1 and 2, which are both free. The top's M8
straps connect to our M7 straps where they cross.

Static IR drop within the block is at most 3% of the supply per rail (21 mV at
the typical corner's 0.70 V), with 1.2 mW for each macro on top of the cells'
power. The analysis feeds each rail only where the top's M8 straps cross our M7
straps, at the pitch and phase that the RTU integration notes assume, and not at
all of them. The drop in the top's grid comes on top of ours and is the
top's to budget.

Size
----

The planned size is about 50,000 placed cells and ten macros, and sign-off
holds the synthesized netlist to 1.5 times that, 75,000 cells with buffers and
ties aside. The block misses both, and the miss is listed for each release
(``rtu:size`` and ``rtu_eco:size`` in ``signoff/pending``), so the block is not
signed off while it stands. The release sign-off of release 1.4 failed on
this check alone, in both configurations (RTU runs, run 39). Synthesis maps to LVT. SLVT is used
only where timing repair needs it on critical paths, and a project script counts
it against the cap of 28% of cells.

``LANES`` is 4. Both lane counts were synthesized at the first synthesis:
four lanes gave 96,640 cells (38,802 flops) and three lanes 79,963 cells (32,106
flops) (RTU runs, run 01). Three lanes would save a ray-store bank and a lane's
logic, but they would have to run at about 88% of their conflict ceiling of
about 2.27 requests per cycle, against 76% for four lanes.

=============  =======================  ==================  =============
Release        Synthesized, buffers     Placed              Status
               and ties aside
=============  =======================  ==================  =============
1.2            85,450                   99,966              missed
1.3            85,812                   100,100             missed
1.4            85,314                   100,270             missed
=============  =======================  ==================  =============

The placed count includes the scan-enable tree, 4,056 clock-tree buffers,
3,940 hold buffers and about 5,900 repair buffers (RTU runs, runs 29 and 31 for
release 1.2, run 34 for release 1.3, run 38 for release 1.4). The placed
counts of releases 1.3 and 1.4 are those of their ECOs on release 1.2's
layout, and the synthesized ones those of their patched RTL. The cause is
storage. Counting only the
registers that the units above must hold, as synthesis keeps them:

=============================================================  ===============
Storage                                                        Flops
=============================================================  ===============
Ray-state table, 64 slots                                      8,576
Context store and return queue of one lane                     1,804
Park queue of one lane, 12 x 12 and its control                252
Push queue of one lane, 16 x 51 and its control                852
New-ray register, pipeline and arithmetic registers of a lane  1,993
Four lanes                                                     19,604
Intake, setup and reciprocal, port queues, return registers    4,650
of crossbar, stacks and ray store
Total                                                          32,830
=============================================================  ===============

Each kit flop has only an inverted output. In release 1.0 that put an inverter
in front of every register that copies another one, 14,504 inverters in all.
Since release 1.1 the lane's stages 2 to 10 store true and complement in turn,
and the FIFO rings and park entries store the complement of their words, so
the copies need no inverter (RTU runs, run 25). After the scan swap (0.365 um2
a flop) the flops take about 12,000 um2. ``SCAN_CHAINS`` is 100, so each chain
holds 328 or 329 flops.

The flops alone take 32,830 of the 50,000 cells, and each needs its clock and
scan wiring, so the planned size can't be met without fewer rays in flight or
fewer contexts a lane, which the throughput target rules out. Trials of the same
RTL placed counts 500 cells apart (RTU runs, runs 25 and 29). With a clock gate
for each lane stage the same RTL placed 104,705 cells at 1.6 mW less on the
workload, for the same outline. The design is neither padded nor cut to meet a
figure.

RTL freeze
----------

The RTL of release 1.0 was frozen at commit fafe673, with coverage above 90%
of lines and branches and the mutant bars met, and the outline with it (n =
1,445). For release 1.1 the RTL changed once, for the stored polarity that the
area report of run 23 called for (commit 49f2e5e), and was frozen again with
the outline at commit e1d29cc: a die of 277.280 x 231.120 um (n = 1,444 in the
width rule) and a core of 272.916 x 226.800 um, 2.16 um inside the die on every
side. For release 1.2 the lane context store (section Lane context store) and
its review came first, and the RTL changed in four steps recorded in run 29:
the store (aa9d2a4), the ID and steps written in cycle 2 (2c3d6a1), the ID kept
in the park queue (d0a79d4) and one gate for a lane's stages (b5ee5c1). The
outline was frozen at n = 1,404 (f8a1aec), a die of 269.600 x 224.640 um, and
the width rule gives the same n for the final RTL. An RTL change needs a reason from a report, a review finding or a failing
test, and is recorded in the RTU runs.

Release 1.3 makes the step limit a field of the configuration packet (section
Step limit register). Its RTL, model and bench changes are patches that the
build applies to copies of release 1.2's files, which stay as they are, so that
the build still makes release 1.2's database from them. The layout is a
functional ECO on that database: the outline, pins and placement of release 1.2
are kept, and sign-off holds them to it (RTU runs, run 34). Release 1.4 adds the
NaN mend of section Setup and the ray store as a second patch and a second ECO,
on release 1.3's final database, and its sign-off configuration replaces release
1.3's with the same frozen table against release 1.2 (RTU runs, run 38).

Verification
------------

The reference model in ``model/`` is the executable form of sections Traversal
and Arithmetic. The case generator in ``tests/`` builds every testbench case
from it into ``tests/cases/``. The self-checking testbench ``rtu_tb`` drives the
ports, answers leaves from its own triangle tester, compares every leaf and
result word with the model's, and checks the handshake rules on every port.
Each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

================  ==============================================================
Run               What it covers
================  ==============================================================
``workload``      Balanced 1,023-node tree, 1,400 diagonal rays, tester
                  answering in 0 to 3 cycles. Prints
                  ``FIGURE node_steps_per_cycle`` (2.228) and the write rate of
                  each table port.
``backpressure``  Random gaps and ready on every port, tester delays up to 40
                  cycles, answers reordered across rays (two seeds)
``zero_latency``  Many short rays, all lanes parking together, tester answering
                  in the next cycle
``reset_mid``     Reset in mid-traffic at one cycle and longer, stale hit words
                  after it, transfers in the first cycle of reset and the first
                  cycle after it
``reset_many``    Minimum-length resets at random points, alone and back to
                  back, each followed by an access in the first cycle the ports
                  accept (two seeds)
``frame``         Node-write and configuration packets while rays are in
                  flight, rays on the new tree, slot reuse in the next cycle
``directed``      Stack overflow and restart, two-leaf miss, hit on the last
                  leaf's far face, hit in the first of many leaves,
                  tmax = +inf, NaN origin and NaN ends, zero and signed-zero
                  intervals, zero direction with the split on the origin,
                  infinities, subnormals
``step_limit``    Rays in all 64 slots reaching the step limit, on split steps
                  and on leaf steps after many parks
``even_rays``     Even ray IDs only, several pushes before every leaf, answers
                  in the next cycle, so one stack bank is congested
``one_bank``      A walk whose nodes all sit in node bank 0, so heads lose
                  arbitration and return queues fill
``reset_pulse``   One-cycle resets in heavy traffic, landing on each cycle of
                  the step loop, park writes, hit and leaf words at the ports,
                  node writes and back-to-back pulses, with every assertion on
``push_burst``    Rays that push on every step beside rays that park after one
                  step, so parks in every park-queue entry wait for eight or
                  more pushes. With the lane probe the bench checks that no
                  park leaves before the pushes queued ahead of it are written
================  ==============================================================

Assertions in the RTL hold in every run: a ray queued into an empty return
queue at cycle 11 is the head and requests in the next cycle, no FIFO or queue
overflows, a lane's store entries are taken only while free and written and
freed only while taken, and no lane reads a ray-store row that setup has not
written since reset.

The project's own checks cover what sign-off does not: the FP units against the
model's arithmetic (``make unit-fp``), a four-state simulation from an unknown
start and two random starts in which no control output is unknown after a
one-cycle reset and every slot is free (``make xcheck``), a scan shift through
every chain of the final netlist (``make scan-sim``), the floorplan and scan
check (utilization, keep-outs, pin sides, macro orientation and legality,
supplies, chains, layers and the M7 reservation, also on the mirrored layout),
the SLVT count, and timing with wires on the reserved M7 tracks (``make
reserved-timing``). Each was seen to fail on a broken input. The RTU design
review lists the run that covers each of its findings.

The lane of release 1.2 is checked against the lane of release 1.1 in lock step
(``make unit-lane``). Both take the same random traffic under the scheduler's
credit rule, with park stalls of up to 60 cycles, withheld grants, rays at the
step limit and resets in mid-traffic, and every output must match in every
cycle. The park word is compared only while ``park_valid`` is asserted, because
release 1.1 shows a stale queue entry there otherwise, and the stack write data
only while the lane asks to write, as the stack unit takes them. Release 1.1's lane is
taken from the history at build time, so the check needs a full clone and fails
in a shallow one. It fails on a lane that frees an entry before the table takes
its park (``make unit-lane-bad``), and on 21 of 29 hand mutants of the context
store, its use in the lane and the lane's stage gate. The other 8 change no
port (``make unit-lane-mutants``).

``make signoff`` builds the layout, runs these checks and then the sign-off
command, whose figures are compared with ``runs/signoff.csv``. From a fresh
clone of the release commit with an empty build folder it gave SIGNOFF PASS
for release 1.0 (RTU runs, run 18) and SIGNOFF PASS with the release bars for
release 1.1 (RTU runs, run 27), release 1.2 (RTU runs, run 32) and release
1.3, whose call signs off release 1.2's database and then the ECO (RTU runs,
run 36).

Release 1.3's patched copy has checks of its own. Its model passes its unit
tests with the limit as a parameter, and its testbench sends each frame's limit
in every configuration packet; the copy's case generator adds frames at lowered
limits to directed, step_limit, reset_mid and workload and keeps every frame of
release 1.2's cases unchanged. Every bench run passes on the patched RTL in both
simulators (``make eco-bench``), and the directed run fails on release 1.2's RTL
(``make eco-bench-bad``). The proofs for the surviving mutants run on the
patched RTL as well (``make eco-mutant-proofs``), with the lane's step limit a
free input of the park-valid proof, so that proof holds at every limit; at the
release commit the proof's scope did not yet connect the new input and the
proof stopped on it (RTU runs, run 36). The bench's lane assertion and
park-order check catch their faults on the patched copy (``make eco-faults``).
Release 1.4's copy adds the run ``nan_fields``: ten rays with a NaN tmin or
tmax in five encodings, on a root leaf and on a split root. It passes on the
patched RTL and fails without the NaN patch (``make eco-bench-nan-bad``), with
the leaf and result words that carry the NaN's own bits. Sign-off's bench is
held to twelve runs, so ``nan_fields`` runs under make only. The ECO's layout
passes the floorplan, scan, reset, reserved-track and SLVT checks above (``make
eco-checks``). Because each ECO is an edit of the database, ``make eco-equiv``
proves release 1.4's routed netlist equal to the patched RTL with ``scan_en``
at 0, and ``make eco-equiv-bad`` shows the same proof failing on release 1.3's
routed netlist, which lacks the NaN logic. Sign-off's configuration for release
1.4 holds the layout to release 1.2's final database with a frozen table (RTU
runs, runs 34 and 38).

Known weaknesses
~~~~~~~~~~~~~~~~

* The testbench compares leaf and result words only, so a wrong walk that
  visits the same leaves with the same intervals would pass.
* Three mutants survive sign-off's mutation check (RTU runs, run 15), numbered
  27, 98 and 110 since release 1.2. A stuck
  bit of a park's pending-push count lets the park leave before its lane's
  pushes are written, though the ray's own pushes are written in time and no
  word changes. Only the park-order check of ``make bench`` sees it, in run
  ``push_burst``, so sign-off, whose bench can't reach inside the lanes, still
  lists it. The stuck NaN test of compare A is proved to matter only for a
  negative NaN against an ordered operand, and the multiplier is proved never
  to produce a negative NaN from reset on. That no pop reaches compare A with a
  negative NaN ``t_far`` and an ordered ``tmax`` rests on an argument from the
  RTL, not a proof. A park output left on in the reset cycle is proved to
  change nothing from the first reset edge on.
* The lane assertions on returning rays were seen to fire once in a smoke test
  with three lanes on a one-cycle reset pulse. The ``reset_pulse`` run hits
  every cycle of the step loop with one-cycle resets and no assertion fires in
  either simulator (RTU runs, run 14). Both simulators read ``disable iff`` as
  the standard says. A tool that reads it only at the end of an attempt would
  fire these two assertions in the reset cycle.
* The ray-store write check keeps one written bit per row, not per bank.
* The NaN ends of the ``directed`` run are canonical NaNs, so release 1.2's
  bench did not see that setup kept a NaN's own bits. Release 1.2's database,
  which ``make`` still builds, keeps that fault; release 1.4 mends it, and its
  ``nan_fields`` run runs under make only, outside sign-off's bench and gate
  simulation, where the routed netlist's proof against the RTL stands in.
* The scan simulation shifts with zero delays and does not test capture.
* In release 1.3 the lane lock-step check still compares release 1.2's lane;
  the patched lane, with its new input, is covered by the bench runs only.
* Release 1.3's cases at lowered limits are generated at build time by the
  patched generator and compared frame by frame with release 1.2's, so the
  copy's cases are not committed files.
* The placed-netlist proof reads the kit's scan flops through a restated copy of
  their Liberty, checked by truth table against the kit's.
* Hold at FF has 9.6 ps of margin at sign-off on release 1.2's database and
  10.0 ps on release 1.4's, on the shift mode's ``scan_en`` path, and 11.7 and
  11.6 ps in ``func`` (RTU runs, run 38), but the flat timing of the top with
  several copies was not run.
* Power and IR drop rest on the SRAMs' typical-only views and the 1.2 mW per
  macro, and are estimates.
* The hand-off Liberty's setup and hold arcs carry the block's derates, but its
  clock-to-output arcs are nominal, so the top must derate the outputs itself
  (RTU integration notes, section Port timing).
* The hand-off model's clock-to-output tables are moved to flat arrivals probed
  at nine port loads from 0 to 45 fF (RTU runs, run 24). A top that loads an
  output beyond 45 fF reads the model's own extrapolation.
* The output figures of sign-off and of the port table count from a flop inside
  the block and take 5 to 28 ps of credit for the clock path that a port's flop
  shares with it, which a top doesn't get (RTU runs, run 21).
* The size misses the planned 50,000 placed cells and sign-off's bound of
  75,000 synthesized cells (section Size). One clock gate for the eleven
  stages of a lane saves some 4,700 placed cells against a gate for each stage,
  at 1.6 mW more on the workload.
* The park word shows a stale store entry while ``park_valid`` is low, and
  toggles with it. The table never takes it then.
