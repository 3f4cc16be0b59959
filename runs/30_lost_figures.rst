Run 30: causes of release 1.1's route overflow, reserved-track margin and hold buffers
======================================================================================

Release 1.1 (run 26) ended global route with 71 gcell edges over the reserved
capacity, where release 1.0 had none, kept 10.8 ps of setup at SS with the
reserved M7 tracks filled against 20.4 ps, and placed 6,719 register-to-register
hold buffers against 5,537. This run finds the cause of each from the layouts
of both releases. Release 1.1's layout was rebuilt from its synthesized
netlist with four threads, and its global route came out identical to run 26
(the same congestion report, byte for byte). Release 1.0 was built again in a
clone at 1d8641d, synthesis to ``make reserved-timing`` with three threads, and
gave run 18's figures (117,581 placed cells, setup +20.4 ps with the tracks
filled and coupling counted twice). Every trial below starts from release 1.1's
netlist and runs the flow to detailed route.

Global route
------------

The report names 1,182 net crossings at the 71 edges, on 987 nets. Each edge
is one to three tracks over, and the gcells at them are mostly one track over
on each of M2, M4 and M6. Of the 71 edges, 48 lie around the node banks: 30 on
the west (pin) edge of banks 1 and 3, 10 on their east edge, 6 vertical ones in
the channel beside bank 3 and 2 on the west edge of bank 0. The other 23 lie
over the scheduler's slot storage west of the cluster, a spot that run 17
already found close to full.

We put each net down to the registers, SRAM pins and ports at its ends, through
up to four cells either way.

=========================================  =========  ====
Nets at the edges                          Crossings  Nets
=========================================  =========  ====
Scan links and scan enable                 161        126
Clock nets                                 142        125
Inside the lanes                           115        92
Between the scheduler and the lanes        107        84
Inside the scheduler                       89         84
Node-bank buses (crossbar), read data      77         68
Node-bank buses, address and write data    66         59
Reset                                      75         57
Stack SRAMs                                66         49
Ray-store address and write data           11         10
Ray-store read data                        0          0
Other (ports, intake, leaf queue, result)  273        233
Total                                      1,182      987
=========================================  =========  ====

Three causes were in question: the SRAMs' pin access, the cells placed beside
them and the clock tree's new branches.

* The SRAMs' pin access did not change. The node banks sit at exactly the same
  places in both releases, with the same halo and orientation, and the nets on
  their pins are 143 of the 1,182 crossings.
* The clock tree's new branches are not the cause. Only one clock net at the
  edges (3 crossings) feeds one of the twelve gates that run 25 moved, and the
  clock nets that cross the bank column fell from 256 to 154. Trial B below
  builds the layout without the branch choice and ends with 72 edges.
* The cells placed beside the node banks are. Global placement of release 1.1
  puts 25% more cell area in the 3.4 um of rows in front of the halo on the pin
  edge of banks 1 and 3 (146 to 191 um2, 55% to 68% full) and 2.3 times as much
  behind them (72 to 163 um2), and the lanes moved east: 75% of lane 0's flops
  now sit east of banks 1 and 3, against 50%. The nets that cross that bank
  column rose from 638 to 847. Over a node bank only M6 runs east and west, and
  its use over banks 1 and 3 went from 86 to 90% of the reserved capacity to
  98%, and in the row gap from 96% to 98%. The edges over capacity are where
  those wires leave M6 on either side of the column.

The placement changed with the netlist. Trial C keeps the placer's own buffers
as release 1.0 did, and ends with 85 edges, so the placement option of
cdf3154 is not the cause either; it is the netlist of stored polarity that the
placer spreads differently.

Fix
---

No trial brings the count to zero, and the seed alone moves release 1.1 from
71 to 52 edges, so a single build can't tell a fix from chance. The one
figure that every trial keeps is the overflow on the two sides of the bank
column of banks 1 and 3, and the row gap is the only place where wires cross
that column below M6. Trial G takes the gap from 4.32 to 8.64 um (four row
blocks, ``bank_row_gap`` in the settings). The 4.32 um more give 110 M2, 90 M4 and
67 M6 tracks across the column, against about 1,310 M6 tracks over its two
banks. It is kept free of cells by the same soft blockage as before, and the
floorplan and placement checks pass (69 and 73 items). With it the edges beside the bank column fell from 40 to 35
and from 49 to 31 at the two seeds. The totals were 39 and 55, against 71 and
52, and the rest moved elsewhere, over the scheduler at seed 2. Detailed routing
ended with no violations at both seeds. The wider gap was not taken into the
flow: its total is within what the seed alone moves, it cost 5,000 placed
cells and 18 ps of setup at seed 1, and release 1.2's netlist places
differently again (RTU runs, run 29). The table lists every trial, each one
built at seed 1 unless marked.

