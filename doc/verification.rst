Swellfish-STE verification plan
===============================

The block is verified at four levels. A Python reference model
(``model/ste_model.py`` with ``model/ste_crypto.py``) gives the verdict of every
handshake, the identity table and the registers from the interface
specification alone. The self-checking top-level testbench (``tb/ste_tb.sv``)
replays generated cases against the RTL and compares every verdict, register
read and record-bus beat with that model. Unit benches check each unit at its
own ports, and two Murphi models check the ordering rules of the messages and
of the identity table. The installed ``signoff`` command is the sign-off, and a
few scripts of the project measure what it does not.

A run counts as done only where its result is recorded, with the commit it ran
on. The top-level bench, the unit benches, the model tests, the coverage check
and the mutant draw have passed at 34bf467, and the protocol models at 4d728cb.
The whole flow has run from RTL to GDS, and the release run route-10 ran
``make signoff`` from a clean checkout (see the section on results after
routing). The section on what has not run lists the rest, and the section on
known weaknesses lists what the bench misses.

Top-level bench
---------------

``model/gen_cases.py`` writes the cases into ``tests/cases``, and
``make cases-check`` regenerates them and compares. ``make bench`` builds the
bench as the sign-off builds it and runs every entry of ``design.json``. A run
passes when its log ends with ``BENCH PASS``. The bench sees only the ports of
``ste_top``, so a case that needs a given internal order says how its timing
gives it, and where the bench can measure that timing at the ports it fails the
run when the timing does not hold. Every run checks, in every cycle,
that each record-bus bit equals the west input two cycles earlier. Expected
verdicts wait in one queue per context, so a missing or an extra verdict fails
the run, and where the interface lets a race end two ways the bench accepts
either.

.. list-table::
   :header-rows: 1

   * - run (seed)
     - what it drives
     - what it must show
     - result at 34bf467
   * - ``workload`` (1)
     - sustained ticket resumptions, 760-byte transcripts sent whole, 130-byte tickets, many contexts in flight
     - ``FIGURE cycles_per_decision`` in steady state (first and last 16 decisions left out) and ``FIGURE sha_engines`` read over the ring. Their product is at most 2,200. The run also gives the activity for power.
     - passed: 700 cycles x 3 engines = 2,100 (commit a76f871)
   * - ``ticket`` (2)
     - format rules (N from 32 to 112, a 178-byte ticket and one of 179), key and MAC failures, the RFC 8448 resumption PSK in a ticket, tickets in flight on many contexts, key slots rewritten, case ``latehash``
     - each code of the ticket path and the fields of its verdict
     - passed, 55 verdicts
   * - ``identity`` (3)
     - hits and misses in both banks and ways, near-matching identities, bursts of lookups, case ``latehash``
     - IDENTITY_MISS, the bank and way fields, replacement by a matching install
     - passed, 86 verdicts
   * - ``order`` (4)
     - installs and lookups meeting on one set: same cycle, one cycle apart either way, evictions, two installs in consecutive cycles, one tag twice
     - each lookup sees the latest install transferred before or with it
     - passed, 45 verdicts
   * - ``protocol`` (5)
     - first message not a TRANSCRIPT, messages on a free context, missing TICKET or BINDER, repeated and out-of-order messages, ``ch_first`` on an open context, wrong IDENTITY and BINDER lengths, transcripts in many pieces, the 65,535-byte limit and one byte more, cases ``failbind`` and ``vdfull``
     - the handshake table of the interface specification
     - passed, 92 verdicts
   * - ``backpressure`` (6, 16)
     - random ``ch_valid``, ``ins_valid`` and ``vd_ready``, verdicts held until the queue fills, every context holding a partly filled slot, long transcripts, cases ``straddle`` and ``poolpad``
     - no lost or repeated verdict, no deadlock
     - passed with both seeds, 472 verdicts each
   * - ``ring`` (7)
     - every register, BAD_ADDRESS, forwarding of other nodes' flits, key commits, a slot rewritten while a ticket uses it
     - the register table and the key commit rule
     - passed, 27 verdicts
   * - ``resets`` (8, 18)
     - each reset alone in mid-traffic, a long core reset probed from the ring, a ring reset in each cycle of a core access and of a ring access, both resets together, each at its minimum length
     - NOT_READY during the core reset and walk, the first transfer of each port at its first allowed edge (a beat and an install held through a core reset at ``clk`` edge 261), the record bus undisturbed
     - passed with both seeds (see the gate-level reset runs for the bench at d65f82c)
   * - ``abort`` (9)
     - ``ch_first`` while a ticket HMAC runs, while the transcript is hashed, after a lookup, after the BINDER, three times in a row, and neighbours that take the freed slots, case ``abortjob``
     - ABORTED for each old handshake, clean results for the new ones and the neighbours
     - passed, 189 verdicts
   * - ``writeback`` (10)
     - the binder-key and finished-key HMACs of context 0 on one engine while a 640-byte transcript of another context is hashed block after block on the next, that context swept over the eight scan groups of sixteen contexts and its start over four delays (32 trials)
     - every engine result taken when two engines finish in the same cycle with the higher one written back last, so both handshakes of each trial give ACCEPT within 3,000 cycles of the trial's drain
     - passed, 64 verdicts

``make test`` and the function part of the sign-off (``signoff run
signoff/ste.toml --only lock,design,bench,coverage,mutants``) both ran every
entry at 34bf467, and every run passed. The sign-off counted 22.5 s of RTL
simulation for the twelve runs, against its limit of 40 s. ``make test`` also
passed the 18 model tests, the case check and the eight unit benches.

The ``writeback`` run answers the mutant that forced the scheduler's write
release to 1. Every result is held until it is written back, and the write-back
takes the lowest engine first, so that mutant drops the result of the higher
engine when two engines finish in one cycle and the higher one was written back
last. The bench cannot place two results in one cycle directly. A block starts
when the scheduler's scan, sixteen contexts a cycle, reaches its context, so the
case sweeps the group of sixteen as well as the start. It was shown in two ways.
A local copy of the RTL with that mutant, which was not committed, failed the
run with each of 20 seeds (1 to 20) in the trial of group 1 at delay 186, with
one verdict outstanding 3,000 cycles after the drain began. A probe bound into
the scheduler outside the bench, run once on the design, found both results
held with the higher engine written back last in 3 of the 32 trials (group 1 at
delays 186, 190 and 194), the same with seeds 1, 2 and 10. The sign-off's mutant
draw at 34bf467 counts that mutant as caught by ``writeback``.

Two more runs of the bench are made in four states by ``make bench-fourstate``: the
``identity`` run, and the ``resets`` run from a random start state of
``ste_top``. Both passed at 4d728cb, the ``identity`` run with its ``latehash``
case.

Cases from the review and the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample of the protocol models, and each case of the second review
of the plan (rows A to D of the design review), is a named case of the bench.
The results below are those of the runs at 4d728cb.

