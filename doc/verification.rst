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

A run counts as done only where its result is recorded. At the time of writing
only the protocol models have a recorded result. No run of the top-level bench,
the unit benches, the project's own checks or sign-off is recorded yet, so each
is listed below as planned.

Top-level bench
---------------

``model/gen_cases.py`` writes the cases into ``tests/cases``, and
``make cases-check`` regenerates them and compares. ``make bench`` builds the
bench as the sign-off builds it and runs every entry of ``design.json``. A run
passes when its log ends with ``BENCH PASS``. Every run checks, in every cycle,
that each record-bus bit equals the west input two cycles earlier. Expected
verdicts wait in one queue per context, so a missing or an extra verdict fails
the run, and where the interface lets a race end two ways the bench accepts
either.

.. list-table::
   :header-rows: 1

   * - run (seed)
     - what it drives
     - what it must show
     - state
   * - ``workload`` (1)
     - sustained ticket resumptions, 760-byte transcripts sent whole, 130-byte tickets, many contexts in flight
     - ``FIGURE cycles_per_decision`` in steady state (first and last 16 decisions left out) and ``FIGURE sha_engines`` read over the ring. Their product is at most 2,200. The run also gives the activity for power.
     - planned
   * - ``ticket`` (2)
     - format rules (N from 32 to 112, a 178-byte ticket and one of 179), key and MAC failures, the RFC 8448 resumption PSK in a ticket, tickets in flight on many contexts, key slots rewritten
     - each code of the ticket path and the fields of its verdict
     - planned
   * - ``identity`` (3)
     - hits and misses in both banks and ways, near-matching identities, bursts of lookups
     - IDENTITY_MISS, the bank and way fields, replacement by a matching install
     - planned
   * - ``order`` (4)
     - installs and lookups meeting on one set: same cycle, one cycle apart either way, evictions, two installs in consecutive cycles, one tag twice
     - each lookup sees the latest install transferred before or with it
     - planned
   * - ``protocol`` (5)
     - first message not a TRANSCRIPT, messages on a free context, missing TICKET or BINDER, repeated and out-of-order messages, ``ch_first`` on an open context, wrong IDENTITY and BINDER lengths, transcripts in many pieces, the 65,535-byte limit and one byte more
     - the handshake table of the interface specification
     - planned
   * - ``backpressure`` (6, 16)
     - random ``ch_valid``, ``ins_valid`` and ``vd_ready``, verdicts held until the queue fills, every context holding a partly filled slot, long transcripts
     - no lost or repeated verdict, no deadlock
     - planned
   * - ``ring`` (7)
     - every register, BAD_ADDRESS, forwarding of other nodes' flits, key commits, a slot rewritten while a ticket uses it
     - the register table and the key commit rule
     - planned
   * - ``resets`` (8, 18)
     - each reset alone in mid-traffic, a long core reset probed from the ring, a ring reset in each cycle of a core access and of a ring access, both resets together, each at its minimum length
     - NOT_READY during the core reset and walk, the first transfer of each port in its first allowed cycle, the record bus undisturbed
     - planned
   * - ``abort`` (9)
     - ``ch_first`` while a ticket HMAC runs, while the transcript is hashed, after a lookup, after the BINDER, three times in a row, and neighbours that take the freed slots
     - ABORTED for each old handshake, clean results for the new ones and the neighbours
     - planned

Two more runs of the bench are made in four states by ``make bench-poppy``: the
``identity`` run, and the ``resets`` run from a random start state of
``ste_top``. Both are planned.

Tests from the models
~~~~~~~~~~~~~~~~~~~~~

Each counterexample of the protocol models becomes a case of the bench. The
case names below are those the bench should carry, and "to add" marks a case
that the generator does not have yet.

.. list-table::
   :header-rows: 1

   * - counterexample
     - bench case
     - generator
   * - PSK or BINDER written over the final transcript block before it is hashed
     - ``ticket`` case ``latehash``: a 744-byte transcript, a 130-byte ticket and its BINDER back to back on one context while other contexts keep every engine busy, so the last transcript compression starts after the BINDER
     - to add
   * - the same, with the PSK of a lookup that returns in three cycles
     - ``identity`` case ``latehash``
     - to add
   * - a straddling beat when every context holds a partly filled slot
     - ``backpressure`` case ``poolfull``
     - present
   * - two-block padding with an empty pool (argued, not modelled)
     - ``backpressure`` case ``poolpad``: every context with 56 to 63 bytes in its last block, then its TICKET or IDENTITY
     - to add
   * - result of an aborted handshake taken by its successor
     - ``abort`` cases of each round (abort while the transcript is hashed, while the HMAC runs, after the BINDER)
     - present
   * - a verdict with no place in the queue
     - ``backpressure`` case ``vdhold``, and ``protocol`` case ``vdfull``: ``vd_ready`` held low until the queue has three places, then a ``ch_first`` on a busy context whose first message is a TICKET, while another context's BINDER follows a failed key check
     - ``vdhold`` present, ``vdfull`` to add
   * - lookup not held behind an install in its read cycle
     - ``order`` case ``before``
     - present
   * - lookup first in a tie with an install
     - ``order`` cases ``same``, ``samerep``, ``sameoth``, ``sameev``
     - present

