RTU integration notes
=====================

The RTU is the kd-tree traversal unit of one shader core. It is a flat ASAP7
block with ten SRAM macros, one clock and a synchronous reset, hardened once and
placed 48 times in the GPU. In release 1.2 each lane keeps the contexts of
its rays in one store, and the outline was derived again by the width rule at
269.600 x 224.640 um (RTU runs, run 29). Release 1.1 was 277.280 x 231.120 um.
The ports and what they do are defined in the RTU interface. These notes are
for whoever places and times the copies in the shader cores.

The figures here belong to release 1.2. They come from its final layout (run
29, trial f), the record run of sign-off on that layout (run 31), the release
sign-off from a fresh clone (run 32) and the hand-off views of the release
(run 33), all in the RTU runs. Figures that a new layout can move stand only in
the tables whose caption names a release and a run, and in the generated pin
list. Where a figure of release 1.1 (layout of run 26) is kept for comparison,
or stands in for one that only the release sign-off measures, it is labelled
so. Everything else here follows from the outline and the specification.
Release 1.3 changes only the step limit, as an ECO on release 1.2's final
database (section Step limit). Its outline, pins, clock tree and the place of
every cell it keeps are release 1.2's, and its own figures are in its runs
(RTU runs, run 34 for the ECO, run 36 for its release sign-off and run 37 for
its hand-off views): setup at SS +39.6 ps and hold at FF +11.6 ps at sign-off,
the same IR drop, and 100,100 placed cells. Release 1.4 makes every NaN ray
field canonical at setup, as a second ECO on release 1.3's final database, and
times ``scan_en`` in the ``shift`` constraints (RTU runs, run 38 for the ECO
and run 39 for its release sign-off and hand-off views). Its outline, pins,
clock tree and kept cells are still release 1.2's, and a top takes its views
as it takes release 1.3's, with the shift SDC of section Scan. Its figures at
sign-off: setup at SS +40.0 ps, hold at FF +11.6 ps in ``func`` and +10.0 ps
in ``shift``, the same IR drop, and 100,270 placed cells. Its release sign-off
failed on the size alone, so the block is not signed off (RTU specification,
section Size).

Outline and placement
---------------------

The outline below is that of release 1.2, read from the routed DEF of run 29.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Die                    269.600 x 224.640 um, the width 0.032 + 0.192 n um with
                       n = 1,404 and the height 832 rows of 0.270 um
Core                   265.248 x 220.320 um, 816 rows, 2.16 um inside the die
Layers                 M1 to M7. Nothing on M8 or M9, which carry the top's power
Signal pins            723, on M4, on the west and east edges only
Power pins             VDD and VSS straps on M7 over the core's height
Orientations           R0 and MY
=====================  ==========================================================

A copy is placed in R0 or MY. The check that keeps the block's shapes off the
reserved M7 tracks runs on the routed layout and on its MY mirror (``make
layout-check-routed``), so these are the two orientations we stand behind.
It passed on the layout of run 29 and on its MY mirror, and the hand-off check
of run 31 finds no shape of the abstract on or beside a reserved track, as in
release 1.1 for runs 26 and 28. MX and R180 would keep the reservation, since they
move nothing in x, but they turn the block against the phase of the top's M8
straps that its IR analysis assumes (see Power), and nothing was checked in
them. A rotation by 90 degrees would turn the block's M7 horizontal.

In x, the left edge of a copy's bounding box must lie at a multiple of 0.192 um
on the top's M7 grid. That grid has its tracks at x = 0.016 + 0.064 j um, and
the shader core's buses use the tracks with j divisible by 3. A copy in R0 at
x = 0.192 m puts its track k on the top's track 3m + k. MY maps track k to
3n - k, because the die is 0.032 + 0.192 n um wide, so a copy in MY at the same
x puts it on track 3m + 3n - k. Either way a block track is reserved where the top's
track at the same x is a bus track.

Because the die is 0.032 um wider than 1,404 steps of 0.192 um, two copies side
by side can't abut. The left edge of the next copy is at least 1,405 x 0.192 =
269.760 um further on, which leaves a gap of 0.160 um with two of the top's free
M7 tracks in it. A floorplan drawn for an earlier release still fits, since
any whole number of steps keeps a copy on the bus grid, but it wastes width.
The pitch of 1,446 steps (277.632 um) drawn for release 1.0 leaves a gap of
8.032 um, and the closest pitch of release 1.1, 1,445 steps (277.440 um),
one of 7.840 um.

In y, a copy is placed so that one of the top's VDD M8 straps runs 3.0 um above
its bottom edge (see Power). Its signal pins lie on the block's M4 tracks at
y = 0.012 + 0.048 k um, so the bottom edge must also sit where the top's M4
tracks run through the pins, or the top's router can't reach them on track.
With the platform's track offset in both, that is a multiple of 0.048 um.
Copies stacked in one column keep the M8 phase only at steps of a multiple of
12.0 um, so the smallest step is 228.0 um, a gap of 3.36 um.

Pins
----