.. list-table::
   :header-rows: 1

   * - counterexample or review case
     - bench case
     - result
   * - PSK or BINDER written over the final transcript block before it is hashed (row A)
     - ``ticket`` case ``latehash``: on one context, a transcript of 744, 760 or 1,000 bytes, a 130-byte ticket and its BINDER back to back, behind two open 1,000-byte transcripts that keep the engines busy. The bench fails the run unless the BINDER's first beat reaches the block within 300 cycles of the transcript's first beat. The blocks of one transcript are hashed one after another at 65 cycles or more each, so the last one starts at least 715 cycles after the first.
     - ACCEPT for all three. The BINDER arrived 104, 111 and 130 cycles after the transcript's first beat.
   * - the same, with the PSK of a lookup that returns in three cycles (row A)
     - ``identity`` case ``latehash``: the same three lengths with an IDENTITY that hits, behind three identity handshakes with 1,000-byte transcripts
     - ACCEPT for all three, the BINDER 85, 81 and 104 cycles after the first beat
   * - a straddling beat when every context holds a partly filled slot (row B)
     - ``backpressure`` case ``poolfull`` (three straddling beats, every handshake completed), and case ``straddle``: each of the 128 contexts sends 56 bytes, so the pool is empty, then a 40-byte message of context 0 whose first beat puts 8 bytes into its block and 8 into a new slot, then a message of 8 to 40 bytes on every other context, most of them across the block edge, then every handshake closes (a quarter with whole key chains, the rest failing a key, MAC, format or lookup check)
     - both passed with both seeds, every verdict as the model gives it
   * - two-block padding with an empty pool (argued, not modelled)
     - ``backpressure`` case ``poolpad``: every context with 56 to 63 bytes in its last block and the pool empty, then every TICKET or IDENTITY before any BINDER, so each context then holds a key-chain slot until its BINDER comes
     - passed with both seeds
   * - result of an aborted handshake taken by its successor (row C)
     - ``abort`` cases of each round (abort while the transcript is hashed, while the HMAC runs, after the BINDER), and case ``abortjob``: 120 contexts each hold a partly filled slot, context 20 sends a 1,200-byte transcript in three messages, and context 9 gets a ``ch_first`` 250 to 640 cycles after its IDENTITY, TICKET or BINDER, in four rounds (identity or ticket path, with and without its BINDER). With the present RTL the waits put the ``ch_first`` in the binder-key or finished-key HMAC of context 9, and context 20 then takes the key-chain slot that the aborted handshake frees, as a probe inside the block showed once for two of the rounds (see the known weaknesses).
     - passed. Without a BINDER the old handshake gave ABORTED, as the interface fixes. With the BINDER in, the bench took either ABORTED or the handshake's own ACCEPT, and both rounds gave ABORTED. Context 20 and every new context 9 handshake gave ACCEPT.
   * - a verdict with no place in the queue (row D)
     - ``backpressure`` case ``vdhold``, and ``protocol`` case ``vdfull``: ``vd_ready`` held low for 8,000 cycles while six ticket handshakes run, a failed MAC check and a failed key check each with its BINDER in, then eleven BINDERs with ``ch_first`` (PROTOCOL each), then a ``ch_first`` whose first message is a TICKET on a context with an open transcript (ABORTED and PROTOCOL), then four more
     - passed. The stream was stopped in 7,654 of the 7,999 held cycles, and each of the 25 verdicts of the case arrived once.
   * - lookup not held behind an install in its read cycle
     - ``order`` case ``before``
     - passed
   * - lookup first in a tie with an install
     - ``order`` cases ``same``, ``samerep``, ``sameoth``, ``sameev``
     - passed

Two rules that the models settled have cases of their own in ``protocol`` case
``failbind``. After a failed key, MAC or lookup check, a BINDER of 31, 33, 16,
1 or 48 bytes must give PROTOCOL (sent at once or 400 cycles after the TICKET
or IDENTITY), and so must a TRANSCRIPT, TICKET or IDENTITY in the BINDER's
place, and a ``ch_first`` with no BINDER in must give ABORTED. All 15 failed
handshakes gave the expected verdict, and the six opened after the ABORTED ones
gave ACCEPT. The reference model had refused these messages as timing
dependent, although the interface fixes their verdicts, and was corrected
before the case was written. In ``abort`` after the BINDER, the ``ch_first``
comes within 300 cycles of the TICKET, too early for the old handshake to have
finished, so the bench expects ABORTED and fails the run if that timing does
not hold. In ``abortjob`` with the BINDER in, the ``ch_first`` comes later, and
the bench accepts either the old handshake's own verdict or ABORTED, but exactly
one.

