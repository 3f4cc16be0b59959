Run 29: the lane context store and its layout trials
====================================================

Release 1.1 placed 109,540 cells, and its area report (run 26) put most of the
excess in storage: each lane held 12 contexts in its return FIFO and 12 in its
park queue, although it never holds more than 12 rays. This run builds the
lane context store that the specification describes (section Lane context
store), measures each step of it on a full layout, and records the trials
that were not kept. Every trial ran synthesis and the whole layout to the
final database with the outline derived again by the width rule (n = 1,404),
six or eight threads, in the working build or a worktree of its own::

    make synth finish reserved-timing THREADS=8

The layout is the same at six and eight threads: trial c gave the same cell
count and slacks at both.

Trials
------

===  ===================================================  =======  =======  =======  =======  =======  ======  ======
     Change                                               Synth.   Flops    Placed   Hold     Setup    Hold    Filled
                                                          cells             cells    buffers  at SS    at FF   x2
===  ===================================================  =======  =======  =======  =======  =======  ======  ======
1.1  release 1.1 (run 26), n = 1,444                      91,100   38,802   109,540  8,175    +27.6    +9.1    +10.8
a    context store, queues of indices (aa9d2a4)           86,031   33,174   104,567  6,640    +3.6     +4.5    n/a
                                                                            at route          at GR
b    a, ID and steps written in cycle 2 (2c3d6a1)         85,785   32,542   104,237  7,316    +3.6     +10.2   -41.4
c    b, ID kept in the park queue (d0a79d4)               86,266   32,830   104,705  7,405    +37.6    +10.4   +13.4
c'   c, reserved-track ECO to 21 ps (a51bc11)             86,266   32,830   104,705  7,405    +37.6    +10.4   +21.5
d    c', the kit's hold cells HB1 to HB4 allowed          86,266   32,830   104,988  7,697    +31.3    +9.9    +12.4
e    c', one clock gate for a lane's stages (b0943e8)     86,042   32,830   99,465   2,711    +41.2    +8.2    +21.3
f    e, enable without valid_q[11], tidied, kept          85,918   32,830   99,966   3,940    +32.3    +12.0   +21.0
===  ===================================================  =======  =======  =======  =======  =======  ======  ======

Setup and hold are the flow's figures after the ECO stages (trial a only to
global route), and the last column is setup at SS with the reserved M7 tracks
filled and their coupling counted twice (``make reserved-timing``). Trial d
ran with the ECO margin of 10 ps.

Power on the workload, from sign-off's power check alone on the final
layouts: 67.80 mW for trial c', 69.99 mW for trial e and 69.36 mW for trial f,
against 69.62 mW for release 1.1. Global route ended with 38 gcell edges over
the reserved capacity on trial c', 50 on trial e and 18 on trial f (release
1.1: 71).

What each trial showed
----------------------

Trial a took 5,628 flops out, as the store's table predicted, but the
synthesized cells fell by only 5,069 and the placed cells by about 2,100 at
route. The flight stages still carried each ray's ID and step count to write
them back. Trial b writes both into the store at the end of cycle 2, where
they are final, and takes 19 bits off each of the eight flight stages.

The reviewer of the store (RTU design review, R29) had found that the park
word's ID would reach the table's slot decode through the park queue's index
mux, a decode and the store's 12-to-1 read. Trial b confirmed it: the worst
path ran from the park queue's read pointer to the table's tmax gates at
+7.9 ps at SS, the table's issue path fell to -49.7 ps at global route, and
with the reserved tracks filled the block missed by 41 ps. The store's head
read had +56.5 ps and its write +210.5 ps. Trial c keeps the ID in the park
queue beside the kind, the error bit and the index (72 flops more a lane),
and setup after the ECO rose to +37.6 ps.

With the reserved tracks filled, trial c still met its 10 ps ECO margin with
+13.4 ps, against release 1.0's +20.4. Its worst path runs from lane 3's push
queue through the stack arbiter to the address of stack bank 1, where a
single AO221x1 drives 19 fF of wire. Trial c' sizes to 21 ps: one round of the
reserved-track ECO upsized cells on that path and gave +21.5 ps with no cell
added. The margin stays in the flow.

