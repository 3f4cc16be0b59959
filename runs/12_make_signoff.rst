Run 12: make signoff on the layout of run 11
============================================

``make signoff`` ran at commit adacfbd, whose flow is that of 946b266. The stages whose inputs
had not changed were taken from the build folder, and clock tree, routing, both
ECO stages, finish and GDS had been rebuilt by ``make gds`` in run 11. The
project's own checks then passed: floorplan and placement targets (69 and 73
items), the routed layout and its MY mirror (74 items, M7 reservation and layers
clean), the scan shift through all 100 chains, the four-state reset check from
an unknown and two random starts, timing with the reserved M7 tracks filled
(+10.7 ps at SS with the coupling doubled) and the SLVT count (0 of 118,687).

The sign-off itself ran with ``-j 8 --record`` in 106 minutes. All 29 checks
that apply passed, and ``record`` failed only because ``signoff/pending`` still
held its row::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row rtu:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rtu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The figures went into ``runs/signoff.csv``, and the rows for ``record`` and for
the filled reserved tracks were taken out of ``signoff/pending``. The short
excerpt of the report is in this folder.

=============================  ==============  ==============
Figure                         Run 08          Run 12
=============================  ==============  ==============
Setup, func SS / TT / FF       +37.4 / +178.4  +37.3 / +180.6
                               / +254.8 ps     / +254.6 ps
Hold, FF / TT / SS             +3.9 / +12.5    +11.2 / +18.8
                               / +21.5 ps      / +29.8 ps
Setup, shift SS                +5,486 ps       +5,485 ps
Placed cells                   117,142         118,687
Power, workload at TT          71.7 mW         71.9 mW
IR drop                        0.27%           0.27%
Clock skew, clock-pin slew     30.9, 24.7 ps   30.9, 24.7 ps
=============================  ==============  ==============

The timing audit (clocks, sdc, constrained, exceptions) finished 78 minutes into
the run with ``patience = 8``. The DRC deck ran on 135 of the 672 windows that sign-off
draws, and power and IR drop rest on the SRAMs' typical-only views.