Identity remove (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The remove is tested by a patch to the bench (``eco/tb.patch``), which make
applies with the RTL patch to a copy of the sources (``make eco1-src``). The
base bench, model and cases stay as in release 1.0. The patched bench reads its
case files from the folder given by ``+cases=DIR`` (``tests/cases`` by default),
and the ECO's design description gives it the patched copy's folder. The
reference model gains the remove (``IdentityTable.remove``, with a model test),
and the patched generator writes the cases of the patched copy, so
``make cases-check`` holds inside that copy. The new cases join the
``identity`` and ``ring`` runs, and the twelve runs of ``design.json`` stay as
they are. In ``ring``, address 0x0130 left the BAD_ADDRESS list for 0x0134.

.. list-table::
   :header-rows: 1

   * - run
     - remove cases
     - what they must show
   * - ``identity``
     - a hit removed in way 0 (bank 0) and in way 1 (bank 1), then the way refilled; identities one bit away (bits 0, 3, 9, 24, 39), an empty set and the same tag in the other bank; remove, install and lookup with a new secret; REMOVE alone with the identity words kept; the ``window`` and ``winins`` groups; the ``overlap`` sweep; case ``behind``
     - the model's verdict for every lookup, and one edge C for each group
   * - ``ring``
     - the remove registers read 0 and a read of REMOVE removes nothing; REMOVE_ID words between KEY_STAGE writes and their KEY_COMMIT, and KEY_COMMIT and REMOVE alternating back to back; a ring reset at eight points of a REMOVE; a core reset at four points of a REMOVE; REMOVE_ID and REMOVE in the walk and in a 2 us core reset
     - keys and removes intact (staged words read back, tickets of both slots accepted, only the named identities gone); OK or NOT_READY for a REMOVE met by a core reset and NOT_READY in reset and walk, the table empty after the walk; after a ring reset, the case ``remring`` below

How the order is checked
^^^^^^^^^^^^^^^^^^^^^^^^

A window case is an order group: a REMOVE sent without waiting for its
response, and the lookups and installs (the events) sent around it. The
generator models the remove at every position among the events and gives the
bench, for each lookup, its verdict at each position. The bench records the
clk edge of each event's transfer, the first clk edge after the ``ring_clk``
edge that takes the REMOVE's first flit, and the last clk edge before flit 0 of
the response leaves. Position p is possible only where an edge C lies after
event p-1 and at or before event p inside that window, and each verdict keeps
the positions whose verdict it equals. The run fails as soon as no position is
left, so one C must explain every result. An event that the case places before
the first flit or after the response fails the run as a timing precondition
when it misses that place. A ring reset group (``remring``) keeps only the
remove before every event or no remove, and the lookups in it are sent after
the next core access has answered.

The groups at 99e3dd1 (seed 3 for ``identity``, 7 for ``ring``, and seeds 11
to 16 for both) gave the following. In ``window``, the lookup 21 cycles after
the first flit came before the remove and the ones 41 and 61 cycles after came
after it, with the lookups before the first flit and after the response on
their fixed sides. In ``winins``, a lookup came before the remove and an
install of the same identity after it, inside the window. The ``overlap`` sweep
sends the install of another tag into the set 26 to 43 cycles after the first
flit. The first 12 of its 18 trials came before the remove and the last 6 after
it, with every seed, so the install crossed the remove's take. In ``behind``
(review row E6), the IDENTITY was taken 2 cycles after the TICKET's last beat
and the REMOVE's window grew from 76 to about 460 clk edges, because the remove
waited for that lookup, which hit. In ``remring`` the remove was dropped when
the reset came within 9 cycles of the first flit and done from 17 cycles on.

.. list-table:: Patched bench on the patched RTL at 99e3dd1 (``make eco1-bench``)
   :header-rows: 1

   * - run
     - result
   * - ``workload`` (1)
     - passed, 1.2 s, 700 cycles x 3 engines
   * - ``ticket`` (2)
     - passed, 0.4 s
   * - ``identity`` (3)
     - passed, 1.6 s, 176 verdicts
   * - ``order`` (4)
     - passed, 0.2 s
   * - ``protocol`` (5)
     - passed, 2.4 s
   * - ``backpressure`` (6, 16)
     - passed, 3.4 s and 2.1 s
   * - ``ring`` (7)
     - passed, 1.5 s, 72 verdicts
   * - ``resets`` (8, 18)
     - passed, 1.2 s each
   * - ``abort`` (9)
     - passed, 1.1 s
   * - ``writeback`` (10)
     - passed, 1.2 s

The twelve runs took 17.5 s of simulation. The remove cases lengthen the
``identity`` run from about 32,000 to 99,700 cycles and the ``ring`` run from
69,000 to 101,000 cycles. The sign-off command's bench check of ``ste-eco1``
passed all twelve runs on the patched RTL in the recorded run of eco1-01
(4ff396c), and CI runs it on every landing.

On ``ste-eco1`` the sign-off command also runs coverage and the mutant draw on
the patched RTL, and equivalence and gate-level simulation on the ECO
layout's netlist against the patched netlist. Their results are in the run
record eco1-01.

Each change below was made to an uncommitted copy of the patched RTL and run
with the ``identity`` and ``ring`` runs.

.. list-table::
   :header-rows: 1

   * - change
     - caught by
   * - the remove writes the tag word with the valid bit kept
     - ``identity`` cases ``rmway0`` and after, the ``window`` and ``overlap`` groups, ``behind``; ``ring`` cases ``remkey`` and the second REMOVE of ``remring``
   * - the remove clears both ways of the set
     - ``identity`` cases ``keepway`` and ``nearmiss``, the ``winins`` group and most ``overlap`` trials
   * - ``remove_clear`` held at 1 (remove not held behind lookups in the ingest)
     - ``identity`` case ``behind`` alone (both rounds)
   * - the remove taken in any state of the install machine
     - ``identity`` ``overlap`` trials with the install 36 to 38 cycles after the first flit
   * - bit 39 of the identity dropped in REMOVE_ID_HIGH
     - ``identity`` cases ``rmway0`` and after, ``window`` and ``overlap``; ``ring`` cases ``remkey`` and ``remring``
   * - ``remove_done`` raised at the take, before the tag write
     - not caught (see the known weaknesses)

Unit benches
------------

``make unit-test`` builds and runs each bench in ``tests/unit`` in Verilator.
A bench passes when its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - bench
     - unit
     - result at 4d728cb
   * - ``sha_engine_tb``
     - SHA-256 engine: plain and HMAC jobs against known answers, 65 cycles back to back
     - passed
   * - ``ste_ticket_lane_tb``
     - ticket lane: formats, key and MAC checks, PSK, key writes during tickets
     - passed
   * - ``ste_lookup_tb``
     - identity lookup: tag walk, installs, lookups and their order
     - passed
   * - ``ste_ring_tb``
     - ring node, crossing and register file
     - passed
   * - ``ste_record_stages_tb``
     - record-bus stages
     - passed
   * - ``ste_clock_gate_tb``
     - clock-gate wrapper, reset forcing the enable
     - passed
   * - ``ste_core_tb``
     - the core on its smoke and throughput cases
     - passed
   * - ``ste_sram_tb``
     - SRAM wrappers and their models: random accesses against a reference array
     - passed
   * - ``ste_scan_assert_tb``
     - the core in scan shift. The smoke case with two ticket handshakes is
       started and ``scan_en`` is raised for 200 to 500 cycles with the clock
       at 10 ns, from one to four cycles ahead of each ticket's ``hr_valid``,
       around each AES start and at 20 points spread over the case, half of
       them with the inputs driven at random. The core is then reset and must
       give the case's verdicts again. No assertion may fire, and at least one
       shift must change ``hr_mac`` between the lane's early compare and
       ``hr_valid``
     - passed at db5404c (34 trials, 24 such changes). The lane's MAC assertion
       without its ``scan_en`` guard fires in it
   * - ``ste_remove_order_tb``
     - the core: a REMOVE written while an IDENTITY message of the removed
       identity is transferred at A + 2 (its handshake must get ACCEPT), and
       again while an install of that identity with a new secret is transferred
       at A + 3 (a later handshake must get IDENTITY_MISS). It checks that C is
       the fourth edge after A or later, that ``ins_ready`` and, at a message
       boundary, ``ch_ready`` are low from A + 4 through C + 1, and that no
       message or install after the remove is transferred before C + 2
     - passed at db5404c (C at A + 17 and A + 7, 15 and 5 edges held). A lookup
       unit that takes the remove at A + 2 fails it with IDENTITY_MISS and
       ACCEPT
   * - ``ste_install_wait_tb``
     - the core behind the reset synchronizer: an install offered 2,000 cycles
       into a stream of one-beat IDENTITY messages, with and without
       ``ch_first``, must be transferred within D + 2 edges (324). It also checks
       that ``ch_ready`` and ``ins_ready`` are first high at edge 261 and that
       ``ch_ready`` is held only while an install waits for lookups
     - passed at db5404c (10 edges, 5 held). The ingest without the install hold
       fails it, because the install is not taken by edge 12,261
   * - ``ste_remove_load_tb``
     - the core with three engines under 400 ticket and identity handshakes
       (``tests/unit/remove_load_cases.py``) on 40 contexts, with a REMOVE
       written right after an IDENTITY message's transfer: every verdict is
       checked against the table at its lookup's transfer, so lookups before C
       must hit and those after it miss. It measures each remove from A (the
       edge at which the core takes the REMOVE write) to the edge that writes
       the tag word, adds the interface's latest A and way back for the edges
       from edge 0, and checks A + 329 for removes without a wait for a free
       pool slot or the key-chain store
     - passed at 39336af: 62 removes, up to A + 621 (705 edges at 1.176 ns, 714
       at 1.050 ns); with seeds 1 to 3 (``+verilator+seed+N``) up to A + 1,202
       (1,286 and 1,295 edges), and at most A + 46 without a pool wait. Run
       with ``+order_shift=-1000`` (C moved earlier) or ``+closed_bound=20``
       it fails

``make model-test`` runs the reference model's known-answer tests (SHA-256,
HMAC, HKDF, the resumption binder of RFC 8448, AES-128 and its inverse key
schedule). All 18 tests passed at 4d728cb.

Protocol models
---------------

``make model`` runs ``model/murphi/run.sh`` outside CI. The script compiles each
verifier with ``-O2 -mcx16``, stops any run after five minutes as a failure,
and runs each hazard of the first plan and of the remove on its own, which
must be caught. A hazard run uses one thread, so that its search is
breadth-first and gives the same shortest counterexample each time. Only
``bank_release_1_2``, whose counterexample lies deep, searches on every
thread. The table gives the run of ``make model`` at 39336af with
``MODEL_THREADS=4``, on a machine busy with other jobs, so its times are
longer than on an idle one. The specification describes what the models
check, their counterexamples and what they leave out.

.. list-table:: Last run (``make model`` at 39336af, 4 threads)
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - ``messages``
     - passed, every cover reached
     - 2,526,922
     - 75 s
   * - ``bank_pipeline``
     - passed, every cover reached
     - 275,206
     - 218 s
   * - ``messages_plan``
     - caught: PSK written over a transcript block that is not hashed
     - 1,728
     - below 1 s
   * - ``messages_shared_key_slot``
     - caught: PSK written over a transcript block that is not hashed
     - 1,728
     - below 1 s
   * - ``messages_whole_beat_wait``
     - caught: deadlock
     - 4,685
     - below 1 s
   * - ``messages_no_discard``
     - caught: result of an ended handshake taken by its successor
     - 3,413
     - below 1 s
   * - ``messages_direct_verdict``
     - caught: verdict queue overflow
     - 599,794
     - 18 s
   * - ``bank_no_hold``
     - caught: two accesses in one cycle on the single-port tag SRAM
     - 6,394
     - 1 s
   * - ``bank_remove_no_clear``
     - caught: lookup hit differs from the reference table at its port transfer
     - 159,739
     - 51 s
   * - ``bank_remove_beside``
     - caught: idle bank holds the reference tag word
     - 42,633
     - 12 s
   * - ``bank_remove_no_stall``
     - caught: remove written within its bound after the REMOVE write reaches
       the core
     - 229,226
     - 96 s
   * - ``bank_remove_no_hold``
     - caught: two accesses in one cycle on the single-port tag SRAM
     - 109,963
     - 32 s
   * - ``bank_remove_data``
     - caught: idle bank holds the reference data words
     - 199,166
     - 74 s
   * - ``bank_remove_early_done``
     - caught: remove done before its tag word was written
     - 71,248
     - 21 s
   * - ``bank_remove_early_take``
     - caught: remove taken before the fourth edge after the REMOVE write
       reaches the core
     - 200
     - below 1 s
   * - ``bank_release_1_2``
     - caught: remove written within its bound after the REMOVE write reaches
       the core (4 threads)
     - 134,138
     - 10 s

