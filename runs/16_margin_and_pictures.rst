Run 16: where the margin is, and pictures of the floorplan
==========================================================

Two report targets read the routed layout without changing it.
``make floorplan-pictures`` draws the final placement and the global-route
congestion, and ``make doc-floorplan-pictures`` copies both pictures into
``doc/images``. ``make margin-report`` times the worst paths, with one corner
loaded in each session, and puts every hold and clock-tree buffer down to what
it serves. Both ran on the layout of run 11. No stage was redone, and the flow
is unchanged.

The stage stamps no longer match the floorplan and clock-tree scripts, so
without make's ``-o`` on ``6_final.odb``, ``5_route.odb`` and
``6_final_filled_x2.spef`` both targets would first rebuild the layout. They
ran with those three flags, four threads and output folders of their own.
``make floorplan-pictures`` took 31 s and ``make margin-report`` 11 s.

The figures that earlier runs also measured came out the same:

=========================================  ==============  ==============
Figure                                     Run 11 record   This report
=========================================  ==============  ==============
Setup at SS, own extraction                +30.1 ps        +30.1 ps
Setup at SS, reserved tracks filled,       +10.7 ps        +10.7 ps
coupling counted twice
Hold at FF, own extraction                 +11.6 ps        +11.6 ps
Gcell edges over the reserved capacity     64              64
Hold buffers                               8,531 inserted  8,530 in place
Clock-tree buffers                         5,734           5,734
=========================================  ==============  ==============

The stage logs report 166 and 4,348 hold buffers in the clock-tree stage, 10
and 2,462 after global route and 1,545 in the ECO. One of the first went again
before the final layout.

Floorplan
---------

The placement picture of run 11 is not kept. The one of the final layout,
drawn the same way, is in the record of run 19.

The density map shows the logic packed hardest beside the west pins, where the
dispatch data enter ``u_intake``, and in a few spots in the lanes' halves on
either side. The channel between the node banks and the rows just outside the
cluster stay thin.

.. figure:: ../doc/images/rtu_congestion_run11.png
   :width: 100%

   Global route of run 11 after its repair, drawn in run 16 by ``make
   floorplan-pictures``. Usage over capacity, with the layers of one direction
   and 2 x 2 gcells summed. The circles are the 64 gcell edges that the
   congestion report gives as over the reserved capacity.

The map comes from the database saved after global route. The router keeps
its last route in the gcell grid: for each layer, the capacity is the track
count of the gcell, and the usage counts its wires and the tracks that
obstructions and the layer reserves take. A gcell is over its reserved capacity
where the usage passes the capacity. Over the SRAMs the layers they block (M1
to M4) are left out of both sums, so there the horizontal figure is that of M6
alone and the vertical one that of M5 and M7. The horizontal and vertical
stripes are the power straps on M5, M6 and M7. Before drawing, the script
checks that each edge of the congestion report lies on a gcell with a layer of
that direction over its capacity. ``make floorplan-pictures-bad`` moves the
first edge of the report to the die's corner gcell and passes only when the
script refuses it::

    5_2_congestion.rpt: the horizontal edge at (0.0, 0.0) um is within capacity in
    5_2_grt.odb, so the report belongs to another route

==========  ==========  ======  ===========  ======================  ===========================
Direction   Layers      Mean    Gcells at    Gcells with a layer     Worst gcell
                                90% or more  over its capacity
==========  ==========  ======  ===========  ======================  ===========================
Horizontal  M2, M4, M6  63.5%   24,441       64 (60 on M6, 4 on M2)  112% at (163.9, 89.8) um
Vertical    M3, M5, M7  56.5%   3,347        0                       100% at (106.3, 33.3) um
==========  ==========  ======  ===========  ======================  ===========================

Most of the horizontal gcells at 90% or more lie over the SRAMs, where only M6
crosses east and west. Of the 64 gcells over, 40 sit on the east edge of node
banks 1 and 3 (x = 162 to 164.5 um), 13 elsewhere in the cluster and 11 in the
west logic near the dispatch pins. Vertical usage peaks in a column at x = 100
to 110 um, between the ray-store banks of lanes 0 and 2 and the cluster, at 82%
against about 60% elsewhere, with M5 and M7 carrying the excess.

