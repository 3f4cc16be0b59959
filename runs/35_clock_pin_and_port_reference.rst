Run 35: the clock pin's load and the reference of the port budgets
===================================================================

Release 1.2's integration notes left two figures without a cause: the BUFx4
that sign-off puts in front of ``clk`` adds 23.7 ps to the flops' mean clock
arrival at SS against 5.5 ps in release 1.1, and with the reserved M7 tracks
filled and the coupling counted twice, ``make margin-report`` and ``make
reserved-timing`` read the port path from ``disp_header[0]`` at +6.6 and
+21.1 ps. This run found both on copies of release 1.2's final layout (run 29,
trial f) and release 1.1's record layout (run 26), with the router's timer at
four threads. No sign-off was run.

Clock insertion at clk
----------------------

The clock script is the same in both releases, and so are the root cell, a
BUFx16f, and its input pin. The wire from the pin changed. In release 1.2 the
tree builder put the root, ``clkbuf_0_clk``, at (64.53, 117.45) um, 64.5 um
into the die toward the first branch point near the centre. In release 1.1 it
stood at (3.40, 114.21) um, beside the pin, and drove the trunk itself. The
top's BUFx4 now drives about 70 um of clock wire on M5 and M6::

    net clk, release 1.2:  wire 10.501 fF, pin 1.623 to 2.256 fF (clkbuf_0_clk/A)
    net clk, release 1.1:  wire  0.549 fF, pin 1.623 to 2.256 fF
    sign-off's extractions (runs 26 and 31): clk wire 0.55 fF and 10.21 fF

With that load the edge at the root slows from 17 to 53 ps at SS. It is the
block's doing. Mean clock arrival of the flops in ps, with a sharp edge at
``clk`` and with the BUFx4 in front; the trials are ECOs on a copy of the final
layout, placed and routed again by the router and not signed off:

=====================================  ====================  ====================  ====================
Layout                                 SS sharp, BUFx4, +    TT sharp, BUFx4, +    FF sharp, BUFx4, +
=====================================  ====================  ====================  ====================
Release 1.2 as built                   289.3, 315.7, 26.4    218.1, 234.0, 15.9    178.0, 188.1, 10.1
Release 1.1 (record run 26)            328.9, 337.5, 8.6     not timed             not timed
Trial: root moved beside the pin       301.3, 310.4, 9.1     228.0, 234.0, 6.0     186.4, 191.0, 4.6
Trial: BUFx16f at the pin              337.1, 346.2, 9.1     257.4, 263.5, 6.1     212.3, 216.9, 4.5
Trial: BUFx6f at the pin               343.6, 350.1, 6.6     260.9, 265.2, 4.3     214.3, 217.4, 3.1
=====================================  ====================  ====================  ====================

The router's timer reads the BUFx4's share about 3 ps above sign-off (26.4
against 23.7 at SS), so the trials are compared by difference. Moving the root
beside the pin takes the share back to release 1.1's, about 17 ps less at SS,
10 at TT and 5.5 at FF. The mean seen with the BUFx4 moves far less, because
the root then drives 137 um of trunk: 5.3 ps lower at SS, the same at TT and
3.0 ps higher at FF. A repeater where today's root stands should win part of
that back, which was not built.

The fix belongs in the clock script: after the tree is built, put the root
beside the ``clk`` pin and keep the trunk behind it buffered and on the clock
rule. It was not applied, since release 1.2's database must rebuild unchanged
from its scripts, and release 1.3 is an ECO on that database. As an ECO the
move is cheap (two clock nets routed again, no violation, 13 s), but it shifts
the whole tree's insertion at every corner, the pin's capacitance from 12.1 to
12.8 fF down to 2.4 to 3.0 fF, every clock path and port arc of the hand-off
Liberty, the register that the port budgets count from and the top's balance
point. Sign-off, the hand-off views and the top's tree would all be redone, as
for a new release, so release 1.3 keeps the tree as it is and the fix waits
for the next layout.

Port path from disp_header[0]
-----------------------------

The constraints count the port budgets from the register nearest the mean
clock arrival, found when the constraints are read. Sign-off times each corner
in a session of its own and reads the extraction before the constraints, so
its register stands at the mean of the tree that it times. Neither script did
that for the extraction with the tracks filled and the coupling doubled:

=============================================  ======================================  ===========  ==============
Session                                        Register the ports count from           From mean    disp_header[0]
=============================================  ======================================  ===========  ==============
Margin report, before                          ``g_lane[1].u_lane.recip_4[21]``        +8.5 ps      +6.6 ps
Reserved-timing, before                        ``u_ray_store.g_bank[2].data_q[0]``     about -6 ps  +21.1 ps
Both corners in one session, constraints       a flop of lane 3's push queue           n/a          +16.6 ps
read again
Both scripts, after                            ``u_sched.g_slot[16].t_a_q[10]``        +0.0 ps      +15.0 ps
=============================================  ======================================  ===========  ==============

The margin report found its register on the block's own extraction and kept
it on the doubled one, where that register is 8.5 ps late. Reserved-timing
read the constraints in the common setup, before any extraction and with SS
and FF loaded together. Both scripts now read the constraints again after each
extraction and log the register in force and its distance from the mean, and
reserved-timing times SS and FF in sessions of their own (commit 1b649db).
``make port-agreement`` holds the two to one register and to the same slacks
within 0.2 ps, and ``make port-agreement-bad``, a copy of the margin report
that keeps its first register, is refused::

    port agreement: PASS, disp_header[0] to u_intake.u_ready_gate.u_icg/ENA at +15.0 and +15.0 ps on 6_final_filled_x2.spef, within 0.2 ps
    FAIL path to u_intake.u_ready_gate.u_icg/ENA: +6.6 ps in the margin report, +15.0 ps in reserved-timing

=============================================  ==========  ==========
``make reserved-timing`` on release 1.2        Before      After
=============================================  ==========  ==========
Setup at SS, own extraction                    +32.3       +32.3
Setup at SS, tracks filled, coupling twice     +21.0       +15.0
Setup at SS, tracks filled once                +29.9       +27.6
Hold at FF, own and filled                     +12.0       +12.0
=============================================  ==========  ==========

Release 1.2's figure with the tracks filled and the coupling counted twice is
therefore +15.0 ps, not +21.0, and the port path is its worst. The
reserved-track ECO stage that built release 1.2's database reads its
constraints as reserved-timing did, so it held its 21 ps aim against the early
register. It builds release 1.2's database and was left as it is; release 1.3,
an ECO on that database, reads +15.5 ps (run 34). The hand-off stage's printed
slack with the tracks filled has the margin report's old error, which touches
only that line of its log, since the Liberty holds no budgets.