The run ``bank_lookup_first_in_tie`` of release 1.0 was dropped. With the
ingest in the model, its variant passes with 191,857 states (218 s on one
thread), because a lookup never transfers into the lookup unit in the cycle
of an install or remove. The bank model was written from the RTL patch of the
remove by reading it. No simulation compares the two.

Project checks
--------------

These scripts measure the targets that the sign-off command does not. Each has
a planted fault that it must be seen to fail on (``make own-faults``). The
table records the result of the abstract check, and the results of the others
on the routed layout are in the section on results after routing. The Vt mix
and the outline of placement place-03 are given in its run record.

.. list-table::
   :header-rows: 1

   * - target
     - check
     - result
   * - clock insertion at most 350 ps, skew at most 80 ps, clock slew, in every mode at SS and FF
     - ``make own-clock``
     - not run, needs the clock tree and the routed layout
   * - SLVT at most 28% of cells
     - ``make own-vt-mix``
     - no recorded result
   * - outline 1.6:1, long side north to south, 52% utilization
     - ``make own-outline``
     - no recorded result
   * - rule report: reserved tracks, clock layers, padding
     - ``make own-rules``
     - not run, needs the routed layout
   * - the abstract leaves the reserved M6 and M7 tracks open but for supply
       stacks, with the layout's pins and size
     - ``make own-abstract``
     - passed on the abstract that the present views step wrote from the
       route-05 database: of 1,359 reserved M6 tracks 1,245 are free end to
       end and 114 are cut only by supply shapes, and of 849 M7 tracks 807 and
       42. Route-05's own abstract, written with every occupied layer blocked,
       failed on every reserved track (5,306 pieces on M6, 1,371 on M7), and so
       did the planted fault, which closes M6 and M7 in the same way
   * - record bus at exactly two cycles in the netlist
     - ``make own-record``
     - no recorded result
   * - scan shift through every chain
     - ``make own-scan``
     - no recorded result
   * - no unknown control output after reset, in four states
     - ``make own-reset-x``
     - no recorded result
   * - the path from ``rst_n`` and from ``ring_rst_n`` to the first flop of
       its synchronizer, with that flop's setup time, shorter than the early
       clock arrival at the flop, in every grade at SS and FF
     - ``make own-reset-release``
     - passed on both layouts of mend-01 (least margins 130.4 ps for
       ``rst_n`` on the 1.4 block and 10.0 ps for ``ring_rst_n`` on
       ``ste-compact``, both at FF), and on the layouts of grade-03 and
       compact-02, rebuilt from release 1.5 (130.8 ps and 13.1 ps). An Elmore delay of 400 ps added to the
       ``rst_n`` net of each layout's parasitics, which the constraints' half
       period still passes, made it fail at SS (margins -120.2 and -93.8 ps,
       ``make own-fault-reset-release``)
   * - floorplan, pin sides, macro orientation, chains and layers of the placed design
     - ``make flow-check`` (in CI)
     - no recorded result

Continuous integration and sign-off
-----------------------------------

CI runs ``scripts/ci.sh`` on every landing: the model tests, the unit benches,
the function part of sign-off (lock, design and bench), synthesis, placement,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed design and the floorplan check. ``make signoff`` rebuilds the block from
a clean checkout to GDS and runs the sign-off command on ``signoff/ste.toml``,
which checks the bench on RTL and netlists, coverage and mutants, equivalence,
clock-domain crossings, setup and hold in both modes at SS and FF with
extracted parasitics, port budgets, slew, capacitance and fanout, placement,
routing, antennas, the power grid and static IR drop, DRC and LVS. The project
writes no copy of these checks. A target that the block misses stays in
``signoff/pending`` with its figure until a run meets it.

.. list-table:: Sign-off checks that have run
   :header-rows: 1

   * - check
     - commit
     - result
   * - design
     - 34bf467
     - passed (lock had nothing to compare with)
   * - bench (the eleven runs on the changed RTL)
     - ee0b73c
     - passed, 19.3 s of simulation
   * - bench (the twelve runs, with ``writeback``)
     - 34bf467
     - passed, 22.5 s of simulation
   * - coverage
     - ee0b73c and 34bf467
     - passed: lines 99.54% (1,745 of 1,753), branches 98.47% (899 of 913), against 90% each
   * - mutants
     - ee0b73c
     - passed: 26 of 30 caught over all modules (26 needed), 18 of 20 in control logic (14 needed)
   * - mutants
     - 34bf467
     - passed: 26 of 30 caught over all modules (26 needed), 19 of 20 in control logic (14 needed), the write release now caught by ``writeback``

The RTL change of ee0b73c added 15 lines and 6 branches, and every one is
reached. The ``writeback`` run reaches no line or branch that the others
missed. The 8 lines and 14 branches not reached are listed in
``coverage/uncovered.txt`` of the sign-off run. Most are the ring crossing's
paths for a withdrawn request and the ingest's saturation of a byte count that
no message reaches.

The draw at route-05 set aside the mutant that holds the enable of a lookup
data SRAM at 1, by its rule for a RAM's idle pins. At ee0b73c and 34bf467 the
proof behind that rule did not finish within the command's limit, so the mutant
counts as a survivor and the draw over all modules stands exactly at its bar.
A mutant run on an uncommitted copy of 34bf467 with the verdict queue's read as
at c61b7f2 set it aside again (proof in 0.6 s), so the change to the verdict
queue's read is what leaves it undecided.

Equivalence
~~~~~~~~~~~

``make equiv-synth`` and ``make equiv`` prove the synthesized and the placed
netlist equal to the RTL with every x of the RTL free, so an x can no longer
hide a difference. The step stops before the proof when the reference names an
x source or a read past the end of an array. It stopped on the frozen RTL of
c61b7f2, which has six such reads, and the post-freeze change of ee0b73c
removed them (see the specification's note on the RTL freeze).

.. list-table:: Equivalence at ee0b73c
   :header-rows: 1

   * - netlist
     - reference
     - result
   * - synthesized, 61,090 cells
     - RTL of ee0b73c, x free
     - equivalent, 5,003 points compared (620 outputs and 3,456 SRAM inputs among them), 25 s
   * - placed, 78,340 instances with the SRAMs, taps and scan chains
     - RTL of ee0b73c, x free
     - equivalent with ``scan_en`` at 0, 27 s
   * - synthesized, 61,090 cells
     - frozen RTL of c61b7f2, x as any value
     - equivalent, so the change alters no value that the frozen RTL defines

Release 1.2
-----------

Release 1.2 changes the RTL in three places: every SRAM wrapper gates its
macro's clock by the macro's own ``ce``, the scheduler's chain table is
rebuilt, and the record bus's second stage holds the complement. The locked
bench and its ten case files are those of release 1.1, and all twelve runs
pass on the new RTL (700 cycles per decision, commit e8bde8b and later).

SRAM gate check
~~~~~~~~~~~~~~~

The bench cannot see inside the block, so ``make sram-gates`` checks the gates
on the RTL. It runs the bench's ``workload``, ``identity``, ``ring``,
``ticket`` and ``resets`` runs under a top of its own
(``tests/sram_gates/sram_gate_check.sv``), which reads each of the 19 macros'
``clk``, ``ce_in`` and ``we_in`` pins. A run fails if, in any cycle, a macro's
``ce`` is high without a rising edge at its clock pin, or its clock has an edge
while ``ce`` is low, or an edge falls off the rising edge of ``clk``. It then
finds every walk, install, remove, lookup, key write and ticket resumption
that ran alone and compares its accesses with the specification's table of
SRAM accesses. At 9761284 all five runs passed over about 421,000 cycles, and
14 walks, 31 installs, 88 removes, 215 lookups, 36 key writes and 115 ticket
resumptions matched the table. ``make sram-gates-faults`` plants two faults of
the gate in copies of the wrappers, and the sign-off command's faults check
plants the same two:

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - a data SRAM's gate enable tied high
     - caught: ``clock edge while ce is low``
   * - a tag SRAM's gate enabled one cycle after its ``ce``
     - caught: ``ce high without a clock edge``, and an edge after the walk

In the workload (91,282 cycles) the block-pool SRAMs were enabled in 1,724 to
2,224 cycles each, the midstate SRAMs in 1,568 and 1,792, the lengths SRAM in
4,001, the tag SRAMs in 289 (the walk and the reset writes), the key SRAMs in
122, and the eight data SRAMs in none.

With the gate enable taken from ``ce``, a macro's ``ce`` stuck at 1 (a
survivor of the 1.1 draw) holds its gate open and reads the SRAM in every idle
cycle. Nothing at the ports changes, because no output uses those reads, so
the bench cannot catch it. The SRAM gate check fails on it, since every
operation's access count then differs from the table, but the sign-off
command's mutant count uses the bench alone, so such a mutant is not counted as
caught.

