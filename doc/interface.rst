RTU interface
=============

The RTU has four streams, a clock, a reset and the scan ports. Every stream is a
valid/ready handshake: a word moves in a cycle in which both valid and ready are
high at the rising edge of ``clk``. The sender must hold its word and valid
until the transfer. Ready never depends combinationally on the other side's
valid, in either direction, and the RTU's outputs all come from registers.

Ports
-----

============================  =====  =====  ====  ==========================================
Port                          Dir    Width  Edge  Description
============================  =====  =====  ====  ==========================================
``clk``                       in     1      west  Clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
``rst_n``                     in     1      west  Synchronous reset, active low
``disp_valid``                in     1      west  Dispatcher word valid
``disp_ready``                out    1      west  Dispatcher word taken
``disp_header``               in     16     west  Packet type and ray ID
``disp_data``                 in     256    west  Packet payload
``res_valid``                 out    1      west  Result word valid
``res_ready``                 in     1      west  Result word taken
``res_data``                  out    64     west  Result word
``leaf_valid``                out    1      east  Leaf word valid
``leaf_ready``                in     1      east  Leaf word taken
``leaf_data``                 out    128    east  Leaf word
``hit_valid``                 in     1      east  Hit word valid
``hit_ready``                 out    1      east  Hit word taken
``hit_data``                  in     48     east  Hit word
``scan_en``                   in     1      west  Scan shift enable, 0 in ``func``
``scan_in``                   in     N      west  Scan chain inputs, N = ``SCAN_CHAINS``
``scan_out``                  out    N      west  Scan chain outputs
============================  =====  =====  ====  ==========================================

All FP32 fields are IEEE-754 binary32. Whatever enters the block as FP32 (ray
fields, split positions, hit distances) is treated as zero of the same sign when
its exponent field is zero, so subnormals never reach the arithmetic. Setup also
replaces a NaN in a ray field by the canonical NaN (0x7FC00000), so the t
fields of leaf and result words are always numbers, infinities or that NaN.
Release 1.3 and earlier keep the sign and payload of a NaN tmin or tmax, so
their leaf and result words can carry another NaN. The arithmetic itself is
described in the RTU specification, section Arithmetic.

Dispatcher packets
------------------

Each dispatcher word is one packet. The header selects its type.

=========  ==============================================================
Header     Field
=========  ==============================================================
[15:14]    Type: 0 ray, 1 node write, 2 configuration, 3 reserved
[13:6]     Bank row, for node writes
[5:0]      Ray ID, for rays
=========  ==============================================================

The other header bits are ignored. A packet of type 3 is taken, whether or not
slots are busy, and dropped.

Ray packet
~~~~~~~~~~

=========  ==================
Data bits  Field
=========  ==================
[31:0]     Origin x
[63:32]    Origin y
[95:64]    Origin z
[127:96]   Direction x
[159:128]  Direction y
[191:160]  Direction z
[223:192]  tmin
[255:224]  tmax
=========  ==================

The ray ID is the ray's slot in the block (0 to 63). A slot is busy from the
transfer of its ray packet until the transfer of its result word. A ray packet
for a busy slot waits at the port with ``disp_ready`` low, and every packet
behind it waits too. A slot can be reused in the cycle after its result word is
taken, so a ray packet offered in that cycle is taken if nothing else holds it.
While any slot is busy, a packet is taken at the earliest at the second edge at
which it is shown. The direction need not be normalized.

Node-write packet
~~~~~~~~~~~~~~~~~

A node-write packet carries four nodes, one for each node bank, all written at
the bank row in ``disp_header[13:6]``. The node in ``disp_data[64*b+63:64*b]``
becomes node index ``{row, b}``, so the packet writes nodes ``4*row`` to
``4*row+3``. A tree of 1,024 nodes takes 256 packets.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