=====================================  ======  ======  ======  =======  =======  ======  =====
Layout at global route                 Edges,  Bank    Router  Placed   Hold     Setup   Hold
                                       report  column  final   cells    buffers  at SS   at FF
=====================================  ======  ======  ======  =======  =======  ======  =====
Release 1.0 (1d8641d)                  0       0       0       114,992  5,231    +16.4   +4.4
A: release 1.1, seed 1 (as released)   71      40      82      106,654  5,289    +26.8   +5.6
A: release 1.1, seed 2                 52      49      52      109,509  6,877    +16.1   +5.3
B: A, no gate-branch choice            72      49      72      108,530  7,130    +25.0   +5.9
C: A, placer keeps its buffers         85      76      91      115,871  9,114    -55.1   +5.2
D: A, half density beside the banks    88      72      88      111,497  7,395    +14.1   +1.9
E: A, routability-driven, seed 1       41      37      42      109,846  6,143    +30.5   +2.9
E: A, routability-driven, seed 2       63      51      66      109,194  5,745    +17.4   +5.2
F: E with the route stage's reserves   83      52      86      109,603  5,977    +45.6   +2.1
G: row gap 8.64 um, seed 1            39      35      41      111,658  7,030    +8.4    +3.4
G: row gap 8.64 um, seed 2             55      31      57      109,458  6,505    +28.7   +5.0
H: G and E, seed 1                     65      43      67      112,553  8,355    +23.1   +3.5
=====================================  ======  ======  ======  =======  =======  ======  =====

Edges are the entries of ``5_2_congestion.rpt``, the bank column counts those
on either side of banks 1 and 3 (x from 146.5 to 170 um), and the router's
figure is its own count after the repair on global routes. Placed cells count
neither taps nor SRAMs, at ``5_2_grt``, and hold buffers are those in place
there. Setup and hold are the route stage's figures after that repair. Seed 2
sets ``global_placement -random_seed 2``; the flow uses the default.

D kept global placement at half density over the halo and 1.3 um beyond it on
both long edges of each node bank (partial blockages, removed again after
global placement). The rows beside the banks emptied, but the wires moved onto
M6 over the banks, and 16 edges came out over banks 1 and 3 themselves. E and
F show how much the count moves with small changes of placement: E let the
placer swell cells where its global routes overflow and ended with 41 edges,
F did the same with the route stage's layer reserves and ended with 83.

Reserved-track margin
---------------------

``make reserved-timing`` in both builds, worst setup path at SS on the
extraction with the reserved tracks filled and their coupling counted twice.
Latencies are the clock arrivals at the launching and capturing pins as the
path report gives them, with the derates in. The second path runs from lane 2's
return FIFO to the address of ray-store bank 1.

======================================  ==================  ==================
Path and figure                         Release 1.0         Release 1.1
======================================  ==================  ==================
``res_ready`` to the intake ready gate  +20.4 ps (worst)    +34.6 ps
Reference latency                       358.6 ps            364.0 ps
Port to the gate's ENA                  399.2 ps            372.7 ps
Capture latency                         297.4 ps            301.1 ps
``read_valid`` to ``addr_in[0]``        +171.5 ps           +10.8 ps (worst)
Launch latency                          376.4 ps            401.4 ps
Data delay                              670.0 ps            839.2 ps
Capture latency, CRPR                   285.9 ps, 12.0 ps   315.7 ps, 15.8 ps
======================================  ==================  ==================

Release 1.0's worst path gained 14.2 ps in release 1.1. The new worst path,
from lane 2's return FIFO (``g_lane[2].u_lane.u_return.read_valid``) to the
address of ray-store bank 1, lost 160.7 ps against release 1.0. Its clocks
account for none of that: the capture moved 29.8 ps later and the launch 25.0
ps, so skew and CRPR gave back 8.6 ps. The data delay grew by 169.2 ps. In
release 1.0 the register sat with the rest of lane 2 east of banks 1 and 3; in
release 1.1 global placement put it in the bank channel, so the path crosses
the bank column (an OAI22x1 drives 16.2 fF there with a 207 ps slew) before it
runs 113 um north to the SRAM, and a hold buffer (``hold48417``, 66.7 ps) sits
on ``addr_in[0]``, where it pads the two-cell path from lane 1's return FIFO
(19 ps of skew at FF). Trial B, without the gate-branch choice, ends on the
same path: -55.0 ps before the reserved-track sizing (two hold buffers on
``addr_in[2]``) and +10.4 ps after it. So the 9.6 ps come from placement of the
new netlist, not from the SRAM gates hung earlier.

Hold buffers by class
---------------------

