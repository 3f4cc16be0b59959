Run 23: area by class of release 1.0
====================================

Before the block is shrunk, we break the final layout of run 18 (release 1.0)
down by what each placed cell is for. ``make area-report`` reads the final DEF,
takes each cell's area from the LEF sizes of the kit, compares the cells with
the synthesized netlist to find those resized since, and takes each
instance's power on the workload from the table that the sign-off power check
of run 18 wrote. It changes nothing in the layout. Both targets ran at commit
0de54c1 in the build folder of the release clone, which is read only, so the
report went to a folder of our own::

    make area-report LAYOUT_DIR=/var/cache/rtu-final/build/layout AREA_DIR=build/area
    make area-report-bad LAYOUT_DIR=/var/cache/rtu-final/build/layout AREA_DIR=build/area

They took 27 s and 7 s on one thread. The report is kept beside this record.
The DEF it read has the sha256 714cd07f84bdfb57 (first 16), and the power
table of run 20 is byte for byte that of run 18.

How cells are classed
---------------------

Flops and clock gates are known by their masters and belong to the unit that
their names give. The layout stages name the cells they add (``clkbuf_``,
``hold``, ``rebuffer``, ``split`` and ``remap``, ``load_slew``, ``input`` and
``output``, ``scan_en_tree_``, ``scan_end_``), and those names give their
classes. An inverter whose input is a flop's QN is a flop inverter. The rest is
logic, and a cell with a name of any other form stops the report. Clock-tree
buffers are counted by what they drive, with the rules of the margin report.
Hold buffers get that report's classes too, but from the nearest path in the
netlist rather than the worst timed one. A cell without a unit in its name
counts with the unit whose registers, clock gates or SRAMs it feeds, and where
it feeds several, with the one unit that feeds it.

The totals agree with the sign-off of run 18: 117,581 placed cells of
22,946.56 um2, and with the SRAMs and the 7,932 taps the 33,616 um2 of the run
table. The power adds up to 70.12 mW with the 1.2 mW that the sign-off adds
to each SRAM, and the clock (11.60 mW), sequential (17.89), combinational
(11.92) and macro (28.70) groups come out as the sign-off gives them.

Classes
-------

The report has 25 classes. Grouped:

==========================================  =======  =========  ======  =====
Class                                       Cells    um2        Share   mW
==========================================  =======  =========  ======  =====
Flops, storage (table, return, park, push)  25,292   9,236.79   40.3%   5.00
Flops, lane pipelines and arithmetic        8,860    3,238.80   14.1%   10.80
Flops, port queues and other                4,650    1,708.57   7.4%    2.10
Flop QN inverters                           8,989    414.41     1.8%    1.71
Clock gates and clock-tree buffers          6,068    1,247.34   5.4%    11.60
Hold buffers                                7,820    618.60     2.7%    1.12
Repair cells (rebuffer, remap, load_slew)   8,330    790.70     3.4%    3.26
Port buffers, scan-enable tree, scan ends   1,130    108.53     0.5%    0.12
Logic                                       46,442   5,582.80   24.3%   5.71
Placed cells                                117,581  22,946.56  100.0%  41.42
SRAM macros                                 10       10,437.84          28.70
==========================================  =======  =========  ======  =====

Share is of the placed-cell area. Within the storage flops the ray-state table
has 8,576 (3,128.30 um2), the four return FIFOs 6,492, the park queues 6,816
and the push queues 3,408.

By unit, the four lanes take 68,027 cells and 13,618.1 um2 (59.3%), the
scheduler 22,661 and 4,903.9 um2 (21.4%) and setup 6,225 and 1,193.3 um2
(5.2%). The clock tree counts apart (926.2 um2), and so do the scan cells
(229.8 um2). Only 520 cells (62.1 um2) feed several units and are fed by
several.

Overheads
---------

Of the 8,989 flop inverters, 1,398 feed only other flops' D pins and 3,307
more do so through hold buffers. The rest feed logic.

The report classes 5,537 hold buffers as register to register, 3,707 of them
in front of the lanes' ``flight_stage_q``. Another 1,402 sit on input ports,
1,356 of them on ``disp_data``. Against the timed classes of run 19, the
nearest path moves about a hundred buffers from register to register onto
input ports:

======================================  ======  =========
Hold buffers                            Run 19  This run
======================================  ======  =========
SRAM inputs                             206     206
Scan links, flop to flop                519     523
Scan links, scan_in port to first flop  130     130
Input ports to registers                1,299   1,402
Registers to output ports               22      22
Register to register                    5,644   5,537
======================================  ======  =========

The clock-tree classes equal those of run 19, 3,972 buffers driving registers
only (605.65 um2) and 1,576 the rest. No other cell drives a clock pin.

989 of the repair cells (108.56 um2) feed nothing but ``scan_en`` pins, scan
inputs and ``scan_out``. Placement built the scan-enable tree with 1,056
buffers, and 454 of them remain::

    scan_en: 39322 sinks, 1494 placement buffers removed, 1056 buffers in 2 levels

Resizing shows where a cell keeps its synthesized name on another master, the
scan swap aside. 452 of the 520 clock gates are larger than synthesis made
them (+184.71 um2), as are 1,046 flops (+36.2 um2) and 2,050 logic cells
(+50.34 um2).

What the classes point to
-------------------------

Flops take 62% of the placed area, and the four storage structures alone 40%.
Every flop is the kit's scan twin, and the SDFHx1 is 0.0729 um2 larger than the
DFFHQNx1 it replaced, so the scan swap adds about 2,830 um2 over the 38,802
flops (from the LEF sizes, not measured by the report). Logic is a quarter of
the area. The cells that the layout stages add (clock-tree, hold, repair, port
and scan cells) come to 2,444 um2, 10.7%. The clock network is small in area
(5.4%) but draws 11.6 of the 41.4 mW of the standard cells, and the lanes'
pipeline flops draw 10.8 mW against 1.3 mW for the larger table. Fillers take
26,978 um2 of the core.

Not measured
------------

Power per class is the sign-off's per-instance power at TT on its workload,
glitches not counted, and the SRAMs carry the fixed 1.2 mW each. The hold
classes come from the nearest path in the netlist and not from timing. The
units of unnamed cells follow the rule above, which is a convention rather
than the RTL hierarchy, since synthesis flattened it. Resizing is found only
for cells that keep their names, and the buffers that repair removed are not
counted. The names do not say which repair step placed a cell, and why the
clock gates grew was not looked into. Wires and their area are not part of
the report. Sign-off was not run.