Setup at SS
-----------

Skew is the capture clock latency minus the launch one as timed, so with the
late derate on the launch and the early one on the capture. CRPR is the credit
for the clock path the two share. Wire is the routed length of every net on the
path, whole nets with their other branches.

On the block's own extraction:

==  =====  ================  ================  =====  =========  ========================  ======  ====
#   Slack  Start unit        End unit          Cells  Wire (um)  Layers (um)               Skew    CRPR
==  =====  ================  ================  =====  =========  ========================  ======  ====
1   30.1   g_lane[1].u_lane  g_lane[1].u_lane  26     64         M2 32, M3 26, M4 4, M5 3  -56.3   18.3
2   34.3   g_lane[1].u_lane  g_lane[1].u_lane  27     63         M2 29, M3 27, M4 4, M5 3  -56.3   18.3
3   34.4   g_lane[1].u_lane  g_lane[1].u_lane  27     62         M2 27, M3 28, M4 4, M5 3  -56.3   18.3
4   34.7   g_lane[2].u_lane  g_lane[2].u_lane  25     59         M2 29, M3 25, M4 5        -56.7   29.2
5   35.0   u_setup           u_setup           21     88         M2 40, M3 41, M4 7        -51.9   31.6
6   35.2   g_lane[1].u_lane  g_lane[1].u_lane  28     66         M2 31, M3 28, M4 4, M5 3  -56.5   18.3
7   35.9   g_lane[1].u_lane  g_lane[1].u_lane  28     66         M2 31, M3 28, M4 4, M5 3  -56.6   18.3
8   36.2   u_setup           u_setup           26     75         M2 39, M3 32, M4 3        -51.5   31.6
9   36.4   g_lane[1].u_lane  g_lane[1].u_lane  28     66         M2 30, M3 29, M4 4, M5 3  -56.6   18.3
10  37.5   g_lane[2].u_lane  g_lane[2].u_lane  25     60         M2 29, M3 26, M4 5        -56.7   29.2
==  =====  ================  ================  =====  =========  ========================  ======  ====

All ten stay within one unit. Eight run from a lane's ``position_3`` into its
adder (``u_fadd.stage1_sum``), two through the reciprocal banks of
``u_setup``. Each has 21 to 28 cells and only 59 to 88 um of wire on M2 and M3,
so logic depth sets them, not wire. The skew of about -56 ps is the derate on a
clock latency near 385 ps. The two registers of each path sit within 3.3 ps of
each other on the tree.

With a wire on every reserved M7 track and its coupling counted twice, with the
slack of the same endpoint on the block's own extraction beside it:

==  =====  =====  ================  ================  =====  =========  ===========================================  =======  ====
#   Slack  Own    Start unit        End unit          Cells  Wire (um)  Layers (um)                                  Skew     CRPR
==  =====  =====  ================  ================  =====  =========  ===========================================  =======  ====
1   10.7   134.5  u_sched           g_lane[1].u_lane  12     659        M2 9, M3 18, M4 51, M5 17, M6 238, M7 326    -39.7    12.6
2   10.8   134.5  u_sched           g_lane[3].u_lane  11     613        M2 13, M3 23, M4 30, M5 59, M6 221, M7 267   -45.9    12.6
3   12.6   122.4  u_sched           g_lane[0].u_lane  12     601        M2 13, M3 26, M4 53, M5 79, M6 209, M7 221   -37.0    12.6
4   12.6   127.1  u_sched           g_lane[1].u_lane  12     601        M2 13, M3 26, M4 53, M5 79, M6 209, M7 221   -37.0    12.6
5   13.6   132.2  u_sched           g_lane[0].u_lane  12     659        M2 9, M3 18, M4 51, M5 17, M6 238, M7 326    -37.8    12.6
6   13.8   30.1   g_lane[1].u_lane  g_lane[1].u_lane  26     64         M2 32, M3 26, M4 4, M5 3                     -72.6    18.5
7   17.1   144.8  u_sched           g_lane[2].u_lane  11     613        M2 13, M3 23, M4 30, M5 59, M6 221, M7 267   -39.5    12.6
8   17.4   97.3   g_lane[0].u_lane  g_lane[2].u_lane  13     279        M2 11, M3 19, M4 37, M5 37, M6 60, M7 115    -164.8   12.6
9   17.7   34.3   g_lane[1].u_lane  g_lane[1].u_lane  27     63         M2 29, M3 27, M4 4, M5 3                     -72.6    18.5
10  17.8   34.4   g_lane[1].u_lane  g_lane[1].u_lane  27     62         M2 27, M3 28, M4 4, M5 3                     -72.6    18.5
==  =====  =====  ================  ================  =====  =========  ===========================================  =======  ====