``make hold-classes`` reads a final DEF and puts each hold buffer down to the
nearest register path through it, ahead and behind, and counts the logic
cells between, other hold buffers aside.
Given the FF margin report of the same layout (``make margin-report``), it
adds the median skew, logic depth and slack of each class. Skew is the capture
clock's arrival less the launch clock's, at FF with the derates.

========================================  =============  ================  =============  ==========
Class                                     Buffers,       Skew, median ps,  Logic cells,   Slack at
                                          1.0 / 1.1      1.0 / 1.1         1.0 / 1.1      FF, 1.1
========================================  =============  ================  =============  ==========
Lane flight stages, register to register  3,707 / 4,514  30.9 / 30.5       1 / 0          21.8
Lanes, other register to register         1,658 / 1,467  31.3 / 31.6       1 / 0          21.8
Into SRAMs                                206 / 474      15.1 / 16.1       1 / 1          43.1
From input ports                          1,188 / 468    32.0 / 40.7       1 / 2          22.2
To output ports                           22 / 35        31.4 / 33.7       3 / 3          41.8
Scan links                                653 / 461      30.5 / 31.1       0 / 0          21.3
Other register to register                386 / 756      31.9 / 42.9       2 / 1          39.5
Total                                     7,820 / 8,175
========================================  =============  ================  =============  ==========

The flight-stage class by the stage that captures:

=====  =====  =====  =====  =====  =====  =====  =====  =====
Stage  3      4      5      6      7      8      9      10
=====  =====  =====  =====  =====  =====  =====  =====  =====
1.0    441    645    453    490    527    435    158    558
1.1    257    475    751    674    655    445    751    504
=====  =====  =====  =====  =====  =====  =====  =====  =====

A buffer whose nearest ends include an SRAM pin counts with the SRAMs, and one
behind an input port with the ports, so the three register-to-register classes
add up to 6,737 in release 1.1, where the area report of run 26 counts 6,719
by each buffer's worst path.

Causes, class by class:

* Lane flight stages. Each of stages 3 to 10 has a clock gate of its own, so
  the launch and capture clocks part at the gates. At FF the early and late
  derates on some 200 ps of insertion delay put the capture clock about 30 ps
  behind the launch, although the trees themselves are within 1 to 2 ps and
  CRPR gives back 16 ps for the shared part. A stage copies its neighbour bit
  for bit. In release 1.0 the copy went through the flop's QN inverter, which
  stored polarity (49f2e5e) took out, so the typical path has no cell left and
  the class grew by 807.
* Other lane registers (``context_2_inverted``, ``next_11``, ``context_1``,
  ``recip_4`` and the like). The same copies between stages, with the same
  30 ps, and the same loss of the inverter.
* SRAM inputs. 436 of the 474 pad the write data from the intake's head
  register to the node banks, one cell deep, against the banks' input hold
  at FF. The branch choice of 8d0ebeb hangs the intake's head gate one branch
  up, 11 to 15 ps ahead of the mean, so these paths start earlier: node bank 3
  took 255 buffers, against 25. They were put in at the clock-tree stage (220)
  and on global routes (250), and keep a median 43 ps of slack at the end.
* Input ports. ``disp_data`` into the intake, whose input delay of 0 counts
  from the early clock of the reference register. Moving the intake's gates
  earlier was meant for these, and they fell from 1,188 to 468.
* Other register to register. 359 of the 756 start at the same head register
  and end in ``u_setup``'s entries, with 12.9 ps of tree skew against 3.4 ps,
  again from the head gate hung earlier.
* Scan links. QN to SI with no cell between, under the same derates. They
  fell from 653 to 461.

Not checked
-----------

* The wider row gap (trial G) was built to detailed route only, at two seeds. Neither the ECO
  stages, the reserved-track timing, the final layout nor sign-off have run on
  it, and two seeds can't show that it lowers the total, only the edges beside
  banks 1 and 3. At seed 1 it cost 5,004 placed cells, 1,741 of them hold
  buffers, and 18.4 ps of setup at global route; at seed 2 it placed 51 cells
  fewer and gained 12.6 ps.
* Keeping each lane's registers on the side of its ray-store bank, as the
  floorplan intends, would take the lanes' wires off the bank column. Two
  placement regions of half the core each were refused by global placement,
  which left the other cells no rows, and smaller regions were not tried.
* The 23 edges over the scheduler come and go with the placement (23, 16, 2
  and 1 in trials A, B, E and G at seed 1) and were not looked into further.
* Trial C ran to global route only, so the growth of the new worst path's
  data delay is not split between stored polarity and the placement option.
* ``make hold-classes`` settles a buffer whose nearest ends are of several
  kinds by a fixed order (SRAM pin, then input port, then register D pin,
  then SI), so its register-to-register total differs from the area report's
  by 18 buffers.
