Run 25: area recovery trials for release 1.1
============================================

Run 23 put release 1.0 at 117,581 placed cells, against the specification's
limit of 100,000. This run tried the causes that run 23 points at, each on the
full flow to the ECO stage, and kept what a trial showed. Every trial built
its own folder from committed scripts with the change applied, counted the
cells of ``5_eco.def`` (taps and fillers aside) by their names, and read the
stage's timing lines. The final layout of the changes kept is run 26.

What was changed
----------------

Stored polarity (commit 49f2e5e). The kit's small flops have only an inverted
output. Every register that copies another register bit for bit therefore had
an inverter in front of it: 4,183 in the lanes' flight stages alone, and 4,792
in the netlist that fed flop D pins and nothing else. The lanes' stages 2 to 10
now store true and complement in turn, and the FIFO rings and the park-queue
entries store the complement of the words written into them, which come
straight from the lane's cycle-11 registers. Synthesis went from 96,640 to
91,100 cells and from 14,504 to 9,228 inverters. The same choice for the FIFO
head registers and the new-ray register added 615 cells and was dropped, and
so was the intake's data queue, which saved 8. Letting synthesis choose each
register's polarity freely gave 92,251 cells and joined 32 registers, which the
sign-off RTL check can't pair, so that was not used.

Placement (commit cdf3154). Timing-driven global placement kept its own
buffering, about 8,000 buffers at ``4_1_global``, of which 6,480 were left
after the scan-enable tree replaced its share. Without them the design repair
and setup repair after detailed placement buffer only what needs it.

Clock gates of SRAMs and ports (commit 8d0ebeb). After the tree, each SRAM's
gate and each gate whose registers mostly capture input ports tries its branch
and the three above it and keeps the one that leaves the least hold to repair
at FF in the whole block. On the layout of run 26 the summed hold shortfall
below 8 ps fell from 21,991 to 14,636 ps before repair. The intake's second
entry is clocked about 40 ps ahead of the mean at SS and is listed as an offset
in the sign-off configuration. Ray-store bank 0, which the old rule had left
50 ps late, now sits ahead of the mean, as do the other SRAMs.

Trials
------

Cells at the ECO stage. Runs marked 1445 used the outline of release 1.0 and
four threads, the others the new outline (n = 1444) and six or eight threads.

====  ============================================================  =========  =======  ======
Run   Change                                                        Outline    Cells    Hold
====  ============================================================  =========  =======  ======
18    release 1.0 (final layout)                                    1445       117,581  7,820
a     release 1.0 RTL, placer's buffers dropped                     1445       118,414  9,194
b     stored polarity, placer's buffers dropped                     1445       110,570  7,173
c     b, one clock gate for all flight stages of a lane (RTL)       1445       111,904  7,874
d     b, each register-only gate copied into its registers'         1445       110,169  4,371
      regions (3,134 copies)
e     b, leaf slew aimed at 42 ps                                   1445       112,312  9,614
f     d and e                                                       1445       108,441  4,174
g     b                                                             1444       111,212  9,802
h     f                                                             1444       110,883  7,187
i     h, port gates on higher branches                              1444       111,006  7,127
j     h with regions of 192 registers and groups of 8               1444       113,445  9,312
k     c and f                                                       1444       111,621  6,715
l     g, SRAM and port gates on the branch with least hold          1444       109,550  8,175
m     l, copies only of gates whose registers copy registers        1444       112,443  8,440
      (1,544 copies)
====  ============================================================  =========  =======  ======

Trial a shows that the placer's buffers alone were not the excess: with the
inverters still in the copies, the repairs added as many. Trials b and a
differ by 7,800 cells, of which 5,300 are inverters and the rest repair
buffers on the nets that the inverters had split.

The gate copies of trial d had each copy of a gate drive its registers in a
region of at most 96 registers, so that neighbouring flight stages share a
leaf buffer. They took the hold buffers from 7,173 to 4,371 and the clock
buffers from 6,017 to 2,700, but added 3,134 clock gates, so the count fell by
only 400. Trials f and h are the same change on the two outlines, and differ by
2,400 cells. Differences of a few thousand cells between these trials are
therefore within what the placement alone moves, and none of the tree trials
was kept: each adds thousands of gate copies for a gain of that size, and the
equivalence of copied gates had not been checked.

One gate per lane for the flight stages (trial c) removed most flight-stage
hold buffers but moved as many to the return FIFO and park queue. Aiming the
leaves at 42 ps (trial e) took 400 clock buffers and added 2,400 hold buffers.

Result
------

The kept changes give 109,550 cells at the ECO stage of trial l, against
117,581. The limit of 100,000 is not met. What is left is storage and what
serves it: 25,292 flops in the ray-state table and the lanes' return FIFOs,
park queues and push queues, the repair buffers on their write buses, which
fan out to 12 to 64 entries, and 6,700 register-to-register hold buffers,
most of them on the flight stages. Each lane holds at most 12 rays, yet its
return FIFO and park queue have 12 entries each. One store of 12 contexts per
lane, addressed by a ray's credit and read through two short queues of
indices, would save about 1,600 flops and their read logic per lane, about
7,000 cells in all. That changes the lane's structure and is left for a later
release, with a review of its own.