Each signal pin is an M4 rectangle of 0.084 x 0.024 um on an M4 track, reaching
the die edge. The west edge carries 543 pins: the dispatcher port (274), the
result port (66), scan (201), and ``clk`` and ``rst_n`` in the middle. The east
edge carries the 180 pins of the leaf and hit ports, next to the triangle
tester. The north and south edges have none. The ``scan_in`` and ``scan_out``
pins of a chain sit side by side, the chains in index order from bottom to top.

In a copy placed MY the west pins face east and the east pins face west, at the
same y. Section Pin list gives each pin's edge and position and the span of each
port. Release 1.2 has the same 723 pins on the same edges as release 1.1, with
``clk`` and ``rst_n`` still side by side in the middle of the west edge, but
the die is 6.48 um lower and no pin kept its position.

M7 reservation
--------------

The block's M7 tracks lie at x = 0.016 + 0.064 k um from its left edge. Those
with k divisible by 3 are reserved over the whole height of the die and carry no
block shape after routing. On the outline of release 1.2 (n = 1,404) that
gives:

=============================  ===================================================
Tracks over the die            3n + 1 = 4,213, from k = 0 to k = 4,212
Reserved tracks                n + 1 = 1,405, one every 0.192 um
First reserved track           x = 0.016 um, its wire touching the left edge
Last reserved track            x = 0.016 + 0.192 x 1,404 = 269.584 um, its wire
                               touching the right edge
Free tracks, the block's       2,808
=============================  ===================================================

These counts were read from the release, not only derived. The routed DEF of
run 29 has 4,213 M7 tracks and a blockage on each of the 1,405 reserved ones.
The abstract of run 31 leaves those 1,405 tracks open and covers the other
2,808 with its 1,800 M7 obstructions, which also lie under the 198 supply
straps. Release 1.1 (n = 1,444) had 1,445 reserved tracks of 4,333.

The top may route on the reserved tracks with minimum-width wires (0.032 um), of
any length and switching freely, together with its vias up to M8. The
neighbouring free tracks are 0.064 um away, centre to centre, so a wire on a
reserved track keeps exactly the minimum spacing of 0.032 um to the block's
wires. The next width in the technology LEF's table (0.160 um) would reach them.
Over the block the top must put nothing on the free tracks or below M7, and the
block's abstract blocks M1 to M6 over the whole die and the free M7 tracks,
leaving the reserved ones open.

The block was closed with a minimum-width wire on each reserved track, its
coupling to the block's wires counted twice for setup at SS (a bus wire
switching the other way) and once for hold at FF (RTU design review, R15). The
SS Liberty was timed that way, so its arcs hold whatever the top puts on these
tracks. Section Hold margin gives the slack in both cases.

Power
-----

The block's power pins are its minimum-width VDD and VSS straps on free M7
tracks, VDD on track 3j + 1 and VSS on track 3j + 2 of one group of three in
fourteen, so each net repeats every 2.688 um. Section Pin list gives their
number and extent. A copy in MY swaps the two track classes, which are both
free, and keeps each strap's net.

We assume that the top's M8 straps run horizontally over the block and
alternate VDD and VSS 6.0 um apart, so that each net has a strap every 12.0 um
(150 M8 tracks of 0.080 um), and that a copy is placed as above. Each M8 strap
connects through V7 vias to the block's M7 straps of its net where they cross.
The block's IR analysis feeds each rail only at those crossings:

==========  ==================================================
Rail        Feed points, from the copy's bottom edge
==========  ==================================================
VDD         y = 3.0 + 12.0 j um, on each VDD M7 strap
VSS         y = 9.0 + 12.0 j um, on each VSS M7 strap
==========  ==================================================

The pitch matters because of the M7 straps. A minimum-width M7 strap has about
12.5 ohm/um. Fed at both ends of a 12.0 um span, it drops at most r I L / 8 =
18.75 ohm x I in the middle, where I is the current that the span hands down to
M6. Keeping that part under a third of the block's budget allows 0.37 mA a span,
several times what a span carries on the workload (see the table below). The
current a span hands down grows with its length, so this drop grows with the
square of the pitch, and at 24 um it would be four times as large. A top with a
coarser M8 pitch, or a copy at another phase, needs the block's drop analysed
again at the new feed points. ``make power-sources`` writes them for sign-off
once its M8 pitch and offsets are set to the top's.

The block's share of the IR limit is 3% of the supply per rail (21 mV at the
typical corner's 0.70 V), from the feed points down to the cells, with 1.2 mW
for each of the ten macros on top of the cells' power (RTU specification,
section Layers and power). The drop in the top's M8 and M9 grid, from its
supply to the feed points, comes on top of it. The top must therefore keep its
grid's drop within the chip's limit less 3%. The layouts so far measure far
below that share, but a redone layout only has to stay under 3%, so the top
should budget against that and not against the figures below.

.. list-table:: Power and IR drop, release 1.2, record run 31 and sign-off of run 32
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Power on the workload (TT, ``func``, 1.0 GHz)
     - 69.4 mW, of which 28.7 mW in the ten SRAMs, 10.8 mW in the clock
       network and 1.5 mW leakage (release 1.1: 69.6 mW)
   * - 48 copies on the workload
     - 3.33 W
   * - Current per rail at 0.70 V
     - 99 mA, about 0.053 mA for each of the 1,881 VDD feed points and
       0.056 mA for each of the 1,782 VSS ones
   * - Static IR drop, VDD
     - 0.28% (1.97 mV), release 1.1: 0.31% (2.18 mV)
   * - Static IR drop, VSS
     - 0.26% (1.81 mV), release 1.1: 0.28% (1.95 mV)