Scheduler
~~~~~~~~~

``tests/unit/ste_scheduler_tb.sv`` drives the scheduler with three engine
models and checks every rule of the specification's section on the
scheduler's ordering rules with a scoreboard: 417 handshakes with 2,642
transcript jobs, 417 each of the early-secret, binder-key, finished-key and
binder jobs (201 binders matching and 216 not), 100 ticket-lane jobs on both
buffers, 56 of them three blocks long, and 43 cancelled details. It passes on
the 1.2 scheduler and on the 1.1 scheduler in the same number of cycles, and it
fails on a scheduler that leaves a context ready after its pick (``context 5:
a second transcript job while one is in flight``). A side-by-side run of the
1.1 and 1.2 schedulers inside the core, outside the committed tests, found no
difference at any port in the twelve bench runs.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off command's coverage and mutant checks ran on the 1.2 RTL at
commit 21392d2 (``signoff run signoff/ste.toml --only
lock,design,bench,coverage,mutants``): all passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - coverage
     - passed: lines 99.89%, branches 98.81%, against 90% each
   * - mutants over all modules
     - 29 of 30 caught (96.7%), 26 more set aside by the rule for a RAM's idle pins
   * - mutants in control logic
     - 18 of 20 caught (90%)

Each survivor got a better test or a reason:

* ``read_last`` inverted in the ticket lane changes which of two waiting
  ticket buffers reads its key first. The interface leaves the order of
  outcomes free, so the bench cannot see it. ``ste_ticket_lane_tb`` now holds
  key writes until both buffers wait and releases them in cycles of both
  parities, and the buffer read less recently must be read first. The mutant
  fails that phase with every seed tried.
* ``go`` stuck at 1 in an engine loads ``a`` in every cycle outside the rounds,
  which corrupts the chain value only when a block comes late. In the core the
  scheduler answers within a few cycles. ``sha_engine_tb`` now answers 16
  multi-block jobs with block latencies of 67 to 160 cycles, and the mutant
  gives a wrong digest for all of them.
* The ingest's ``gen`` loaded at the sequencer's commit response instead of
  its start response changes ``tk_htag`` and ``lk_htag`` only while
  ``tk_valid`` and ``lk_valid`` are low. Both loads read the same word, which
  only a new handshake changes, and the ticket lane and the lookup take the
  tags only at a transfer. A probe run of the twelve bench runs found the two
  values equal in every cycle with either valid high. The mutant is
  equivalent at the ports, and no test is written for it.

Release 1.3
-----------

Release 1.3 bounds a remove's wait behind lookups, as a metal-only ECO on the
1.2 layout (Remove wait ECO). The locked bench stayed as it was in ``tb/``, and
the ECO's sign-off ran the patched bench on the patched copy of the sources.
From release 1.4 both patches are in the sources and the patched bench is the
locked one, so ``make eco-bench`` and the ECO's configuration are gone, and
release 1.3 is rebuilt from its commit, 00bde46.

