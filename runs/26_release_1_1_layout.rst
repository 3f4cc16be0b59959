Run 26: the layout of release 1.1 and its record
================================================

This run builds the layout of release 1.1 from commit 8d0ebeb, with the
changes that run 25 kept: stored polarity in the RTL, placement without the
placer's own buffers, and the SRAM and port-capturing gates on the branch that
leaves the least hold. The outline was derived again from the new synthesized
area and frozen (n = 1,444). Synthesis and every layout stage ran with eight
threads in the working build::

    make gds power-sources THREADS=8
    make layout-check layout-check-routed scan-sim xcheck reserved-timing THREADS=4
    signoff run signoff/rtu.toml --only bench,size,placement,routing,power,slack --record -j 10

The layout took 4 min 14 s. The sign-off call renewed the figures of its six
checks in ``runs/signoff.csv`` and took 42 minutes, most of it in the routing
check's rule deck. Release 1.1 (commit e5358f5) changes no input of the layout
after 8d0ebeb, so this is its layout.

Figures
-------

==================================  ===================  ===================
Figure                              Release 1.0 (run 18)  Release 1.1 (run 26)
==================================  ===================  ===================
Synthesized cells                   96,630               91,090
Placed cells                        117,581              109,540
Cell area (placed)                  22,947 um2           22,469 um2
Die                                 277.472 x 231.120    277.280 x 231.120
Setup at SS, worst over modes       +27.3 ps             +38.2 ps
Setup at TT, FF                     +164.7, +241.5       +178.2, +250.1
Hold at FF                          +10.7 ps             +9.0 ps
Hold at TT, SS                      +17.0, +28.1         +16.0, +19.0
Setup at SS, reserved tracks        +20.4 ps             +10.8 ps
filled, coupling twice
Wire length                         1,208 mm             1,196 mm
Vias                                1,399,184            1,399,452
Power on the workload (TT)          70.1 mW              69.6 mW
Clock network power                 11.6 mW              11.4 mW
Router violations                   0                    0
==================================  ===================  ===================

Setup at SS gained 11 ps, since the intake's registers, now clocked earlier,
no longer bound it. The worst path runs from lane 2's return FIFO to ray-store
bank 1. Setup with the reserved tracks filled lost 9.6 ps and still holds
(``make reserved-timing``); the sizing stage found nothing to size. Hold at FF
is the ECO stage's 8 ps margin plus what the extraction leaves.

The project's own checks passed: floorplan and placement (69 and 73 items),
M7 reservation on the routed layout and on its mirror, scan shift through all
100 chains of 388 or 389 flops, the four-state reset check from an unknown and
two random starts, and the SLVT share (0 of 109,540 cells).

Area by class
-------------

``make area-report`` on this layout, with the power table of the record run
(report beside this record):

==============================================  ===============  ===============  ============
Class                                           Cells, 1.0/1.1   um2, 1.0/1.1     mW, 1.0/1.1
==============================================  ===============  ===============  ============
Flops, storage (table, return, park, push)      25,292 / 25,292  9,237 / 9,237    5.00 / 5.01
Flops, pipelines, arithmetic, ports, other      13,510 / 13,510  4,947 / 4,969    12.90 / 13.56
Flop QN inverters                               8,989 / 4,606    414 / 219        1.71 / 0.60
Clock gates                                     520 / 520        321 / 261        0.90 / 0.98
Clock-tree buffers                              5,548 / 4,181    926 / 821        10.70 / 10.40
Hold buffers, register to register              5,537 / 6,719    431 / 525        1.04 / 1.22
Hold buffers, ports, SRAM inputs, scan links    2,283 / 1,456    188 / 115        0.08 / 0.03
Setup repair                                    8,267 / 3,456    784 / 356        3.19 / 1.03
Slew, load and long-wire repair                 63 / 2,427       7 / 271          0.07 / 1.79
Port buffers, scan-enable tree, scan ends       1,130 / 1,131    109 / 110        0.12 / 0.12
Logic                                           46,442 / 46,242  5,583 / 5,585    5.71 / 6.12
Placed cells                                    117,581 /        22,947 /         41.42 /
                                                109,540          22,469           40.88
==============================================  ===============  ===============  ============

The inverters behind flops halved, and the buffers that placement and its
repairs add went from 8,330 to 5,883. Hold buffers on ports and SRAM inputs
fell by 800, while those between registers rose by 1,200, since the copies
between registers lost the inverter that had padded them. The clock network
lost 1,367 buffers and 0.2 mW.

Not covered
-----------

The placed size stays over the limit (``layout_cells`` in ``signoff/pending``).
Global route of this layout ends with 71 gcell edges over the reserved
capacity, at the east edges of node banks 1 and 3 and west of the bank
cluster, where release 1.0 had none. Every such edge has free tracks and
detailed routing ends clean, so the row ``global_route_reserve`` lists it
rather than the layout being changed again. The record run did not renew the
timing audit's figures (``exceptions``, ``excepted_endpoints``,
``timed_endpoints``), which the layout does not move. The whole sign-off of
this layout is run 27.
