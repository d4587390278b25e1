Design review
=============

The plan of the block was reviewed before design work by working concrete
cases through it. Every fault below was shown with a failing case, and the
fix given is adopted. Rows R1 to R11 come from that review, rows A to C from a
second review of the plan, and row D from the message model. Row E comes from
the reports of synthesis and equivalence after the RTL freeze, and row F from
the mutant draw. No requirement was eased. The last column gives each covering
run with its result and the commit it ran on, and says "not run" where a run
has no result. Bench results are those of the twelve runs at 34bf467, which
passed with the same verdicts as the eleven runs at 4d728cb, and the message
and bank models passed ``make model`` at 4d728cb. The verification plan
describes each run and the bench's known weaknesses.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one block pair per context, a 760-byte transcript sent as one message advances one block per compression (about 68 cycles) and holds the shared stream for about 680 cycles. The goal fails at any engine count (2,760 engine cycles per decision at four engines).
     - serious
     - The partial-block SRAMs form a pool of 128 slots shared by all contexts. Complete blocks wait in the pool, and the stream waits only when the pool is empty.
     - Bench ``workload``: passed, 700 cycles per decision with 3 engines on ticket resumptions alone (2,100 engine cycles against 2,200, commit a76f871). ``backpressure`` cases ``poolfull`` and ``straddle``: passed with both seeds. Message model, deadlock freedom: passed.
   * - R2
     - A repeated or unexpected message gave a second verdict, which the cluster took as the next handshake's, so a handshake could be accepted on another's result. A lost BINDER held its context for ever.
     - serious
     - ``ch_first`` marks a handshake's first beat. Exactly one verdict per handshake, beats dropped after an error until the next ``ch_first``, and a ``ch_first`` on a busy context ends the old handshake with ABORTED.
     - Bench ``protocol``, including case ``failbind``: passed. Every run's check of one verdict per handshake: passed. Message model, one verdict per handshake: passed.
   * - R3
     - A synchronous reset does not reach flops behind a closed clock gate, so an idle group of contexts leaves reset with its old state (unknown in four-state simulation).
     - serious
     - The clock-gate wrapper ORs the domain's reset into the enable, and the minimum reset length counts the gate's latch edge.
     - Bench ``resets`` with idle gated groups: passed with both seeds. ``resets`` from a random start state in four states (``make bench-fourstate``): passed. Gate-level ``resets`` on the synthesized and routed netlists of route-05 with the bench at d65f82c: passed with seeds 8 and 18 from every start state, where the routed netlist had failed through an order dependence in the bench's first-transfer check. The sign-off command's gatesim check on those netlists: all 88 runs passed. ``own-reset-x``: no recorded result.
   * - R4
     - Resetting the record stages and the ring's forwarding path with the engine dropped about 26 beats of record traffic, which has no ready.
     - serious
     - The record stages have no reset and no clock gate. ``ring_rst_n`` is the whole ring's reset, and the interface gives the first flit after it.
     - Bench ``resets`` (record bus under traffic through a core reset) and ``ring`` (access in the first allowed cycle): passed.
   * - R5
     - Gating a record stage on the valid bit made stage 2 reload the last beat every cycle, so the east side repeated a beat.
     - serious
     - No clock gate on the record stages.
     - Every bench run compares each record-bus bit with the west input two cycles earlier: passed in all eleven runs. Netlist check ``own-record``: no recorded result.
   * - R6
     - The cell estimate left out port buffers, the clock tree and hold repair, and the SRAMs' 50 ps input hold at FF would need thousands of delay buffers, pushing the sizing rule down to three engines.
     - serious
     - SRAM clock pins hang one buffer level above the register leaves, about 40 ps early. The estimate counts port buffers and the tree (about 52,000 placed cells at four engines).
     - Placement place-03 at c61b7f2: 70,307 placed cells with three engines, setup met at SS by +1.8 ps with ideal clocks. The count is above the estimate. Route-03 (06770d4) hung each SRAM clock on its own buffer about 20 ps ahead of the registers and still needed 10,070 hold buffers after the tree, 1,918 at global route and 303 in the ECO, for 82,915 routed cells; hold then passed at SS (+27.6 ps) and FF (+8.9 ps). Counted by ``make hold-report`` on route-05 (hold-01), 5,840 of those 12,291 sat on SRAM inputs, 3,302 on scan links, 2,438 on port paths and 711 on functional paths, and 5,558 served ends that met hold without them. The release run route-10, with no flow margin above the constraints' uncertainty, delay cells for hold, repair only at missing ends before the ECO, scan links restitched by clock leaf and the SRAMs of the table clocked early again, routed 75,370 cells with 5,172 hold buffers (1,840 SRAM, 1,669 port, 1,026 scan, 637 functional; 2,184 of them the ECO's 8 ps margin). The count stays above the estimate.
   * - R7
     - From a south-edge root with LVT buffers, the farthest SRAM clock pin is about 400 um away, 340 to 360 ps with derate against the 350 ps insertion limit.
     - serious
     - ``clk`` enters at the middle of the west edge, the trunk runs to the centre, and the tree uses SLVT buffers. The longest route is 362 um.
     - ``own-clock`` at every corner and mode on the routed layout: passed in route-03 (06770d4), insertion 311.3 ps and skew 53.5 ps at SS, 197.1 ps and 39.7 ps at FF.
   * - R8
     - At 67 to 68 cycles a compression and with the idle time of the run's drain, the throughput bound left about 1% for scheduling.
     - minor
     - A compression costs at most 66 cycles (65 back to back), and the workload measures steady state without the first and last 16 decisions.
     - Bench ``workload``, goal on the product of its two figures: passed, 700 x 3 = 2,100 engine cycles per decision (commit a76f871).
   * - R9
     - The floorplan's columns were wider than the die, and the AES lane between face-to-face key SRAMs was 20 um wide for the lane, its hold buffers and 1,042 SRAM pins.
     - minor
     - Key SRAMs stacked against the east edge, facing a lane of about 50 um. Centre column about 79 um at the derived outline. Widths re-derived at RTL freeze.
     - Placement place-03 at c61b7f2 (217.5 x 348 um). Floorplan check ``flow-check``: no recorded result.
   * - R10
     - An identity that aliased a live entry under the 40-bit fold returned the wrong secret. The binder then fails, which aborts the handshake (RFC 8446, section 4.2.11) instead of costing a full handshake.
     - minor
     - The fold is the identity's low 40 bits, which the session store keeps unique among live entries (integration notes). An install matching a live entry replaces it.
     - Bench ``identity`` and ``order`` with matching and near-matching identities: passed.
   * - R11
     - A ticket of the largest size the buffers take costs 6 compressions and 7 AES blocks, more than the plan counted.
     - minor
     - The workload uses 130-byte tickets. The largest accepted ticket is 178 bytes, and a longer one gives TICKET_FORMAT.
     - Bench ``ticket`` with the largest ticket and one of 179 bytes: passed.
   * - A
     - In context 5 a 744-byte transcript, a 130-byte ticket and its binder arrive back to back. The binder lands near cycle 58 in the slot of the final transcript block, whose compression starts no earlier than cycle 726, and the PSK of a fast lookup does the same.
     - serious
     - TICKET or IDENTITY closes the transcript with its padding, and a fresh slot is taken for the key chain and the BINDER. The final transcript slot is freed once its compression has read it.
     - Message model: passed, and fails as expected with the key chain in the final slot. Bench ``ticket`` case ``latehash`` (744, 760 and 1,000 bytes, a 130-byte ticket, the BINDER in 104, 111 and 130 cycles after the transcript's first beat) and ``identity`` case ``latehash`` (the same lengths, 85, 81 and 104 cycles): passed, ACCEPT for all six.
   * - B
     - All 128 contexts are open and each holds a partly filled slot, so the pool is empty. The next 16-byte beat needs 8 bytes in its held slot and 8 in a new one, and no slot can ever free.
     - serious
     - The bytes that fit go into the held slot and that block is issued. The rest stays in the input queue until a slot is free.
     - Message model: passed, and deadlocks as expected with whole beats only. Bench ``backpressure`` case ``straddle`` (every context at 56 bytes, then context 0's beat across the block edge) and case ``poolfull``: passed with both seeds, no hang, all 128 handshakes of each case with the model's verdicts. Case ``poolpad`` (two-block padding with the pool empty): passed.
   * - C
     - An HKDF job of an aborted handshake has 200 cycles left when ``ch_first`` arrives. Its slot is freed and taken by context 20, and the job's result is written into context 20's key chain.
     - serious
     - Results of a handshake that ended early are dropped. Its slots stay allocated until its jobs return, and a ``ch_first`` for a context with work in flight waits until they have returned.
     - Message model: passed, and fails as expected when results are kept. Bench ``abort`` case ``abortjob`` (context 9's ``ch_first`` during its binder-key or finished-key HMAC, context 20 mid-transcript, 120 contexts holding slots): passed. Context 9's old handshake gave ABORTED in all four rounds, and context 20 and each new context 9 handshake gave ACCEPT. That the ``ch_first`` lands in the HMAC rests on the present RTL's timing, which the bench cannot see.
   * - D
     - With ``vd_ready`` low the queue fills to the stream's reserve. A ``ch_first`` whose first message is not a TRANSCRIPT then adds ABORTED and PROTOCOL, and a binder result or a failed check after a BINDER arrives with no place, so a verdict is lost. Up to 128 handshakes can finish while the stream is stopped.
     - serious
     - The sequencer takes an event only while the queue has a free place, so a result that makes a verdict waits at its source.
     - Message model: passed, and overflows as expected when results push directly. Bench ``backpressure`` case ``vdhold`` and ``protocol`` case ``vdfull``: passed, every verdict once after the port was held for 8,000 cycles.
   * - E
     - The scheduler reads its arrays of three engines with two-bit engine numbers, and the verdict queue reads its fifteen places with a four-bit index. The RTL holds x where such a read passes the end, so the equivalence check let an x of the RTL match any value and could not see a netlist fault at those points.
     - serious
     - Each of the six reads selects its entry by a constant index, and an index past the last entry gives 0 or leaves the register unchanged, a post-freeze change (ee0b73c). The equivalence step runs with x free and fails on a reference that can hold x.
     - Equivalence at ee0b73c with x free: the synthesized and the placed netlist are equivalent. The synthesized netlist is also equivalent to the frozen RTL of c61b7f2 wherever that RTL defines a value. The step refused the frozen RTL, as it must. Bench at ee0b73c: all eleven runs passed, 700 cycles per decision.
   * - F
     - When two engines finish in one cycle and the higher one was written back last, a write release stuck at 1 drops the higher engine's result, and its handshake never gives a verdict. The bench caught that mutant in 1 of 54 seeded runs.
     - serious
     - Bench run ``writeback``: the key chain of one context on the lowest engine against another context's transcript on the next, over the eight scan groups and four delays, with each trial drained within 3,000 cycles.
     - Bench ``writeback`` at 34bf467: passed, 64 ACCEPT. On a local copy of the RTL with the release stuck at 1 it failed with each of 20 seeds. Mutant draw at 34bf467: that mutant caught by ``writeback``, 19 of 20 in control logic.

Two doubts were settled by reading the kit. The padding rule counts every pin
but supply and ground, so the scan flop's clock pin counts and every scan flop
is padded. The macros' Liberty already charges 2.29 mW each while their clocks
run at 850 MHz, which covers the requirements' power estimate for the IR
analysis, so that estimate is not added a second time.

Identity remove (release 1.1)
-----------------------------

The remove command and its ECO on the 1.0 layout were reviewed before the RTL
patch, from the requirements, the interface text, the ECO plan and the 1.0
sources alone, by working cases through them. Rows E1 to E5 were found on the
first form of the change order and rows E6 to E13 on the interface text and the
plan as first written. Every fix is in the interface specification, the
specification or the ECO plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Taking only the changed registers' fan-in cones leaves the 1.0 logic on the tag and data SRAMs' ``ce`` and ``we`` pins and on the install clock gate's enable, which come from gates and not registers. A remove then answers OK and writes nothing, or clears the last identity looked up.
     - serious
     - The ECO compares every register input, SRAM input pin, clock-gate enable and output between the patched and the 1.0 netlist, and takes in each changed one's cone.
     - Comparison of the patched and the 1.0 routed netlist: 167 changed points, among them the 16 data SRAM pins and the install gate's enable. Bench ``identity`` cases ``rmway0``, ``rmway1``, ``otherbnk`` and ``newsec`` (remove, then lookup or install and lookup): passed at 1aaf85b. Equivalence of the ECO layout's netlist with the patched netlist: passed in the release sign-off of ``ste-eco1`` (clean clone at 55f78c6).
   * - E2
     - Added flops come from synthesis as plain flops, and the scan swap and stitch run only as placement hooks. Full scan is lost, and a changed register that took the new netlist's plain cell breaks a 1.0 chain.
     - serious
     - Start scan flops keep their cells with only their data inputs rewired. Added flops become scan flops linked into the chain of their clock leaf, and the chain list is written for the ECO layout.
     - Own checks on the eco1-01 layout (4ff396c): 18,337 scan flops, none outside the 17 chains, the 47 added flops in the chains of their leaves; the scan shift simulation through every chain passed.
   * - E3
     - Staging the identity in KEY_STAGE words lets a remove corrupt a key update in progress, or a key update change what a remove matches.
     - serious
     - The remove has its own REMOVE_ID registers and writes no KEY_STAGE word.
     - Bench ``ring`` case ``remkey`` (a remove between KEY_STAGE writes and their KEY_COMMIT, and removes back to back with commits): passed at 1aaf85b.
   * - E4
     - An order stated against the lookup pipeline cannot be checked at the ports, because a remove takes tens of ``clk`` cycles through the ring's synchronizers.
     - serious
     - The order is stated at the ports with one edge C between the first request flit and the response.
     - Bench ``identity`` order groups, which keep the set of edges C that fit every result and fail when it empties: passed at 1aaf85b, with one lookup 21 cycles after the first flit before the remove and those at 41 and 61 cycles after it.
   * - E5
     - The two ways share one tag word. An install into way 1 that reads the word before a remove of way 0 writes it, then writes it back, makes the removed entry valid again. The reverse overlap loses the install.
     - serious
     - Removes and installs pass one at a time through the install machine, each reading the tag word after the one before has written it. The bank model takes removes.
     - Bank model with removes: passed (191,857 states), and ``bank_remove_beside`` (a remove beside the install machine) caught. Bench ``identity`` overlap trials, installs 26 to 43 cycles after the REMOVE's first flit: passed at 1aaf85b, 12 before and 6 after the remove, both taking effect each time.
   * - E6
     - Context 5 has a ticket check in flight, and context 3's IDENTITY beat for X is taken behind it at cycle t+1. A REMOVE of X starts at t+2 and writes its tag word about 55 cycles later, but context 3's lookup reaches the table about 400 cycles after t and misses, although it was transferred before the remove. Nothing held the remove behind lookups still in the ingest.
     - serious
     - The remove waits, as an install does, until the ingest holds no lookup or install taken before it (``remove_clear``), and the ingest holds ``ins_ready`` low while a remove waits (``remove_pending``). The interface says the response can wait for such lookups.
     - Bank model: ``bank_remove_no_clear`` caught. Bench ``identity`` case ``behind`` (the lookup behind a ticket check hits, and the remove waits for it): passed at 1aaf85b, and it fails on a copy of the RTL with ``remove_clear`` held at 1.
   * - E7
     - "Before or after, never both" per lookup lets a lookup of X miss at cycle a and a later one hit the old secret at a+5 with no install between, a revoked entry coming back.
     - minor
     - One edge C orders the remove against every lookup and install of the window, and the window ends at flit 0 of the response.
     - Bench ``identity`` order groups: passed at 1aaf85b.
   * - E8
     - A ring reset during a REMOVE drops its response, so the window never closes and a miss followed by a hit passes at any later time.
     - serious
     - The interface states that the dropped remove is done or dropped before the core performs its next core-register access, and that the agent writes the REMOVE_ID words and REMOVE again.
     - Bench ``ring`` ring-reset groups: passed at 1aaf85b. Resets within 9 cycles of the first flit dropped the remove, from 17 cycles on it was done, and after the next access's response the lookups all hit or all missed.
   * - E9
     - "OK if done, else NOT_READY" at a core reset is false: an acknowledge cleared by the reset after the tag write is seen in only some phases, so a done remove can answer NOT_READY.
     - minor
     - The interface allows OK or NOT_READY, and the walk clears the table in either case.
     - Bench ``ring``, core reset during a REMOVE: passed at 1aaf85b, NOT_READY three times and OK once.
   * - E10
     - Two agents that both remove interleave their REMOVE_ID words and remove an identity made of both, which may be a third live entry.
     - minor
     - The interface states that removes come from one agent at a time.
     - Stated only, no test.
   * - E11
     - Comparing cones by structure marks about 15,000 of 19,000 points as changed, because synthesis of the patched RTL restructures logic that the patch does not touch.
     - serious
     - Points whose cones differ in structure are proved equal or different by a SAT solver on the miter of the two cones, and only those that differ are changed.
     - Comparison at b9305e7: 15,696 points differ in structure, 15,529 of them proved equal and 167 changed. Equivalence of the ECO layout's netlist with the patched netlist: passed in the release sign-off of ``ste-eco1`` (clean clone at 55f78c6).
   * - E12
     - The plan gave no added or removed counts beforehand, so the goals could not be judged against it.
     - minor
     - The plan states both counts from the comparison before the layout step runs.
     - The ECO plan states about 550 added and 219 removed before the layout step. The layout step of eco1-01 reported 481 added, 219 removed and 0 moved, with the comparison's 219 gates without a load all removed.
   * - E13
     - Repair before routing without the padding rule can place a new cell in a start cell's padding site, and hold read before extraction misses the FF corner.
     - minor
     - The layout step sources the rule settings before placing, routes, and then repairs on extracted wires in rounds with the 8 ps hold margin.
     - Own rule report on eco1-01: 0 shapes on reserved tracks, 0 clock wires below M6, 0 padding offenders among 38,610 padded cells. Hold on extracted wires: +3.1 ps worst over both modes and corners in sign-off (the recorded run of eco1-01), and +12.9 ps at FF on the paths through the new logic (``make eco1-paths``).

Power and area recovery (release 1.2)
-------------------------------------

The plan of release 1.2 in the specification was reviewed before its RTL, from
the requirements, the change order and the 1.1 sources alone, by working
cases through it: an SRAM access in the first cycle after reset and after the
walk, a write whose gate enable comes a cycle late, scan shift with gated SRAM
clocks, a scheduler change that reorders two jobs of one context, and hold at
the SRAM inputs once a gate sits on their clock. Rows P1 to P4 were found on
the change order itself and rows Q1 to Q8 on the plan. The first access after
reset and after the walk, and scan shift, showed no fault beyond Q8.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The bench cannot reach inside the design, an extra bench does not count at the release, and the locked bench cannot change, so a check of the SRAM gates has nowhere to sit. With the gate enable taken from ``ce``, a macro's ``ce`` stuck at 1 changes no access that the bench can see.
     - serious
     - An own check reads each macro's ``ce`` and clock pins in an RTL simulation of the bench's runs, with two planted faults. Mutants and coverage run at the release bars on the new RTL before layout, and a survivor that only the locked bench could catch is listed.
     - ``make sram-gates``: PASS at 9761284. Faults ``sram_gate_stuck`` and ``sram_gate_late``: caught, also by sign-off's faults check on route-12. Mutants (29 of 30, 18 of 20 in control) and coverage passed at 21392d2 and on route-12.
   * - P2
     - The wrapper's ``ICGx2_ASAP7_75t_L`` takes about 91 ps at SS on an SRAM clock pin against about 45 ps for the ``BUFx12`` level it replaces, so the SRAM pins turn late, every SRAM input needs more hold delay and the tag compare loses setup.
     - serious
     - The gate sits at the SRAM pin and is sized and given a Vt like a tree level. The clocking section derives the early arrival and the enable's setup from its delays at SS and FF.
     - Route-12: own clock check passed (insertion 327.6 ps, skew 76.9 ps at SS), 363 hold buffers on SRAM inputs against 1,840 in route-10, sign-off slack passed in both modes at SS and FF (setup +54.2 ps, hold +1.9 ps).
   * - P3
     - Spare flops clocked from the nearest leaf land on gated engine leaves or on ``ring_clk`` leaves, so that a change that uses one stops with its engine or makes an unlisted crossing.
     - serious
     - Spare flops take the nearest leaf of the ungated ``clk`` tree and join that leaf's scan chain. The integration notes list each group's leaf.
     - Route-12: ``scripts/spare_list.py`` passed (130 spare flops on 56 leaves of the ungated ``clk`` tree, each in a ``clk`` chain), own scan check passed (18,468 flops, none outside the 17 chains), sign-off crossings passed. The integration notes list every group.
   * - P4
     - The release run compares its figures with ``runs/signoff.csv``, which holds 1.0's 69.5 mW, so the record check fails at about 50% off.
     - serious
     - The 1.2 figures are recorded with ``--record`` in a run of their own and committed before the release run.
     - Figures recorded on route-12 (commit ae5dfab). The record check of the release run, route-13, passed with 18 of 18 items.
   * - Q1
     - With the gate inside the wrapper, the macro's clock net is the gate's output. The 1.0 tree scripts disconnect the macro pin from it and then find no leaf buffer below it, and stop for all 19 SRAMs. The flow's don't-use list bars every ICG, so the gate could not be resized.
     - serious
     - The tree step holds the gate's clock pin back from the tree builder and hangs the gate itself where the SRAM buffer went, and resizes it by swapping its master.
     - Route-12's tree step: 19 SRAM clocks held back, all 19 behind a gate, each hung with its early arrival at SS and FF in the log. Own clock check passed.
   * - Q2
     - As named, the gate is 62 ps slower than the buffer at SS and 25 ps slower at FF. The table's far data SRAMs, 37 ps late at SS in route-09, would arrive about 99 ps late, and every SRAM input would lose 25 ps of hold at FF. Its output slew at 50 fF (292 ps at SS) passes the SRAMs' 227 ps limit. The key SRAMs' gates sit behind the lane gate and cannot hang higher.
     - serious
     - The gate is resized to an SLVT cell as fast as the buffer. The key SRAMs' gates take the clock ahead of the lane gate, which is open whenever their ``ce`` is high. The clocking section derives the early arrival at SS and FF and the skew budget.
     - Route-12: gates resized to ``ICGx5_ASAP7_75t_SL`` (30 to 45 ps at SS), own clock check passed with 76.9 ps of skew at SS, sign-off's clock slew check passed, SRAM-input hold buffers 363.
   * - Q3
     - The enable loses the gate's delay plus its setup less the SRAM pin's own setup: about 104 ps at SS for ``ICGx2_ASAP7_75t_L`` and 60 ps for ``ICGx8DC_ASAP7_75t_SL``, more for each level the gate hangs above the leaf. The plan gave no figure for the ``ce`` paths.
     - minor
     - The clocking section gives the figures. A ``ce`` path that misses takes its enable from a register.
     - Route-12: sign-off slack passed in both modes and corners, gating checks included. Least enable slack at a gate +140 ps at SS (clock-01).
   * - Q4
     - The plan gave no access count for each operation. The tag and lengths SRAMs also write word 0 in each reset cycle after the first. With the enable a cycle late, an install loses both its tag read and write and a later lookup misses, while a late walk shows nothing at the ports.
     - serious
     - The specification gives each operation's accesses per macro, reset writes included, and the own check holds every macro to them exactly.
     - ``make sram-gates``: every single walk, install, remove, lookup, key write and ticket resumption of five bench runs matched the table at 9761284.
   * - Q5
     - The 1.0 power text still said that gated SRAMs get the difference as added macro power, and the plan gave the Liberty's 2.69 pJ as a rising-edge charge, where it is 1.345 pJ on each edge.
     - minor
     - Both texts corrected.
     - Sign-off power report per instance.
   * - Q6
     - The specification states no ordering rule of the scheduler, so a restructure that sends blocks k and k + 1 of one context to two engines at once, both reading the same midstate, would give a binder mismatch instead of ACCEPT, and its unit bench would have no rule to check.
     - serious
     - The specification states the scheduler's ordering rules, and the unit bench checks each one with a scoreboard.
     - ``ste_scheduler_tb``: passed, and failed on a scheduler that leaves a context ready after its pick. All twelve bench runs passed at e8bde8b and later.
   * - Q7
     - The scheduler's saving rested on the 1.0 count of 8,552 cells, not on a measurement of 1.1.
     - minor
     - The 1.1 scheduler is measured with the same hierarchical synthesis and the saving derived from it.
     - ``make synth-units``: 8,626 cells in the 1.1 scheduler (61eeab0), 6,615 in 1.2 (21392d2); the specification gives the count by structure.
   * - Q8
     - In scan shift ``scan_en`` opens all 19 SRAM gates while the SRAMs' ``ce``, ``we``, address and data come from shifting flops, so keys, table and block pool are overwritten at random, as in 1.0.
     - minor
     - The integration notes state that after scan the keys and the table must be loaded again after a reset.
     - Integration notes, section on scan.

Remove wait ECO (release 1.3)
-----------------------------

The change order of release 1.3 was reviewed before the patch, from the
requirements, the order and the 1.2 sources, and rows M1 to M4 come from that
review. The interface text and the ECO plan were then reviewed, from the
requirements, the interface specification, the plan and the RTL patch alone,
by working these cases through them: a remove that starts to wait in the
cycle in which an IDENTITY message's first beat is taken and in the cycle
after its last, a remove while ``vd_ready`` is low and the verdict queue is
full, two agents writing REMOVE back to back, a core reset and a ring reset
while a remove waits with the first ClientHello after each, a REMOVE as the
first access after the walk, and setup and hold through every rewired pin.
Rows N1 to N6 come from that review. The resets, the two agents and the first
access after the walk showed no fault, and a probe found the hold free of
deadlock, the ordering rule kept and the bound A + D + 7 met exactly.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Freezing every signal layer that the new routes do not need fails, because destroying a touched net's wires takes its 1.2 segments too, on any layer. ``remove_pending`` itself runs to the ingest on M3 to M7.
     - serious
     - The layers of every touched net were read from the 1.2 database before the change, and only taps with 1.2 wires on M1 and M2 were used (the tie nets reach M4). The change routes on M2 to M5, and only the layers that neither the touched nets nor the new routes use are frozen.
     - ECO sign-off's ``frozen`` check on eco2-01: ``layers`` V5, M6, V6, M7, V7, M8, V8 and M9 with 0 changes each, 10 nets rerouted against 15 allowed.
   * - M2
     - In the bank model a lookup reaches the table after any delay, so no bound can hold, and a 1.2 counterexample need not contain a stream.
     - serious
     - The model bounds a lookup's delay by D and checks the remove's age against D + 10, with the counter undefined while no remove waits. The interface states the bound in terms of D.
     - ``make model`` at 39336af: the 1.3 rule passes (275,206 states), release 1.2's rule fails with an IDENTITY message taken at every second edge, and that trace is the bench case ``modelcex`` (fails on the 1.2 RTL, passes on 1.3).
   * - M3
     - An IDENTITY message taken behind a ``ch_first`` TRANSCRIPT that waits for its context's HMAC keeps ``remove_clear`` low for the whole drain, about 260 cycles in ``abortjob``, while verdicts keep leaving.
     - serious
     - The interface lists that drain among the terms of D, sized from the scheduler.
     - Bench case ``rmfirst`` (``abort`` run): window 315 clk edges against its bound of 791.
   * - M4
     - ``ch_ready``'s D already takes ``four_free_next`` from ``vd_ready`` at the south edge, with route-12's port margin spent, so a spare gate in series there costs setup that cannot be repaired by resizing.
     - medium
     - The plan derives setup and hold at SS and FF for every path through a rewired pin and enters the new term on the AO331's C input, the leg with 277.7 ps of setup slack.
     - ECO plan, timing table, on eco2-01's sign-off parasitics: ``ch_ready``'s D +107.2 ps setup at SS, +53.6 ps hold at FF; the B leg from ``vd_ready`` unchanged at +187.6 ps.
   * - N1
     - The text said that ``ch_ready`` is low at every message boundary from the third edge after A, but a transfer happens at an edge where ready is 1, and a probe took an IDENTITY message at A + 3 while the remove waited. The bench read the sentence the same wrong way and would judge such a message as after the remove.
     - medium
     - The text says that a message can still start at A + 3 and comes before the remove, and that none starts from A + 4 until the first edge after C. The bench's hold edge moves to A + 4.
     - Interface text corrected. Bench patch: hold edge at arrival + 4 (edge 43 of the window); all twelve runs pass on the 1.3 RTL, and ``identity`` still fails on the 1.2 RTL. No case puts a lookup at exactly A + 3 with A at its latest, which the ports cannot place; listed in the verification plan.
   * - N2
     - D had no figure for a held ``ch_first`` that waits for its context's ticket check, and the bench's ``behind`` case (windows of 467 and 468 edges) had no bound.
     - medium
     - The interface gives the held ticket check's drain (546 cycles and 65 for each block still queued) and a TICKET's wait for a free buffer (529), derived from the ticket lane's, scheduler's and sequencer's states, and corrects the held key-chain HMAC's drain from 260 to 313 (write-back, the event's turn and the retry). An engine still busy adds up to 390 cycles. The bench's ``behind`` case gets a bound.
     - ``behind`` (``identity`` run): windows of 468 edges against 1,024; with the drain terms taken out (bound 190) the case fails, as it must.
   * - N3
     - The text gave no count of the sequencer results that can come ahead of each request of the ingest, and the bench assumed eight. With ``vd_ready`` low and the event queue full, a request can wait behind eight events, a job detail, a ticket outcome and a lookup result, and the IDENTITY message and the one ahead make two requests each.
     - medium
     - The interface gives the most results ahead of one request, 23 (8 engine events, 12 job details, 2 ticket outcomes and a lookup result, 72 cycles), and four requests for the IDENTITY message and the one ahead, so D = 322 and the tag word is written by A + 329. The counts are read from the RTL, not model-checked.
     - Bench bounds from the same constants (``model/ste_model.py``): window at most 413 edges, longest measured 111. No case fills the event queue with an IDENTITY behind it; listed in the verification plan.
   * - N4
     - The plan said that the new term is not on the ``vd_ready`` leg, but the tapped net ``_048486_`` has ``vd_ready``, the verdict queue's count and the core's ready in its fan-in, and the table had no ``vd_ready`` row.
     - minor
     - The plan names the C input as the verdict side's leg with 277.7 ps of slack and gives the ``vd_ready`` rows, through the C input and by every path.
     - ECO plan, timing table: +212.9 ps setup at SS through the C input, +187.6 ps by every path.
   * - N5
     - The timing table gave hold at FF only, where hold is signed off at SS and FF.
     - minor
     - The table gives hold at SS and FF.
     - ECO plan, timing table, eco2-01's sign-off parasitics.
   * - N6
     - The plan's figures did not match the layout step's report: 9 nets rerouted against 10, and hold at FF of −0.2 ps from the step's own extraction against sign-off's +2.1 ps.
     - minor
     - The plan gives both counts (the step counts the nets it touched, sign-off also the neighbour that the router ripped up) and shows that the step reads the same −0.2 ps at the same record-bus input on the unchanged 1.2 database.
     - ECO plan, results and timing sections.

Speed grade at 952 MHz (release 1.4)
------------------------------------

The change order of release 1.4 was reviewed before it was issued, from the
requirements, a first version of the order at 1.000 ns, the new limits and the
1.3 sources with the 1.2 layout's sign-off reports. Rows G1 to G5 come from
that review, and the order answers them. The plan in the specification (Speed
grade at 952 MHz) was then reviewed before the RTL changed, from the
requirements, the plan, the locked limits, the constraints and configurations
of both grades, the interface specification, the changed RTL and the timing of
runs grade-01 and grade-02, by working these cases through it: the SHA-256
round's worst path at SS with the derate and 35 ps of uncertainty, every RTL
fix against the locked bench's remove bounds and the lookup's four cycles,
SLVT and hold on the same endpoints, a record bus output at 0.527 ns and a
``ch_valid`` input at 0.473 ns with their registers' clock arrival, the 850 MHz
sign-off of the same layout, and ``make signoff`` on the machine's 15 cores and
48 GiB. Rows V1 to V6 come from that review. It found the RTL fixes equal in
function to the 1.3 RTL in every case it worked (the key S-box byte in every
cycle, InvMixColumns, the MAC from WRITE_START to ``hr_valid``, the lowest free
slot, the split byte count and the counters), no term of D changed, the lookup
still four cycles, and the SLVT leakage at about 0.26 mW.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A missed grade listed in the pending list and expected to give SIGNOFF OPEN at the release bars gives SIGNOFF FAIL, since an open row fails a release run. A row keyed by the group ``timing`` names no check and stops every run, and a row ``ste:mutants`` does not cover the grade's configuration.
     - serious
     - Rows are keyed by configuration and check, such as ``ste-952mhz:slack`` or ``ste*:mutants``. A missed grade runs without ``--release`` and gives SIGNOFF OPEN, while ``ste`` must give SIGNOFF PASS at ``--release`` on the same layout.
     - Release run grade-04: the verdicts of both configurations, and ``tb/pending`` at the release.
   * - G2
     - The locked remove cases count ``clk`` edges at 1.176 ns. At 1.050 ns the 40 ns crossing and the response's five ``ring_clk`` cycles take more edges, so correct RTL can fail the order groups, and a bench kept at 1.176 ns never runs the grade's clock.
     - serious
     - The locked bench runs at 1.176 ns in both configurations. An own test runs all twelve runs at 1.050 ns on a case set that the model writes for that period, and the interface states the crossing terms at both periods.
     - ``make bench-952mhz``: the model writes the locked cases again at 1.176 ns byte for byte, 12 runs pass at 1.050 ns, and the locked ``identity`` case fails at 1.050 ns on eight remove order errors, as it must.
   * - G3
     - Both configurations read ``design.json``, whose ``clk`` is 1.176 ns, and the sign-off runs the power workload at that period. The grade's power check wants the workload at its constraints' period, and its power and IR figures would rest on 850 MHz activity.
     - serious
     - ``ste-952mhz`` and ``ste-952mhz-ir`` run the workload with ``+period_ns=1.050``.
     - Power and IR checks of ``ste-952mhz`` in runs grade-03 and grade-04, and ``make ir-all-active``.
   * - G4
     - The fixes that the order first offered for the SHA-256 engines were already in the RTL, and at 1.000 ns the round missed by 84 to 88 ps with much of the Vt lever spent.
     - serious
     - The grade is 1.050 ns (952 MHz), from a 445 Gb/s record path with the requirements' 9% margin. The plan derives the round's delay level by level and shows it closing in a placement before the review.
     - Grade-01: the round keeps +117.2 ps (``e``) and +138 ps or more (``a``) at SS on sign-off parasitics. Sign-off slack of grade-03.
   * - G5
     - The order made the tree step's estimate of the SRAM clock arrival, within 5 ps of the routed figure, a release gate, but that is the error of a flow estimate, 6 to 24 ps in 1.2.
     - medium
     - The release is judged on routed insertion and skew at SS and FF. The error is found at its cause, reduced where it can be, and reported.
     - Specification, Speed grade at 952 MHz, Clock: the cause and the error before and after (−2 to +12 ps at SS, −1 to +8 ps at FF). Own clock check on grade-03.
   * - V1
     - The plan gave +73.8 ps as the ``a`` recurrence, but that endpoint's path is the Davies-Meyer sum ``chain[3] + a`` into the load, and ``a[0]`` to ``a[30]`` (+85 ps) is the same adder. Only ``e`` had a level-by-level derivation.
     - medium
     - The plan derives the round and the Davies-Meyer load apart: the round's ``a`` paths keep +138 ps or more, the load +73.8 ps in grade-01, and it names folding the sum a cycle early as the fix at that cause.
     - Specification, SHA-256 engines table; sign-off slack of grade-03 by class.
   * - V2
     - The plan's 5% margins came from one build. The grade-02 trial, with the same SHA-256 and S-box RTL, gave ``substituted`` +50.5 ps and ``dhkw`` +52.3 ps against +68.4 and +72.4 ps in grade-01.
     - medium
     - The plan gives both builds and judges margins over builds. The engine's fixes at the cause (operand selects and round constant registered a cycle ahead) were built over three placement seeds and gained nothing beyond the seeds' spread, because synthesis spends removed depth on smaller cells, so the engine and the S-box keep their RTL and their classes rest on the layout's repair. Listed as open in the README.
     - Sign-off slack by class on grade-03; no class has negative slack at either grade.
   * - V3
     - The plan said that port registers count late at SS for setup and early at FF for hold, which holds for outputs only. ``rec_in_data[30]`` kept +2.1 ps of hold at FF in grade-02 with its register 20.4 ps after the FF mean.
     - minor
     - The plan states the rule for inputs and outputs apart.
     - Sign-off slack's port budgets at both grades, grade-03.
   * - V4
     - ``runs/signoff.csv`` held only the 1.2 layout's ``ste`` rows (setup +54.2 ps), and the 1.050 ns layout gives +144 to +167 ps at 1.176 ns, far outside the record check's 2%. ``ste-952mhz`` had no rows.
     - medium
     - Both configurations are run with ``--record`` on the first full 1.4 layout, in runs of their own, and the rows are committed before the release run.
     - Run grade-03 (record), and the record check of both sign-offs in grade-04.
   * - V5
     - ``make signoff`` judged each sign-off by its exit status, and SIGNOFF OPEN exits 0, so a pending row covering the only failure ended in "signoff: PASS".
     - medium
     - The target also requires the line SIGNOFF PASS in each sign-off's log.
     - ``mk/signoff.mk``; release run grade-04.
   * - V6
     - The plan's tables gave four engines (the design has three), a 1.2 figure of about +20 ps for the counters that was never timed, an adder row of 580.7 ps that the path gives as 576.9, and 45 lane cycles a block where they cover a whole ticket.
     - minor
     - Corrected: three engines, the counters' −0.4 ps from a re-timing of the 1.2 layout, the adder's 576.9 ps and the rows' sum, 45 cycles a ticket.
     - Specification, Speed grade at 952 MHz.

Compact derivative (release 1.5)
--------------------------------

The change order of release 1.5 was reviewed before it was issued, from the
requirements, a first version of the order, the derivative's locked limits and
the 1.4 project with its run records. Rows C1 to C5 come from that review, and
the order answers them. The plan in the specification (Compact derivative) was
then reviewed before the derivative's first placement, from the requirements,
the order, the plan, the 1.4 floorplan, pin, grid and spare scripts, the
sign-off files, grade-03's DEFs and the derivative's first floorplan, by
working these cases through it: the SRAM stacks of each column against the
core with keep-outs, the row grid and the gaps; the centre column's density
with the padding; the record corridor and its three hops at 1.050 ns against
the 0.527 ns port budget; the pins of each edge against the free tracks; the
clock's longest route and the SRAM clock pins; the 1.4 block rebuilt byte for
byte with the shared scripts and sign-off files changed; the IR drop from the
new feed points; and ``make signoff`` with three sign-offs on 15 cores and
48 GiB. Rows K1 to K8 come from that review. It found no fault in the SRAM
stacks (306.5 um of 315.63 in the west column), the corridor (668 clear M6
tracks for 536 nets, against 666 in 1.4, and hops of 46.4, 54.5 and 99.1 um),
the pins (every group fits its free tracks), the clock (farthest sink 338 um
from ``clk``, against 369.5 um in 1.4) or the memory of ``make signoff``
(about 35 GiB at most).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``make signoff`` passed one set of flags to every sign-off and wanted SIGNOFF PASS from each, so with a derivative row open it fails at ``--release``, and without ``--release`` release 1.4 is not judged at the release bars. Recording on the first passing layout fails the release run's record check after any later layout change.
     - serious
     - The derivative is recorded on the layout that will be released, after its last change. ``make signoff`` takes flags per configuration (``SIGNOFF_FLAGS_ste-compact``), wants SIGNOFF PASS from ``ste-952mhz`` and ``ste``, and takes SIGNOFF OPEN from ``ste-compact`` only while ``tb/pending`` holds a row for it.
     - ``mk/signoff.mk``; release run compact-03 (SIGNOFF PASS on ``ste-952mhz``, ``ste`` and ``ste-compact`` at ``--release``, ``signoff: PASS``; the OPEN path was not needed and has not run).
   * - C2
     - No sum of grade-03's files was kept, ``make signoff`` deletes the build first, and a shared script changed for the derivative could move 1.4 by the 30 to 45 ps seen between builds.
     - serious
     - ``tests/cases/ste_layout_sums.txt`` (written by ``scripts/layout_sums.py``) holds the sums of the synthesized netlist, placed DEF, final DEF, final netlist and abstract. CI compares the placed DEF and ``make signoff`` the final files and the abstract. Shared scripts gain only settings whose defaults give 1.4's layout.
     - A rebuild after the floorplan procedures were shared gave grade-03's placed DEF, final DEF and final netlist. ``make own-fault-layout-sums``: a changed byte is caught. CI's sum step passed at eb82dd9, and in release run compact-03 ``make layout-sums-final`` found the placed DEF, final DEF, final netlist and abstract equal.
   * - C3
     - The 1.4 feed points run from y 25 to 325 um, so on a 320 um die the north 43 um of each strap would be fed from one end and the points at y 325 lie outside the die.
     - serious
     - The next part's feed points, every M9 strap at y 10 to 310 um every 50 um, are written by ``scripts/power_sources.py --first 10 --pitch 50``, which fails on a point outside the die.
     - Compact-02: IR drop 1.27% (VDD) and 1.84% (VSS) at the workload in the recorded sign-off, 1.34% and 2.01% with every SRAM active. ``power_sources.py`` stops on a first point outside the die.
   * - C4
     - The derivative is about 59% utilized at the floorplan and 61% routed, and the 1.4 floorplan check (51 to 56%) and outline check (52 ± 3 points) fail it. The area goal alone would pass a 160 x 400 um die.
     - serious
     - The chip's outline replaces the 52% for the derivative. The floorplan and outline checks take their utilization band as a setting, and the derivative's outline check holds the die to exactly 200 x 320 um.
     - ``make own-fault-outline-size``: a 160 x 400 um die is caught. ``make own-fault-floorplan-macro``: an SRAM moved 20 um is caught. Both run in ``make own-faults LAYOUT=ste-compact`` on compact-02, where every fault was caught, and the floorplan and outline checks pass on compact-02.
   * - C5
     - ``signoff/ste-common.toml`` held 1.4's files, feed points and a planted fault on its placement, and the grade's mode, workload and power goal sat under ``ste-952mhz``'s name, so a derivative that included them stopped on a duplicate key or judged 1.4's layout under its own name.
     - serious
     - The design's facts (``ste-common.toml``), the 952 MHz grade's settings (``ste-952mhz-grade.toml``) and each layout's files (``ste-layout.toml``, ``ste-compact-layout.toml``) are separate included files.
     - ``signoff validate`` of every configuration. ``ste-952mhz`` on grade-03's layout with the split files at ``--release``: SIGNOFF PASS, 30 passed, record 38 of 38, setup +83.8 ps, hold +2.1 ps and power 30.5 mW as recorded. In release run compact-03 both ``ste-952mhz`` and ``ste`` gave SIGNOFF PASS, 30 passed, at ``--release`` with record 38 of 38.
   * - K1
     - The plan counted padding only on cells with five or more pins, but global placement pads every cell. With the engines, lane, ingest and lookup at 9,705 um2 padded, the centre column would be 120% full at the density target of 0.62.
     - serious
     - The plan budgets the padding as the placer applies it, unit by unit, and sends about 1,600 um2 south of the table, the lane's key schedule first.
     - Compact-01: the engines filled the centre column and ran on into the south field, the key schedule stood by the key SRAMs (``runs/floorplan-compact-01.png``), and global route left 55 gcell edges over the adjusted capacity, all with free tracks, at the corridor's crossing of the store as in 1.4 (``runs/congestion-compact-01.png``).
   * - K2
     - Attempt B turned the lengths SRAM to face north, which needs R90 or R270. Its pins are all on one edge, the floorplan check allows only R0 and MY, and its M4 supply rails would run beside the M5 straps without a crossing.
     - serious
     - Every SRAM stays R0 or MY. The later attempts are derived from attempt A's evidence.
     - Floorplan check of each attempt.
   * - K3
     - Attempt C (key SRAMs against the tags) frees 244 um2 and closes a 208 um2 channel, so it is attempt A again.
     - serious
     - Dropped. Each later attempt gets an area table from its floorplan DEF before it is placed.
     - Run records of the attempts.
   * - K4
     - The plan's core of 195.68 x 315.68 um is off the site and row grid and put the bank-0 data SRAMs 16 nm outside it. Its extents (rows under the store, the key-to-tag channel) were not those of the script, and the logic it moved from under the store did not exist.
     - minor
     - The plan gives the flow's core (195.642 x 315.63 um) and the extents of the first floorplan.
     - Floorplan check of compact-01 and compact-02.
   * - K5
     - ``scripts/power_sources.py`` had the first point fixed at 25 um, so it could not write the derivative's feed points.
     - minor
     - The first point and the pitch are settings, with 1.4's values as defaults, which write 1.4's list byte for byte.
     - ``make feed-points`` wrote 1.4's list byte for byte as it stands in ``signoff/ste-layout.toml`` and the derivative's list in ``signoff/ste-compact-layout.toml``; a first point outside the die fails.
   * - K6
     - The derivative shares the clock, routing and ECO hooks, and a change there leaves 1.4's placed DEF, the only file CI compares, unchanged. The abstract's sum was not compared.
     - minor
     - ``make layout-sums-final`` compares the final DEF, final netlist and abstract, and runs in ``make signoff`` and before any landing that changes a shared script after placement or the views.
     - Release 1.4 rebuilt through the views after the floorplan procedures, the views and the scan stitch changed: placed DEF, final DEF, final netlist and abstract equal to grade-03.
   * - K7
     - The sums hold only for the thread counts that built grade-03, and nothing said so.
     - minor
     - Eight threads are the defaults, and the specification and README say that the sums hold for them.
     - One 1.4 placement at four threads gave grade-03's placed DEF (sum 4c6d60c0), so placement does not depend on the count; routing was not tried at four.
   * - K8
     - The plan's order of steps took about 261 minutes, against the order's 3 to 4 hours, and did not say so.
     - minor
     - The layouts build side by side, the 850 MHz sign-off runs alone and the derivative's own checks run beside its sign-off: about 238 minutes from grade-04's step times.
     - Time and memory table of release run compact-03: 1 hour 56.5 minutes, peak 32.3 GiB.