The straps of release 1.2 end below y = 225.0 um, so each VSS strap has one
feed point fewer than each VDD strap.

The workload is the testbench's ``workload`` run (RTU specification, section
Verification), with activity from a simulation without cell delays, so glitch
power is left out. The SRAMs have typical views only, and their power is only
what those views and the 1.2 mW per macro give, so the total, the current and
the IR drop are estimates. No power figure exists at SS or FF.

Clock
-----

The block has one clock, ``clk``, which enters on M4 in the middle of the west
edge, beside ``rst_n``. There are no generated or asynchronous clocks. The tree
inside drives the 32,830 flops and the ten SRAM clock pins through 566 logic
clock gates and ten SRAM gates, with 4,056 buffers from a BUFx16f root (RTU
specification, section Clocking and reset). Since release 1.2 the eleven
stages of a lane share one gate. As in release 1.1, each SRAM gate, and each
gate whose registers mostly capture input ports, hangs on the branch that
leaves the least hold to repair at FF. Eight of the ten SRAMs are therefore
clocked ahead of the flops' mean, and the registers of the intake's second
entry, which take ``disp_data`` and ``disp_header``, 24 to 28 ps ahead of it
at SS at sign-off (run 31), where release 1.1 had about 40 ps. Sign-off lists
them as clocked apart for pin timing.

The port budgets count from the mean clock arrival at the block's flops, so that
mean is what the top balances against. Its tree must reach the ``clk`` pin of
each copy earlier than the top's registers at that copy's ports, by the mean
insertion delay at the corner it balances. The Liberty views carry the tree as a
minimum and a maximum clock-tree path on ``clk``, which a tree builder can take
as the pin's insertion delay. The mean is far shorter at FF than at SS, and a
top tree that scales otherwise sees the difference as skew against the copy.
That skew comes out of the room at the ports (see Port timing) and out of their
hold slack at FF (see Hold margin).

.. list-table:: Clock insertion at ``clk``, release 1.2, layout of run 29 (ps)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - SS, tracks empty
     - SS, tracks filled
     - TT
     - FF
   * - Flops, min / mean / max
     - 260.5 / 289.3 / 307.3
     - 271.3 / 298.8 / 322.7
     - 198.6 / 218.1 / 233.1
     - 164.3 / 178.0 / 191.7
   * - Skew over the flops
     - 46.9
     - 51.5
     - 34.4
     - 27.5
   * - SRAM clock pins, from the flops' mean
     - -77.2 to +11.2
     - -84.2 to +20.2
     - -57.6 to +6.5
     - -46.5 to +2.8
   * - Port flops (988), from the flops' mean
     - -28.9 to +17.7
     - -27.5 to +23.4
     - -19.5 to +14.9
     - -13.8 to +13.5
   * - Liberty clock-tree path, min to max, run 31
     -
     - 208.7 to 338.1
     -
     - 129.1 to 204.9
   * - Mean at sign-off, BUFx4 before ``clk``, run 31
     - 313.0
     -
     - 232.6
     - 187.5

The first four rows come from ``make integration-figures``, at a sharp edge on
``clk`` as in the hand-off SDC. An arrival is taken midway between the early and
the late arrival, so the 5% derates cancel. Port flops are those that capture
from an input or launch to an output. The filled column is the setup case of the
SS Liberty, with the coupling counted twice on the clock nets too, so its skew
overstates the real one. The Liberty row is read off the hand-off Liberty files
at their first transition index (0 ps), and it is derated. Sign-off puts a BUFx4
in front of each input, ``clk`` included, and its means show how much a slower
edge at ``clk`` adds: 23.7 ps at SS, 14.5 ps at TT and 9.5 ps at FF over the
flops' means of the first row. In release 1.1 it added 5.5, 4.0 and 3.2 ps.
The difference is the wire from the pin: the tree builder put release 1.2's
root buffer 64.5 um into the die, where release 1.1's stood beside the pin, so
the BUFx4 drives about 10.5 fF of clock wire instead of 0.5 fF (RTU runs, run
35). Moving the root beside the pin takes the share back to release 1.1's.
That is a clock-tree change, which moves every clock path and port arc of the
hand-off views, so releases 1.2 and 1.3 keep the tree as it is and the top
balances to their means.
The means are those of the sign-off timing of the record run, read as in
release 1.1. The release sign-off of release 1.2 read a clock skew of 45.6 ps
and a port skew of 18.0 ps, with the intake's second entry taken as its listed
offset, and a clock-pin slew of 26.7 ps at TT (run 32). Release 1.1 read 72.2,
18.5 and 29.6 ps (run 27).

The skew over the flops is about two thirds of release 1.1's at SS and half of
it at FF. The layout of run 26 read 73.6 ps at SS with the tracks empty,
62.0 ps at TT and 57.2 ps at FF, with a mean of 332.0 ps at SS. Both ends came
in. At SS the earliest flop is now 28.8 ps ahead of the mean, against 40.4 ps,
and the latest 18.0 ps after it, against 33.2 ps, and the mean itself is
42.7 ps shorter. The SRAMs spread wider than before, from the clock pin of
ray-store bank 3, 77.2 ps ahead of the mean at SS, to that of stack bank 0,
11.2 ps after it. The port figures below are timed on this tree, and the top balances
against the mean as before.

