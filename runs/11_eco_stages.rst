Run 11: hold margin and the reserved-track sizing in the stage chain
====================================================================

Run 07's layout left two open points. FF hold was +3.9 ps at sign-off, while
the top's flat timing can read hold inside a block a few ps worse than the block
alone. And the sizing for the top's wires on the reserved M7 tracks (run 09) ran
on a copy beside the final layout, so the layout handed over did not carry it.

We changed the end of the flow (commit 946b266):

* The ECO stage now repairs hold at FF to 8 ps in place of 3 ps. Sign-off had
  read FF hold 1.7 ps below the flow's own extraction on run 07.
* The reserved-track sizing is a stage of its own (``5_reserved``) between the
  ECO stage and finish. Its sizing moves are undone if they take FF hold below
  the same 8 ps.
* Finish and the ECO stage time through a written SPEF, and the router's own
  repair and route check moved into the router bindings.

Clock tree and routing were redone from the same placement and gave the same
figures as run 07 (setup +30.1 ps, 0 router violations).

=========================================  ==============  ==============
Figure                                     Run 07          Run 11
=========================================  ==============  ==============
Hold buffers added by the ECO stage        0               1,545
Setup at SS, own extraction                +30.1 ps        +30.1 ps
Setup at SS, reserved tracks filled,       -35.0 ps        +10.7 ps
coupling counted twice
Hold at FF, flow's extraction              +5.6 ps         +11.6 ps
Hold at FF, sign-off                       +3.9 ps         +11.2 ps
Cells / area                               117,142 /       118,687 /
                                           33,601 um2      33,721 um2
Router violations, antenna violations      0, 0            0, 0
=========================================  ==============  ==============

The sizing stage took two rounds, as in run 09, and sized nine cells. Its
second round's route had two violations in its first pass, which the router
cleared in the next one. The sign-off figure for hold comes from a
``signoff run --only slack,electrical`` on this layout; the whole sign-off of
this layout is run 12.
