Run 19: hand-off views, margin and pictures of the final layout
===============================================================

This run reads the layout of run 18 and changes nothing in it. That layout is
the one that ``make signoff`` builds from a fresh clone of commit 02f38b1. Its
flow reports setup of +23.7 ps at SS, hold of +11.2 ps at FF, 117,581 cells,
7,820 hold buffers and 5,548 clock-tree buffers, and its global route ends with
no gcell edge over the reserved capacity. On that build the hand-off views were
written and checked, the floorplan pictures were drawn again, and the margin
report of run 16 was repeated so that the two layouts can be compared.

=================================  ==================================================
Target                             Result
=================================  ==================================================
``make handoff RUN=18``            Eight views written, 33 checks passed, none failed
``make handoff-check-bad``         All six broken views refused
``make floorplan-pictures``        Placement picture and congestion map
``make floorplan-pictures-bad``    Congestion report of another route refused
``make doc-floorplan-pictures``    Both pictures copied into the documents
``make margin-report``             Worst paths, hold and clock-tree buffers by class
=================================  ==================================================

The two hand-off targets ran with eight threads and took 64 s and 3 min 38 s.
The four report targets ran in one make call with four threads and output
folders of their own, and took 53 s. The stage stamps matched the clone, so no
layout stage ran again. Two one-off queries of the routed DEF of run 18 found
the leaf buffers behind the flight-stage clock gates and the scan links (see
What would remove each class). They are not part of any make target.

Hand-off views
--------------

``make handoff`` printed the worst slacks of its two sessions, a few of its
check lines and the head of the manifest::

    handoff: ss worst max slack 32.1 ps
    handoff: ss worst min slack 27.4 ps
    handoff: ss worst max slack 26.4 ps with the reserved tracks filled
    handoff: ff worst max slack 244.2 ps
    handoff: ff worst min slack 11.2 ps
    abstract_m7: 1853 M7 blockages on the free tracks, 204 M7 pin shapes kept
    PASS lef/m7_reserved: 1853 M7 blockages, 0 shapes on or beside a reserved track, such as []
    PASS gds/instances: 1068556 cell placements against 1068556 components of the layout
    PASS spef/corners: 121582 of 121582 nets with the same total capacitance to 0.5% at SS and FF (one RC rule set serves both corners), differing: []
    PASS corners/clock_to_output: latest output at the least slew and load 661.8 ps at SS, 363.5 ps at FF (at the greatest 983.2 and 638.6), SS at least 1.58 times FF, 0 outputs not slower, such as []
    check_handoff: 0 failed
    # RTU hand-off views, written by make handoff
    commit 02f38b1121b427ff5457e0c51b2fd2be9e2c7ca0
    run 18

The commit line carries no note of local changes. Once the record of the
new layout was committed (1d8641d, which changes only ``runs/signoff.csv``),
``make handoff RUN=18`` ran again in the same clone. It rewrote no view,
passed the same 33 checks and wrote the manifest again, now naming commit
1d8641d. These slacks are timed with
the hand-off SDC, which has no driving cell on the inputs, on the extraction of
the hand-off sessions. They can't be compared with the margin figures below,
which use the source SDC with a BUFx4 before each input. The check's log holds
33 PASS lines:

===============  ======  ==========================================================
View             Checks  Found
===============  ======  ==========================================================
LEF abstract     8       Die size, 723 signal pins with the netlist's directions,
                         102 VDD and 102 VSS shapes on M7, nothing on M8 or M9,
                         M1 to M6 blocked, no shape on or beside a reserved track
SDC              2       No line runs a script, every one of 721 ports has a
                         maximum and a minimum delay
Netlist          2       1,068,556 instances, the same cells as the layout
GDS              5       Top cell ``rtu``, die size, 1,068,556 placements, all
                         107 masters, only the two SRAM cells empty
SPEF             5       723 ports and 121,582 nets at each corner, the same
                         capacitance at SS and FF
Liberty SS, FF   10      723 pins, ``clk`` a clock, 277 outputs timed (19 tied
                         off), 425 inputs with setup and hold (``scan_en`` held)
Both Liberty     1       Clock-to-output at SS at least 1.58 times that at FF
===============  ======  ==========================================================

``make handoff-check-bad`` hands the check six broken views, and the check must
fail each on the named check:

======  ===================================================  ==========================
Case    Broken view                                          Failed checks
======  ===================================================  ==========================
raw     Raw abstract, one M7 blockage over the whole die     lef/m7_reserved
pin     Abstract without the pin ``leaf_valid``              lef/pins
corner  SS Liberty handed in as the FF one                   corners/clock_to_output
sdc     Source SDC, which sources the port budget script     sdc/standalone, sdc/ports
gds     GDS without its tap cells                            gds/instances, gds/masters
spef    FF SPEF cut after half its lines                     FF nets, spef/corners
======  ===================================================  ==========================