Step limit
----------

From release 1.3, bits [21:10] of the configuration packet set the step limit
minus one (RTU interface, section Configuration packet). A dispatcher written
for release 1.2, which leaves those bits at random, would now set a random
limit, and rays would finish early with the error bit. Send 4,095 there to keep
release 1.2's behaviour, and send the limit with every configuration packet,
since the packet sets the root and the limit together. Reset brings the limit
back to 4,096, so a dispatcher that sets a lower one sends a configuration
packet after each reset, before its first ray.

The limit bounds how long a ray of a bad tree holds its slot. A ray alone in the
block takes 12 cycles a step, so a limit of 256 frees its slot within some 3,000
cycles where 4,096 takes some 50,000. Under load a step takes up to one
node-bank read for each ray that shares the bank, and the rays of a bad tree
delay other rays by up to their own walk (RTU specification, section Step
limit). Set the limit above the deepest walk that a good tree can take,
restarts at the root included, since a ray that reaches it finishes with the
error bit and without its remaining leaves.

The change is internal. The ECO keeps the ports, pins, outline and placement of
release 1.2, and sign-off holds them to release 1.2's (RTU runs, run 34), so a
top built for release 1.2 takes release 1.3's views without a change to its
floorplan.

Reset
-----

``rst_n`` is synchronous and active low, and it is timed like the other west
inputs. It is registered once where it enters, and local copies of that register
make the internal reset of each region. The block has no reset synchronizer, so
the top must drive ``rst_n`` from a register on ``clk``. The shortest reset is
one cycle of ``rst_n`` low. Take edge k as the first edge at which ``rst_n`` is
sampled low and edge m as the first at which it is sampled high again. The ports
stop transferring after edge k+1, and at edge m+2 ``disp_ready`` and
``hit_ready`` are high. The RTU interface, section Reset, gives the cycles in
full.

The triangle tester must be reset by the same ``rst_n`` in the same cycle. A
hit word in flight across a reset answers a leaf that the block has forgotten.
The block drops such a word while its slot has no leaf outstanding, but once a
new ray in that slot has sent a leaf word of its own, a stale word can't be told
from the answer. It would lower the new ray's tmax or release the ray early.

Port timing
-----------

=============  ===========================================  ====  ===============
Interface      Ports                                        Edge  Outside delay
=============  ===========================================  ====  ===============
Dispatcher     ``disp_valid``, ``disp_header``,             west  450 ps
               ``disp_data``, ``disp_ready``
Result         ``res_valid``, ``res_data``, ``res_ready``   west  450 ps
Reset          ``rst_n``                                    west  450 ps
Scan           ``scan_en``, ``scan_in``, ``scan_out``       west  450 ps
Leaf           ``leaf_valid``, ``leaf_data``,               east  350 ps
               ``leaf_ready``
Hit            ``hit_valid``, ``hit_data``, ``hit_ready``   east  350 ps
=============  ===========================================  ====  ===============

A budget is the time the path outside the block may take within the 1,000 ps
cycle, counted from the mean clock arrival at the block's flops. An input may
arrive that long after the mean, and an output leaves early enough for an
outside path of that length. The minimum outside delay is 0 on each port. The
west budget allows for a neighbour across the shader core and the east one for
the abutting triangle tester. Sign-off timed the inputs with a
BUFx4_ASAP7_75t_L in front and the outputs with 10 fF on the west edge and 4 fF
on the east edge. All outputs come from registers, and no ready depends
combinationally on the other side's valid.

The Liberty views hold no budgets. They hold a setup and a hold arc on each
input and a clock-to-output arc on each output, all counted from the edge at
the ``clk`` pin, so the insertion delay is inside every arc. The setup and hold
arcs already include the block's derates (5%, and 10% on the SRAMs), while the
clock-to-output arcs are nominal and take the top's derate. A clock-to-output
table keeps only a few load points, and behind a long output wire the delay
bends between them, so each table is moved to the safe side of the flat
block's arrivals at port loads from 0 to 45 fF (by at most 1.5 ps at SS and
1.6 ps at FF in the views of run 31). The table gives, for
each group of ports, how much room is left beyond the budget, timed with the
hand-off SDC. The SS column with the reserved tracks filled is the
case that the SS Liberty holds.

.. list-table:: Port timing, ``make integration-figures``, release 1.2, layout of run 29 (ps)
   :header-rows: 1
   :widths: 14 8 22 12 22 22

   * - Ports
     - Budget
     - Setup slack at SS, tracks filled
     - Same, tracks empty
     - Hold slack at FF
     - Latest arc at SS, tracks filled, derated
   * - West inputs
     - 450
     - +30.6 (``disp_header[0]``)
     - +48.4
     - +19.4 (``scan_in[89]``)
     - setup 171.3
   * - West outputs
     - 450
     - +72.3 (``scan_out[8]``)
     - +102.0
     - +21.0 (``res_data[33]``)
     - 734.9 after the edge
   * - East inputs
     - 350
     - +124.6 (``leaf_ready``)
     - +138.3
     - +21.0 (``hit_data[38]``)
     - setup 177.3
   * - East outputs
     - 350
     - +263.3 (``leaf_valid``)
     - +267.3
     - +18.9 (``leaf_data[34]``)
     - 643.8 after the edge