Remove bound (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 a waiting remove holds the ClientHello stream at the next
message boundary, so its response comes within a bound (interface
specification, section Identity lookup and install). The bench patch
(``eco/tb.patch``) checks that bound and the hold at the ports, and
``make eco-bench`` runs it with the RTL patch on a copy of the sources. The
twelve runs of ``design.json`` stay as they are, and the new cases join the
``identity``, ``backpressure``, ``resets`` and ``abort`` runs. The generator in
the patch writes every case file, so ``make cases-check`` holds inside the
copy.

How the bound is checked
^^^^^^^^^^^^^^^^^^^^^^^^

The bench measures each REMOVE write that answers OK. Its window runs from the
first clk edge after the ``ring_clk`` edge that takes flit 0 of the write to
the last clk edge before flit 0 of the response leaves, counted in clk edges
with both ends included. An idle remove has a window of 76 or 77 edges.

The interface gives the bound from edge A, where the write reaches the core,
to the write of the tag word. The reference model (``model/ste_model.py``)
turns it into a bound on the window as follows.

.. list-table::
   :header-rows: 1

   * - part of the window
     - clk edges
     - from the interface
   * - first edge of the window to A
     - at most 39
     - 40 ns plus at most five clk cycles after flit 0 is taken
   * - A to the tag word's write
     - D + 7, or D + 11 with an install in the window
     - the latest edge of the tag write
   * - tag write to the last edge before the response
     - at most 45
     - two clk edges, then at most five ``ring_clk`` cycles
   * - each cycle of ``vd_ready`` low in the window
     - 1
     - the term for a full verdict queue, counted for every low cycle

D is the sum of the interface's terms for the case: 17 cycles for the
IDENTITY message's own steps, 17 for one message ahead of it, and 72 for the
results that the sequencer can take ahead of each of the four requests of the
two messages (8 engine events and 12 HMAC job details of 3 cycles, 2 ticket
outcomes and a lookup result of 4). This gives D = 322 and a window of at most
413 edges. Behind a ``ch_first`` TRANSCRIPT that waits for its context's
key-chain HMAC, D adds 313 cycles for the HMAC's drain and 65 for one queued
transcript block, so D = 700 and the window is at most 791 edges. Behind a
``ch_first`` that waits for its context's ticket check, D adds 546 for the
check's drain and 65 for one block, so D = 933 and the window is at most 1,024
edges. The figures are constants of the reference model, named after the
interface's terms. Every REMOVE that the generator sends with status OK
carries its bound in the case file, the 1.1 cases included. The bench fails
the run as soon as a window passes its bound by two ``ring_clk`` periods and
checks the exact figure when the response is seen.

The order groups check the hold as well. The REMOVE reaches the core at the
latest 39 edges into its window (edge A). A message or install can still be
transferred at A + 3 and comes before the remove, so from edge 43 of the
window on ``ch_ready`` is low at every message boundary and ``ins_ready`` is
low until the first edge after C.
An event of the group taken from that edge on must therefore come after the
remove, at least two edges after C, and a verdict that puts it before the
remove fails the run as a remove order error.

Each run prints the longest window of each case as ``FIGURE
remove_window_max_cycles_<case>`` and the longest of the run as ``FIGURE
remove_window_max_cycles``.

Cases
^^^^^

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it must show
   * - ``identity``
     - ``stream``: 96 IDENTITY messages offered back to back on open
       contexts, every eighth a lookup of the removed identity, and the
       REMOVE written 40 cycles into the stream
     - the window within 413 edges, and one edge C for the twelve lookups of
       the identity with the hold applied
   * - ``identity``
     - ``modelcex``: the bank pipeline model's counterexample of the 1.2 rule,
       120 IDENTITY messages offered from the REMOVE's first flit on, so that
       a new lookup is taken before the one ahead of it reaches the table
     - the same as ``stream``, for 15 lookups of the identity
   * - ``identity``
     - ``boundary``: a lookup, a message of several beats right behind it and
       two more lookups, sent 10 to 41 cycles after the first flit in steps
       of one cycle, the message a TRANSCRIPT of four beats or an IDENTITY of
       three beats (64 trials)
     - every beat of the message taken, the window within 413 edges, and one
       edge C for the three lookups with the hold applied
   * - ``identity``
     - ``agents``: two agents' REMOVEs back to back while 24 lookups of other
       identities arrive, then two agents' REMOVE_ID words interleaved so
       that the words written last make a third live identity
     - back to back, both identities removed and each window within 413
       edges; interleaved, only the identity of the words written last
       removed, as the interface states
   * - ``abort``
     - ``rmfirst``: context 9's ``ch_first`` TRANSCRIPT waits at the head of
       the block for its key-chain HMAC, 150 and 300 cycles after the lookup,
       with an IDENTITY of the removed identity taken behind it
     - the window within 791 edges, the lookup behind the ``ch_first``
       before the remove and one after the response after it
   * - ``backpressure``
     - ``rmvdhold``: ``vd_ready`` held low for 4,000 cycles while eight
       handshakes' verdicts come from the engines, eight PROTOCOL verdicts
       and a stream of 24 IDENTITY messages fill the queue, with the REMOVE
       150 cycles into the stream and again 2,000 cycles in, once the queue
       is full and the stream has stopped
     - the window within its bound with the ``vd_ready`` term, and one edge C
       for the lookups of the identity with the hold applied
   * - ``identity``
     - ``behind``: context 5's ``ch_first`` TRANSCRIPT waits for the ticket
       check of its 162-byte TICKET, with context 3's IDENTITY taken behind
       it and the REMOVE after that beat (two rounds)
     - the window within 1,024 edges, and the lookup behind the ``ch_first``
       before the remove
   * - ``resets``
     - ``rmreset``: a REMOVE waiting behind a held ``ch_first`` is met by a
       core reset and, in a second round, by a ring reset. A beat waits for
       the first cycle after each reset. After the core reset the first ring
       access after the walk is a REMOVE, while lookups arrive.
     - OK or NOT_READY for the REMOVE at the core reset, the waiting beat
       and install taken at edge 261, the REMOVE after the walk within its
       bound; after the ring reset, the beat taken within 790 cycles of the
       lookup ahead of the REMOVE and the identity removed after a second
       REMOVE

Results
^^^^^^^

Seeds are those of ``design.json``. The 1.6 column is ``make bench`` at
db5404c, where the remove is taken no earlier than A + 4, which shortens
``agents``. The 1.3 column is ``make eco-bench
ECO_VARIANT=tbfix``, and the 1.2 column is the same bench patch on the 1.2 RTL
(``make eco-bench ECO_VARIANT=tbfix12 ECO_PATCHES=eco/tb.patch``).

.. list-table:: Longest window of each case, clk edges
   :header-rows: 1

   * - case
     - bound
     - release 1.6
     - release 1.3
     - release 1.2
   * - ``stream``
     - 413
     - 102
     - 102
     - 18,121, failed
   * - ``modelcex``
     - 413
     - 93
     - 93
     - 5,791, failed
   * - ``boundary``
     - 413
     - 111
     - 111
     - 111
   * - ``agents``
     - 413
     - 93
     - 102
     - 102
   * - ``behind``
     - 1,024
     - 468
     - 468
     - 468
   * - ``rmfirst``
     - 791
     - 315
     - 315 (162 at 300 cycles)
     - 315
   * - ``rmvdhold`` (seed 6, 16)
     - 413 plus ``vd_ready`` low
     - 110, 102
     - 110, 102
     - 340, 331, failed on order
   * - ``rmreset`` (seed 8, 18)
     - 413
     - 94, 93
     - 94, 93
     - 119, 119
   * - the 1.1 cases
     - 413
     - 76 or 77
     - 76 or 77
     - 76 or 77

All twelve runs passed on the 1.3 RTL in 27.4 s of simulation. The
``identity`` run grows to 222,144 cycles and 4.6 s. On the 1.2 RTL three runs
fail (27.1 s in all). In ``identity`` the ``stream`` and ``modelcex``
responses pass their bound of 413 edges, and their lookups taken from edge 43
of the window on came before the remove. In both ``backpressure`` runs the
third lookup of the first ``rmvdhold`` group was taken after edge 43 and still
came before the remove. With the ticket drain and the request waits left out
of the model (a bound of 190 edges for ``behind``), the ``identity`` run fails
on both ``behind`` windows, so that check is seen to fail.

What the bench does not see
^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Where ``ch_ready`` falls for the remove cannot be told at the ports from a
  stall of the block's two-beat input queue, which also happens inside a
  message. The bench checks that every message is taken to its last beat and
  applies the hold to the order groups. A simulation with a probe on the
  ingest, which is not part of the bench, showed that in the ``boundary``
  sweep at seed 3 the remove found a lookup still on its way in 44 of the 64
  trials. In 33 of them a message was part-way through its beats, in 3 a
  message's first beat was taken in the cycle in which the remove arrived,
  and in 5 a last beat was taken in the cycle before. Every such message was
  taken to its last beat.
* In ``rmvdhold`` the stream stopped before the engines' verdicts filled the
  queue, so no lookup was held behind a full queue and the ``vd_ready`` term
  of the bound was not reached. The second REMOVE of the case found the
  block empty and took 77 edges.
* The count of 23 results ahead of each request is argued from the RTL and
  is not model-checked, and no case fills the event queue with an IDENTITY
  behind it. The longest windows stay far inside the bounds (102 against 413,
  468 against 1,024), so the bench does not show how tight the figures are.
* No case places a lookup at exactly A + 3 with A at its latest arrival, so
  the hold edge of 43 is checked only where the groups' events happen to fall.
* ``behind`` has every engine free when its check is issued, so the engine
  wait that the interface leaves out is not reached.

Protocol model
~~~~~~~~~~~~~~

The bank pipeline model bounds a lookup's delay by D and checks the remove's
age against D + 10 as an invariant (specification, section on the protocol
models). ``make model`` runs release 1.3's rule, which passes, and release
1.2's rule as ``bank_release_1_2``, which must fail and does, on a trace in
which a new IDENTITY message is taken at every second edge. That trace is the
``modelcex`` case above.

Gen mutant
~~~~~~~~~~

The equivalence checker proves the ingest's ``gen`` mutant equal to the RTL
from a core reset at the ingest's ports, with ``lk_htag`` and ``tk_htag``
masked by their valids and the sequencer held to its contract with the ingest
(one answer for each request, and a commit answered with the generation of
the message's start). The masking is sound because the lookup and the ticket
lane take the tags only at a transfer. The contract holds because only a start
that opens a handshake writes a new generation, which was read in the RTL and
is not proved. An attempt with the real sequencer in the proof had no answer
within 600 s, twice. ``make gen-mutant-proof`` reruns the proof on the
present ingest (EQUIVALENT in 97 s at 03eae9b's RTL), and ``make
gen-mutant-proof-fault`` must find the difference in a mutant that flips
``lk_htag`` while ``lk_valid`` is high (found in 27 s).

Checks of the ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~

* ``make own-spares`` splits the spare cells into free and used ones. It
  passed on the 1.2 layout with 0 used and 650 free, and on the ECO layout
  with 3 used (``spare_6_5_buf``, ``spare_5_1_buf``, ``spare_1_1_mux``) and
  647 free. Four planted faults (an open input, an unused input moved onto a
  signal, a free spare driving a load and a spare flop clocked from a tie net)
  each made it fail.
* ``make own-reset-x-netlist`` runs the four-state reset bench on a routed
  netlist with the kit's cell models and no timing. It passed on the 1.2 and
  the ECO netlists (seeds 1 to 3). Its planted fault drives the ECO's
  ``remove_pending`` net from a spare flop that holds its own value, and
  ``ch_ready`` is then unknown from cycle 261 after the release.
* ``make eco-paths`` gives the worst setup and hold of the paths through the
  rewired pins on the sign-off's parasitics, by mode and corner.

Results after routing
---------------------

The release run, route-10, rebuilt the block with ``make signoff`` from a
clean checkout and a clean build folder, and ran the sign-off command at its
release bars beside the project's own checks. Its record
(``runs/route-10-release.rst``) gives the verdict and the figures, and
``runs/signoff.csv`` holds the figures that later runs are compared with.
It ended in ``SIGNOFF PASS ste: 30 passed; not applicable: frozen, antenna, rebuilt, levels``. Every own check passed on that layout: clock insertion 348.3 ps and
skew 62.7 ps at SS, the rule report clean, 6.0% SLVT, the record bus two
cycles in the netlist, the abstract leaving every reserved track open but at
supply stacks, scan shift through all 17 chains, and the four-state reset
simulation. The runs before it, and what each one fixed, are in
``runs/runs.rst``.

Route-12, the recorded layout of release 1.2, ran the whole sign-off with
``--record`` and ended in ``SIGNOFF PASS ste: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record``, with the gate-level runs of all
twelve bench entries from four start states on both netlists, equivalence of
the routed netlist with the synthesized one and with the RTL, the coverage and
mutant checks and the faults check (the SRAM gates' two faults among them).
Every own check passed beside it, and ``make own-faults`` saw each own check
fail on its planted fault on that layout. Its record
(``runs/route-12-port-delay-cells.rst``) gives the figures. The release run
of 1.2 is recorded in the README.

Eco2-01, the recorded layout of release 1.3, ran the whole sign-off of
``ste-eco2`` with ``--record`` and ended in ``SIGNOFF PASS ste-eco2: 30
passed; not applicable: antenna, rebuilt, levels, record``, with the patched
bench's gate-level runs on the ECO's routed netlist, equivalence of that
netlist with the patched synthesis and with the patched RTL, coverage (lines
99.89%, branches 98.81%) and mutants (29 of 30, 18 of 20 in control) on the
patched RTL, and the ``frozen`` check against route-12. Every own check passed
on the ECO layout (``make eco-own-checks``). Its record
(``runs/eco2-01-remove-wait.rst``) gives the figures.

The release run of 1.3, eco2-02, rebuilt both layouts from a clean clone of
00bde46 and gave ``SIGNOFF PASS ste: 30 passed`` and ``SIGNOFF PASS
ste-eco2: 31 passed`` at the release bars, with both record checks and both
IR runs with every SRAM active passing. The ECO's scan shift simulation failed
to build in that run, because the two suites of own checks shared its scratch
folder, and both suites passed when run again side by side on the same
layouts after the fix (``runs/eco2-02-release.rst``).

Gate-level reset runs
~~~~~~~~~~~~~~~~~~~~~

In the sign-off run of route-05 (flow at 0c2523b, RTL of c61b7f2), both
``resets`` runs failed on the routed netlist from all four start states and
passed on the synthesized netlist. The bench reported the beat held through a
core reset as taken 262 cycles after ``rst_n`` rose, against 261, and the
install held with it 7,819 and 7,808 cycles after. The block was not at fault.
A repeat of seed 8 with a probe bound into the bench showed the release at
18,945.384 ns, 0.565 ns before the next rising edge of ``clk``. The
synchronizer's first flop took it at that edge (cycle 16,111) and the second
flop one edge later. ``ch_ready`` and ``ins_ready`` rose at edge 260 (cycle
16,370, 19,250.533 ns), as in the RTL, and the held beat and install were
transferred at edge 261. The input buffer on ``rst_n`` and the clock tree are
plain assignments in the zero-delay simulation, so they moved nothing, and the
tag walk through the SRAM models took as many cycles as in the RTL.

The fault was in the bench. Its ready check and its stream driver both run at
the falling edge of ``clk``, and the ready check armed the first-transfer
check. In the model that the simulator built from the routed netlist, the
stream driver ran first at that edge, so the held beat and install went through
unchecked and the check then judged the next beat (edge 262) and the next
install. In the models built from the synthesized netlist and from the RTL, the
ready check ran first. From d65f82c the check is armed at the release and reads
the number of rising edges since the release at the transfer, so the order no
longer matters. The bench also releases ``rst_n`` three quarters of a period
after a rising edge of ``clk``, the phase for which the interface specification
fixes edge 1 as the next rising edge.

The runs below were repeated outside the sign-off command, with its simulator
(Verilator 5.046), its options and its start states (three random and all
ones), on the netlists that it had flattened in route-05.

.. list-table::
   :header-rows: 1

   * - run
     - bench at 4d728cb
     - bench at d65f82c
   * - routed netlist, seeds 8 and 18
     - failed from every start state (sign-off run), and again for seed 8 from the first random state
     - passed from every start state, each held beat and install at edge 261
   * - synthesized netlist, seeds 8 and 18
     - passed from every start state (sign-off run), and again for seed 8 from the first random state
     - passed from every start state, each held beat and install at edge 261
   * - both netlists, seeds 1, 28 and 38
     - not run
     - passed from the first random state
   * - RTL, ``make test`` (model tests, cases, unit benches and the eleven bench runs)
     - passed
     - passed
   * - RTL, ``resets`` with seeds 1, 2, 3, 28, 38, 48, 58 and 68
     - not run
     - passed
   * - RTL in four states from a random start (the simulator of ``make bench-fourstate``), ``resets`` with seeds 8, 18, 1 and 28
     - seed 8 passed at 4d728cb
     - passed

The sign-off command's own gatesim check then ran on the same two netlists
with the bench at d65f82c (``signoff run signoff/ste.toml --only gatesim``).
All 88 runs passed, the eleven entries of ``design.json`` from four start
states on each netlist, and the check failed only because its two ``resets``
rows in ``signoff/pending`` no longer cover a failure and must be removed.

With the expected edge moved to 262 in a local copy of the bench, both RTL
``resets`` runs failed on every held beat and install, so the check is seen to
fail on a wrong count.

That a release while ``clk`` is low is first taken at the next rising edge
rests on the path from ``rst_n`` to the first flop being shorter than the
clock's insertion delay to it, which ``make own-reset-release`` now measures
on every layout (section Project checks). Static timing of the route-05 netlist with its
parasitics gave 41 ps against 289 ps at SS and 22 ps against 180 ps at FF.

Release 1.4
-----------

Release 1.4 rebuilds the block from RTL for a 952 MHz grade and signs the same
layout off at both grades. The bench of release 1.3 is now the locked bench
in ``tb/`` with its case files, and it runs at 1.176 ns in both
configurations, where its REMOVE bounds were counted.

Bench at the grade's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-952mhz`` (``scripts/bench_grade.sh``) simulates the grade at its
own clock. The model counts the remove bound's crossing terms from the period
(interface specification, Identity lookup and install). The target first
writes the cases again at 1.176 ns and compares them with ``tests/cases`` byte
for byte, which shows that the generator is the one behind the locked cases.
It then writes a full case set for 1.050 ns into ``build/bench_952mhz/cases``,
checks that it differs from the locked set only in the REMOVE bounds and the
hold edge (five files equal, and in ``abort``, ``backpressure``,
``identity``, ``resets`` and ``ring`` the bounds 413, 791 and 1,024 become 422,
800 and 1,033 and the hold edge 43 becomes 47), and runs all twelve runs of
``design.json`` at ``+period_ns=1.050`` on it. Last, it runs the locked
``identity`` case at 1.050 ns, which must fail: its hold edge of 43 comes
before A can at that period, and the run ends with eight remove order errors
(groups 19, 20, 39, 41, 42, 46, 48 and 50). At e48df71 the twelve runs passed in 78 s with
the longest windows 476 edges against 1,033 and 324 against 800. CI runs the
target.

A bound cut by one edge does not fail, because every window stays far below
its bound. The hold edge at 1.050 ns still passes at 46 and fails at 44, so
the runs have three edges to spare there.

RTL changes for timing
~~~~~~~~~~~~~~~~~~~~~~

Every change keeps the function at the ports and the cycle counts.

.. list-table::
   :header-rows: 1

   * - change
     - shown by
   * - slot allocation as a pairwise tree
     - equivalence checker at the store's ports (a wrong-order variant is found different)
   * - byte count split at the block boundary
     - equivalence checker at the ingest's ports, and of the whole ingest from a reset
   * - counters with ``vd_ready`` at the last gates
     - equivalence checker at the register file's ports
   * - ``length_partial`` flop
     - bench; an assertion against ``length`` fires in all twelve runs when one update is left out
   * - key S-box byte loaded a step ahead
     - bench, the ticket lane's unit bench (FIPS-197 appendix C.1, SP 800-38A F.2.2, all 256 S-box inputs); an assertion that the key loads only with the start fired when inverted. The equivalence checker gave no answer at the lane and the ticket lane (exit 2), which is no pass
   * - InvMixColumns on the substituted half
     - bench and unit bench; the equivalence checker gave no answer (it needs the invariant that loading and mixing never meet)
   * - MAC compared a cycle early
     - bench, the scheduler's unit bench (a scheduler that shows the MAC only with ``hr_valid`` is caught), and an assertion in the lane that compares the registered result with a fresh compare at every ``hr_valid``; with the scheduler's MAC changed in that cycle, the ``ticket`` run fails on it

The locked bench passed all twelve runs on the changed RTL, with every
``FIGURE`` line equal to the 1.3 RTL's, and the unit benches all nine. The
sign-off command's coverage and mutants checks ran on the changed RTL with the
locked bench alone (no extra bench is listed, so this is the release bars'
draw) and passed: coverage 3 of 3 items, mutants 2 of 2 items, with the same
two survivors as in 1.2 and 1.3, the inversion of ``read_last``'s issue in
the ticket lane, which the lane's unit bench catches, and the ``gen`` load in
the ingest, proved equivalent at the ports under the sequencer's contract.
Neither can be caught by the locked bench.

What has not run
----------------

The following have no result, and nothing above stands in for them:

* for release 1.0, a whole sign-off run with ``--record``: the recorded
  figures came from a run of the checks that give them, and the release run
  compared its own with them. Release 1.2 recorded its figures in a whole
  sign-off run (route-12).

Known weaknesses of the bench
-----------------------------

* The mutant at ``write_release`` in ``rtl/ste_scheduler.sv`` loses a result
  only when two engines finish in the same cycle while the write-back is idle
  and the higher-numbered engine was written last. Before ``writeback``, 1 of
  54 seeded runs caught it. The ``writeback`` run catches it with each of the
  20 seeds tried, but its trials reach that cycle through the cycle counts of the
  present RTL (3 of its 32 trials on the design), so a change of engine or
  scheduler timing can move them off it without any run failing.
* Of the survivors of the draw at 34bf467, the reload of ``issue_slot`` and
  the head gate belonged to the 1.1 scheduler, which release 1.2 replaced. The
  order of ``read_last`` is now caught by the ticket lane's unit bench. The
  enable of a lookup data SRAM stuck at 1 is caught only by the SRAM gate
  check, and the ``gen`` load in the ingest is equivalent at the ports (see
  the release 1.2 section), proved in release 1.3 under the sequencer's
  contract with the ingest, which rests on reading the RTL.
* The bench sees only the ports. It measures the timing that ``latehash``
  needs and fails the run if it does not hold, but the targets of
  ``abortjob``, ``vdfull`` and ``straddle`` rest on cycle counts of the
  present RTL. A probe inside the block, run once outside the bench at
  4d728cb, showed that each ``ch_first`` of ``abortjob`` landed in the
  binder-key or finished-key HMAC of context 9, that in the two rounds looked
  at context 20 then took the key-chain slot that the aborted handshake freed,
  that the TICKET of ``vdfull`` was taken with 12 verdicts queued, and that
  the pool had no free slot in 2,112 cycles of ``straddle`` and in over
  14,000 of ``poolpad`` (seed 6). A change of engine, scheduler or ingest
  timing can move these cases off their targets without any run failing.
* In ``abortjob``, where a ``ch_first`` meets a handshake whose BINDER is in,
  the bench accepts the handshake's own verdict or ABORTED. Both such rounds
  gave ABORTED, so the other branch of that race has not been seen.
* Every core reset of the bench is released in the low phase of ``clk``. A
  release while ``clk`` is high, where edge 1 may be either of two edges, is
  not run, and no zero-delay simulation can show which edge takes it.
* ``ring_rst_n`` has no such phase rule yet. The bench moves its release at
  least 50 ps off the rising edges of ``ring_clk``, which does not allow for
  the ring clock's insertion delay.
* The remove's response that leaves before its tag write is not seen at the
  ports, because the response crosses to ``ring_clk`` and takes far longer
  than the three cycles of the write. A lookup sent after the response cannot
  reach the table before the write.
* The ``overlap`` sweep places the install by cycle counts of the present RTL
  (the remove took effect at the 39th clk edge of its window in every seed). A change of the request path can move the sweep off the take
  without any run failing, and which stage of the install the remove met is
  not seen at the ports.
* Lookups sent 6 or 12 cycles apart held the remove until the last of eight
  had passed (6 cycles apart, C came more than 110 clk edges after the first
  flit, against 39 with no lookups). The 1.2 interface allowed this, so the
  ``window`` group spaces its lookups 20 cycles apart. Release 1.3 bounds the
  wait, and its ``stream`` case checks the bound.
* Removes from two agents (review row E10) were not tested in 1.1 and 1.2.
  The release 1.3 bench adds the ``agents`` case. After a ring reset in a
  REMOVE, lookups before the next core access are not checked.
* The grade's case set changes only the REMOVE bounds and the hold edge. The
  ring reset's window in the ``resets`` cases (790 cycles) and the delays of
  the ``overlap`` and ``boundary`` sweeps were set at 1.176 ns, and it was not
  checked that the sweeps still span edge A at 1.050 ns.
* A TICKET that reaches the block while both ticket buffers wait for their
  HMAC stops the stream, as the ticket lane's interface allows. A first form
  of the ticket ``latehash`` case, with three ticket handshakes ahead of it,
  missed its 300-cycle window by 82 cycles for this reason, so the case now
  keeps the engines busy with open transcripts instead.

Release 1.5
-----------

Release 1.5 adds ``ste-compact``, the 1.4 netlist in a 200 x 320 um outline.
The RTL, the bench and the cases are those of release 1.4, so the function
checks of the sign-off run once on the shared RTL and again in each
configuration's whole run. What is new is checked on the layouts.

.. list-table::
   :header-rows: 1

   * - check
     - what it shows
   * - ``make layout-sums``, ``make layout-sums-final``
     - release 1.4's placed DEF, and its final DEF, final netlist and abstract,
       equal grade-03's (``tests/cases/ste_layout_sums.txt``). CI runs the
       first, ``make signoff`` the second. A copy of the placed DEF with one
       byte changed fails it (``make own-fault-layout-sums``).
   * - own floorplan and outline checks, per layout
     - the derivative's die is exactly 200 x 320 um and its utilization lies in
       its own band; a 160 x 400 um die (``make own-fault-outline-size``) and
       an SRAM moved 20 um (``make own-fault-floorplan-macro``) fail them
   * - own pin check against two tables
     - names, edges and order against the 1.0 table, positions against the
       derivative's table; a pin moved to another edge fails the first
       (``make own-fault-pin-edge``)
   * - four-state reset on the routed netlist
     - on the derivative's first layout (compact-01) it found ``vd_valid``
       unknown from 133 cycles after reset. The scan stitch had moved a slew
       buffer that also drove four functional loads of the chain's old end,
       so the netlist no longer matched the RTL. The stitch was fixed
       (``runs/compact-01-attempt-a.rst``), and the check passed on compact-02.
       Release 1.4 rebuilt with the fix equals grade-03, where it passed.

The equivalence proved in CI is that of the placed netlist, which is taken
before the scan stitch, the tree and the ECO. Only the sign-off's equivalence
of the final netlist and the four-state reset run of the routed netlist see
a netlist change made after placement, and ``make signoff`` runs both on
both layouts.
