Run 17: global route within its reserved capacity
=================================================

Run 11 ended global routing   with 64 gcell edges one track over the reserved
capacity, none over the real tracks. The congestion map of run 16 puts 40 of
them on the east edge of node banks 1 and 3, a few at the ends of the row gap
between the banks of each column, and a cluster over the scheduler's slot
storage beside the west pins. Over a node bank only M6 runs east and west,
because the SRAMs block M1 to M4, so every net that crosses a bank column
either takes M6 over a bank or goes through the 4.37 um gap between its two
banks.

We read the nets that the report names at the overflowing edges. More than
half were scan links (a flop's QN to the next flop's SI, or the repair buffer
on such a link) running 60 to 90 um from one side of the bank cluster to the
other. The chains were stitched in the order of a walk through the clock tree,
which at each branch took the nearest flop or branch next. That order leaves
the far members of a branch for last, so 2,912 links were over 20 um
(130.6 mm of wire, of 251.6 mm of scan links in all). The rest were lane
nets crossing the bank columns and the ends of the row gaps, where the placer
had put cells in the gap.

Seven layouts were built from the same netlist, each to global route or
further, with eight threads. Figures are the flow's own, at SS for setup and
at FF for hold.

==============================  =====  ===========  =========  =====  =======  =======
Layout                          Edges  Wire after   Setup at   Hold   Hold     Cells
                                over   global       SS         at FF  buffers
                                       route
==============================  =====  ===========  =========  =====  =======  =======
Run 11                          64     1,607 mm     +30.1      +11.6  8,530    118,687
A: scan links by 2-opt          7      1,494 mm     +46.4      +12.1  9,465    119,289
B: A, row gap 8.64 um           32     1,504 mm     (+29.8)    n/a    n/a      n/a
C: A, gaps blocked, no taps     0      1,494 mm     +35.9      +11.2  9,206    118,805
D: C, SRAMs clocked early       2      1,494 mm     +28.4      +11.1  8,446    118,006
E: D, soft pin rooms            18     n/a          (+30.3)    n/a    n/a      n/a
F: C, taps at the gaps' ends    5      1,505 mm     +45.5      +9.8   8,609    118,540
G: A, gaps soft-blocked         0      1,490 mm     +23.7      +11.2  7,820    117,581
==============================  =====  ===========  =========  =====  =======  =======

Setup in brackets is at global route, where B and E were stopped.

A: the walk now orders the flops and branches below each branch along a short
path, nearest first and then shortened by 2-opt, with each branch standing at
the centre of its flops. Neighbours in a chain still share their leaf or a
close branch. The long links fall from 2,912 to 1,178 and the scan wire from
251.6 to 148.5 mm, and global route's wire by 7%. Seven edges are left: three
at the east end of the gap between node banks 1 and 3, one at a corner of
node bank 2, two on the east edge of node bank 1 and one over the scheduler.
The shorter links have less wire delay, so the shift mode's hold took about
900 more buffers in this placement.

B: doubling the row gap to 8.64 um gave the placer a wider strip, which it
filled with cells, and the gap's ends overflowed more (32 edges). Not taken.

C: the gap between the two banks of each column was kept free of cells by a
hard placement blockage, and the ten taps in it went. Global route ended with
no edge over its reserved capacity, before and after its repair. Sign-off's
placement check then found 125 cells in the channel between the columns more
than 30 um from a tap (37.4 um at worst), because the rows through the gaps
had lost their taps there. F put a tap just outside both ends of each gap in
every row that it cuts (32 taps). That passed the tap check of an early
sign-off run, but the placement moved and five edges came back.

G: the gaps get soft blockages instead, which keep global placement out of
them and leave the taps where they are. Global route ends with no edge over
its reserved capacity, before and after its repair, and detailed routing is
clean. This is the layout that the flow now builds. Its figures are those of
the sign-off run that follows.

D: run 16 found 560 hold buffers at the SRAM inputs, which need about 50 ps of
hold, because the SRAMs were clocked with the registers. Taking each SRAM's
clock gate from a branch 50 ps earlier removed 760 hold buffers, but global
route ended with two edges one track over (one at node bank 2's pin edge, one
over the scheduler). E kept the placer out of a strip in front of each SRAM's
pin edge (soft blockages, pin_room deep), which made it worse (18 edges).
Neither is taken, since the global-route reserve is met without them. The
SRAM lead remains the fix for that class of hold buffers once the routing can
afford it.

The spread between layouts that differ only in a few cells (C, F and G) is as
large as the effect of some changes: 0 to 5 edges, +23.7 to +45.5 ps of setup
and 7,820 to 9,206 hold buffers. Each layout was built once, so a setting is
judged here by the cause it removes and not by a small difference in figures.
B and E were not routed in detail.