Six of the ten run from the scheduler's ``pick_one_hot`` to a lane's
``new_context_q``, across the die on 600 to 660 um of wire, 430 to 565 um of it
on M6 and M7. The filled tracks take 110 to 128 ps from them. The lane adder
paths lose 16 to 17 ps, and the slower clock adds to their skew. Path 8 ends at
the enable of ``u_return``'s head gate in lane 2, whose clock pin sits high in
the tree, hence its skew of -165 ps.

Hold at FF
----------

==  =====  ================  ================  =====  =========  ====  ====  =========
#   Slack  Start unit        End unit          Cells  Wire (um)  Skew  CRPR  Tree skew
==  =====  ================  ================  =====  =========  ====  ====  =========
1   11.6   u_sched           u_result          0      7          27.7  18.4  -2.2
2   12.4   g_lane[2].u_lane  g_lane[2].u_lane  0      3          31.5  31.4  -0.1
3   12.5   g_lane[0].u_lane  g_lane[0].u_lane  0      1          33.1  30.4  -0.1
4   12.6   u_setup           u_setup           0      1          32.2  30.0  1.5
5   12.8   u_ray_store       u_ray_store       0      4          32.7  28.6  0.7
==  =====  ================  ================  =====  =========  ====  ====  =========

All five are scan links from one flop's output straight to the next flop's
scan input. Tree skew takes both clock latencies with the same derate.

Hold buffers
------------

Each of the 8,530 hold buffers is put down to the worst hold path through it at
FF. A buffer that serves several endpoints counts once, by that path. The
stage is the first stage database that holds the buffer, and the slacks are
those of the paths with the buffers in place.

======================================  =======  =========  ==========  ============  =====  ============
Class                                   Buffers  Endpoints  Clock tree  Global route  ECO    Median slack
======================================  =======  =========  ==========  ============  =====  ============
SRAM inputs                             560      241        496         19            45     36.9
Scan links, flop to flop                110      107        9           12            89     25.9
Scan links, scan_in port to first flop  167      54         120         44            3      28.3
Input ports to registers                1,161    345        1,047       114           0      33.5
Registers to output ports               0        0          0           0             0
Register to register                    6,532    4,841      2,841       2,283         1,408  24.6
Total                                   8,530    5,588      4,513       2,472         1,545  25.8
======================================  =======  =========  ==========  ============  =====  ============

=====================================  =======
Register-to-register, by capture       Buffers
=====================================  =======
Lanes' ``g_flight[*].flight_stage_q``  4,067
Lanes' ``context_2``                   831
Lanes' ``context_1``                   312
Lanes' ``next_11``                     177
Lanes' ``recip_4`` and ``recip_5``     339
``u_intake.head_data``                 106
Others                                 700
=====================================  =======

Most of them are copies from one pipeline stage of a lane to the next, and
6,089 have a single cell between the two registers. Their paths show a median
skew as timed of 34.2 ps, of which CRPR gives back 13.4 ps, while the two
registers sit 1.9 ps apart on the tree. Each stage of the flight pipeline has
its own clock gate (RTU specification, Clocking and reset), and a one-off query
of the final layout found the eight stage gates of each lane on six or seven
different leaf buffers. Consecutive stages therefore share their clock path
only above those leaves, and the 5% derates on the rest take the margin.

Of the 560 SRAM input buffers, 554 pad write data. Node banks 0 and 3 take 188
and 154, the stack banks none:

====================================  =======  ====  ========  ==========  ===========
SRAM                                  Buffers  Pins  Clock FF  Hold in FF  Setup in SS
====================================  =======  ====  ========  ==========  ===========
u_node_bank_0.u_sram.u_macro          188      63    194.5     20.9        167.1
u_node_bank_1.u_sram.u_macro          75       33    199.7     18.7        193.3
u_node_bank_2.u_sram.u_macro          39       19    201.3     17.6        189.1
u_node_bank_3.u_sram.u_macro          154      54    200.8     16.4        206.9
u_ray_store.g_bank[0].u_bank.u_macro  57       42    200.9     13.9        155.0
u_ray_store.g_bank[1].u_bank.u_macro  8        5     195.4     16.2        151.9
u_ray_store.g_bank[2].u_bank.u_macro  34       21    210.2     13.4        204.6
u_ray_store.g_bank[3].u_bank.u_macro  5        4     199.1     17.4        175.8
u_stack.u_bank_0.u_macro              0        0     200.5     34.7        140.1
u_stack.u_bank_1.u_macro              0        0     189.8     37.0        125.9
====================================  =======  ====  ========  ==========  ===========

Clock FF is the earliest arrival at the SRAM's clock pin, Hold in FF and Setup
in SS the worst slacks at its inputs. The paths from the SRAM outputs have 477
to 678 ps of setup slack at SS.

Clock-tree buffers
------------------

=====================================  ===============  ===================  =======  ============
Drives                                 From clk port    Behind a clock gate  Buffers  Sinks driven
=====================================  ===============  ===================  =======  ============
Registers only                         16               3,868                3,884    38,500
Logic clock gates only                 374              0                    374      439
Other clock buffers only               412              1,004                1,416    0
Clock buffers and logic clock gates    47               0                    47       70
Clock buffers and an SRAM clock gate   8                0                    8        10
Registers and logic clock gates        1                0                    1        6
Nothing                                4                0                    4        0
Total                                  862              4,872                5,734    39,025
=====================================  ===============  ===================  =======  ============

The SRAM gates hang from eight buffers that also drive other clock buffers,
high in the tree. Four leaf buffers drive nothing. They are most likely the
leaves that fed the SRAM gates before the clock-tree stage moved those gates up
the tree, and could go.

What would remove each class
----------------------------

None of these was tried.

* SRAM inputs. The SRAM views ask about 50 ps of hold at every input (RTU
  specification, Memories), and the clock-tree stage taps each SRAM gate to
  arrive with the registers' mean clock (RTU specification, Clocking and
  reset). Clocking the SRAMs earlier, by about 50 ps, would turn that into
  margin at their inputs. Their inputs have 126 to 207 ps of setup slack at SS
  to pay for it, and the paths from their outputs gain. Clocking them later
  would add to the hold they need.
* Scan links between flops. The chains already follow the tree, and these 110
  are links whose two flops part high in it. Reordering within a leaf, or a
  lock-up latch where a chain crosses to another branch, removes them.
* Scan chain heads. The 54 first flops take 167 buffers because ``scan_in``
  has a minimum outside delay of 0 from the mean clock arrival. A minimum delay
  for the top's scan source, or a lock-up latch at each head, removes them.
* Input ports. Of the 1,161, 1,103 pad ``disp_data`` into ``u_intake``. The
  port budgets give every port a minimum outside delay of 0 (RTU integration
  notes, Port timing), while the top's flop and wire bring at least their
  clock-to-output delay. A minimum budget of that size removes most of them.
* Register to register. Taking the eight stage gates of each lane from one
  clock buffer, as the clock-tree stage already does for the SRAM gates, lets
  consecutive stages share their clock path down to the gates, and CRPR then
  gives back most of the derate. One gate for the whole flight pipeline would
  go further, at the cost of clock power. The ECO's hold target of 8 ps
  accounts for 1,408 of these buffers.

Not checked
-----------

The pictures were checked by eye, and their label positions are estimated from
the text length. The congestion map is that of global route after its repair,
not of the detailed route. Over an SRAM only gcells wholly inside it drop the
blocked layers. Hold buffers that serve several endpoints are put down to one
class each. Wire lengths count whole nets. Hold at SS, setup at FF and hold with
the reserved tracks filled were not timed here, and sign-off was not run.