The target prints the first line of each failure, cut at 150 characters::

    raw: FAIL lef/m7_reserved: 1 M7 blockages, 1 shapes on or beside a reserved track, such as [(0, 0, 277472, 231120)]
    pin: FAIL lef/pins: 722 signal pins for 723 ports, missing ['leaf_valid'], extra []
    corner: FAIL corners/clock_to_output: latest output at the least slew and load 661.8 ps at SS, 661.8 ps at FF (at the greatest 983.2 and 983.2), SS at least 1
    sdc: FAIL sdc/standalone: 29 lines, 17 that run or call scripts, such as ['if {[info exists ::clock_tree_built] && $::clock_tree_built} {', 'set west_input
    gds: FAIL gds/instances: 1060624 cell placements against 1068556 components of the layout
    spef: FAIL spef/corners: 79139 of 121582 nets with the same total capacitance to 0.5% at SS and FF (one RC rule set serves both corners), differing: ['*1000

Margin, before and after
------------------------

The margin report times the worst paths with one corner loaded in each session
and puts every hold and clock-tree buffer down to what it serves, as in run 16.
The flow's own figures of run 18 stand beside it.

==========================================  ==============  ============  ==============
Figure                                      Run 16, layout  This run,     Flow of run 18
                                            of run 11       layout of 18
==========================================  ==============  ============  ==============
Setup at SS, own extraction                 +30.1 ps        +22.3 ps      +23.7 ps
Setup at SS, tracks filled, coupling twice  +10.7 ps        +15.8 ps      +20.4 ps
Hold at FF, own extraction                  +11.6 ps        +11.2 ps      +11.2 ps
Gcell edges over the reserved capacity      64              0             0
Hold buffers                                8,530           7,820         7,820
Endpoints behind hold buffers               5,588           5,380         n/a
Clock-tree buffers                          5,734           5,548         5,548
Cells                                       118,687         n/a           117,581
==========================================  ==============  ============  ==============

The flow's filled figure is the one the reserved-track stage of run 18 read
before it sized anything, and it needed no sizing. The cells of run 11 are from
its own record.

On both extractions the worst setup path is the same, from ``res_ready`` to the
enable of the intake's ready clock gate, and the margin report reads it lower
than the flow. Its data path and required time agree within 0.1 ps. The port's
delay counts from the clock pin of a flop near the mean arrival, and the
sessions took different flops. That reference arrives at 347.7 ps in the flow's
final report and at 349.1 ps in the margin report on the block's own
extraction, and at 358.6 ps in the reserved-track stage and 363.1 ps in the
margin report with the tracks filled. This accounts for the differences of 1.4
ps and 4.6 ps between the columns, to within 0.1 ps.

Setup at SS
-----------

Columns are as in run 16. Skew is the capture clock latency minus the launch
one as timed, CRPR the credit for the clock path the two share, and wire the
routed length of every net on the path. On the block's own extraction:

==  =====  =============================================  =====  =========  =====  ====
#   Slack  Path                                           Cells  Wire (um)  Skew   CRPR
==  =====  =============================================  =====  =========  =====  ====
1   22.3   ``res_ready`` to the intake's ready gate       14     49         n/a    0.0
2   39.3   Lane 1, ``pop_8`` to ``c_9``                   22     86         -53.3  25.2
3   45.8   Lane 3, ``position_3`` to the adder            27     51         -47.1  25.0
4   46.6   ``u_recip`` bank 4 to bank 5                   21     113        -50.8  30.5
5   53.2   Lane 3, ``position_3`` to the adder            25     48         -47.0  25.0
6   53.8   ``u_recip`` bank 5 to bank 6                   23     66         -50.2  35.0
7   54.7   ``u_recip`` bank 1 to bank 2                   25     73         -49.0  36.8
8   55.8   ``u_recip`` bank 1 to bank 2                   24     73         -49.0  36.8
9   56.6   Lane 0, ``position_3`` to the adder            25     47         -53.8  18.1
10  57.4   ``u_recip`` bank 5 to bank 6                   23     66         -49.9  35.0
==  =====  =============================================  =====  =========  =====  ====

The adder is ``u_fadd.stage1_sum``. Path 1 has 450 ps of input budget and 14
cells, and its capture is a clock gate whose clock pin arrives at 289.5 ps as
timed, 59.6 ps before the reference flop that the budget counts from. Paths 2
to 10 stay within one unit and are set by logic depth, with 47 to 113 um of
wire. The lane adder paths that were the worst on run 11's layout (+30.1 ps)
now start at +45.8 ps.

With a wire on every reserved M7 track and its coupling counted twice, with the
slack of the same endpoint on the block's own extraction beside it:

==  =====  =====  ======================================================  =====  =========  =====  =====
#   Slack  Own    Path                                                    Cells  Wire (um)  M6 +   Skew
                                                                                            M7
==  =====  =====  ======================================================  =====  =========  =====  =====
1   15.8   22.3   ``res_ready`` to the intake's ready gate                14     49         23     n/a
2   29.7   59.3   Lane 2, ``origin_3`` to the adder                       21     90         29     -51.8
3   34.5   186.5  Lane 2, ``u_return.read_valid`` to stack bank 0's gate  12     460        306    -99.1
4   35.8   39.3   Lane 1, ``pop_8`` to ``c_9``                            22     86         21     -56.4
5   38.4   68.0   Lane 2, ``origin_3`` to the adder                       21     90         29     -51.8
6   40.5   45.8   Lane 3, ``position_3`` to the adder                     27     51         0      -52.4
7   41.0   71.4   ``disp_valid`` to the intake's second gate              7      162        121    n/a
8   44.4   74.0   Lane 2, ``origin_3`` to the adder                       20     89         29     -51.8
9   47.3   76.9   Lane 2, ``origin_3`` to the adder                       20     85         29     -51.2
10  47.4   77.0   Lane 2, ``origin_3`` to the adder                       20     85         29     -51.2
==  =====  =====  ======================================================  =====  =========  =====  =====

The data path of path 1 takes 400.1 ps on the own extraction and 400.5 ps with
the tracks filled, so nearly all of its loss is in the clock arrivals. Five paths from lane 2's ``origin_3`` into its adder
cross 29 um of M7 and lose about 30 ps each. Path 3 runs 460 um from lane 2 to
the enable of stack bank 0's arbiter gate, 306 um of it on M6 and M7, and
loses 152 ps. Its gate sits high in the tree, with a tree skew of -49.4 ps.
The scheduler's ``pick_one_hot`` paths that set this figure on run 11's layout
(+10.7 ps) are no longer among the ten.

Hold at FF
----------

=  =====  ==============================================  =========  ====  ====  =========
#  Slack  Link, QN to the next flop's SI                  Wire (um)  Skew  CRPR  Tree skew
=  =====  ==============================================  =========  ====  ====  =========
1  11.2   Lane 3, ``u_park`` entry 0, bit 42 to bit 40    3          30.9  25.6  2.4
2  11.3   Lane 0, ``u_return`` entry 6, bit 83 to bit 91  2          32.3  27.9  1.6
3  11.4   Lane 1, ``u_park`` entry 11, bit 34 to bit 62   2          29.2  24.6  1.4
4  11.5   Lane 1, ``u_park`` entry 0, bit 18 to bit 47    2          29.5  25.3  1.6
5  11.5   Lane 3, ``u_return`` entry 9, bit 69 to bit 79  1          29.3  25.6  0.3
=  =====  ==============================================  =========  ====  ====  =========

All five are scan links inside one queue entry, from a flop's output straight
to the next flop's scan input with no cell between. In each the two flops hang
from two sibling leaf buffers below the entry's clock gate. Skew less CRPR is
3.7 to 5.3 ps, mostly the derates on those two leaves. The clock-to-Q of about
29 ps covers that, the 8 ps of hold uncertainty and the hold time of about 5
ps, with 11 ps to spare.

Hold buffers
------------

Each buffer is put down to the worst hold path through it at FF, as in run 16.

======================================  =======  =======  =========  =========  ============
Class                                   Run 16   This     Endpoints  Endpoints  Median slack
                                                 run      run 16     this run   this run
======================================  =======  =======  =========  =========  ============
SRAM inputs                             560      206      241        103        31.7
Scan links, flop to flop                110      519      107        492        22.1
Scan links, scan_in port to first flop  167      130      54         47         24.7
Input ports to registers                1,161    1,299    345        395        36.8
Registers to output ports               0        22       0          22         30.0
Register to register                    6,532    5,644    4,841      4,321      23.7
Total                                   8,530    7,820    5,588      5,380      24.4
======================================  =======  =======  =========  =========  ============

Of this run's 7,820, 2,553 are first found in the DEF of the clock-tree stage,
2,678 in that of global route and 2,589 only later, in the ECO. Run 16 found
4,513, 2,472 and 1,545. The ECO with its hold target of 8 ps placed 2,182 of
the register-to-register buffers. The least slack through any hold buffer is
15.0 ps.

===========================================  ======  ========
Register-to-register, by capturing register  Run 16  This run
===========================================  ======  ========
Lanes' ``g_flight[*].flight_stage_q``        4,067   3,707
Lanes' ``context_2``                         831     492
Lanes' ``context_1``                         312     370
Lanes' ``recip_4`` and ``recip_5``           339     338
Lanes' ``next_11``                           177     206
``u_intake.head_data``                       106     113
Lanes' ``far_start_10``                      n/a     53
Others                                       700     365
Total                                        6,532   5,644
===========================================  ======  ========

Run 16 gave no row for ``far_start_10``. Of this run's 5,644, 5,423 lie within
one unit and 5,195 have one logic cell between the two registers. Their paths
show a median skew as timed of 31.1 ps, of which CRPR gives back 11.4 ps, while
the two registers sit 1.6 ps apart on the tree.

================================  =======  =======  ===========
SRAM                              Run 16   This     Setup in SS
                                           run      this run
================================  =======  =======  ===========
``u_node_bank_0``                 188      145      262.3
``u_node_bank_1``                 75       23       278.7
``u_node_bank_2``                 39       6        281.3
``u_node_bank_3``                 154      25       282.5
``u_ray_store`` banks 0 to 3      104      7        160.6
``u_stack`` banks 0 and 1         0        0        149.6
================================  =======  =======  ===========

Setup in SS is the worst setup slack at the SRAM's inputs, the least of the
group where a row holds several. The paths from the SRAM outputs have 465 to
705 ps of setup slack at SS.

================================  ======  ========
Clock-tree buffers drive          Run 16  This run
================================  ======  ========
Registers only                    3,884   3,972
Logic clock gates only            374     293
Other clock buffers only          1,416   1,212
Clock buffers and clock gates     55      64
Nothing                           4       5
Other mixes                       1       2
Total                             5,734   5,548
================================  ======  ========

What would remove each class
----------------------------

None of these was tried in this run.

SRAM inputs. The SRAM views ask about 50 ps of hold at every input (RTU
specification, Memories), and the clock-tree stage takes each SRAM's clock from
the branch that arrives nearest the registers' mean (RTU specification,
Clocking and reset). In run 18 the SRAM clock pins came 20 ps before that mean
to 6 ps after it at SS. An SRAM clock about 50 ps earlier would turn the hold
they ask into margin. Their inputs have 150 to 283 ps of setup slack at SS to
pay for it, and the paths from their outputs gain. Run 17 tried it (its layout
D) and removed 760 hold buffers, but global route ended with two edges over the
reserved capacity, so it was not taken. On run 18's layout the class holds only
206 buffers, 145 of them at node bank 0, so the change would now save far
fewer.

Scan links between flops. Their hold at FF comes from direct QN to SI links
whose two flops hang from separate leaf buffers, where the derates on the
unshared leaves are not given back. The query of the routed DEF found 34,650
of the 38,702 links inside one leaf and 4,052 crossing to another. That is
about one crossing for each of the 4,063 leaves that clock scan flops, so the
chains already keep each leaf's flops together. All 492 buffered endpoints of
this class lie on crossings:

================================================  =========  =================
Crossing                                          Links      Buffered endpoints
================================================  =========  =================
To a sibling leaf under the same buffer           2,983      77
To a leaf that parts two or more levels higher    1,069      415
================================================  =========  =================

A chain must cross wherever it leaves a branch, so reordering can't remove the
second row. A lock-up latch on each of those 1,069 crossings would give the
link half a cycle of hold and remove most of the class, but it costs more area
than the 519 buffers it replaces. Run 17 noted that its shorter links carry
less wire delay and need more hold buffers, which fits the growth from 110 to
519.

Input ports. The port budgets give every input a minimum outside delay of 0
from the mean clock arrival (RTU integration notes, Port timing). The minimum
arrival therefore counts from the reference flop's clock pin, the capturing
flop's clock is taken late, and the timer gives no common-path credit between
the two (CRPR 0.0 in all 1,299 rows). The derates on the tree's insertion,
about 210 ps at FF at the capturing flops, stand against the few cells from
the port. Of the 1,299 buffers, 1,251 pad ``disp_data`` and 42
``disp_header``. A minimum outside delay of the top flop's clock-to-output,
about 29 ps at FF for the kit's scan flop in the hold paths above, would cover
part of that, and how many buffers it saves would have to be timed. The same
budget accounts for the 130 buffers behind ``scan_in`` and the 22 on
``leaf_data`` outputs.

Register to register. Most are copies from one flight stage of a lane to the
next. Each stage has its own clock gate (RTU specification, Clocking and
reset), and the query of the routed DEF found the eight stage gates of each
lane on five to seven different leaf buffers. Consecutive stages then share
their clock path only above those leaves, and the 5% derates on the unshared
branches take the margin. The pairs whose two gates happen to share a leaf show
the effect:

=====  ============  ==================  =======  ===================  =======
Lane   Leaf buffers  Stage pairs on one  Buffers  Stage pairs on       Buffers
       of its gates  leaf                         separate leaves
=====  ============  ==================  =======  ===================  =======
0      7             0                   0        7                    903
1      6             1                   75       6                    649
2      5             3                   57       4                    679
3      7             1                   67       6                    838
Total                5                   199      23                   3,069
=====  ============  ==================  =======  ===================  =======

A pair on one leaf takes 40 buffers on average, a pair on separate leaves 133.
Putting each lane's eight stage gates on one branch, as the clock-tree stage
already does with the SRAM gates, would let consecutive stages share their
clock path down to the gates, and CRPR would then give back most of the
derate. The pairs that already share a leaf suggest that the other 23 pairs
would go from about 133 buffers each toward 40.

Pictures
--------

.. figure:: ../doc/images/rtu_floorplan_final.png
   :width: 100%

   Final placement of run 18, drawn in run 19 by ``make floorplan-pictures``.
   The ten macros are labelled by role. Cells are coloured by the
   standard-cell area in each 2.16 um bin, with fillers, taps and routing
   hidden. The ticks outside the die are the pins, coloured by group.

The logic is packed hardest beside the west pins, where the dispatch data enter
``u_intake``, and in a few spots in the west third and the lanes. The row gaps
between the two node banks of each column hold only a few cells, and the
channel between the columns is filled evenly.

.. figure:: ../doc/images/rtu_congestion.png
   :width: 100%

   Global route of run 18 after its repair, drawn in run 19 by ``make
   floorplan-pictures``. Usage over capacity, with the layers of one direction
   and 2 x 2 gcells summed. The congestion report gives no gcell edge over the
   reserved capacity, so no circle is drawn.

==========  ====  ==========  ======  ============  ===================  ==========================
Direction   Run   Layers      Mean    Gcells at     Gcells with a layer  Worst gcell
                                      90% or more   over its capacity
==========  ====  ==========  ======  ============  ===================  ==========================
Horizontal  16    M2, M4, M6  63.5%   24,441        64                   112% at (163.9, 89.8) um
Horizontal  19    M2, M4, M6  61.7%   17,166        0                    100% at (71.5, 8.3) um
Vertical    16    M3, M5, M7  56.5%   3,347         0                    100% at (106.3, 33.3) um
Vertical    19    M3, M5, M7  55.3%   1,874         0                    100% at (106.3, 33.9) um
==========  ====  ==========  ======  ============  ===================  ==========================

The congestion summary also gives the means by layer, M2 63.0%, M4 59.7%, M6
59.8%, M3 56.2%, M5 56.6% and M7 53.7%, with no gcell over on any layer.
Horizontal usage is highest over the SRAMs, where only M6 crosses, and in bands
just north and south of the node-bank cluster. Vertical usage peaks in a column
at x = 100 to 110 um, between the ray-store banks of lanes 0 and 2 and the
cluster, and in the channel between the bank columns. ``make
floorplan-pictures-bad`` added an edge at the die's corner gcell to the
congestion report and passed because the script refused it. The refusal is
shown here with the report's folder left out::

    5_2_congestion.rpt: the horizontal edge at (0.0, 0.0) um is within capacity in
    5_2_grt.odb, so the report belongs to another route

The congestion map of run 11 is kept beside these, in the record of run 16,
for the picture before the routing fixes of run 17.

Not checked
-----------

The pictures were checked by eye, and their label positions are estimated from
the text length. The congestion map is that of global route after its repair,
not of the detailed route. Hold buffers are classed by the worst path through
each, so a buffer that serves several endpoints counts in one class only. Wire
lengths count whole nets. The leaf buffers of the stage gates and of the scan
links come from one-off queries of the routed DEF and were not repeated. Why
the sessions pick different reference flops for the port delays was not looked
into. In the log of the ``spef`` case the FF nets check is labelled with the
path of the short SPEF instead of ``spef_ff``, which is cosmetic and was left.
Hold at SS, setup at FF and hold with the reserved tracks filled were not timed
here, nor was the ``shift`` mode. Sign-off was not run in this run. The sign-off
of run 18 is recorded in its own record.