Outputs are loaded as in the budgets, 10 fF on the west edge and 4 fF on the
east edge. ``leaf_data[127:111]`` and ``res_data[63:62]`` are tied to 0 by the
interface and have no arc, and ``scan_en`` has none either, because ``func``
holds it at 0.

On the layout of run 29 the west inputs still have the least room. Their
worst setup path still ends at the enable of the intake's ready clock gate, but
it now starts at ``disp_header[0]`` and no longer at ``res_ready``. In the
flow's timing the worst setup path of the block lies inside (see Hold margin),
while at sign-off, with the BUFx4 in front, this port path is the worst. With
the tracks filled, the west ports have less setup room at SS than on the
layout of run 26 (release 1.1), the inputs +30.6 ps against +40.3 ps and the
outputs +72.3 ps against +92.5 ps, and the east ports have more. Hold at FF
has more room at the west inputs, +19.4 ps against +11.1 ps, and less at the
other groups, none below +18.9 ps.

The table times the block flat with the hand-off SDC, whose budgets count from
a flop inside the block, so an output's figure takes credit for the clock path
that its flop shares with that one. A top shares only ``clk`` with the block
and gets no such credit. ``make handoff-model-check`` times every port once
flat without that credit and once through the Liberty model and abstract in a
top that holds one copy, with the block's derate of 5% put on the model's
clock-to-output arcs as the top's (RTU runs, runs 21 and 24). On the views of
release 1.2 built in the working build (run 31) it gave MODEL PASS at SS and
FF. The inputs agree within 0.01 ps, except the hold of ``res_ready``, which
reads 5.1 ps lower through the model at SS and 2.6 ps at FF, and the hold of
``leaf_ready``, 0.2 ps lower at both. No output reads higher through the model
than flat, and the lowest reads 1.9 ps below it at SS and 1.0 ps at FF.
Through the model, the top reads the outputs lower than the table:

.. list-table:: Output ports through the hand-off model, release 1.2, views of run 31 (ps)
   :header-rows: 1
   :widths: 22 22 28 28

   * - Ports
     - Check
     - Table above, with credit
     - Through the model
   * - West outputs
     - setup at SS, tracks filled
     - +72.3
     - +55.6 (``scan_out[8]``)
   * - West outputs
     - hold at FF
     - +21.0
     - +14.8 (``res_data[33]``)
   * - East outputs
     - setup at SS, tracks filled
     - +263.3
     - +247.1 (``leaf_valid``)
   * - East outputs
     - hold at FF
     - +18.9
     - +12.8 (``leaf_data[34]``)

The figures through the model are the ones that a top sees, with or without
the model, and the ones to budget against.

Hold margin
-----------

Hold is repaired at FF to a margin of 8 ps on the routed, extracted block.
Sign-off can read hold below the flow's extraction, by 1.7 ps on the layout of
run 07 (run 08), by 0.5 ps on the layout of run 18, by 0.1 ps on the layout
of run 26 and by 0.3 ps on the layout of run 29, and flat timing at the top
can read a block's inside a few ps worse again, through the top's
extraction, derates and common-path credit, so the block keeps that much in
hand.

.. list-table:: Slack inside the block, release 1.2, layout of run 29 and its record run 31 (ps)
   :header-rows: 1
   :widths: 42 12 12 34

   * - Case
     - Slack
     - Release 1.1
     - Source
   * - Hold at FF, flow's extraction, tracks empty
     - +12.0
     - +9.1
     - ``make integration-figures``, ``make handoff`` (run 31)
   * - Hold at FF, flow's extraction, tracks filled
     - +12.0
     - +9.0
     - ``make reserved-timing`` on the layout of run 29
   * - Hold at FF, sign-off
     - +11.7
     - +9.0
     - sign-off, record run 31
   * - Hold at TT and SS, sign-off
     - +18.7, +30.9
     - +16.0, +19.0
     - sign-off, record run 31
   * - Setup at SS, tracks empty, flow
     - +32.2
     - +27.6
     - ``make integration-figures``, ``make handoff`` (run 31)
   * - Setup at SS, tracks empty, sign-off
     - +40.3
     - +38.2
     - sign-off, record run 31
   * - Setup at SS, tracks filled, coupling twice
     - +21.0
     - +10.8
     - ``make integration-figures``, ``make handoff`` (run 31)
   * - Minimum period in the SS Liberty
     - 979.0
     - 989.2
     - ``make handoff`` (run 31)

The release 1.1 column is the layout of run 26 and its sign-off (run 27), kept
for comparison. The rows from ``make integration-figures`` and ``make
handoff`` are timed with the hand-off SDC, which has no driving cell. Sign-off
and ``make reserved-timing`` time the source SDC, with a BUFx4 before each
input. The record run 31 ran the same timing as the release sign-off, on the
same layout.