Two rules that the models settled need cases of their own. ``protocol`` case
``failbind`` (to add) sends a BINDER of 31 bytes after a failed key check and
expects PROTOCOL, and a ``ch_first`` after a failed check with no BINDER and
expects ABORTED. In ``abort`` after the BINDER, the bench must accept either the
old handshake's own verdict or ABORTED, but exactly one.

Unit benches
------------

``make unit-test`` builds and runs each bench in ``tests/unit`` in Verilator.
A bench passes when its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - bench
     - unit
     - state
   * - ``sha_engine_tb``
     - SHA-256 engine: plain and HMAC jobs against known answers, 65 cycles back to back
     - planned
   * - ``ste_ticket_lane_tb``
     - ticket lane: formats, key and MAC checks, PSK, key writes during tickets
     - planned
   * - ``ste_lookup_tb``
     - identity lookup: tag walk, installs, lookups and their order
     - planned
   * - ``ste_ring_tb``
     - ring node, crossing and register file
     - planned
   * - ``ste_record_stages_tb``
     - record-bus stages
     - planned
   * - ``ste_clock_gate_tb``
     - clock-gate wrapper, reset forcing the enable
     - planned
   * - ``ste_core_tb``
     - the core on its smoke and throughput cases
     - planned

``make model-test`` runs the reference model's known-answer tests (SHA-256,
HMAC, HKDF, the resumption binder of RFC 8448, AES-128 and its inverse key
schedule). It is planned.

Protocol models
---------------

``make model`` runs ``model/murphi/run.sh`` outside CI. The script compiles each
verifier with ``-O2 -mcx16``, stops any run after five minutes as a failure,
and runs each hazard of the first plan on its own, which must be caught. A
hazard run uses one thread, so that its search is breadth-first and gives the
same shortest counterexample each time. The state counts below repeated exactly
on a second run. The specification describes what the models check, their
counterexamples and what they leave out.

.. list-table:: Last run (``make model``, 2 minutes 33 seconds in all, 4 threads)
   :header-rows: 1

   * - run
     - result
     - states
   * - ``messages``
     - passed, every cover reached
     - 2,526,922 in 77 s
   * - ``bank_pipeline``
     - passed, every cover reached
     - 111,178 in 11 s
   * - ``messages_plan``
     - caught: PSK written over a transcript block that is not hashed
     - 1,728
   * - ``messages_shared_key_slot``
     - caught: PSK written over a transcript block that is not hashed
     - 1,728
   * - ``messages_whole_beat_wait``
     - caught: deadlock
     - 4,685
   * - ``messages_no_discard``
     - caught: result of an ended handshake taken by its successor
     - 3,413
   * - ``messages_direct_verdict``
     - caught: verdict queue overflow
     - 599,794
   * - ``bank_no_hold``
     - caught: lookup hit differs from the latest install before it
     - 260
   * - ``bank_lookup_first_in_tie``
     - caught: lookup hit differs from the latest install before it
     - 287

Project checks
--------------

These scripts measure the targets that the sign-off command does not. Each has
a planted fault that it must be seen to fail on (``make own-faults``).

.. list-table::
   :header-rows: 1

   * - target
     - check
     - state
   * - clock insertion at most 350 ps, skew at most 80 ps, clock slew, in every mode at SS and FF
     - ``make own-clock``
     - planned
   * - SLVT at most 28% of cells
     - ``make own-vt-mix``
     - planned
   * - outline 1.6:1, long side north to south, 52% utilization
     - ``make own-outline``
     - planned
   * - rule report: reserved tracks, clock layers, padding
     - ``make own-rules``
     - planned
   * - record bus at exactly two cycles in the netlist
     - ``make own-record``
     - planned
   * - scan shift through every chain
     - ``make own-scan``
     - planned
   * - no unknown control output after reset, in four states
     - ``make own-reset-x``
     - planned
   * - floorplan, pin sides, macro orientation, chains and layers of the placed design
     - ``make flow-check`` (in CI)
     - planned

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