=========  ==================================================================
Data bits  Field
=========  ==================================================================
[9:0]      Root node index. After reset the root is node 0.
[21:10]    Step limit minus one: 0 to 4,095 give a limit of 1 to 4,096 steps
           a ray (RTU specification, section Step limit). After reset the
           limit is 4,096. From release 1.3; release 1.2 and earlier ignore
           these bits and keep the limit at 4,096.
=========  ==================================================================

The other bits are ignored. A configuration packet sets both fields at once, so
a dispatcher that changes only the root sends the limit again, and one that has
no use for the limit sends 4,095 there. A packet whose field is 0 sets a limit
of one step: every ray then finishes after its first step, with the error bit
set, after its hit word if the root is a leaf.

Node-write and configuration packets wait at the port until no slot is busy,
that is until every ray taken so far has had its result word taken. A tree is
therefore never changed under a ray. Rays behind such a packet wait as well.

Node format
-----------

A node is 64 bits and holds either a split or a leaf.

=========  ===================================================================
Bits       Field
=========  ===================================================================
[63:62]    Kind: 0 split on x, 1 split on y, 2 split on z, 3 leaf
[31:0]     Split: split position (FP32)
[41:32]    Split: lower child index. The upper child is the next index, modulo 1,024
[21:0]     Leaf: first primitive
[30:22]    Leaf: primitive count
=========  ===================================================================

The lower child holds the half-space below the split position. Bits that a kind
does not use are ignored. The primitive count is passed to the triangle tester
and has no meaning inside the block, so a leaf with a count of zero still sends
a leaf word.

Leaf word
---------

A ray that reaches a leaf sends one leaf word and then waits for its hit word.

==========  ==============================================================
Bits        Field
==========  ==============================================================
[31:0]      t_near of the ray at the leaf (FP32)
[63:32]     t_far of the ray at the leaf (FP32), never above the ray's tmax
[85:64]     First primitive, from the leaf node
[94:86]     Primitive count, from the leaf node
[100:95]    Ray ID
[110:101]   Leaf node index
[127:111]   Zero
==========  ==============================================================

A ray has at most one leaf word outstanding. Leaf words of different rays leave
in the order in which their rays reached the leaf, as settled by the park port
(RTU specification, section Ray-state table writes).

Hit word
--------

The triangle tester answers each leaf word with exactly one hit word, with the
hit bit set or clear. Answers for different rays may come in any order and
after any delay.

==========  ==============================================================
Bits        Field
==========  ==============================================================
[31:0]      t, distance of the closest hit in the leaf (FP32)
[37:32]     Ray ID
[38]        Hit: 1 if a primitive of the leaf was hit
[47:39]     Offset of the hit primitive within the leaf's range
==========  ==============================================================

``hit_ready`` is high whenever the block is out of reset, so hit words always
drain and the tester is never held by the lanes. A hit word is applied as
follows.

* If the slot has no leaf outstanding (a stale word from before a reset, or a
  word for a slot that has no leaf out), the word is taken and dropped.
* Otherwise the slot's leaf-outstanding bit is cleared and the ray becomes
  ready to continue.
* If the hit bit is set and t is less than the ray's tmax (FP32 ordered
  compare, so a NaN t never hits), tmax becomes t and the ray's best hit becomes
  the primitive first + offset (modulo 2^22). Otherwise tmax and the best hit
  are left alone.

A ray's tmax is written only by hit words. It starts at the ray packet's tmax
and never grows.

Result word
-----------

==========  ==============================================================
Bits        Field
==========  ==============================================================
[31:0]      t: the ray's tmax when it finished (FP32)
[53:32]     Primitive of the best hit, zero if there was none
[59:54]     Ray ID
[60]        Hit: 1 if any hit word shrank tmax
[61]        Error: the ray reached the step limit
[63:62]     Zero
==========  ==============================================================

Results leave in the order in which rays finish while the result queue has
room. Rays that finish while it is full enter it round robin by ray ID, starting
after the ID that entered last. A ray finishes only with no leaf outstanding, so
its result word always follows the hit word of its last leaf.

Where requests meet
-------------------

The block decides every case below in a fixed way, except where the order is
stated as free. A testbench should check the stated outcome and accept any
order that is free.

