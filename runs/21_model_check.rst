Run 21: the hand-off Liberty model against flat timing
======================================================

This run reads the hand-off views of run 19 (the layout of run 18, release 1.0)
and changes nothing in them. It asks whether a top that times the block through
its Liberty model and abstract reads the same port slacks as one that times the
block flat, from its netlist and SPEF. The targets ran at commit 6eb01e2 with
four threads and ``HANDOFF_DIR`` set to the views of run 19::

    make handoff-model-check
    make handoff-model-check-bad
    make handoff-model-check MODEL_CRPR=1 MODEL_DIR=...

Each took under 10 s. The short excerpt beside this record holds the
comparison lines of the three calls.

What is compared
----------------

For each corner two sessions run, each with only that corner's libraries:

* flat: the hand-off netlist with the kit's cells and the SRAMs' views, with
  the extraction that the corner's Liberty was written from (at SS the one with
  a wire on each reserved M7 track and its coupling counted twice, at FF the
  hand-off SPEF), timed with the hand-off SDC as it stands, derates included;
* model: a top with the block's 723 ports that holds one copy of the Liberty
  model and the abstract, with a derate of 5% on the model's delay arcs only,
  as the RTU integration notes, section Port timing, ask of the top.

The flat session writes the constraints of the top: each port budget that
counts from the clock arrival at the reference flop inside the block is moved
to count from the edge at ``clk`` by that flop's arrival in the corner (285.94
ps early and 333.49 ps late at SS, 171.33 and 198.52 at FF), and the block's
derates are left out. For each of the 722 ports other than ``clk``, setup (max) and
hold (min) slack are taken on both sides, 1,444 checks a corner. The model may read
a slack at most 2 ps above the flat one and at most 10 ps below it. Both bounds
were set in the comparison before its first run.

A path at the top shares no clock with the block beyond ``clk``, so the flat
session takes no credit for clock paths that a port's flop and the reference
flop share inside the block (``MODEL_CRPR=0``). The block's own sign-off and
the port table of the integration notes take that credit. The third call shows
how much it is.

Result
------

=======  =====================  =====================  ======================
Corner   Inputs (425 timed)     Outputs (277 timed)    Verdict
         model - flat           model - flat
=======  =====================  =====================  ======================
SS       -0.24 to +0.01 ps      -1.93 to +2.06 ps      MODEL FAIL, 2 checks
FF       -0.14 to +0.01 ps      -0.94 to +0.60 ps      MODEL PASS
=======  =====================  =====================  ======================

The 19 outputs that the interface ties to 0 and ``scan_en``, which ``func``
holds at 0, are untimed on both sides. Every input agrees within 0.3 ps.

At SS two setup checks lie outside the bounds, and ``make
handoff-model-check`` fails::

    FAIL scan_out[70] max: model +148.99 ps, flat +146.96 ps, the model is 2.03 ps optimistic
    FAIL scan_out[80] max: model +176.13 ps, flat +174.07 ps, the model is 2.06 ps optimistic

This is a listed miss. Both ports end in a long output wire: on ``scan_out[80]``
the last inverter drives 38.7 ps of wire and the slew at the port is 190 ps
flat and 193 ps through the model. The model's arc is a table in the port's
load alone, so it can only approximate the resistance of that wire, which is
the likely cause; it was not traced further. The two ports have 147 ps and 174 ps of
setup slack. The worst setup check of the west outputs, ``scan_out[89]``, reads
+45.09 ps through the model and +45.73 ps flat, so the model is pessimistic
where it counts. The bound stays at 2 ps.

``make handoff-model-check-bad`` hands the comparison two broken models at FF,
and it must fail both:

======  ================================================  ====================
Case    Broken model                                      Failed checks
======  ================================================  ====================
corner  SS Liberty timed as the FF one, as a session      1,389, the first 37.5
        with both corners loaded would write it           ps optimistic
half    Model report cut after half its lines             723, only in the
                                                          flat report
======  ================================================  ====================

Common-path credit
------------------

With ``MODEL_CRPR=1`` the flat session times the block as its sign-off does.
Inputs are unchanged. Every output then reads higher flat than through the
model, by 5.2 to 16.6 ps at FF and 6.7 to 27.7 ps at SS, and the comparison
fails 195 checks at SS and 22 at FF on pessimism. The credit is real inside the
block but is not there at the top, so the model is right, and the output
figures of the port table in the integration notes, which came from the flat
block with that credit, are optimistic for the top:

=============  =====  ==================  ============================
Outputs        Check  Port table, flat    Through the model (this run)
                      with credit
=============  =====  ==================  ============================
West, SS       setup  +54.4 (scan_out)    +45.1 (``scan_out[89]``)
West, FF       hold   +27.6 (res_data)    +18.3 (``res_data[48]``)
East, SS       setup  +165.7 (leaf_data)  +156.0 (``leaf_data[74]``)
East, FF       hold   +17.2 (leaf_data)   +11.3 (``leaf_data[52]``)
=============  =====  ==================  ============================

Every output stays above 0 at both corners through the model. The
integration notes now give the model's figures beside the table's.

Not covered
-----------

The comparison times one copy with ideal wires at its ports. It does not time a
shader core with copies of the block, the top's own clock tree, or crosstalk
from the top's wires beyond the filled-track model of the SS view.
