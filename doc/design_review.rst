RTU design review
=================

Before design work started, the plan was read by reviewers who had only the
requirements and the plan and whose task was to break it. Each worked concrete
cases through it step by step, and only faults shown by a failing case were
kept. The plan was changed where a case held. R13 to R15 come from a second
reading of the plan, and R16 to R22 from a reading of the first full pass
through sign-off. R29 to R34 come from a reading of the lane context store of
release 1.2 by a reviewer who had no part in it, with the requirements, the
specification and the change in hand, before its RTL was frozen. R35 sums up
a second such reading, of the change that gave each lane one clock gate for
its stages. R36 to R44 come from a reading of release 1.3's step limit, a field
of the configuration packet, by a reviewer who had no part in it, with the
requirements, the specification, the interface and the RTL patch in hand. The
reviewer worked the five cases asked (a limit of 1, the limit on a pop that
would restart at the root, a lowered limit between frames, a reset with a
lowered limit, and scan shift) cycle by cycle, in a directed bench in both
simulators for the first four and by reading for the fifth. The first version
of the ECO stage was committed while this reading was still going on; R37
changed it afterwards.

A finding is high where its case gives a wrong result, a hang or a missed
target, medium where it costs margin or needs a rule that the plan lacked, and
low where it concerns only what is handed over.
The last column names the run or check that covers each finding and what it
gave.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - A ray parks at a leaf in the same cycle as three other lanes, so its
       park write waits several cycles. An abutting tester answers within two
       cycles, and the hit word reaches the table before the park. The park
       then marks the ray as waiting for an answer already taken, and the
       slot, and every later node-write packet, hang.
     - The leaf word enters the leaf queue at the edge of its park write, so
       it can't leave before the table holds the park.
     - ``+test=zero_latency``, with the testbench checking that no hit word
       goes to a slot without a leaf outstanding. Passes.
   * - R2
     - High
     - With one write port for intake, parks and hit words, a diagonal ray
       through the balanced 1,023-node tree needs 45 writes per 88 steps, or
       1.02 writes a cycle at 2.0 steps per cycle. The port caps throughput
       at 1.96.
     - A separate hit port writes only tmax, the best hit, the
       leaf-outstanding bit and the ready state. The park port then carries
       0.55 writes a cycle.
     - ``+test=workload``: 2.228 node steps per cycle, 0.640 park writes
       and 0.507 hit writes per cycle.
   * - R3
     - High
     - A root split into two empty leaves, and a ray from x = -1 along +x
       with [0, 10]. After the last leaf it restarts with [10, 10], which a
       closed-interval test calls non-empty, so it walks the same leaf about
       2,000 times and ends with the error bit. Pops were not clipped by tmax
       either, so a ray that hits in its first leaf still walked all 22.
     - An interval is empty unless a < b. A pop clips with min(f, tmax) and
       drops empty entries. After a leaf, and at an empty stack, the ray
       finishes when [t_far, tmax] is empty.
     - ``+test=directed`` (two-leaf miss, hit on the last leaf's far face,
       hit in the first of many leaves, tmax = +inf, NaN origin) and the
       model's own tests. Both pass.
   * - R4
     - High
     - With the grant in cycle 1, a losing head can't move on until it
       knows, so a lane requests only every other cycle, and four lanes give
       about 1.37 steps per cycle.
     - Arbitration and grant complete in cycle 0 (estimated at about 445 ps
       of 1,000 at SS), and the address is registered into the macro at the
       end of cycle 0.
     - Placed timing at SS on the head, arbiter, grant and head path, and
       ``+test=workload``. Setup at SS on the routed, extracted layout is
       +37.3 ps over all paths (sign-off, run 12), and the workload reaches
       2.228 node steps per cycle.
   * - R5
     - High
     - Slot 9 has a leaf outstanding when ``rst_n`` pulses. A new ray takes
       slot 9, and the old hit word (t = 2.0) then lowers its tmax or makes it
       ready twice. The same happens when the step-limit finish falls on a
       leaf step.
     - A leaf-outstanding bit per slot, and a hit word for a slot without it
       is taken and dropped. The step-limit finish waits for the hit word.
       The tester is reset by the same ``rst_n`` (RTU integration notes).
     - ``+test=reset_mid`` with stale hit words after the reset, and
       ``+test=step_limit`` with rays in all 64 slots reaching the limit, 13
       of them on a leaf step. Both pass.
   * - R6
     - High
     - From a random start state, or after a scan shift, slot 17's busy bit
       is 1 behind a clock gate that opens only on a write. Nothing writes
       during reset, so the slot stays busy and ray 17 waits for ever. In
       four-state simulation ``disp_ready`` stays unknown.
     - Every clock-gate enable includes the internal reset.
     - A reset from a random start state, and the four-state simulation in
       which no control output is unknown after reset (``make xcheck``, from
       an all-unknown start and two random starts). Passes, and fails when
       one entry's state gate loses the reset from its enable.
   * - R7
     - Medium
     - Setup writes all four single-port ray-store banks at once while each
       lane reads its bank on every step. A write that wins costs every lane
       a cycle, and one that waits for four idle heads waits 16 to 50 cycles.
     - Each bank takes the write when its lane is idle, and gives it priority
       after four cycles of waiting. The lost read counts as a bank conflict.
       A ray is ready only once all banks hold it.
     - ``+test=workload`` measures the loss, and an assertion in the ray
       store that no lane reads a row before it is written holds in every
       run. Both pass.
   * - R8
     - Medium
     - Ray A leaves cycle 11 while the scheduler has put rays B and C into
       the same lane queue. A requests in cycle 13, and the 12-cycle loop
       breaks without any bank conflict.
     - Returning rays go ahead of new ones, and a ray written into an empty
       return FIFO is at the head in the next cycle. The single loop-back
       slot of the first plan was replaced under R14.
     - A lane assertion that such a ray is the head and requests in the next
       cycle, in every run. Holds in all twelve runs.
   * - R9
     - Medium
     - With registered readys, ``disp_ready`` and ``hit_ready`` are still 1
       in the first cycle in which ``rst_n`` is low, so a word is taken into
       logic that resets at that edge. Gating them with the raw ``rst_n``
       would leave 70 ps for the path.
     - ``rst_n`` is registered where it enters, every port ready and valid is
       ANDed with the local internal reset, and a word taken at the first two
       edges of a reset is discarded (RTU interface, section Reset).
     - ``+test=reset_mid`` and ``+test=reset_many``, with transfers offered in
       the first cycle of reset and the first cycle after it. Both pass.
   * - R10
     - Medium
     - A copy placed MY with a 228 um wide die maps the block's reserved M7
       tracks onto the top's free ones, and its power straps under the top's
       buses.
     - The die width is 0.032 + 0.192 n um, and copies are placed in R0 or
       MY at x offsets that are multiples of 0.192 um.
     - The floorplan check's M7 reservation test on the routed layout and on
       its mirror (``make layout-check-routed``, which fails on a copy with
       one M7 wire on a reserved track). Passes on runs 07 and 11.
   * - R11
     - Medium
     - Three lanes have three ray-store banks, and reaching 2.0 steps per
       cycle would take about 88% of their conflict ceiling of about 2.27
       requests per cycle.
     - ``LANES`` is 4, and the first synthesis records both lane counts.
     - First synthesis of three and four lanes: 79,963 and 96,640 cells
       (RTU runs, run 01).
   * - R12
     - Medium
     - The block takes the whole 3% IR budget while the drop in the top's M8
       and M9 grid adds to it.
     - None. The requirements give this block 3% per rail, and the top's
       share is the customer's. The block is fed only where the top's M8
       straps cross its M7 straps, at the pitch that the RTU integration notes
       assume.
     - Sign-off's IR check fed at those points: 0.27% (1.9 mV) on runs 07
       and 11.
   * - R13
     - High
     - Lanes 0, 1 and 2 each walk ten even-numbered rays that push on three
       successive steps, about 90 pushes to stack bank 0 in 36 cycles. The
       bank writes one a cycle, so lane 0's last push waits about 54 cycles.
       Its ray meanwhile reaches a leaf, parks, gets its hit word and is
       issued to lane 3, whose pop is granted at once and reads the old row.
       The ray walks a wrong subtree and can return a wrong hit.
     - A lane's stack accesses reach the bank in order, with a pop waiting
       for the lane's push queue to empty, and a park waits until every push
       its lane queued before it has been written.
     - ``+test=even_rays``: even ray IDs only, 4 to 7 pushes before each
       leaf, answers in the next cycle. Passes. With both rules removed from a
       scratch copy it fails on a wrong leaf word. With either rule alone it
       passes, because the head's push throttle (no start with four pushes
       queued) already bounds a push's wait below a pop's earliest time in
       another lane.
   * - R14
     - High
     - Rays A, B and C follow each other in lane 0. A loses arbitration at the
       head in cycle t while B is in cycle 11, B waits in the loop-back slot,
       A loses again, and C needs the same slot in cycle t + 2. The stages
       keep moving, so B or C is overwritten, its slot stays busy for ever
       and the next node write never gets in. A deeper queue only makes this
       rarer while the scheduler fills it without counting rays in the
       pipeline.
     - Each lane has a return FIFO of 12 entries, and the scheduler holds 12
       credits per lane from issue to park, so every ray in a lane has a
       place. Returning rays queue behind a retrying head and ahead of new
       rays.
     - ``+test=one_bank``: every node of the walk in node bank 0 after a
       lead-in over all banks, so return FIFOs reach 9 or 10 entries, with the
       FIFO's overflow assertion. Passes, and fails on a scratch copy with a
       6-entry return FIFO.
   * - R15
     - High
     - Every M7 wire of the block has a reserved track beside it. In the
       block's extraction that track is empty and the next wire on that side
       is at least 96 nm away, but in the shader core a switching bus wire
       runs there at 32 nm, possibly along the whole length. The crossbar and
       ray-store buses depend most on M7 and hold the critical paths, so a
       path that closes at zero slack in the block misses 1.0 GHz in the
       copies, and the SPEF and Liberty handed over carry the same optimistic
       figures.
     - A second extraction with a minimum-width wire on every reserved M7
       track, whose coupling to those wires counts twice for setup. Timing
       must close on both extractions. A sizing stage after routing closes
       the filled case, and the SS Liberty handed over is timed on it.
     - ``make reserved-timing``: -35.0 ps at SS (17 endpoints) on run 07,
       before the sizing stage. On run 11, with the stage in the flow (9
       cells sized), +10.7 ps filled and +30.1 ps empty.
   * - R16
     - Medium
     - The lane's returned-ray assertions fired once in a three-lane smoke
       test on a one-cycle ``rst_n`` pulse. A ray written into an empty return
       FIFO at edge k+1 is the head in the cycle of internal reset, where
       ``node_request`` is held low, so ``returned_ray_requests`` holds only
       because ``disable iff (rst)`` excuses that cycle.
     - None in the design, which follows the Reset section of the RTU
       interface. Both simulators disable the attempt, because ``rst`` is true
       from its start. ``make bench`` now also needs the simulator's exit
       status, since a failed assertion passed behind BENCH PASS before.
     - ``+test=reset_pulse`` (run 14): 84 one-cycle resets on every cycle of
       the step loop and at each port event, 36 of them one cycle after a ray
       went into an empty return FIFO, no assertion fired in seeds 1 to 10 in
       either simulator. ``make bench-assert-bad`` shows the assertion firing
       4,283 times on a delayed head.
   * - R17
     - Medium
     - Mutant 26: bit 3 of a park entry's pending-push count stuck at 0. A
       park written with 8 to 15 pending pushes leaves eight push writes
       early. The specification called the bit unreachable, but counts of 8
       to 10 occur in every entry. No word changes, so the bench missed it.
     - None in the design. The bench checks under its lane probe that no park
       leaves before the pushes queued ahead of it are written, and the
       ``push_burst`` run reaches those counts.
     - ``+test=push_burst`` passes and ``make mutant-bench-bad`` gives BENCH
       FAIL on the mutant (run 15). Sign-off's bench can't reach inside the
       lanes and still lists the mutant as surviving.
   * - R18
     - Medium
     - Mutant 98: compare A's NaN test with its exponent term stuck at 0. It
       changes the result only for a negative NaN against an ordered operand.
     - None. Split steps compare the multiplier's product, which is never a
       negative NaN, and pops are covered by a written argument.
     - ``make proof-compare-nan`` and ``make proof-fmul-nan``, each proved
       and each refuting a broken input (run 15). The argument for pops is
       not a proof.
   * - R19
     - Medium
     - Mutant 108: lane 2's ``park_valid`` left on in the reset cycle, which
       no run showed to matter.
     - None. The scheduler masks park requests with its own reset, which
       equals the lane's from the first reset edge, so no park is taken and
       nothing is written.
     - ``make proof-reset-copies`` and ``make proof-park-valid-step``, proved
       from the first reset edge on, each refuting a broken input (run 15).
   * - R20
     - Medium
     - Global routing of run 11 ended with 64 gcell edges one track over the
       reserved capacity, 40 of them on the east edge of node banks 1 and 3.
       Most of their nets were scan links across the bank cluster and cells
       placed in the row gaps between the banks.
     - Scan chains follow a short path through each branch of the clock tree,
       and global placement is kept out of the row gaps by soft blockages.
       Wider gaps, an earlier SRAM clock and pin rooms were tried and not
       taken (run 17).
     - Run 17 and the sign-off run 18: global route ends with no edge over
       its reserved capacity and detailed routing is clean.
   * - R21
     - Low
     - The README's picture of the routed layout hides the floorplan at its
       size, so the macros' roles, the pin edges and the congestion can't be
       read from what is handed over.
     - ``make floorplan-pictures`` draws the final placement with the ten
       macros labelled by role, the pins and the cell density, and the
       global-route congestion map.
     - Drawn for run 11 (run 16) and for the final layout of run 18 (run 19),
       shown in the specification's Floorplan section.
   * - R22
     - Medium
     - Where the timing margin lies, and what the 8,500 hold buffers and 5,734
       clock buffers serve, was not known, so no class could be removed at its
       cause.
     - ``make margin-report`` lists the worst paths on both extractions and
       classes every hold and clock buffer. The SRAM inputs' class was removed
       by an earlier SRAM clock in a trial that cost the global-route reserve
       (run 17), and the record names the cause of each class.
     - Run 16 on the layout of run 11 and run 19 on the final layout of run
       18, which has 7,820 hold buffers (8,530 in run 11) and 5,548 clock
       buffers (5,734).
   * - R23
     - Medium
     - Release 1.0 placed 117,581 cells, over twice the planned size. The
       kit's flops have only an inverted output, so each register that copies
       another bit for bit had an inverter in front of it (4,792 such
       inverters fed flop D pins alone), and timing-driven placement kept
       about 6,500 buffers of its own.
     - Registers that copy registers store true and complement in turn, and
       the FIFO rings and park entries store the complement. Placement keeps
       none of its own buffers. The SRAM and port-capturing clock gates take
       the branch that leaves the least hold. Gate copies, one gate for the
       flight stages and a finer leaf slew were tried and not taken.
     - Run 23 (area by class of release 1.0), run 25 (trials) and run 26:
       109,540 placed cells. The limit is still missed and stays listed, with
       the lane's storage as its cause.
   * - R24
     - Medium
     - The hand-off model read the setup of ``scan_out[70]`` and
       ``scan_out[80]`` at SS up to 2.06 ps higher than the flat block,
       beyond the 2 ps bound of its check, so a top timed through it would be
       optimistic. The clock-to-output tables keep a few load points, and the
       delay of a long output wire curves between them.
     - Each output's late table is raised, and its early table lowered, to
       the flat arrivals probed at nine port loads from 0 to 45 fF, in the
       session that writes the corner's model.
     - Run 24 on the views of release 1.0: model minus flat at most +0.00 ps
       at SS and FF. ``make handoff-model-check`` on release 1.1 (run 28).
   * - R25
     - Low
     - Release 1.0 handed over the ``func`` SDC only, while the block has a
       ``shift`` mode with its own clock and port budgets.
     - ``make handoff`` writes ``rtu_shift.sdc`` as timed in an SS session of
       its own, and the hand-off check reads both modes.
     - Run 22 on the views of release 1.0, and the hand-off of release 1.1
       (run 28).
   * - R26
     - Low
     - The README gave only release 1.0's figures and runs, and did not say
       how to build release 1.0 again once later work changes the flow.
     - The README keeps a section for each release with its commit, runs and
       views, and the commands that rebuild release 1.0 from its commit.
     - README, sections Release 1.1 and Release 1.0.
   * - R27
     - Medium
     - On the placement of release 1.1 the SRAM-gate rule left ray-store bank
       0 clocked 50 ps after the registers' mean at SS, since it counted the
       arrival at the chosen branch but not the wire from that branch to the
       gate, and 1,448 hold buffers went in front of SRAM inputs.
     - Each SRAM gate tries its branch and the three above it, and keeps the
       one that leaves the least hold to repair at FF over the whole block,
       with 30 ps of setup left into the macro.
     - Run 25, trial l, and the tree log of run 26: the SRAM clock pins lie
       65 ps ahead of the mean to 4 ps after it, and the summed hold
       shortfall is 14,636 ps in place of 21,991.
   * - R28
     - Medium
     - Hung on a higher branch, the intake's second-entry registers take
       ``disp_data`` 41 to 45 ps ahead of the mean clock arrival at SS, beyond
       the 30 ps that sign-off allows registers on port paths.
     - They are listed as clocked apart for pin timing in the sign-off
       configuration, with the reason. The head entry stays within 15 ps.
     - Sign-off's clocks check on release 1.1 (run 27).
   * - R29
     - Medium
     - The specification put the store's park read at about 80 ps more than
       release 1.1's. The park word's ID went through the park queue's index
       mux, a decode and the store's 12-to-1 read before the table decodes it
       into its slot clock-gate enables, a path that had +193.1 ps on the
       layout of release 1.1 and would lose 300 to 400 ps.
     - The park queue keeps the ID beside the kind, the error bit and the
       index (commit d0a79d4), and only the data fields come from the store.
       The specification gives the measured slacks.
     - Run 29: with the ID from the store the park path had +7.9 ps at SS
       (trial b); with the ID in the queue the worst path after the ECO has
       +37.6 ps (trial c).
   * - R30
     - Medium
     - The head read was estimated with 25 ps a gate level. Release 1.1's
       shorter head read already took 696 ps of data path, and the store adds
       an index mux, the ring select and a decode in front of it, which put
       the estimate near zero slack.
     - A registered one-hot head select was proposed. The path was measured
       on the layout first, and the select was not needed.
     - Run 29: the head read had +56.5 ps at SS on trial b, and is not among
       the worst paths of trial c.
   * - R31
     - Low
     - The specification said that an entry is read only while its index is
       queued. The park read runs every cycle, through a stale index while
       the park queue is empty, so the park word toggles with values that the
       table never takes.
     - The specification says so. The table takes the park word only with
       ``park_valid``.
     - The lane lock-step check compares the park word while ``park_valid``
       is high and counts the idle cycles in which it differs; xcheck passes.
   * - R32
     - Low
     - The store's clock gates don't open in reset, unlike the other queues'
       gates, and a ray in cycle 10 still writes its entry in the reset cycle.
     - The store holds no state that reset must clear, and every entry is
       written before its index is queued. The specification states the
       exception.
     - ``reset_mid``, ``reset_many`` and ``reset_pulse`` in the bench, and
       resets with both queues non-empty in the lane lock-step check.
   * - R33
     - Low
     - Units, arbitration, assertions and the size table still named the
       return FIFO and the park queue's contexts.
     - The specification names the store and the return queue throughout.
     - Specification, sections Units, Lane context store, Arbitration and
       Size.
   * - R34
     - None
     - The five cases asked of the reviewer held: a park and a return on one
       entry in one cycle can't occur, since an index has one owner; a freed
       index is read at the edge that frees it and rewritten three cycles
       later at the earliest; a reset with both queues full leaves only stale
       entries that nothing reads before they are written; a hit word never
       meets a ray in a lane, since the table takes it only for a ray out of
       the lanes; and a blocked park port with a full store can't overflow the
       park queue, whose pending counts keep the stack order as before.
     - None.
     - The assertions ``store_write_taken``, ``park_taken_taken``,
       ``issue_has_entry`` and ``head_is_entry`` in every bench run; per-cycle
       port traces of all twelve bench runs identical to release 1.1's on the
       store's first RTL (commit aa9d2a4); on the frozen RTL, the lane lock-step
       check against release 1.1's lane (``make unit-lane``,
       four seeds of 200,000 cycles, refused on a fault by ``make
       unit-lane-bad``).
   * - R35
     - None
     - One gate for stages 1 to 11 of a lane, open while any stage holds a
       ray, was read register by register: each register on the old stage
       clocks is read only while its own stage holds a ray, the ports don't
       change, and reset and scan shift still open the gate. Notes on the
       specification's clocking table, the unused ``valid_q[11]`` term and
       the untested ``rst`` term were taken into the tidied trial.
     - The notes were taken into the change, which release 1.2 keeps. It
       costs about 1.6 mW on the workload against a gate for each stage.
     - Run 29, trials e and f (99,966 placed cells); the bench and the lane
       lock-step check on both trials; the sign-off of release 1.2.
   * - R36
     - High
     - The patch changed only the RTL. The model kept its fixed limit and
       release 1.2's testbench sends random bits above the root field of a
       configuration packet, so on the patched RTL it set random limits that
       the model did not know. ``frame`` and ``reset_mid`` passed only
       because every drawn limit was above every walk, and ``step_limit``
       sent no configuration packet at all. The lane lock-step bench left
       the new input unconnected and failed at cycle 40.
     - The model, the case generator and the testbench get patches of their
       own: every frame carries a limit, the testbench sends it with the root
       and returns to 4,096 at reset, and directed, step_limit, reset_mid and
       workload gain frames at lowered limits.
     - ``make eco-bench`` (every run in both simulators on the patched copy,
       with the patched model's unit tests) and ``make eco-bench-bad``
       (release 1.2's RTL fails the directed run), both in CI; run 34.
   * - R37
     - High
     - All 12 register bits went into the chain of the root register, which
       then held 340 flops against 328 and 329 in the others. The
       requirements ask for balanced chains, and the project's floorplan
       check refuses chains that differ by more than one flop.
     - Each bit joins its own chain of 328 flops, after the chain's flop
       whose clock comes least ahead of the root register's, through a
       buffer of its own, and with an inverter after it so that the chain
       keeps its polarity.
     - ``make eco-checks`` (``scan-sim`` on the ECO netlist, 100 chains of 328
       or 329 flops, all shifting correctly) and the frozen check; run 34.
   * - R38
     - High
     - The change adds cells to a block already over its planned size,
       and a cheaper design gives the same behaviour at the ports: the
       scheduler starts a new ray's count at 4,096 minus the limit, so that
       the lanes keep their fixed compares. The reviewer simulated it against
       the patch, with every port transfer on the same edge.
     - Not taken. In the flat netlist the scheduler's new-ray select of the
       count no longer stands as a net: synthesis folded it into the
       lane-select gates of each bit and into the synchronous clears of
       other fields, so the ECO would have to rebuild that select from the
       grant logic. Counted the way run 34 counts the patch, the variant
       still needs the 12 register bits, their reset gates, 12 select gates
       and the same scan overhead, about 70 cells, so it too ends over the
       limit. The miss stands listed with its figure and cause.
     - Run 34, cells by kind.
   * - R39
     - Low
     - The interface's Scan section did not say that a reset must follow a
       scan shift before functional traffic. The specification relied on it
       for the limit register.
     - Both documents now say it: after a shift the block needs a reset,
       which restores root 0 and the limit 4,096.
     - RTU interface, section Scan.
   * - R40
     - Low
     - The ordering table had no row for a ray taken at the edge after a
       configuration packet.
     - A row says that such a ray walks with the packet's root and limit.
     - RTU interface, ordering table; the directed run's first ray after a
       limit-only packet.
   * - R41
     - None
     - A configuration packet taken at reset edge k loads the register at
       k+1, so for one cycle under reset it holds the packet's limit before
       reset reloads 4,095. No lane holds a ray then.
     - None.
     - The reviewer's directed bench, both simulators.
   * - R42
     - None
     - The limit's path from the intake through the adder and across the
       block to the four compares was not timed when the change was read.
     - Timed on the ECO database.
     - Run 34: worst setup through the new logic at SS.
   * - R43
     - None
     - The root register's gate drives 22 flops after the change against
       10 before, on a tree built for 10.
     - The new bits stand beside the root register. Its gate's sink slew and
       the new scan links' hold at FF are in run 34.
     - Run 34 and the sign-off of the ECO configuration.
   * - R44
     - None
     - The limit test is an equality, so a count already above the limit,
       possible only from a corrupted state such as a shift without a reset,
       runs on until it wraps and comes round to the limit again.
     - None beyond R39.
     - None.
