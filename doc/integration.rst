RTU integration notes
=====================

The RTU is the kd-tree traversal unit of one shader core. It is a flat ASAP7
block with ten SRAM macros, one clock and a synchronous reset, hardened once and
placed 48 times in the GPU. Its outline is estimated at 227.7 x 189.8 um and is
fixed at RTL freeze (RTU specification, section Floorplan). The ports and their
behaviour are defined in the RTU interface.

Placing copies
--------------

A copy is placed in R0 or MY only, with the left edge of its bounding box at an
x that is a multiple of 0.192 um on the top's M7 track grid. That grid has its
tracks at x = 0.016 + 0.064 j um, and the shader core's buses use the tracks
with j divisible by 3.

The block's own reserved tracks then fall on the top's bus tracks in both
orientations. An R0 copy shifts every track by a multiple of three. MY maps the
block's track k to 3n - k, because the die width is 0.032 + 0.192 n um, so a
reserved track stays reserved (RTU specification, section Layers and power). A
rotation by 90 degrees would turn the block's M7 horizontal. MX and R180 would
keep the reservation, but they move the block against the phase of the top's
M8 straps that its IR analysis assumes (see Power).

In y, a copy is placed so that one of the top's VDD M8 straps runs 3.0 um above
its bottom edge.

M7 reservation
--------------

The block's M7 tracks lie at x = 0.016 + 0.064 k um from the left edge of the
copy. Those with k divisible by 3, the first and the last among them, are
reserved across the whole die and carry no block shape after routing. With the
estimated width, 1,187 of the 3,559 tracks over the block are the top's.

The top may route its buses on the reserved tracks at minimum width (0.032 um)
only. The next width in the technology LEF's table (0.160 um) would reach the
block's wires on the neighbouring tracks. Between two reserved tracks the block
itself uses only minimum-width wires and straps. The block's LEF obstructs M1
to M6 and the unreserved M7 tracks, and leaves every reserved track open.

The block is closed with a minimum-width wire on every reserved track and that
wire's coupling counted twice for setup, so that the top may fill them all with
switching buses (RTU design review, R15). On the layout of run 11 setup at SS is
+10.7 ps in that case and +30.1 ps with the tracks empty, both at the flow's
extraction.

Power
-----

The block's power pins are its minimum-width VDD and VSS straps on unreserved
M7 tracks. The top's M8 straps run horizontally over the block and connect to
them with vias where they cross. The block has no shapes on M8 or M9.

We assume that the top's M8 straps alternate VDD and VSS 6.0 um apart, so each
net has a strap every 12.0 um (150 M8 tracks of 0.080 um), and that a copy is
placed as above. The block's IR analysis feeds each rail only at the crossings
of those straps with its own M7 straps of that rail:

==========  ==================================================
Rail        Feed points, from the copy's bottom edge
==========  ==================================================
VDD         y = 3.0 + 12.0 j um, on every VDD M7 strap
VSS         y = 9.0 + 12.0 j um, on every VSS M7 strap
==========  ==================================================

The pitch comes from the M7 straps. A minimum-width M7 strap has about
12.5 ohm/um. Fed at both ends of a 12.0 um span, it drops at most
r I P / 8 = 18.75 ohm x I in the middle, where I is the current that the span
hands down to M6. Keeping that part under a third of the block's budget allows
0.37 mA a span. The current a span hands down grows with its length, so this
drop grows with the square of the pitch, and at 24 um it would be four times as
large. A top with a coarser M8 pitch, or a copy at another phase, needs the
block's drop analysed again with its own feed points.

The block's budget is 3% of the supply per rail (21 mV at 0.70 V), from those
feed points down to the cells, with 1.2 mW for each of the ten macros. The drop
in the top's M8 and M9 grid adds to it, so the top must budget its own grid
separately and keep the sum within the chip's limit.

Clock and reset
---------------

The block has one clock, ``clk``, entering at the middle of the west edge,
with no generated or asynchronous clocks. Its clock tree and clock gates are
inside, and the Liberty views carry its insertion delay. Port budgets count from
the mean clock arrival at the block's registers.

``rst_n`` is synchronous and active low, and has the 450 ps budget of the other
west inputs. The block has no reset synchronizer, so the top must drive
``rst_n`` from a register on ``clk``. The shortest reset is one cycle of
``rst_n`` low. What the ports do during and after a reset, cycle by cycle, is
given in the RTU interface, section Reset.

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
cycle. An input may arrive that long after the mean clock arrival at the
block's registers, and an output leaves early enough for an outside path of
that length. The minimum outside delay is 0 on every port. The block is timed
with a BUFx4_ASAP7_75t_L driving each input, and with 10 fF on each west output
and 4 fF on each east output. In ``shift`` mode every port has 4 ns of its
10 ns cycle, with 10 fF on every output.

The west budget allows for a neighbour across the shader core and the east one
for the abutting triangle tester. All outputs come from registers, and no ready
depends combinationally on the other side's valid.

Scan
----

The block has ``SCAN_CHAINS`` chains, each from ``scan_in[i]`` to
``scan_out[i]`` on the west edge, of at most 400 flops. ``SCAN_CHAINS`` is 100,
with 388 or 389 flops in each chain. ``scan_en`` must be 0 in
functional operation. In shift it is 1, ``clk`` runs at 100 MHz, and every
clock gate inside is open. A chain may invert the data it shifts, because the
kit's scan flop has only an inverted output, and test patterns must allow for
that.

Hand-off views
--------------

==============  =======================  =============================================
View            Built by                 Contents
==============  =======================  =============================================
GDS             ``make handoff``         The routed block, merged with the cells' and
                (``rtu.gds``)            macros' layouts
LEF             ``make handoff``         Size, signal pins on the west and east edges,
                (``rtu.lef``)            VDD and VSS M7 straps as power pins,
                                         obstructions on M1 to M6 and on the
                                         unreserved M7 tracks
Liberty SS      ``make handoff``         Timing at SS, 0.63 V, 100 C, written with no
                (``rtu_ss.lib``)         driving cell on the inputs, so the top's own
                                         driver counts, and timed with a wire on every
                                         reserved M7 track, its coupling counted twice
Liberty FF      ``make handoff``         The same at FF, 0.77 V, 0 C, for hold
                (``rtu_ff.lib``)
Netlist         ``make handoff``         The routed Verilog netlist, with scan chains
                (``rtu.v``)              and clock tree
SPEF            ``make handoff``         Routed parasitics with the reserved M7 tracks
                (``rtu_ss.spef``,        empty, couplings kept, one file a corner
                ``rtu_ff.spef``)
SDC             ``make handoff``         Constraints of the ``func`` mode, without the
                (``rtu_func.sdc``)       driving cells
==============  =======================  =============================================

The views are written into build/handoff/, each corner's Liberty and SPEF in a
session of its own, and ``make handoff`` then checks them against the netlist and
the die. The platform's extraction rules hold one process model, so the two SPEF
files carry the same values up to rounding.

The SS Liberty covers both states of the reserved tracks, because filling them
only adds capacitance. Its arcs are the block's setup view for every copy. The
SPEF files keep the reserved tracks empty, since the top extracts its own wires
there and adds their coupling itself. The FF Liberty comes from the block's own
extraction. Hold at FF reads +11.6 ps on both extractions (run 11).

The SDC is written by the SS session as it was timed. The port delays count
from the clock pin of a register at the tree's mean arrival, named in the file,
and the SDC needs no script of ours. The ``shift`` constraints are not handed
over.