In release 1.2 the worst setup path at SS on the block's own extraction runs
inside the setup stage's reciprocal, from ``carry_q[22]`` of bank 1 to
``carry_q[24]`` of bank 2, at +32.2 ps (+32.3 ps in ``make reserved-timing``).
With the reserved tracks filled and their coupling counted twice it runs from
the read pointer of lane 0's park queue to the ``tmax`` clock gate of table
slot 62, at +21.0 ps. Its nets cross the block with 48 of their 279 um on M7,
beside the reserved tracks, and on the block's own extraction the same
endpoint has +69.3 ps (``make margin-report``). ``make reserved-timing`` on the
layout of run 29 reads +32.3 ps with the tracks empty, +29.9 ps with them
filled and +21.0 ps with the coupling counted twice. In release 1.1 the last
case read +10.8 ps, on a path from lane 2's return FIFO.

With the BUFx4 in front and the coupling counted twice, the port path from
``disp_header[0]`` to the intake's ready gate reads +15.0 ps in release 1.2,
+15.5 ps in release 1.3 and +16.6 ps in release 1.4, with the same cells and
data delays, and it is then the worst setup path at SS. On the
block's own extraction it is the worst path at sign-off, at +40.3 ps. Release
1.2's notes gave +21.1 ps from ``make reserved-timing`` and +6.6 ps from
``make margin-report``. Both scripts took the wrong register as the reference
of the port budgets: sign-off counts them from the register at the mean clock
arrival of the tree that it times, while the margin report kept the register
found on the block's own extraction (8.5 ps late on the filled one) and
reserved-timing found its register before reading any extraction. Both now
read the constraints again after each extraction, and ``make
port-agreement`` holds them to one register (RTU runs, run 35). With the
reference right, the path figure above with the tracks filled and the coupling
counted twice is +15.0 ps for release 1.2, and the +21.0 ps given for that
case earlier in this section was read against the early register. The port
budgets count from the mean arrival, so the room at this port depends on how
the top's timing places that mean. The figure through the model (section Port
timing) does not depend on it.

In a flat run the top reads the block's netlist and SPEF and times the inside
at FF, where it must see hold of at least 0. It has the margin above only if it
times the block as we did, with the block's SPEF and its couplings, derates of
5% (10% on the SRAMs) and 8 ps of hold uncertainty. Any further hold
uncertainty or derate that the top puts on the block's inside comes out of that
margin, and a shortfall can't be mended from the top, because the layout is
frozen.

At the ports, the minimum outside delay of 0 counts from the block's mean
arrival. A top register that launches into an input and is clocked earlier than
that mean needs the difference in its outside path, less the port's hold slack
at FF through the model (section Port timing). A register that captures an
output and is clocked later than the mean needs the same.

Scan
----

The block has 100 chains, each from ``scan_in[i]`` to ``scan_out[i]`` on the
west edge. Of the 32,830 flops, 70 chains hold 328 and 30 hold 329, so a load
takes 329 shift cycles, 3.29 us at 100 MHz. The kit's scan flop has only an
inverted output, so inside a chain each flop holds the complement of the one
before it. The 30 chains of odd length have an inverter before their end
buffer, so no chain inverts between ``scan_in`` and ``scan_out``. Test
patterns must allow for the alternation inside. In release 1.3 each of the 12 bits of the step-limit
register joins its own chain of 328, followed by an inverter, so 58 chains hold
328 flops and 42 hold 329, and still none inverts between ``scan_in`` and
``scan_out``; the ECO writes its chain order into
``build/eco/layout/scan_chains.txt``, and release 1.4, which changes no chain,
copies it to ``build/eco/layout_nan/scan_chains.txt``. The clock-tree stage writes the
order of each chain, with the inversion at each flop's scan input, into
``build/layout/scan_chains.txt``, which is not among the hand-off views.

``scan_en`` must be 0 in functional operation, and the hand-off SDC holds it
there. In shift, ``scan_en`` is 1, ``clk`` runs at 100 MHz and each clock gate
inside is open. The block's shift constraints give each port, ``scan_en`` and
the scan pins included, 4 ns of the 10 ns cycle from the mean clock arrival,
with a minimum of 0 and 10 fF on each output. ``scan_en`` is timed there as an
input and not held at 1, because with SE held at 1 the timer passes no clock
through the kit's clock gate and leaves every register behind it untimed.
Inside, ``scan_en`` drives a tree of BUFx4 cells with at most 40 loads each, to
the SE pin of every scan flop and clock gate. Its hold at FF is the least of
the shift mode:

.. list-table:: Shift mode at sign-off, run 38
   :header-rows: 1
   :widths: 22 26 26 26

   * - Release
     - Setup at SS
     - Hold at FF
     - Hold at SS
   * - 1.2
     - +4,774.8 ps
     - +9.6 ps, ``scan_en`` to the SE pin of
       ``u_setup.u_recip.g_bank[1].sum_q[7]``
     - +21.0 ps
   * - 1.4
     - +4,773.7 ps
     - +10.0 ps, the same path
     - +21.2 ps

The hand-off SDC of the ``shift`` mode, ``rtu_shift.sdc``, holds these numbers
as timed (see Hand-off views). It has no driving cell, so a timer that reads
it alone takes ``scan_en`` with an ideal edge and reads its hold some 14 ps
lower (+7.2 ps at SS on release 1.4) until the top's own driver is in.

