RTU runs
========

Slacks are at SS for setup and at FF for hold, in ps. Overflow is global-route
edges over the reserved capacity. Cells count neither taps nor fillers.

===  ======================  ================  ========  ======  ===========  ============  =====  ==========  =======
Run  Change                  Stage reached     WNS       TNS     Hold         Overflow      DRC    Area (um2)  Cells
===  ======================  ================  ========  ======  ===========  ============  =====  ==========  =======
01   first synthesis         synthesis         n/a       n/a     n/a          n/a           n/a    27,818      96,640
02   setup repair at place   placement         +84.7     0       +8.0 ideal   n/a           n/a    31,721      103,106
03   first clock tree        clock tree        +14.6     0       +3.4         n/a           n/a    34,691      132,300
04   chains by leaf, mean    global route      n/a       n/a     n/a          582,445 trk   n/a    n/a         n/a
05   chains along the pass   routed, GDS       +53.8     0       +3.7         1,353         0      34,925      133,967
06   chains in tree order    routed            +40.1     0       +5.1         2,522         0      33,627      116,984
07   layer reserves          routed, GDS       +30.1     0       +5.6         64            0      33,601      117,142
08   whole sign-off of 07    sign-off          +37.4     0       +3.9         n/a           0      33,601      117,142
09   reserved M7 filled      timing, ECO       -35.0     -191.2  +5.6         n/a           0      33,602      117,142
10   timing audit of 07      sign-off checks   n/a       n/a     n/a          n/a           n/a    33,601      117,142
11   hold margin, sizing     routed, GDS       +30.1     0       +11.6        64            0      33,721      118,687
12   make signoff of 11      sign-off          +37.3     0       +11.2        n/a           0      33,721      118,687
13   make signoff, compared  sign-off, PASS    +37.3     0       +11.2        n/a           0      33,721      118,687
14   one-cycle resets        testbench         n/a       n/a     n/a          n/a           n/a    n/a         n/a
15   surviving mutants       proofs, bench     n/a       n/a     n/a          n/a           n/a    n/a         n/a
16   margin report of 11     reports           +30.1     0       +11.6        64            0      33,721      118,687
17   scan path, row gaps     routed, GDS       +23.7     0       +11.2        0             0      33,616      117,581
18   make signoff, clean     sign-off, PASS    +27.3     0       +10.7        0             0      33,616      117,581
19   hand-off, margin of 18  hand-off views    +22.3     0       +11.2        0             0      33,616      117,581
20   release 1.0 bars        sign-off, PASS    +27.3     0       +10.7        n/a           0      33,616      117,581
21   model against flat      hand-off views    n/a       n/a     n/a          n/a           n/a    33,616      117,581
22   shift SDC handed off    hand-off views    n/a       n/a     n/a          n/a           n/a    33,616      117,581
23   area by class of 18     area report       n/a       n/a     n/a          n/a           n/a    33,616      117,581
24   model not optimistic    hand-off views    n/a       n/a     n/a          n/a           n/a    33,616      117,581
25   area trials             ECO stage         n/a       n/a     n/a          n/a           n/a    n/a         109,550
26   layout of 1.1, record   sign-off checks   +38.2     0       +9.0         71            0      33,139      109,540
27   release 1.1 sign-off    sign-off, PASS    +38.2     0       +9.0         n/a           0      33,139      109,540
28   hand-off views of 1.1   hand-off views    n/a       n/a     n/a          n/a           n/a    33,139      109,540
29   lane context store      final layout      +32.3     0       +12.0        18            0      30,666      99,966
30   causes of 1.1, row gap  routed            +8.4      0       +3.4         39            0      n/a         111,658
31   layout of 1.2, record   sign-off checks   +40.3     0       +11.7        18            0      30,666      99,966
32   release 1.2 sign-off    sign-off, PASS    +40.3     0       +11.7        n/a           0      30,666      99,966
33   hand-off views of 1.2   hand-off views    n/a       n/a     n/a          n/a           n/a    30,666      99,966
34   step-limit ECO, record  sign-off checks   +39.6     0       +11.6        18            0      30,684      100,100
35   clock pin, port budget  reports           +32.3     0       +12.0        n/a           n/a    30,666      99,966
36   release 1.3 sign-off    sign-off, PASS    +39.6     0       +11.6        n/a           0      30,684      100,100
37   hand-off views of 1.3   hand-off views    n/a       n/a     n/a          n/a           n/a    30,684      100,100
38   NaN ECO, shift timed    sign-off, OPEN    +40.0     0       +10.0        9 (ECO)       0      30,699      100,270
39   release 1.4 sign-off    sign-off, FAIL    +40.0     0       +10.0        n/a           0      30,699      100,270
===  ======================  ================  ========  ======  ===========  ============  =====  ==========  =======

Each run has a short record of its own in this folder.