=====================================  ===================================================================
Case                                   Outcome
=====================================  ===================================================================
Two lanes request one node bank        Round-robin arbiter of that bank. The loser keeps its request at
                                       the head of its lane queue and retries in the next cycle. Which
                                       lane wins is free to the testbench.
Two lanes access one stack bank        Round-robin arbiter of that bank over pushes and pops. A push
                                       or pop that loses waits in its lane. A lane's own stack accesses
                                       reach the bank in the order the lane made them.
A ray's push against a later pop of    The ray parks, at a leaf or to finish, only after all its pushes
the same ray in another lane           have been written into the stack bank, so a pop in any lane
                                       always reads the ray's latest entries.
Setup write against a lane read of     The write takes the bank in a cycle in which its lane does not
one ray-store bank                     read it. After the write has waited 4 cycles it takes the bank,
                                       and the lane's read waits as on a bank conflict. A ray is ready
                                       only when all four banks hold it, so no lane reads a row before
                                       it is written.
Ray packet for a busy slot             Waits at the port until the slot's result word is taken.
Node write or configuration while      Waits at the port until no slot is busy.
rays are in the block
Ray taken at the edge after a          Walks with that packet's root and step limit, which the block takes
configuration packet                   at that same edge.
Hit word and park write of one slot    The park write of a leaf sets the leaf-outstanding bit, and the
                                       leaf word is raised only after that write, so a hit word always
                                       finds the park it answers. A hit word in the same cycle as a
                                       park write of its slot sees the bit as it was before that write.
Stale hit word                         Taken and dropped when its slot has no leaf outstanding. A stale
                                       word that arrives after a new leaf of that slot has gone out
                                       cannot be told from the answer, so the tester must be reset with
                                       ``rst_n`` (see RTU integration notes).
Hit words for different rays           Applied in the order taken. Order is free to the tester.
Rays finishing in the same cycle       Round-robin arbiter of the park port. Result order among them is
                                       free to the testbench.
Rays finishing while the result        Wait in their slots and enter the queue round robin by ray ID,
queue is full                          starting after the ID that entered last.
=====================================  ===================================================================

Reset
-----

``rst_n`` is sampled at every rising edge of ``clk``. It is registered where it
enters, and local copies of that register make the internal reset. Take edge k
as the first edge at which ``rst_n`` is sampled low. The internal reset is high
from edge k+1, clears the block's state at edge k+2, and stays high until the
edge after the first one at which ``rst_n`` is sampled high again. The shortest
reset is one cycle of ``rst_n`` low.

The internal reset empties every queue and pipeline, frees every slot, clears
every leaf-outstanding bit, sets the root node to 0 and the step limit to
4,096. It does not clear the SRAMs, so the node banks keep the tree. While it is
high, ``disp_ready``, ``hit_ready``, ``res_valid`` and ``leaf_valid`` are low.
Through edge k+1 every port keeps its normal rules. A sender may drop its word
from edge k. A word taken at edge k or k+1 is discarded with the rest of the
block's state. Rays in flight at a reset are lost and produce no result word. A
node-write packet taken at edge k or k+1 may have written some of its banks.

Take edge m as the first edge at which ``rst_n`` is sampled high again. The
internal reset falls after edge m+1, and at edge m+2 ``disp_ready`` and
``hit_ready`` are high.

Scan
----

In ``shift`` mode ``scan_en`` is 1 and ``clk`` runs at 100 MHz. The flops form
``SCAN_CHAINS`` chains of at most 400 flops, each from ``scan_in[i]`` to
``scan_out[i]``. The chains are stitched in the layout, so ``scan_out`` is tied
low in the RTL. The kit's scan flop has only an inverted output, so a chain may
invert the data that it shifts. In ``func`` mode ``scan_en`` must be 0.
A shift leaves every register with what was shifted in, so the block needs a
reset before its first functional transfer after a shift. The reset restores
the root node 0 and the step limit 4,096.