Hand-off views
--------------

==============  =======================  =============================================
View            Built by                 Contents
==============  =======================  =============================================
GDS             ``make handoff``         The routed block merged with the cells'
                (``rtu.gds``)            layouts. The kit has no SRAM layout, so the
                                         ten macros are empty cells, black boxes that
                                         the top's merge must fill
Netlist         ``make handoff``         The routed Verilog netlist, with scan chains,
                (``rtu.v``)              clock tree, hold buffers, taps and fillers
LEF             ``make handoff``         Size, signal pins on the west and east edges,
                (``rtu.lef``)            VDD and VSS M7 straps as power pins,
                                         obstructions on M1 to M6 and on the free M7
                                         tracks, reserved tracks open
Liberty SS      ``make handoff``         Timing at SS, 0.63 V, 100 C, with a wire on
                (``rtu_ss.lib``)         each reserved M7 track and its coupling
                                         counted twice, and no driving cell on the
                                         inputs, so the top's driver counts
Liberty FF      ``make handoff``         Timing at FF, 0.77 V, 0 C, on the block's
                (``rtu_ff.lib``)         extraction
SPEF            ``make handoff``         Routed parasitics with the reserved tracks
                (``rtu_ss.spef``,        empty and couplings kept, one file a corner
                ``rtu_ff.spef``)
SDC             ``make handoff``         The ``func`` and ``shift`` modes as timed,
                (``rtu_func.sdc``,       without driving cells
                ``rtu_shift.sdc``)
==============  =======================  =============================================

The views are written into ``build/handoff/``. Each corner's Liberty and SPEF
come from a session of their own with only that corner's libraries loaded,
because with both loaded the fast view took the slow clock-to-output. ``make
handoff`` then checks the views against the netlist and the die, and ``make
handoff-check-bad`` shows that the check refuses broken ones.

The platform's extraction rules hold one process model, so one RC rule set
serves both corners and the two SPEF files carry the same values up to
rounding. The SPEF files keep the reserved tracks empty, since the top extracts
its wires there and adds their coupling itself. The FF Liberty comes from
the block's extraction, because filling the tracks leaves hold at FF where it
was (see Hold margin).

The SDC files are the ``func`` and ``shift`` modes as an SS session timed each,
the ``shift`` one in a session of its own. Their port delays count from the
clock pin of one flop at the tree's mean arrival, named in the file with
``-reference_pin``, so each file stands without any script of ours. They have
the loads of the budgets and no driving cell, because the top brings its own.
``rtu_func.sdc`` holds ``scan_en`` at 0 with a 1,000 ps clock, and
``rtu_shift.sdc`` has a 10,000 ps clock and times ``scan_en`` as an input; the
hand-off check reads both. There is no typical Liberty.

``make handoff RUN=N`` ends by writing ``build/handoff/manifest.txt``. It holds
the commit that the views were built from, with a note if the working tree had
local changes, the run, and the sha256 of each of the nine views.

The views of release 1.4 are those of run 39. ``make eco-handoff RUN=39``
built them at the release commit 15f5796 from ``build/eco/layout_nan/6_final``,
in a second clone of that commit with a copy of the release clone's first build
folders, and the manifest names 15f5796 and run 39. The ECO's final DEF there
has the same sha256 as in the release clone. The hand-off check passed all 37
of its checks, ``make handoff-check-bad`` refused each of its seven broken
views, and ``make handoff-model-check`` gave MODEL PASS at SS and FF, with no
port more than 0.01 ps above flat timing. The eight views other than the GDS
are byte for byte those of run 38 in the working build, from which the release
1.4 figures of these notes were read.

The views of release 1.2 are those of run 33. ``make handoff RUN=33`` built
them at the release commit 93bfa0a from the layout of the release sign-off
(RTU runs, runs 32 and 33), in a second clone of that commit with a copy of
the release clone's build folder, and the manifest names 93bfa0a and run 33.
They hold both SDC modes, and each Liberty's clock-to-output tables are moved
to the safe side of the flat block's arrivals, as since run 24. The hand-off
check passed all 37 of its checks, ``make handoff-check-bad`` refused each of
its seven broken views, and ``make handoff-model-check`` gave MODEL PASS at SS
and FF, with no port more than 0.01 ps above flat timing. The eight views
other than the GDS are byte for byte those that ``make handoff RUN=31`` built
from the same layout in the working build, from which the figures of these
notes were read.

Release 1.1 is commit e5358f5. Its views were built by ``make handoff RUN=28``
in the fresh clone of that commit whose ``make signoff`` gave SIGNOFF PASS with
the release bars (RTU runs, runs 27 and 28), and the manifest names e5358f5
and run 28 with no note of local changes. The hand-off check passed all 37 of
its checks, ``make handoff-check-bad`` refused each of its seven broken views,
and ``make handoff-model-check`` gave MODEL PASS at SS and FF.