Trial d allowed the kit's hold buffers HB1xp67 to HB4xp67, whose longer delay
should need fewer cells. The repair took them, but it still places one buffer
at each failing endpoint, so the count rose by 292 and the trial was dropped.

The hold buffers that are left sit mostly between the lanes' stages (``make
hold-classes`` on trial c'):

========================================  =======  ===============  ================
Class                                     Buffers  Skew, median ps  Slack, median ps
========================================  =======  ===============  ================
Lane flight stages, register to register  4,162    28.8             21.8
Lanes, other register to register         1,444    30.1             23.5
Into SRAMs                                552      32.1             43.2
From input ports                          579      29.3             26.1
Scan links                                498      29.6             23.3
Other register to register                170      32.2             24.7
Total                                     7,405
========================================  =======  ===============  ================

Each stage has a clock gate of its own, enabled by the valid of the data
entering it, and the tree hangs the eleven gates of a lane on different
branches. At FF the capture of a stage-to-stage copy then comes about 29 ps
after its launch, and every copy with no logic between the two registers wants
a buffer. Trial e gives the lane one gate for stages 1 to 11, open while any
of them holds a ray, and the hold buffers fell to 2,711 and the placed cells
to 99,465. A second reviewer found no fault in it (RTU design review, R35):
every register on the old stage clocks is read only while its own stage holds
a ray, the ports don't change, and reset and scan shift still open the gate.
The bench and the lane lock-step check pass on trials e and f. Trial f takes
the reviewer's notes (no ``valid_q[11]`` term, one clock name) and is the RTL
of release 1.2.

A busy lane now clocks every stage register in every cycle. Power on the
workload was 69.36 mW on trial f against 67.80 mW on trial c', so the shared
gate costs about 1.6 mW, and release 1.2 is still below release 1.1's
69.62 mW. The outline is the same for both, so the 4,700 cells buy no area;
they meet the specification's limit of 100,000 placed cells, which trial f
does by 34 cells. Trials e and f differ by 500 cells, so a later change to the
netlist or the flow can move the count back over the limit.

The hold buffers of trial f by class (``make hold-classes``):

========================================  =======  ===============  ================
Class                                     Buffers  Skew, median ps  Slack, median ps
========================================  =======  ===============  ================
Lane flight stages, register to register  613      28.7             23.4
Lanes, other register to register         986      32.3             29.1
Into SRAMs                                23       6.6              29.5
From input ports                          1,240    34.9             39.2
Scan links                                584      28.6             24.2
Other register to register                494      35.9             38.5
Total                                     3,940
========================================  =======  ===============  ================

The copies between stages keep 613 buffers where the two registers hang on
different leaf buffers below the shared gate. The ports' buffers doubled
against trial c' (579), as the intake's gates took other branches of the new
tree.

Area by class
-------------

The area report of the released layout (trial f), with the power of record
run 31, is in ``29_area_report.txt``; release 1.1's is ``26_area_report.txt``.

=====================================================  ===========  ===========  ===========
Cells                                                  Release 1.1  Trial c'     Release 1.2
=====================================================  ===========  ===========  ===========
Flops, return FIFOs (1.1) or context stores (1.2)      6,492        7,216        7,216
Flops, park queues                                     6,816        1,008        1,008
Flops, lane pipelines and arithmetic                   8,860        7,972        7,972
Flops, ray-state table, push queues, ports, other      16,634       16,634       16,634
Flop QN inverters                                      4,606        4,278        4,297
Clock gates                                            520          616          576
Clock-tree buffers                                     4,181        4,611        4,056
Hold buffers                                           8,175        7,405        3,940
Setup repair, slew and load repair                     5,883        6,468        6,044
Port buffers, scan-enable tree, scan-chain ends        1,131        1,196        1,166
Logic                                                  46,242       47,301       47,057
Placed cells                                           109,540      104,705      99,966
=====================================================  ===========  ===========  ===========

Not checked
-----------

* Trials a to f were judged by the flow's own timing. Only trial f, the
  release, went through the whole sign-off (runs 31 and 32), and trials c', e
  and f through its power check. A record run of trial c' was stopped before
  its routing and slack checks, when trial f was taken.
* Trial d's power was not measured.
* Each trial is one placement. Release 1.1's trials (run 25) showed about
  2,400 cells of difference from placement alone, and trials e and f differ by
  500.