Release 1.0 is commit 1d8641d, whose ``make signoff`` in run 18 gave SIGNOFF
PASS and whose release sign-off, with nothing allowed open, passed too (RTU
runs, run 20). Its views were built by ``make handoff RUN=18`` on the layout of
that run, first at commit 02f38b1 and then again at commit 1d8641d, which
changes only ``runs/signoff.csv``, the sign-off figures on record. The second
call rewrote no view, passed the check again and wrote the manifest, which
names commit 1d8641d without local changes. The hand-off check passed all 33
of its checks on the views, and ``make handoff-check-bad`` showed that it
refuses each of its six broken views (RTU runs, run 19). Release 1.0 has no
``shift`` SDC. Commit f2f9079 added it to ``make handoff``, which built the
views again from the same layout at commit e9a17b5 in run 22. The eight views
above came out byte for byte as in release 1.0, ``rtu_shift.sdc`` was new, the
check passed all 37 of its checks, the four new ones on the two SDC files, and
``make handoff-check-bad`` refused a seventh broken view, the ``func`` SDC
handed in as the ``shift`` one (RTU runs, run 22).

Open items
----------

The record run of release 1.2 (run 31) passed its bench, size, placement,
routing, power and slack checks on the layout of run 29, and the release
sign-off (run 32) gave SIGNOFF PASS with the release bars, so no check of
sign-off is open.
``signoff/pending`` holds one target of the project's own,
``global_route_reserve``, which the block is handed over with rather than
closed. In release 1.1 it held two, ``layout_cells`` and
``global_route_reserve``.

Global routing of run 29 (trial f) ends with 18 gcell edges over the reserved
capacity, all horizontal, eleven near x = 99 um, six near x = 29 um and one at
x = 82.7 um, all between y = 100 and 117 um. The router's log reports free
tracks on every edge over its adjusted capacity, and detailed routing ends with
no violation. Global routing of run 26 (release 1.1) ended with 71. The reserve
is a margin of the block's own routing and changes no view, no pin and no
figure above.

.. list-table:: Open items, release 1.2, layout of run 29
   :header-rows: 1
   :widths: 18 42 40

   * - Item
     - What it is
     - For integration
   * - Size
     - Missed. 99,966 placed cells on the layout of run 29 (32,830 scan flops,
       4,056 clock-tree buffers and 3,940 hold buffers) and 85,450 synthesized,
       against the specification's planned 50,000 placed cells and sign-off's
       bound of 75,000 synthesized (RTU specification, section Size). Listed
       in ``signoff/pending``, so the block is not signed off.
     - Nothing changes in the outline, the pins or the views.
   * - Global route reserve
     - 18 gcell edges over the reserved capacity after global routing of run
       29, none after detailed routing. Listed in ``signoff/pending``.
     - None. The block's M7 reservation and abstract are checked on the
       routed layout, not on global routing.
   * - Top flat timing
     - A shader core with copies of the block was not timed flat.
     - See Not run.
   * - Power and IR drop
     - Power is the record run's estimate on the workload at TT (section
       Power). The IR drop of release 1.2 comes from its release sign-off
       (run 32).
     - Budget IR against the block's share of 3% per rail, not against the
       figures in section Power.

Not run
-------

These were not run, and the figures above don't cover them:

* Flat timing of a shader core with copies of the block inside. Only one copy
  was timed, flat and through its model, with ideal wires at its ports (runs
  21, 28 and 31).
* Timing with the top's real bus wires. Only the model of a minimum-width wire
  on each reserved track was timed.
* Scan capture, at speed or slow. The scan simulation of the final netlist
  shifts through every chain with zero delays (``make scan-sim``).
* Power and IR drop at SS or FF, dynamic IR drop, and electromigration.
* IR drop at any other M8 pitch or phase, and copies in MX or R180.

Paths through the SRAMs rest on their typical-only views, derated by 10%, and
are estimates like the SRAM power.

Refreshing the figures
----------------------

``make doc-pins`` writes the pin list again from the routed DEF and checks it
against the abstract, so it runs after ``make handoff``. ``make doc-pins-bad``
shows that it refuses a layout without pins, with a pin off its edge, or at odds
with the abstract. ``make integration-figures`` times the final layout once for
each corner, SS twice, and writes the clock, port and hold figures into
``build/integration/``. Power and IR drop come from sign-off. After a new
layout, the tables whose caption names a release and a run are the ones to
bring up to date. For release 1.2, ``make doc-pins``, ``make
integration-figures``, ``make reserved-timing``, ``make hold-classes`` and
``make handoff-model-check`` were run on the layout of run 29 and the views of
run 31 in the working build. ``make doc-pins-bad``, ``make margin-report`` and
the routed M7 check with its MY mirror (the steps of ``make
layout-check-routed``) read the same layout and views and wrote their reports
elsewhere. The pin list came out the same when it was written again.

Pin list
--------

The list belongs to release 1.2. It is written by ``make doc-pins`` from the
routed DEF of run 29, the one that the hand-off views of run 31 were checked
against, and it agrees with their abstract. Each edge carries the same pins as
in release 1.1 (layout of run 26), but the die is lower and every pin sits
elsewhere along its edge. ``clk`` and ``rst_n`` are at 112.3 and 112.5 um,
where they were at 115.5 and 115.7 um. The dispatcher and result ports now span
64.0 to 154.2 um, where they spanned 78.7 to 157.7 um, so routes planned on the
list of release 1.1 need to be checked again.

.. include:: pins.rst
