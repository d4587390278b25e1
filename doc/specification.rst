Swellfish-STE specification
===========================

Swellfish-STE decides, for each resuming ClientHello that a handshake cluster
hands it, whether the offered pre-shared key is genuine. It authenticates and
decrypts a session ticket or looks up an opaque identity, derives the binder
key through the TLS 1.3 key schedule, and accepts only if the binder HMAC over
the partial-transcript hash equals the binder that the client sent. The block
also carries the chip's 512-bit record bus through two register stages and
answers register accesses on a 16-bit ring. The chip carries eight copies, one
per handshake cluster.

The block is one flat level named ``ste`` with the top module ``ste_top``, on
ASAP7, with three SHA-256 engines and 19 SRAMs. Release 1.0 closed at 850 MHz
with 70,307 placed cells (run place-03). From release 1.4 one layout, built at
952 MHz, is signed off at both 952 MHz and 850 MHz (Speed grade at 952 MHz,
below). What you see at its ports and registers is specified in the
interface specification, and this document does not repeat it. It describes
how the block is built: units, memories, ordering rules, throughput, floorplan,
clocking and power.

Function
--------

Each handshake context (128 of them, named by ``ch_ctx``) runs one handshake
at a time. The transcript bytes are hashed as they arrive. The TICKET or
IDENTITY message closes the transcript and starts the key check, which yields
the resumption PSK. The PSK then goes through the key schedule of RFC 8446,
section 7.1, to the binder key and the finished key, and the binder is the HMAC
of the finished key over the transcript hash. All hashing is SHA-256 and runs
on a shared set of engines.

.. list-table:: SHA-256 compressions of one resumption (workload sizes)
   :header-rows: 1

   * - step
     - work
     - compressions
   * - transcript
     - running hash of a 760-byte partial ClientHello
     - 13
   * - ticket
     - HMAC over key name, IV, length and a 64-byte encrypted state, AES-128-CBC decryption of the state
     - 5
   * - early secret
     - HMAC with the all-zero salt, whose inner and outer first blocks are constant midstates
     - 2
   * - binder key, finished key
     - HKDF-Expand-Label ("res binder", Hash("")), then ("finished", "")
     - 4 + 4
   * - binder
     - HMAC of the finished key over the transcript hash
     - 4

A ticket resumption costs 32 compressions and an identity resumption 27. The
workload's ticket is 130 bytes. The largest accepted ticket is 178 bytes (a
112-byte state), which costs 6 compressions and 7 AES blocks.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.176 ns (850.3 MHz), or 1.050 ns (952.4 MHz) in the faster grade
     - every unit but the ring slave
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ring node and its half of the register crossing

The SDC clock names equal the port names. Uncertainty is 35 ps for setup and
10 ps for hold on both clocks, and cells and nets are derated by 5% early and
late. Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF.

Two modes are timed. In ``func`` the pin ``scan_en`` is 0. In ``shift`` it is
1 and both clocks run at 100 MHz, every port then held to 4.0 ns. Capture uses
the functional constraints. Every flop is a mux-scan flop, so no flop has an
asynchronous reset. The 16 scan chains on ``clk`` and the one on ``ring_clk``
are stitched by location after the first global placement, and no chain mixes
the clocks or ends on the first stage of a synchronizer.

Clock gates are kit ICG cells behind ``ste_clock_gate``, whose test enable is
``scan_en``. The wrapper ORs its domain's synchronous reset into the enable, so
a reset reaches every gated flop. Gates stop each SHA-256 engine between jobs,
the AES lane, the ticket buffers, the request registers of the lookup and the
context table by groups of contexts. The record-bus stages have neither a gate
nor a reset.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low at the pins. Each
passes a two-flop synchronizer (``ste_reset_sync``) in its own domain and then
acts as a synchronous reset. Because the synchronizer's flops have no reset of
their own, a domain enters and leaves reset two of its clock edges after the
pin changes.

You get the minimum length of a reset by counting the edges that must see it.
For the core these are two synchronizer stages, one edge for the clock gates
(their latch takes the reset-forced enable during the low phase, so the gated
flops are reset one edge later) and one edge for the pin's fall, which is not
aligned to the clock. Every control flop is then cleared at once, so no
pipeline needs further flushing. SRAM contents are not reset, which is why the
tag words are cleared by a walk after the reset instead. Four edges are
4.7 ns at 850 MHz but 40 ns when ``clk`` runs at 100 MHz, as in scan shift, so
the core's minimum is 40 ns. The ring side needs nothing of this pulse. It
learns of the core reset from ``core_ready``, which stays low through the reset
and the walk (at least 256 cycles, 301 ns) and reaches ``ring_clk`` through a
two-flop synchronizer in three ring edges at most.

.. list-table:: Reset lengths and first transfers
   :header-rows: 1

   * - reset
     - minimum low time
     - derivation
     - first transfer after release
   * - ``rst_n``
     - 40 ns
     - 2 synchronizer edges, 1 clock-gate latch edge, 1 edge of pin alignment, at the 100 MHz test clock
     - ready high after the 260th ``clk`` rising edge counted from the first edge that samples the release (2 synchronizer edges, the 256-cycle tag walk, the ready registers), so a held transfer is taken at edge 261. A release while ``clk`` is low fixes that first edge (see the interface specification, Resets)
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - 2 synchronizer edges, 1 edge of pin alignment, 1 edge for the reset to act
     - first flit at the third ``ring_clk`` rising edge after a release while ``ring_clk`` is low, and at the second or the third after any other release (see the interface specification, Resets)

A reset of one domain alone leaves the other running. While the core is in
reset or walking its tags, ``ch_ready`` and ``ins_ready`` stay low, the ring
node keeps forwarding flits and core registers answer NOT_READY. A ring reset
drops the flits in flight, and a core access that it cuts off is finished
quietly on the core side. The four-phase crossing (``ste_ring_cdc``) performs
an access only after it has seen the request low, and acknowledges only a
request that stayed high through the access, so a request withdrawn by either
reset has no effect on later accesses. The record bus is never reset.

Units
-----

.. list-table:: Units, modules and sizes
   :header-rows: 1

   * - unit
     - modules
     - contents
     - cells planned (estimate)
     - cells synthesized (c61b7f2)
     - cells synthesized (release 1.2)
   * - SHA-256 engine, ``SHA_ENGINES`` copies (3, within 3 to 6)
     - ``sha_engine``, ``sha_round``, ``sha_schedule``, ``sha_precompute``, ``sha_csa``, ``sha_round_constant``
     - one round a cycle, a 16-word schedule window, ``h + K + W`` and ``d + h + K + W`` added a cycle ahead, a second digest register so that a whole HMAC runs back to back on one engine
     - 6,000 each
     - 7,005 to 7,070 each, 21,083 for three
     - 20,377 for three
   * - job scheduler
     - ``ste_scheduler``
     - per-context chains of queued blocks, HMAC and finalization jobs, engine assignment, block fetch, write-back
     - 2,000, corrected to 6,600 in release 1.2 (see below)
     - 8,552
     - 6,615
   * - sequencer
     - ``ste_sequencer``, ``ste_verdict_queue``
     - 128-context state table, message checks, key-schedule steps, binder compare, verdict queue of 16
     - 5,000
     - 3,017 (1,107 and 1,910)
     - 3,253 (1,083 and 2,170)
   * - ingest and hash-context store
     - ``ste_ingest``, ``ste_hctx_store``
     - two-beat input queue, block assembly in the shared block pool, SHA-256 padding, SRAM arbitration
     - 4,500
     - 6,763 (4,414 and 2,349)
     - 6,715 (4,262 and 2,453)
   * - ticket lane
     - ``ste_ticket_lane``, ``ste_ticket_buffer``, ``ste_aes_inv_lane``, ``ste_aes_inv_key``, ``ste_aes_sbox_inv``, ``ste_aes_sbox``, ``ste_aes_gf_inv``
     - two 178-byte ticket buffers, key-slot check, AES-128 inverse cipher with its inverse key schedule and composite-field S-boxes
     - 8,500
     - 8,523
     - 8,536
   * - identity lookup
     - ``ste_lookup``
     - two banks of two ways, tag compare and way select in the SRAM read cycle, installs and removes in order with lookups, tag-clear walk
     - 2,500
     - 2,159
     - 2,199
   * - ring slave
     - ``ste_ring_node``, ``ste_ring_cdc``, ``ste_regs``
     - flit parser with hop-count addressing, ID, CAPABILITY and STATUS, request and acknowledge crossing, core register file
     - 1,500
     - 2,210 (299, 260 and 1,651)
     - 2,207 (302, 233 and 1,672)
   * - record-bus stages
     - ``ste_record_stages``
     - 2 x 536 flops, exactly two cycles west to east
     - 1,300
     - 1,608
     - 1,072
   * - top and wrappers
     - ``ste_top``, ``ste_core``, ``ste_reset_sync``, ``ste_sync2``, ``ste_clock_gate``, ``ste_sram_*``
     - port wiring, reset synchronizers, the engine, lane and SRAM clock gates, SRAM wrappers
     - (in the units)
     - 16
     - 17 (the SRAM gates are counted in their units)
   * - between units
     -
     - logic that the synthesis optimized across unit borders, mostly inverters and and-or gates on the nets between units
     - (none)
     - 7,251
     - 6,243
   * - total
     -
     -
     - 49,000 (four engines)
     - 61,182
     - 57,234

The planned figures are the estimates made before the RTL was written. The
synthesized figures come from one synthesis of the whole design in which
every module was kept as a level of its own while logic was still optimized
across the levels (``make synth-units``). Its total equals the cell count of
the flat synthesis, and the cells that the optimization left between the units
are counted in a row of their own. The counts are taken before the scan swap,
and the SRAMs are not counted. The release 1.2 column was measured at commit
21392d2, which synthesizes at high effort. The same measurement of release 1.1
(commit 61eeab0, default effort) gave 61,783 cells, 8,626 of them in the
scheduler.

Release 1.2 took 4,549 cells out of the synthesis. The scheduler's chain table
was rebuilt (2,011 fewer), the record bus's second stage holds the complement
so that no inverter sits between the stages or at the ports (1,072 fewer), and
synthesis at high effort took about 1,000 more. The 19 SRAM clock gates add 19.

.. list-table:: Scheduler cells by structure, synthesized alone with three engines
   :header-rows: 1

   * - structure
     - release 1.1
     - release 1.2
   * - chain table: 2,448 flops (head 896, link 896, chain state 256, linked, closing and HMAC-ready 384), their write and read logic, 256 clock gates
     - 6,730
     - 5,337
   * - write-back: 256-bit digest select, binder compare
     - 1,228
     - 1,231
   * - block fetch, with the 512-bit block select
     - 703
     - 698
   * - event queue
     - 477
     - 488
   * - job issue, with the 256-bit key select
     - 344
     - 337
   * - candidate scan
     - 48
     - 172
   * - logic shared between structures
     - 540
     - 255
   * - total alone
     - 10,070
     - 8,518

The scheduler's size comes from its chain table. Each of the 128 contexts
keeps the head of its chain of queued blocks, and each of the 128 pool slots
the link to the next, in 1,792 flops with 256 clock gates and two 128-way
reads of 7 bits. In release 1.1 the four 128-bit state vectors were each
written at up to four addresses a cycle, with a decoder for each, which cost
about three cells a bit. Release 1.2 gives each context one clock-gated entry
(idle, ready, head) and each slot one (linked, link), each written through a
single shared address a cycle, and one read serves both the append and the
pick. The function itself needs more than the planned 2,000 cells, and more
than the 4,000 that release 1.2 aimed at: the chain table's flops and reads
alone come to about 4,000 cells in the design, and its state cannot move into
an SRAM, because the pool and midstate SRAMs have no spare words and the
lengths word has only four spare bits. The planned size is therefore
corrected to 6,600 cells.

Scheduler ordering rules
~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler keeps these orders, and its unit bench checks each one with a
scoreboard:

* The blocks of one context are compressed one at a time in the order in which
  they were appended, each starting from the chain value that the previous
  block's result wrote.
* A context's transcript-done event comes only after its last block is written
  back.
* Each HMAC request gives at most one job, after its detail response. The key
  chain runs early secret, binder key, finished key and binder, and each step
  takes the key that the step before it wrote.
* Events reach the sequencer in write-back order, and none is lost.
* Each engine's block responses come in the order of its requests.

Nothing orders different contexts, or one context's transcript jobs against
its HMAC jobs.

``SHA_ENGINES`` was set after the first trial placements to the value within 3
to 6 that brings the placed count nearest 50,000. Four engines placed 78,180
cells (place-01) and three 71,252 (place-02), so ``SHA_ENGINES`` is 3 from
commit f8fcc42. No count comes near 50,000, and 3 is the least that the range
allows. At c61b7f2 the design has 61,182 cells after synthesis and 70,307
placed, of which 5,268 are buffers, besides 8,177 taps and end cells, and 7.3%
of the placed cells are SLVT (place-03). The placed count is about 40% above
the 50,000 of the requirements.

The S-box is the composite-field design of A Compact, Low Power AES Core on
180nm CMOS Process, section III. The LFSR substitute of the light-weight AES
paper is not AES and is not used. The lane decrypts the two CBC blocks that
hold the PSK side by side. Eight S-boxes take half a block a cycle, so a round
of both blocks takes four steps. The S-box outputs are registered, which splits each half-block
round over two cycles, and the other block's two steps cover the extra cycle.
The key schedule holds all four SubWord bytes before it steps the key, so its
S-box is off the key register's input. A ticket then takes 45 cycles in the
lane, against 44 before the S-box register was added (commit c61b7f2). In the
placement that the commit reports, the lane's worst setup slack at SS went
from -68.9 ps, as in place-01, to +77.4 ps.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every unit has a synchronous active-high reset ``rst`` and takes ``scan_en``
for its clock gates. A handshake is tagged ``htag = {ctx[6:0], gen[1:0]}``,
where ``gen`` counts the handshakes of the context, so that a result can be
matched to the handshake that asked for it.

.. list-table:: ``sha_engine`` (parameter ``TAG_W``, default 12)
   :header-rows: 1

   * - group
     - signals
     - rule
   * - job
     - ``job_valid``, ``job_ready``, ``job_hmac``, ``job_zero_key``, ``job_key[255:0]``, ``job_blocks[1:0]``, ``job_tag``
     - A plain job chains ``job_blocks`` compressions from the chain value ``job_key``. An HMAC job runs inner and outer hash with key ``job_key``, or with the constant midstates of the all-zero key when ``job_zero_key`` is set.
   * - block fetch
     - ``blk_req_valid``, ``blk_req_ready``, ``blk_req_tag``, ``blk_req_index[1:0]``, ``blk_rsp_valid``, ``blk_rsp_data[511:0]``
     - Responses come in request order, at least one cycle after the request, byte 0 in bits 511:504. The source pads the blocks, and an HMAC message's length counts the 64-byte key block.
   * - result
     - ``res_valid``, ``res_digest[255:0]``, ``res_tag``, ``busy``
     - ``res_valid`` is a one-cycle pulse that is always taken.

A compression takes 66 cycles from idle and 65 back to back, because the
engine loads the next block during the final addition. It takes the next job
while it finishes the current one and fetches block i+1 when the compression
of block i starts.

The schedule holds its newest word as a sum and carry pair and adds the two a
cycle later, on their way into ``window[14]``, so that the adder no longer
follows the sigma functions and the carry-save stages in one cycle (commit
ad38161). The schedule had missed setup at SS by 43.9 ps in place-02, and the
compression length did not change. In place-03 the worst paths are the
engines' ``h + K + W`` precompute, with 1.8 ps to spare.

.. list-table:: ``ste_ticket_lane``
   :header-rows: 1

   * - group
     - signals
     - rule
   * - ticket beats
     - ``tk_valid``, ``tk_ready``, ``tk_data[127:0]``, ``tk_bytes[4:0]``, ``tk_last``, ``tk_htag[8:0]``
     - Whole TICKET messages in order. ``tk_ready`` is low while both buffers are in use.
   * - key writes
     - ``key_wr_valid``, ``key_wr_ready``, ``key_wr_slot[5:0]``, ``key_wr_set_valid``, ``key_wr_data[511:0]``
     - Both key SRAMs and the valid bit are written in one cycle, on the same port the ticket check reads, so a ticket sees the whole old or the whole new slot.
   * - HMAC job
     - ``hj_valid``, ``hj_ready``, ``hj_key[255:0]``, ``hj_blocks[1:0]``, ``hj_buf``
     - One HMAC job of 2 or 3 blocks per ticket, through the scheduler.
   * - HMAC blocks and result
     - ``hb_req``, ``hb_buf``, ``hb_index[1:0]``, ``hb_data[511:0]``, ``hr_valid``, ``hr_buf``, ``hr_mac[255:0]``
     - ``hb_data`` answers one cycle after ``hb_req``. ``hr_mac`` is valid from the cycle before ``hr_valid`` through the cycle of ``hr_valid``.
   * - outcome
     - ``to_valid``, ``to_ready``, ``to_htag[8:0]``, ``to_code[3:0]``, ``to_slot[5:0]``, ``to_psk[255:0]``, ``busy``
     - Code 0 OK, 2 TICKET_MAC, 3 TICKET_KEY, 4 TICKET_FORMAT. Outcomes may leave in another order than the tickets came.

.. list-table:: ``ste_lookup``
   :header-rows: 1

   * - group
     - signals
     - rule
   * - install
     - ``ins_valid``, ``ins_ready``, ``ins_data[319:0]``
     - ``ins_ready`` comes from a flop.
   * - lookup
     - ``lk_valid``, ``lk_ready``, ``lk_identity[63:0]``, ``lk_htag[8:0]``
     - An install and a lookup in one cycle apply install first.
   * - result
     - ``lr_valid``, ``lr_hit``, ``lr_where[1:0]`` (way, bank), ``lr_secret[255:0]``, ``lr_htag[8:0]``, ``init_done``
     - ``lr_valid`` is a pulse that is always taken. ``init_done`` rises when the tag walk ends.

.. list-table:: ``ste_regs`` and ``ste_core``
   :header-rows: 1

   * - group
     - signals
     - rule
   * - register access (from the crossing, ``clk`` domain)
     - ``reg_valid``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[15:0]``, ``reg_done``, ``reg_rdata[15:0]``, ``reg_status[1:0]``
     - ``reg_valid`` is a one-cycle request and ``reg_done`` answers it after one cycle or more. Status 0 OK, 2 BAD_ADDRESS.
   * - key writes (``ste_regs`` to the ticket lane)
     - ``key_wr_*`` as above
     - A KEY_COMMIT write answers after the slot is written.
   * - counters
     - ``vd_fire``, ``vd_accept``
     - One pulse per verdict transferred, and per ACCEPT.
   * - core status
     - ``core_ready``
     - Low in reset and during the tag walk. ``ch_ready`` and ``ins_ready`` are low while it is low.

The SRAM wrappers (``ste_sram_64x256``, ``ste_sram_256x128``, ``ste_sram_256x64``,
``ste_sram_128x64``) have ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and
``rdata``. A read gives its data in the cycle after the edge at which ``ce`` was
high, and that is the only cycle in which ``rdata`` may be used. A write
replaces the whole word. The behavioural models in ``rtl/models`` replace the
kit's, since two of the four kit macros ship no model and the other two OR
their writes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macros
     - organisation
   * - ticket keys
     - 2 x ``fakeram7_64x256``
     - Word s of key SRAM A holds slot s's key name and last round key, of B its HMAC key. 64 valid flops. The slot is the low six bits of key-name byte 15, and the whole name is compared.
   * - resumption tags
     - 2 x ``fakeram_256x64``
     - One per bank, 256 sets, each word two ways of (valid, 31-bit tag).
   * - resumption data
     - 8 x ``fakeram_256x128``
     - One per bank, way and half. 1,024 secrets of 256 bits.
   * - midstates
     - 2 x ``fakeram7_64x256``
     - One 256-bit word M per context: the chain value, later the transcript hash.
   * - partial blocks
     - 4 x ``fakeram7_64x256``
     - A pool of 128 block slots. A slot is a low and a high 256-bit word in two SRAMs, so the halves are written separately.
   * - lengths
     - 1 x ``fakeram7_128x64``
     - Per context the byte count and the links of its queued slots.

SRAM accesses
~~~~~~~~~~~~~

Each SRAM's clock is gated by its own ``ce`` (see the release 1.2 section), so
a macro is clocked exactly in the cycles in which it is read or written. The
table gives the accesses of one operation, counted per macro. The walk follows
the release of reset. A ticket resumption is one with outcome OK. Each
operation is judged only on the SRAMs of its own unit: the walk on all 19, the
key write and the ticket resumption on the two key SRAMs, and install, remove
and lookup on the ten tag and data SRAMs. A dash marks a count that the
operation does not fix. The lengths SRAM takes one read and one write for each
sequencer event, and the hashing SRAMs' counts follow the transcript. While
reset is asserted, the tag and lengths SRAMs also write word 0 in each cycle
after the first, because the walk's address register is held at 0 by the
reset, so a reset of N cycles adds N - 1 writes to each of them.

.. list-table:: SRAM accesses of one operation
   :header-rows: 1

   * - macros
     - walk
     - install
     - remove
     - lookup
     - key write
     - ticket resumption
   * - tag SRAM of the identity's bank
     - 256 writes
     - 1 read, 1 write
     - 1 read, 1 write
     - 1 read
     - 0
     - 0
   * - tag SRAM of the other bank
     - 256 writes
     - 0
     - 0
     - 0
     - 0
     - 0
   * - data SRAMs of the identity's bank, way written
     - 0
     - 1 write
     - 0
     - 1 read
     - 0
     - 0
   * - data SRAMs of the identity's bank, other way
     - 0
     - 0
     - 0
     - 1 read
     - 0
     - 0
   * - data SRAMs of the other bank
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ticket key SRAM A
     - 0
     - 0
     - 0
     - 0
     - 1 write
     - 1 read
   * - ticket key SRAM B
     - 0
     - 0
     - 0
     - 0
     - 1 write
     - 1 read
   * - lengths SRAM
     - 128 writes
     - 0
     - 0
     - -
     - 0
     - -
   * - midstate SRAMs
     - 0
     - 0
     - 0
     - 0
     - 0
     - -
   * - partial-block SRAMs
     - 0
     - 0
     - 0
     - 0
     - 0
     - -

Block pool
~~~~~~~~~~

Each context owns its midstate word and its length word and takes block slots
from the shared pool. The following rules keep the pool free of deadlock and of
overwritten data.

#. A context assembles at most one block at a time, in its partly filled slot.
   Complete blocks wait in further slots, in arrival order, until their
   compression is issued, so the stream waits only when the pool is empty.
   A compression frees its slot as soon as the engine has read the block.
#. A beat that crosses a block boundary writes the bytes that fit into the held
   slot, and that complete block is issued at once. The rest of the beat stays
   in the input queue until a slot is free. Without this, when every context
   holds one partly filled slot and the pool is empty, the beat would wait for
   a slot that only its own block can free.
#. TICKET or IDENTITY closes the transcript. The SHA-256 padding is written into
   the final block, and when that block holds more than 55 bytes the length
   goes into one more block, taken only after the first has been issued. Then a
   fresh slot is taken for the key chain (PSK, early secret, binder key,
   finished key in the low word) and the BINDER (high word). The final
   transcript slot is freed once its compression has read it. The final slot
   can't hold the key chain itself: a 744-byte transcript, its ticket and its
   binder arrive back to back, the binder near cycle 58, while the last
   transcript compression starts no earlier than cycle 726.
#. A handshake that ends early (ABORTED, PROTOCOL, TICKET_FORMAT) keeps its
   slots until every job that it had started has returned, and the results of
   those jobs are dropped. A ``ch_first`` for that context waits at the head of
   the input queue until then. Otherwise a key-chain job with 200 cycles to go
   would write into a slot that another context has since taken.

A context can therefore hold at most one slot that only the stream can free (a
partly filled block, or a key-chain slot waiting for its BINDER). Every other
slot is freed by work that needs nothing from the stream. With 128 slots for
128 contexts, whenever the beat at the head of the stream needs a slot, either
it completes its own context's block (rule 2), or its context holds no such
slot and some other slot will be freed by the engines.

Sequencer rules
~~~~~~~~~~~~~~~

The sequencer takes one event at a time (engine result, ticket outcome, lookup
result or stream message) and only while the verdict queue has a free place.
A result that would make a verdict therefore waits at its source until there is
room, and no verdict is lost when ``vd_ready`` stays low. The stream stops as
well while fewer than four places are free.

A ``ch_first`` on a context with an open handshake ends it at once with
ABORTED. Work in flight runs on and is dropped as rule 4 says, and the new
handshake opens when it has returned. A failed key, MAC or lookup check does not
end the handshake. Its verdict is given once the BINDER has been taken, so
every handshake without its BINDER ends only through the stream, and the
verdict code of a handshake is decided by stream order except when a message
meets a handshake whose BINDER is already in. With a ``ch_first`` the
handshake then gets either its own verdict or ABORTED. With a message without
``ch_first`` it gets either its own verdict, and the message is dropped, or
PROTOCOL.

Identity table
~~~~~~~~~~~~~~

An identity's bit 0 selects the bank, bits 8:1 the set and bits 39:9 the tag.
The lookup works one SRAM access a cycle per bank.

#. An install reads the tag word of its set (READ), chooses the way (DECIDE:
   a valid way with the same tag, else way 0 if invalid, else way 1 if invalid,
   else the way of identity bit 40) and writes the tag word and both data words
   of that way in one cycle (WRITE). One install is in progress at a time, and
   ``ins_ready`` is high while the install is idle or in WRITE.
#. A lookup issues in the cycle after its transfer. It reads the tag word and
   all four data words of its set, compares the tags and selects the way on the
   SRAM outputs in the next cycle, and registers the result. ``lr_valid``
   therefore follows the transfer by three cycles without contention, within
   the four that the requirements allow.
#. A lookup transferred in the same cycle as an install, or while an install is
   in READ or DECIDE, waits until that install's WRITE cycle has passed.
#. An install waiting in READ yields the SRAM port to a lookup that issues.
#. The ingest holds installs back from the transfer of an IDENTITY beat that
   may start a lookup until that lookup has reached the table, so the order at
   the ports is the order at the table.
#. A remove (release 1.1) goes through the install machine as an operation of
   its own. It is taken in a cycle in which the machine is idle or in WRITE, no
   install transfers, the ingest holds no lookup or install taken at the
   ports before that cycle (``remove_clear``, a register of the ingest) and
   ``remove_armed`` is high. From the third cycle of a remove's wait the
   ingest holds ``ins_ready`` low (``remove_pending``, a register of the
   lookup unit), so installs cannot starve it. ``remove_armed`` follows
   ``remove_pending`` a cycle later, so the remove is taken in the third
   cycle of its wait at the earliest, when ``remove_clear`` counts every
   transfer of the first two. Messages and installs taken at the ports in
   those first two cycles therefore come before the remove, as its order
   edge requires. The take cycle
   is the edge C of the interface specification. The remove reads the tag word
   (READ), clears the valid bit of each way whose valid tag matches (DECIDE)
   and writes the tag word and no data word (WRITE). Rules 3 and 4 apply to it
   as to an install. Installs and removes pass through the machine one at a
   time, and each reads the tag word after the one before it has written it,
   so neither writes back a stale copy of the way that the other changed.
#. From release 1.3 a waiting remove also stops the stream. The ingest loads
   ``ch_ready`` low at the next message boundary while ``remove_pending`` is
   high (``hold_for_remove``, from ``port_in_message_next``, which counts the
   beat taken in the cycle). A message whose first beat was taken runs to its
   last beat. ``ch_ready`` cannot see the type of the next beat, so every type
   is held. No IDENTITY message is then taken behind the remove, the lookups
   already taken drain, ``remove_clear`` rises and the remove is taken. In
   release 1.2 a stream of IDENTITY messages close enough to keep
   ``candidates`` above zero held a remove back without limit. The term is a
   metal-only change on spare cells and is the only logic added.

Remove request path
~~~~~~~~~~~~~~~~~~~

The register slave ``u_regs`` sits beside the ring crossing in the south-east
(x about 172 um, y about 48 um in route-10), and the install control of the
table sits at x about 150 um, y about 170 um, between the tag SRAMs. The
ingest's install control sits at x about 65 um, y about 265 um. The remove
crosses these distances in register-to-register hops, each timed as an
ordinary single-cycle path (1.176 ns, or 1.050 ns in the faster grade):

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - loaded from
   * - ``remove_identity`` (40 bits), ``remove_valid``
     - ``u_regs``
     - the crossing's access registers, on a REMOVE_ID or REMOVE write
   * - ``remove_request``
     - ``u_lookup``
     - ``remove_valid``, one cycle later
   * - ``remove_done``
     - ``u_lookup``
     - the remove's WRITE cycle, read by ``u_regs`` to end the access
   * - ``remove_pending``
     - ``u_lookup``
     - a remove that waits, read by the ingest to hold ``ins_ready`` low and,
       from release 1.3, ``ch_ready`` at a message boundary
   * - ``remove_armed``
     - ``u_lookup``
     - ``remove_pending``, one cycle later, and cleared at the take, which
       requires it
   * - ``remove_clear``
     - ``u_ingest``
     - no lookup or install taken at the ports is still in the ingest

Only ``remove_request`` feeds the take decision, ``ins_ready``, the install
clock gate's enable and the lookup hold bit, so none of these sees the long
wire. The identity bits go from ``remove_identity`` through the install
register's 2:1 select in one cycle. They do not change while a remove is in
flight, because the ring master keeps one access outstanding, but they are
timed as single-cycle paths all the same, with no exception.

In the ECO layout (run eco1-01) ``remove_request``, ``remove_busy`` and
``remove_pending`` sit beside the install control and ``remove_clear`` beside
the ingest's install control. The ``remove_identity`` registers sit beside the
install register's select rather than beside ``u_regs``, so the write data and
the three word enables make the long hop instead of the identity. The worst
setup slack of the paths through the new logic is +138.9 ps at SS, on the
ingest's ``ins_ready`` path from ``ch_type``, and the worst hold slack +12.9 ps
at FF (``make eco1-paths``).

Protocol models
~~~~~~~~~~~~~~~

The message rules and the table rules above are checked with two Murphi
models in ``model/murphi``, which ``make model`` runs outside CI. Each runs at
the smallest size at which requests collide.

``ste_messages.m`` has 2 contexts, a pool of 2 slots, blocks and full beats of
2 bytes (so beats straddle blocks), transcripts of up to 3 bytes, one engine,
one ticket buffer, one lookup in flight and a verdict queue of 3 places, of
which 2 are kept for the stream. Any message type may arrive in any state,
with or without ``ch_first``, and a ticket may break its format. A rule that
fires on an internal result that its state did not ask for is an error. It
checks one verdict per handshake, that no handshake closes without one, that a
PSK or BINDER is never written over a transcript block not yet hashed, that no
result of an ended handshake reaches its successor or a reused slot, that the
verdict queue never overflows, and freedom from deadlock (no state in which
only stuttering steps remain, and from every state a state without a waiting
beat and one with all work drained can be reached).

``ste_bank_pipeline.m`` follows one bank cycle by cycle from the ports to the
SRAMs, on one set of two ways with three tags. It contains the ingest's side
of rules 5 and 6 (the count ``candidates`` of IDENTITY messages whose lookups
have not reached the table, up to two, the held install, ``ins_ready`` and
``remove_clear``), the lookup unit as rules 1 to 6 give it (the install
machine and its ``ins_ready``, the lookup request register with its hold bit,
the sense stage, ``remove_request``, the take, ``remove_busy``,
``remove_pending``, ``remove_armed`` and ``remove_done``), the tag SRAM (one
word with both ways), the two data SRAMs and ``remove_valid`` in the register
slave, and from release 1.3 the port's ``ch_ready``. Each cycle may bring an install
and an IDENTITY message at the ports and a REMOVE write at the register
slave. In each cycle the oldest IDENTITY message in the ingest sends its
lookup to the table, waits or is dropped. Each lookup carries its age, and it must be
offered to the table within ``LOOKUP_DELAY`` cycles of its transfer, which is
the model's D (2). That is the interface specification's D, the time that the
ingest's message states and the sequencer take, cut down to the smallest
value at which a lookup can wait behind another. As in the ingest, a lookup
waits while an install is held, and that wait is not counted in D. The model
checks the following:

* A lookup returns what a reference table gives at its port transfer. The
  reference applies each install and lookup in the cycle of its port transfer
  and a remove in its take cycle C, in the order remove, install, lookup. So
  a lookup or install taken at the ports before C comes before the remove, and
  one taken at or after C comes after it.
* A remove is taken no earlier than the fourth edge after ``remove_valid``
  rises, so every message and install taken at the ports up to the third edge
  comes before it, as the interface's order edge requires. The reference
  orders by C alone and would accept an earlier take, so the take edge is
  checked on its own.
* An idle bank (install machine idle and no install held) holds the reference
  tag word and data words. So no install or remove is lost, two operations on
  one set keep their order, a remove clears exactly the matching valid way and
  leaves the other way and every data word as it was, and a remove and an
  install that overlap on one set both take effect.
* The tag SRAM and each data SRAM see at most one access a cycle.
* A lookup that meets no install, remove or other lookup issues in the cycle
  after its transfer into the lookup unit, so its result is registered three
  cycles after that transfer.
* When ``remove_done`` is high, the tag word holds no valid way of the removed
  tag unless the reference holds it again.
* The remove's WRITE cycle comes at most D + 10 cycles after the first cycle
  in which ``remove_valid`` is high (``remove_age``, undefined while no remove
  is outstanding). The bound is reached, and D + 9 fails, when installs taken
  just before ``ch_ready`` and ``ins_ready`` fall, three edges after the
  arrival, hold the last lookup and then the remove behind them. Without
  installs the WRITE cycle comes D + 6 cycles after the arrival at the latest
  (derived from the same registers).

Release 1.2's rule, which takes messages while a remove waits, is kept as
``HOLD_FOR_REMOVE`` false and must fail the bound. That search runs on every
thread, so its trace can differ between runs. In the trace of ``make model``
at 39336af, the REMOVE write and an IDENTITY message reach an idle, empty
bank at edge 1, and IDENTITY messages are taken at edges 4, 6, 8 and 10. The
first lookup reaches the table at edge 3, before the remove can be taken.
Each later lookup reaches the table two edges after its transfer, at the edge
at which the next message is taken, so ``candidates`` is not zero at any edge
from 4 to 11 and ``remove_clear`` rises only at edge 12. The remove is taken
in the cycle after it, and its age passes D + 10 at edge 14, before its WRITE
cycle. Messages taken at edges 2, 4, 6, 8 and 10 hold the remove in the same
way, and any stream that keeps one IDENTITY message in the ingest holds it
for as long as the stream lasts.

The bank model passes with 275,206 states and 3,284,430 rules fired in 218 s
on four threads (``make model`` at 39336af), of which the search takes about
36 s and the deadlock check the rest. The lookups' ages make up most of the
growth from release 1.2's 191,857 states. A version in which messages could
run over several beats, with ``port_in_message`` and the boundary rule,
reached 684,463 states, and its deadlock check came close to or ran past the
five-minute limit, so it was cut back to messages of one beat. Tags and
secrets are scalarsets, so states that differ only by a renaming of either
count once. Six secret values are enough, because each install takes a value
that no register or SRAM word of the model holds at that time.

The design passes both models, and each hazard of the first plan, put back on
its own, is caught. The verification plan lists the runs with their figures.
The counterexamples, in short:

* Key chain in the final slot. A context sends a 1-byte transcript and then a
  TICKET. The TICKET pads the partly filled block, and the ticket lane returns
  the PSK before that block's compression has started, so the PSK overwrites
  it. A search continued past the first error also finds the BINDER
  overwriting the block in the same way.
* Whole beats only. Two contexts each hold a slot with 1 of its 2 bytes, and
  the pool is empty. A 2-byte beat for one of them needs its held slot and a
  new one. No block is complete, so nothing can free a slot.
* Results kept. A context's compression is running when a ``ch_first`` for it
  arrives. The old handshake is aborted and the new one opens at once, and the
  compression result then lands in the new handshake's chain value.
* Verdicts pushed without a place. One verdict waits, a ``ch_first`` on a busy
  context whose first message is a TICKET is taken with two places free and
  fills the queue with ABORTED and PROTOCOL, and then another context, whose
  BINDER is already in, fails its ticket check. Its verdict has no place.
* Lookup not held. An install of A is taken at the ports in cycle 0 and enters
  the machine in cycle 1. An IDENTITY message of A is taken in cycle 2, and its
  lookup reaches the table in cycle 3 while the install is in DECIDE. It issues
  in cycle 4 and meets the install's write on the tag SRAM.

The 1.0 hazard in which a lookup transferred in the same cycle as an install
issues first can no longer be reached. The ingest passes a lookup to the table
only while no install is held, and a remove is taken only while the ingest
holds no lookup, so a lookup never transfers into the lookup unit in the cycle
of an install or remove. The variant without ``install_transfer`` in the hold
bit passed release 1.2's bank model with the same 191,857 states, and it is
no longer among the runs. The RTL keeps the term.

Each hazard of the remove is caught on its own. Cycles are counted from the
first cycle of the trace, and A, B and C are identities of one set. Cycle R
is the first in which ``remove_request`` is high, two cycles after the REMOVE
write reaches the register slave.

* Remove not waiting for ``remove_clear``. An install of A and a REMOVE of A
  come in cycle 0 (R is 2), and the install is in WRITE in cycle 4. An
  IDENTITY message of A is taken at the ports in cycle 3. The remove is taken
  in cycle 4 while the lookup is still in the ingest, and writes the tag word
  in cycle 7. The lookup reaches the table in cycle 5, is held behind the
  remove, issues in cycle 8 and misses, though it was taken at the ports
  before C and must hit.
* Remove beside the install. The remove has a machine of its own, waits only
  for ``remove_armed`` and ``remove_clear`` and takes the tag SRAM only in free
  cycles. A REMOVE of B, which is not in the table, is written in cycle 0, and
  an install of A is taken at the ports in cycle 2. The install enters the
  machine in cycle 3 and reads the tag word in cycle 4. The remove is taken in
  cycle 4, reads the tag word in cycle 5, before the install writes A in
  cycle 6, and writes that stale word back in cycle 7, so A is lost.
* No hold of ``ins_ready``. A REMOVE write reaches the register slave at
  edge 1, and installs are taken at edges 4, 7 and 10. Each install enters the
  machine in the WRITE cycle of the one before, and is held in the ingest
  during that cycle, so ``remove_clear`` is low whenever the machine could take
  the remove. The remove's age passes D + 10 at edge 14.
* Lookup not held behind a remove. An install of A and a REMOVE of A come in
  cycle 0, and an IDENTITY message of A is taken at the ports in cycle 2. The
  remove is taken in cycle 4, the install's WRITE cycle. The lookup, held
  behind the install, issues in cycle 5, so the remove reads the tag word in
  cycle 6 and is in DECIDE in cycle 7. A second IDENTITY message of A is taken
  in cycle 6, when the ports open again, and its lookup reaches the table in
  cycle 7. It issues in cycle 8, the remove's WRITE cycle, and meets the write
  on the tag SRAM.
* Remove writes data. A is installed in cycle 0 into way 0 and B in cycle 3
  into way 1. A REMOVE of C, which is not in the table, is written in cycle 3
  and taken in cycle 7. It chooses way 0 by the install rule (bit 40 loads as
  0) and in cycle 10 writes the secret register, which still holds the secret
  of B, over the secret of A. A later lookup of A returns the secret of B.
* Done in DECIDE. An install of A is taken in cycle 0, and a REMOVE of A is
  written in the same cycle and taken in cycle 4, the install's WRITE cycle.
  ``remove_done`` is registered in the remove's DECIDE cycle, so it is high in
  cycle 7 while the tag word still holds A. The ring crossing delays the
  response by far more than this cycle, so the ports would not show it.
* Remove taken early. The take does not wait for ``remove_armed``. A REMOVE
  write reaches an idle, empty bank in cycle 0 (R is 2), and the remove is
  taken in cycle 2, at the second edge after ``remove_valid`` rises. No other
  request is needed, because the take edge fails its check. A message or
  install taken at the ports in cycle 2 or 3 would reach the table after the
  remove, though the interface orders it before, and ``remove_pending`` would
  never close the ports.

The writer of the models had to decide what the first plan left open. Those decisions
are the sequencer rules above: a failed check waits for the BINDER, a
``ch_first`` aborts at once and opens after the drain, every verdict waits for a
place, and two-block padding takes its slots one at a time.

For the remove, the writer of the bank model had to decide the following:

* An IDENTITY message is taken at the ports in one cycle, the cycle of its
  first beat. The interface orders its lookup at the last beat, but the count
  rises at the first, and no install or remove is taken while it is above zero,
  so both cycles give the same order.
* Which IDENTITY message sends a lookup, and when, is left free within D. The
  sequencer's response, ``lookup_outstanding`` and the verdict queue only
  narrow that choice, and they are what the RTL's D is made of.
* Installs and IDENTITY messages are offered only in cycles in which the ports
  take them, and ``core_ready`` stays high.
* ``remove_clear`` is loaded from the ingest's next values, so in each cycle
  it shows the ingest as it is in that cycle. ``remove_pending`` is loaded in
  the lookup unit and then read into ``ins_ready`` and ``ch_ready``, so the
  ports take installs and new messages for two cycles after a remove starts
  to wait. The bound includes both.
* The register slave clears ``remove_valid`` in the cycle after
  ``remove_done``, and a new REMOVE write reaches it at the earliest one cycle
  later, because its response leaves first.
* The remove loads identity bit 40 as 0 and does not load the secret register.

None of these changes what the ports show while the design follows rules 5 and
6.

The models leave out more contexts, slots and engines, the second ticket
buffer, transcripts longer than one and a half blocks (so the two-block padding
case is argued above but not modelled), lengths other than a broken ticket, the
65,535-byte limit, key commits, resets and all data values but the table's.
The bank model leaves out the second bank, other sets (so a remove leaving
other sets alone is not checked here), the tag walk and ``init_done``, the
ingest's message states and the sequencer (the lookup's delay stands for
them), more than two IDENTITY messages in the ingest, ``core_ready`` low, the
ring crossing and resets during a remove. It keeps no tag or data word of an
invalid way, because no rule reads one, so it cannot see a remove write a
secret into the way that it clears. Deadlock is checked in Rumur's form, which
asks that a state with all work drained can be reached from every state, not
that it is reached under a fair schedule. The bound on the remove is
therefore checked as an invariant on ``remove_age`` and not as liveness. The
model checks the bound for D of 2 only. That the bound grows with D by exactly
D rests on the lookup unit and the port, which the model follows cycle by
cycle, being the same for any D. Every message in the model is one beat, so
each cycle is a message boundary, and a message that runs on while the remove
waits is left out.

Throughput
----------

The throughput goal is stated per engine, so that it holds for any engine
count: the product of the measured cycles per decision and the number of
engines must not exceed 2,200 engine cycles. A ticket resumption needs 32
compressions, and at 65 cycles each that is 2,080 engine cycles, which leaves
120 cycles (5.5%) per decision for scheduling gaps. At the worst single
compression of 66 cycles the need is 2,112. Three engines can therefore
decide at best once in about 693 cycles. The workload sends each transcript
whole, so the engine, not the cluster, absorbs the difference between the
stream's rate and a context's serial hash chain. One handshake of
the workload is 59 beats (48 of transcript, 9 of ticket, 2 of binder), less
than a tenth of the stream's capacity at that rate. The workload measures
steady state and leaves out the first and last 16 decisions, whose engine idle
time is not a property of the block.

.. list-table:: Workload throughput
   :header-rows: 1

   * - ``SHA_ENGINES``
     - workload
     - cycles per decision
     - engine cycles per decision
     - run
   * - 3
     - ticket resumptions alone
     - 700
     - 2,100
     - bench workload, commit a76f871
   * - 3
     - four ticket resumptions to one identity resumption
     - 672
     - 2,016
     - function sign-off (bench), commit 1138f50
   * - 4
     - four ticket resumptions to one identity resumption
     - 502
     - 2,008
     - workload, recorded with place-02

The mixed workload needs 31 compressions a decision on average, which at 65
cycles is 2,015 engine cycles, and a workload of ticket resumptions alone
needs 2,080. The measured figures lie at those floors, so the scheduler loses
almost no engine cycles in steady state. The workload run now sends ticket
resumptions alone, the case that the goal counts, and leaves 100 engine cycles
a decision below the goal.

Floorplan
---------

The outline is a rectangle of 1.6:1 with the long side north to south, sized
for 52% utilization counted as standard-cell and macro area over the core area.
It is derived here from the area that placement place-03 measured, with the
scan netlist of the RTL that is now frozen.

The RTL is frozen at commit c61b7f2, after the first pass through routing and
sign-off (runs route-02 and route-03). The outline is fixed with it: a die of
217.5 x 348 um (75,690 um2), 1.6:1 with the long side north to south. From now
on an RTL change needs a reason from a report, a review finding or a failing
test.

One change was made after the freeze (commit ee0b73c), for a report of
synthesis and of the equivalence reference. Six reads could pass the end of
their array, where simulation gives x and the netlist any value, so the
equivalence check had to let an x of the RTL match any value. Five are in the
scheduler, whose two-bit engine numbers index arrays of three engines (the
block requests, their tags and block indexes at the fetch, the digest and tag
at the write-back). The sixth is the head of the verdict queue, whose four-bit
index reads fifteen places. Each read now selects its entry by a constant
index, and an index past the last entry gives 0 or leaves the register
unchanged. No index passes the end after reset, so every port behaves as before
in every cycle. The bench gave the same results, and the synthesized netlist of
the changed RTL was proved equal to the frozen RTL wherever the frozen RTL
defines a value. The equivalence check now runs with x free.

The RTL of release 1.2 is frozen as commit 101904b left it, after its first full
pass through routing and sign-off (runs route-11 and route-12, SIGNOFF PASS on
route-12). The outline, the pins and their order stay those of release 1.0,
and the own pin check holds the abstract to a table written from the 1.0
abstract. With 57,234 cells instead of 61,090 the same outline is 49.9%
utilized at the floorplan and 51.6% routed. From now on an RTL change of
release 1.2 needs a reason from a report, a review finding or a failing test.

.. list-table:: Area of the outline
   :header-rows: 1

   * - item
     - count
     - size (um)
     - area (um2)
   * - ``fakeram7_64x256``
     - 8
     - 33.25 x 46.8
     - 12,449
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84
     - 11,236
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42
     - 1,404
   * - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - 361
   * - standard cells, taps and end cells (place-03)
     - 70,307 and 8,177
     -
     - 12,270
   * - total (place-03)
     -
     -
     - 37,720

The placed total is the area of every cell and SRAM after placement, and the
standard-cell row is that total less the SRAMs. The SRAM sizes are those of the
kit's abstract views, so the SRAM share of the area is an estimate.

At 52% the core must be 37,720 / 0.52 = 72,540 um2, and at 1.6:1 that is
212.9 x 340.7 um. The flow's die is 217.5 x 348 um, exactly 1.6:1, with the
core 2.16 um inside each edge, so the core is 213.14 x 343.44 um (73,200 um2).
It contains the derived core, and the 37,720 um2 of place-03 fill 51.5% of it.
The first plan's die of 200 x 320 um has a core of 61,770 um2, which the same
area would fill to 61%.

All macros keep R0 or MY, so their pins (all on one side, on M4) face the logic
that uses them. Each macro has a 2 um keep-out. The floorplan script finds the
SRAMs by their instance names and places them from the core edges, on the site
and row grid, with two rows between SRAMs stacked in one column. Besides the
SRAMs it fixes only the two record stages. The placer is free to put the rest of
the logic anywhere else. Coordinates below are measured from the die's
south-west corner.

.. list-table:: Regions at the 213.14 x 343.44 um core
   :header-rows: 1

   * - region
     - contents
     - extent (um)
   * - west column
     - hash-context store: the four partial-block SRAMs at the north, then the two midstate SRAMs and the lengths SRAM, all MY with their pins facing east
     - x 2.2 to 35.4, y 38.9 to 345.5 (33.3 x 306.6)
   * - north-east
     - resumption table: each bank a row of two pairs, bank 0 at the north and bank 1 under it. In a pair, way 0 (MY) and way 1 (R0) of one half face each other across a 9 um channel that holds the way multiplexer, the drivers of the write data and the install secret's registers, held there by a region of the floorplan. The low half is the west pair, the high half the east pair, and their backs are 1 um apart. The tag SRAMs stand under the way-1 columns and face each other across the 26.8 um between them, which holds the tag compare.
     - x 129.4 to 215.3, y 133.9 to 345.4 (85.9 x 211.4)
   * - south-east
     - ticket keys: the two key SRAMs stacked against the east edge, R0 with their pins facing west
     - x 182.0 to 215.3, y 2.2 to 96.2 (33.3 x 94.1)
   * - centre column
     - logic between the store and the table, under the ``ch_`` and ``ins_`` pins
     - x 35.4 to 129.4 beside the table (94.0 wide, 90.0 between the keep-outs), widening east to the key SRAMs (x 182.0) below y 133.9
   * - south edge
     - logic under the store and along the south edge, under the verdict, ring, reset and scan pins
     - y 2.2 to 38.9 under the store

The east edge keeps 37.7 um between the key SRAMs and the tag SRAMs (y 96.2 to
133.9) for the wires from the centre to the east edge. In front of the key
SRAMs' pins, 52.6 um lie between them and the line of the table's west edge,
for the logic that reads them.

The record bus crosses the north half on M5 to M7, in a corridor from y 228 to
292 um, over the partial-block SRAMs and the resumption table's data SRAMs. Its
pins on the west and east edges lie in the same band. Each stage is held in a
region of the corridor 18 um wide, together with the port buffers of its
side. Stage 1 lies from x 37.4 um, just east of the store's keep-out, and
stage 2 ends at x 127.4 um, just west of the table's keep-out. Measured to the
middle of each region, the hops are about 46, 72 and 99 um. The regions were
12 um wide until the record port buffers joined them, which made the two
regions the densest logic of the block and the worst points of both rails. On M6, with one track in four reserved and a 64 nm pitch, 536 nets need
536 x 0.064 / 0.75 = 46 um of height, and the via stacks of the power mesh take
about 9% more, so the corridor must be at least 51 um high. It is 64 um high.

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north
     - ``ch_*``, ``ins_*``
     - 467
   * - south
     - ``vd_*``, ``ring_*``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 138
   * - west
     - ``rec_in_data``, ``rec_in_side``, and ``clk`` at the middle
     - 537
   * - east
     - ``rec_out_data``, ``rec_out_side``
     - 536

Pins avoid the reserved tracks. Every input is driven by ``BUFx2_ASAP7_75t_L``
and every output sees 10 fF.

Clocking
--------

The ``clk`` pin sits at the middle of the west edge. Its tree runs a trunk to
the centre of the die and from there north and south on M6 and M7. The longest
route from the pin is to a corner of the east edge, 217.5 + 348 / 2 = 391.5 um.
A route of 400 um takes 340 to 360 ps with LVT buffers and the 5% derate, and
scaled to 391.5 um the same buffers give 333 to 352 ps, at the insertion limit
of 350 ps. The tree is therefore built from SLVT buffers alone (which the 28%
SLVT cap allows). From release 1.2 the tree builder is offered only
``BUFx12`` and ``BUFx8``. The latest registers, those on the ports at the
die's edges, then came about 10 ps earlier in the tree step's estimate, and
the routed insertion delay is 327.6 ps at SS and 212.8 ps at FF (route-12,
own clock check), against 348.3 and 222.3 ps in release 1.0. No wider trunk
was tried: the kit's M6 and M7 widths allow 0.032 um or 0.16 um and more, and
a 0.16 um trunk does not fit between the reserved tracks.

.. list-table:: Skew budget (limit 80 ps)
   :header-rows: 1

   * - share
     - ps
     - reason
   * - SRAM clock pins early
     - 35
     - The SRAM clock gates hang above the register leaves, at most 35 ps early at SS.
   * - derate on the unshared path
     - 20
     - 5% early and late on about 200 ps below the branch at the die centre
   * - tree imbalance
     - 20
     - what the tree builder leaves between leaves of one level
   * - routed SRAM clocks
     - 5
     - routed SRAM clock wires came up to 24 ps earlier than the tree step's estimate

Each SRAM's clock gate is taken off the tree builder's tree and hung where
release 1.0 hung the SRAM's clock buffer, one or more levels above the register
leaves, beside the tree buffer whose input net it shares. The wrapper's
``ICGx2_ASAP7_75t_L`` takes about 100 ps at SS into the SRAM's 25 fF clock
pin, against 39 ps for a ``BUFx12``, so the tree step swaps it for
``ICGx5_ASAP7_75t_SL``. Into the pin and its wire that takes 30 to 45 ps at SS
and 16 to 22 ps at FF, about 5 ps more than a ``BUFx12`` at SS (clock-01, v3).
The step picks each gate's level from both corners: at most 35 ps ahead of the
registers' mean at SS, where skew binds, and 15 ps ahead at FF, where the
SRAMs' 50 ps input hold binds. Because an SRAM clock ends in a long wire, whose
delay falls less from SS to FF than a cell's, the routed pins arrive from
11 ps late to 51 ps early at SS and from 24 ps late to 29 ps early at FF. The
rest of the SRAMs' input hold is met by delay cells (363 in route-12). The
routed skew over registers and SRAM pins is 76.9 ps at SS, within the 80 ps
limit, and 53.9 ps at FF.

The gate latches its enable at its own clock pin, one gate delay ahead of the
SRAM's pin, and needs about 45 ps of setup at SS (25 ps at FF), where the
SRAM's ``ce`` pin needs 13 ps. A ``ce`` path therefore has 37 to 85 ps less
slack at the gate than at the pin. Every enable comes from the logic that
drives ``ce``, not a cycle early, and the least slack at a gate was +140 ps at
SS in clock-01. The tag SRAMs' read paths into the compare kept +172 and
+189 ps at SS. Registers on port paths stay near the mean arrival: in
route-12 sign-off found them within 21.6 ps of it at every corner.
``ring_clk`` has its own small tree at the south edge.

Power
-----

Followpin rails on M1 and M2 are collected by M3 straps and carried by via
stacks to an M8 and M9 mesh, which is the only power above M7. Over the
macros, M5 straps take the macros' M4 pins up to the mesh.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch of each net (um)
   * - M1, M2
     - followpin rails
     - 0.018
     - row
   * - M3
     - straps
     - 0.09
     - 3.6
   * - M3 to M8
     - via stacks where an M3 strap crosses an M8 strap of its net, six cuts a level
     -
     - 3.6 x 10
   * - M5 (over macros)
     - straps, stacked to M8 in the same way
     - 0.12
     - 5.4
   * - M8
     - straps
     - 0.8
     - 10
   * - M9
     - straps, fed by the chip
     - 1.6
     - 20

Static IR drop must stay within 3% of the 0.7 V supply (21 mV) on each rail,
measured from the feed points on the M9 straps that the integration notes
give. The grid is sized from the block's power of 70.5 mW (route-05), or
101 mA. The 19 SRAMs take 43.5 mW of it (62 mA, see below) and the standard
cells the remaining 27 mW (39 mA), on about 46,000 um2 of rows, which is
0.84 uA/um2 on average. The densest logic, such as the hash engines and the
record stages, draws about three times that, so the grid is sized for a
current density J of 2.5 uA/um2. Resistances are the extraction rules'
sheet and cut values (M1 1.27, M2 0.83, M3 0.65, M8 and M9 0.40 ohm a
square; V3 17.2, V4 and V5 11.8, V6 and V7 8.2 ohm a cut).

.. list-table:: Drop of each part of the grid at 2.5 uA/um2
   :header-rows: 1

   * - part
     - model
     - drop (mV)
   * - rails
     - M1 and M2 in parallel, 27.9 ohm/um, a row fed by a strap of its net every 3.6 um
     - 0.1
   * - M3 strap
     - 7.3 ohm/um, collecting J x 3.6 um, tapped every 10 um: J x 3.6 x 7.3 x 10\ :sup:`2` / 8
     - 0.8
   * - via stack
     - 9.6 ohm (five levels of six cuts), carrying J x 3.6 x 10 um2 = 90 uA
     - 0.9
   * - M8 strap
     - 0.5 ohm/um, collecting J x 10 um, tapped by M9 every 20 um
     - 0.6
   * - M9 strap and feed
     - 0.25 ohm/um, collecting the average 2.3 uA/um2 of the SRAM columns over 20 um, fed every 50 um
     - 3.6
   * - total
     -
     - 6

That leaves about two thirds of the 21 mV for what the model leaves out:
current gathered along the rails and the mesh, the SRAMs' own pins, and
local clusters denser than 2.5 uA/um2.

The first grid had M3 straps every 10.8 um and M8 straps every 20 um of each
net. A 9 um channel between SRAMs then held one M3 strap of one net, and the
rows at the north edge lay up to 18 um along a single M3 strap from the
nearest stack of their net. With the record outputs' 536 port buffers
crowded into the top of one such channel, VSS dropped 16.1% and VDD 7.7%.
A grid with M3 straps every 5.4 um and M8 straps every 10 um, and port
buffers held with their record stage, removed both causes (route-06: 2.22%
and 2.45%). The record output buffers then crowded the east edge of the
stage-2 region, and VSS reached 2.81% there (route-08). The solver's model of
that layout put the drop mostly in the M3 straps: with them every 3.6 um it
read 1.68% on VSS, against 2.19% with M8 straps every 5 um, so the M3 pitch
was cut to 3.6 um. The via stacks have six rows of cuts, so that
their landing shapes stay within the deck's largest width across M4 (480 nm)
and M6 (640 nm). Under each M8 strap they cut about seven M6 tracks, 9% of the
M6 tracks at the 10 um spacing of the two nets' straps, which the record
corridor allows for (see the floorplan section).

The requirements estimate 2 mW for each active ``fakeram7_64x256`` and
``fakeram_256x128`` and 1 mW for each other macro, 35 mW with all 19 active.
The kit's Liberty charges every macro 1.345 pJ on each rising and each falling
clock edge, 2.69 pJ a cycle and 2.29 mW while its clock runs at 850 MHz. In
release 1.0 the SRAM clocks ran in every cycle, 43.5 mW for all 19, which
covered that estimate. From release 1.2 the SRAM clocks are gated, so the
workload's power counts each macro only in its enabled cycles, and the IR
drop is also checked with every macro active at the requirements' estimates
(see the release 1.2 section below). These figures rest on abstract SRAM
models and are estimates.

Power and area recovery (release 1.2)
-------------------------------------

Release 1.2 rebuilds the block from RTL with the identity remove in it and
keeps the outline, the pins and their order of release 1.0, so that it drops
into the chip's eight places. It aims at the figures below, each measured
against route-10, the release 1.0 layout. The savings are estimates derived
from route-10's reports before any layout of 1.2 was run.

.. list-table:: Release 1.2 targets
   :header-rows: 1

   * - figure
     - route-10
     - target
   * - power at the bench workload (sign-off's default corner)
     - 69.5 mW
     - at most 35 mW
   * - synthesized cells
     - 61,090 (61,783 with the remove)
     - at most 58,000
   * - placed cells, spare cells included
     - 75,370
     - at most 72,000
   * - scheduler cells, synthesized with every module as a level
     - 8,552 (c61b7f2)
     - at most 4,000
   * - hold buffers
     - 5,172
     - at most 3,500
   * - clock insertion at SS
     - 348.3 ps
     - at most 340 ps, skew within 80 ps
   * - engine cycles per decision
     - 2,100
     - at most 2,100

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power report of route-10 (bench workload, typical corner) splits
the 69.5 mW into 44.4 mW of macros, 11.7 mW of flops, 8.0 mW of combinational
cells and 5.4 mW of clock tree. Read by instance, every SRAM clocked on every
cycle takes 2.289 mW of internal power, which is the Liberty's 2.69 pJ a
cycle (1.345 pJ on each edge) at 850 MHz, plus 0.129 mW of leakage. The 16 SRAMs outside
the ticket lane are never gated. The two key SRAMs sit behind the lane's gate
and take slightly less. The 5,173 hold buffers draw only 0.2 mW, so their
cost is area and cells, not power.

.. list-table:: Power of route-10 by group (sign-off report, by instance)
   :header-rows: 1

   * - group
     - instances
     - power (mW)
   * - ``fakeram_256x128`` (resumption data)
     - 8
     - 19.33
   * - ``fakeram7_64x256`` (keys, midstates, block pool)
     - 8
     - 17.78
   * - ``fakeram_256x64`` (resumption tags)
     - 2
     - 4.83
   * - ``fakeram7_128x64`` (lengths)
     - 1
     - 2.42
   * - flops
     - 18,290
     - 11.74
   * - combinational cells
     - 50,352
     - 7.76
   * - clock tree and clock gates
     - 1,555
     - 5.43
   * - hold buffers
     - 5,173
     - 0.21

SRAM clock gating
~~~~~~~~~~~~~~~~~

Each SRAM wrapper holds an ``ste_clock_gate`` between its clock input and the
macro's clock pin. The gate's enable is the macro's own ``ce``, so the gate is
open in exactly the cycles in which the macro is read or written. That covers
the tag-clear walk after reset, installs, removes and key writes, because each
of them raises ``ce``. The gate's test enable is ``scan_en``, as for the other
gates. Its reset input is tied low: an SRAM holds no state that a reset must
clear, and an open gate in reset would clock idle macros. The key SRAMs stay
behind the ticket lane's gate, so that their gate sits in series with it.

Because ``ce`` comes from the same registers and logic as before and the gate
latches it while the clock is low, no enable has to come a cycle early. The
enable must reach the gate's latch before the gate's clock rises, which is
earlier than the SRAM pin's own clock by the gate's delay, so the enable
loses that delay of setup against the ``ce`` pin. The clocking section gives
the figures. The gate takes the place of the buffer that hung each SRAM clock
one level above the register leaves in 1.0, so that insertion does not grow.
It is sized and given a Vt like a tree level.

With gated clocks a macro is charged 2.69 pJ only in the cycles in which its
clock is enabled, and leakage and input-pin energy stay. The macro power at
the workload is therefore about 2.45 mW of leakage for the 19 macros plus
2.289 mW times each macro's share of enabled cycles. The verification plan
gives the measured shares. At the workload's ticket resumptions the data and
tag SRAMs are idle, and the pool, midstate, lengths and key SRAMs are enabled
in a few percent of the cycles, so the macros should fall from 44.4 mW to
about 4 mW. These figures rest on the abstract SRAM models and are estimates.

The Liberty charge is above the requirements' figures of 2 mW for each active
``fakeram_256x128`` or ``fakeram7_64x256`` and 1 mW for each other macro, so
the workload's power needs no added macro power. The IR limit must still hold
with every SRAM active. A configuration of its own (``signoff/ste-ir.toml``)
runs the power and IR checks with every macro charged the requirements'
figure on top of the cells' power.

Scheduler
~~~~~~~~~

The scheduler's cells are counted by structure in the units section. The
restructure keeps its function, its interface to the core, its ordering rules
and the throughput, and aims at 4,000 cells.

Hold
~~~~

At route-10, ``make hold-report`` found 5,172 hold buffers: 1,840 on SRAM
inputs, 1,669 on port paths, 1,026 on scan links and 637 on functional
paths. By cause, 2,184 of them served only the 8 ps margin that the flow's
ECO kept over sign-off, 1,256 served the SRAMs' 50 ps input hold and 1,591
the ports' minimum input delay of 0.

The flow's margin stood because its timing read hold at FF 0.5 to 4.7 ps
better than sign-off's. Release 1.2 finds the cause by comparing the two
endpoint by endpoint on one layout, fixes it in the flow, and then sets the
flow's margin from the difference that remains. That removes most of the 2,184
margin buffers. The SRAM and port classes are taken from the tree's timing:
the SRAM clock pins are clocked early enough to cover their input hold, and
the registers that capture input ports are clocked at or before the mean
arrival, within sign-off's window for registers on port paths. Together these
should leave about 1,500 hold buffers.

Clock tree
~~~~~~~~~~

The insertion delay falls from 348.3 ps to 340 ps or less with the ``clk``
pin where it is. The levers are the trunk's wire widths and spacing on M6 and
M7, the buffer sizes along the trunk and the number of levels. The clocking
section gives the resulting figures and the skew budget.

Spare cells
~~~~~~~~~~~

About 1% of the cells are spares, in groups on a grid over the rows, placed
after global placement. A group holds NAND2, NOR2, INV, AOI22, OAI22, MUX2, a
buffer and two scan flops. Gate inputs are tied and the gates are held
against removal. The flops are clocked from the nearest leaf of the ungated
``clk`` tree and are linked into that leaf's scan chain, so that the next
functional change can be made on the metal layers alone.

Expected result
~~~~~~~~~~~~~~~

.. list-table:: Expected figures of release 1.2 (estimates before layout)
   :header-rows: 1

   * - figure
     - route-10
     - change
     - expected
   * - power
     - 69.5 mW
     - macros 44.4 to about 4 mW
     - about 29 mW
   * - synthesized cells
     - 61,783 with the remove
     - scheduler about 4,500 fewer, 19 SRAM gates
     - about 57,300
   * - placed cells
     - 75,632 with the remove (eco1-01)
     - the same, about 3,600 fewer hold buffers, about 700 spare cells
     - about 68,300
   * - hold buffers
     - 5,172
     - margin, SRAM and port classes
     - about 1,500

Route-12, the recorded layout of release 1.2, reached the figures below. The
scheduler alone missed its aim, because its chain table needs more cells than
the plan allowed (see the units section), and the record stage and the
synthesis effort made up the difference in the synthesized cells. Input ports
took a delay cell as their own buffer where the tree could not clock their
registers early enough, which took the port class from 2,436 hold buffers in
route-11 to 974.

.. list-table:: Release 1.2 against its plan
   :header-rows: 1

   * - figure
     - expected
     - route-12
   * - power
     - about 29 mW
     - 27.5 mW (macros 2.9 mW)
   * - synthesized cells
     - about 57,300
     - 57,234
   * - placed cells
     - about 68,300
     - 69,872
   * - scheduler cells
     - 4,000
     - 6,615
   * - hold buffers
     - about 1,500
     - 1,515
   * - insertion at SS
     - at most 340 ps
     - 327.6 ps

Remove wait bound (release 1.3)
-------------------------------

Release 1.3 adds one term to ``ch_ready``'s next state in the ingest, so that
a waiting remove closes the ClientHello port at the next message boundary
(rule 7 of the identity table above, and the interface specification,
section Identity lookup and install, for the bound). The term is built on the
routed 1.2 database from three of its spare cells, as a metal-only ECO, and
the RTL change stands as a patch applied to a copy. The 1.2 RTL, flow and
layout stay as they are, and the ECO plan (Remove wait ECO) gives the
mapping, the layers and the timing through every rewired pin.

.. list-table:: Release 1.3 targets and results (run eco2-01)
   :header-rows: 1

   * - figure
     - target
     - result
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 15 (9 touched, 6 for the router's neighbours)
     - 10
   * - layers changed
     - none of V5 to M9
     - M1 to M5 and V1 to V4 only
   * - remove window on a stream of IDENTITY messages
     - within the interface's bound, 413 clk edges
     - 102
   * - engine cycles per decision at the workload
     - 2,100, as 1.2
     - 2,100

The 413 edges hold only while no message waits for a free pool slot. Under
ticket and identity traffic the remove has no closed bound, and the unit bench
``ste_remove_load_tb`` measured up to 1,286 edges on the release 1.4 RTL, whose
function is that of release 1.3 (interface specification, section Identity
lookup and install).

Speed grade at 952 MHz (release 1.4)
------------------------------------

From release 1.4 one layout serves two parts. It is built with ``clk`` at
1.050 ns (952 MHz) and signed off twice: by ``ste-952mhz`` with its own
constraints (``constraints/ste_func_952mhz.sdc``), in which every functional
port budget keeps its share of the period, and by ``ste`` with the 850 MHz
constraints. The outline, the pins and their order are those of release 1.0,
and the function is that of release 1.3. The engine still needs 2,100 engine
cycles per decision, so decisions per second rise by 1,176 / 1,050 = 1.12.

.. list-table:: Port budgets of the two grades (ns)
   :header-rows: 1

   * - ports
     - 850 MHz
     - 952 MHz
   * - ``ch_*``
     - 0.530
     - 0.473
   * - ``ins_*``, ``vd_*``, scan and the other ports
     - 0.470
     - 0.420
   * - ``rec_*``
     - 0.590
     - 0.527
   * - ``ring_in*``, ``ring_out*``
     - 4.0
     - 4.0

The reset pins' bound to their synchronizers is half the period (525 ps), and
the data paths between ``clk`` and ``ring_clk`` are bounded to one ``clk``
period (1,050 ps), as at 850 MHz.

Where the time goes
~~~~~~~~~~~~~~~~~~~

The plan starts from two timings. The first is the routed 1.2 layout, which
release 1.3 kept, timed at SS with the grade's constraints on its sign-off
parasitics. About 80 endpoints fail there. The second is run grade-01: the
1.3 RTL synthesized, placed and routed by the unchanged flow at 1.050 ns, and
timed by the sign-off command's slack check at both grades.

.. list-table:: Worst setup slack at SS by endpoint class, 1.050 ns (ps)
   :header-rows: 1

   * - class
     - 1.2 layout
     - grade-01
   * - AES lane, S-box path (``substituted``)
     - −71.8
     - +68.4
   * - AES lane, ticket slices into the state (``ring_stored``)
     - −37.8
     - +88.0
   * - AES lane, inverse key schedule (``key_bytes_held``)
     - −70.2
     - +48.3
   * - context store, slot allocation (``alloc_slot``)
     - −62.9
     - +51.8
   * - SHA-256, ``h + K + W`` precompute (``hkw``, ``dhkw``)
     - −48.6
     - +71.7
   * - SHA-256, round recurrence (``a``, ``e``)
     - −37.9
     - +73.8
   * - SHA-256, schedule window and chain value
     - −27.4
     - +79.9
   * - ingest, byte count (``length``)
     - −26.2
     - +106.8
   * - ticket lane's ``code`` from the scheduler's ``write_engine``
     - +16.8
     - +101.1
   * - ring registers' counters from ``vd_ready`` (``verdict_count``)
     - −0.4
     - +100.4
   * - worst of the whole design
     - −71.8
     - +48.3 (and +167.4 at 1.176 ns)

The 1.2 layout was synthesized and repaired for 1.176 ns. Synthesis trades
the time that a path has to spare for area until the path just fits, and the
layout's repair stops at zero slack, so most classes above met 1.176 ns with
little to spare and lost the whole 126 ps at 1.050 ns. Built for 1.050 ns, the
same RTL closes with 48.3 ps to spare, 4.6% of the period. Two classes stay
below 5% of the period (52.5 ps) there, the inverse key schedule and the slot
allocation, and their causes lie in the RTL. The other classes of the table
are fixed at their cause as well where that cause is logic depth in the RTL,
so that no class depends on the repair alone.

Causes and fixes
~~~~~~~~~~~~~~~~

Each endpoint group is fixed at its own cause. The delays are those of the
1.2 layout at SS on its sign-off parasitics.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - class
     - cause
     - fix
   * - ``key_bytes_held``
     - The round key register (75 ps) feeds 194 ps of word XOR and a 4-way
       byte select in series with the forward S-box (773 ps).
     - A byte register, ``key_lookup``, holds the key S-box's input a step
       ahead. It loads from ``key_in`` with the start and from the round key
       after that, so the S-box runs from a register, as the state's does.
       The lane still takes 45 cycles a ticket. An assertion checks that the
       key loads with the start and never while the lane runs.
   * - ``ring_stored``
     - The ticket slice decode and mux (about 500 ps with a fan-out of 21)
       are followed by the key XOR and the whole InvMixColumns (309 ps),
       although a load never mixes.
     - InvMixColumns reads the substituted half with its key added, so the
       ciphertext path skips it (64 XOR2 cells).
   * - ``substituted``
     - 21 levels after the state register, most of them the composite-field
       inversion. Synthesized alone between registers, the S-box takes
       973 ps when asked for 1.050 ns and 1,454 ps when asked for 3 ns, and a
       table for the GF(2^4) inverse gives the same depth.
     - None in the RTL. The depth follows the period that synthesis is given,
       and at 1.050 ns it keeps +68.4 ps.
   * - ``alloc_slot``
     - The first-free search over the 128-slot free map was built as a ripple
       chain of about 31 AO331, OA331 and OA211 levels.
     - A pairwise tree of seven levels, lower half first. The slot handed out
       in every cycle is the same, which the equivalence checker proved at the
       store's ports.
   * - ``length``
     - Two carry chains in series behind the ``block_full`` select: the beat's
       fill count and then ``length + take`` with its carry into the upper
       bits.
     - The add is split at the block boundary. ``length[15:6] + 1`` comes
       from the register alone and the carry out of bit 5 selects it. Proved
       equal at the ingest's ports.
   * - SRAM gate enables of the block pool, from ``length``
     - ``length[5:0] != 0`` and ``write_block`` after a heavy ``length`` fan-out
       (the padding's load), then the store's priority and ``ce``; the gate's
       clock comes 136 ps before the launching flop's and its setup is 45 ps.
     - A flop, ``length_partial``, written with ``length``, holds
       ``length[5:0] != 0``. An assertion checks it against ``length`` at the
       end of each message.
   * - ``code`` from ``write_engine``
     - ``write_engine`` fans out to 86 digest mux inputs (230 ps of buffers),
       then the digest mux, the wire to the lane and a 256-bit compare
       (202 ps) before the outcome code.
     - The scheduler shows the MAC from its WRITE_START cycle, one cycle
       before ``hr_valid``, and the lane compares both buffers there in
       32-bit words (16 flops). ``hr_buf`` picks the result at ``hr_valid``,
       so ``code`` changes in the same cycle as before. An assertion compares
       the registered result with a fresh compare at every ``hr_valid``.
   * - counters from ``vd_ready``
     - Synthesis folded the enable into the incrementer, so the port's
       ``vd_fire`` starts an 11-level carry chain.
     - The counters are written as toggle terms with their carries kept, so
       ``vd_fire`` drives only the last gates. Proved equal at the register
       file's ports.
   * - SHA-256 classes
     - see below
     - see below

No fix changes a latency at the ports or a term of the remove bound's D. The
ticket lane still takes 45 cycles a ticket (steps 63 and 0 to 43 for both
blocks), so the term "45 for the other ticket buffer's AES ahead in the lane"
stands. The slot allocation, the byte count and the counters were proved equal
to the 1.3 RTL at their units' ports with the equivalence checker. The AES
lane and the early MAC compare add registers, so they rest on the bench, the
ticket lane's unit bench (FIPS-197 appendix C.1, SP 800-38A F.2.2 and all 256
S-box inputs) and the assertions named above.

SHA-256 engines
~~~~~~~~~~~~~~~

The round stays one round per cycle and a compression 65 cycles back to back,
because the new ``a`` and ``e`` depend on the old ones. The table derives the
``e`` recurrence of grade-01 at SS, level by level, from its worst path
(``e[29]`` to ``e[28]`` of engine 1) on the sign-off parasitics.

.. list-table:: ``e`` recurrence at SS, 1.050 ns (grade-01)
   :header-rows: 1

   * - step
     - cells
     - ps
   * - launching clock later than the capturing clock, after the
       reconvergence credit
     - tree
     - 20.6
   * - clock to output
     - ``SDFHx1`` QN, fan-out 5
     - 99.1
   * - ``e`` to its loads
     - ``INVx1``, fan-out 5, 123 ps slew
     - 77.3
   * - carry-save stage of ``d + h + K + W``, Σ1 and Ch
     - ``FAx1``
     - 63.9
   * - buffer
     - ``BUFx2``
     - 40.6
   * - 32-bit carry-propagate adder
     - ``FAx1`` pair, then ``OA22``, ``AO32``, two ``MAJx2``, ``AO332``, two ``AO21``, a ``FAx1`` pair and the select
     - 576.9
   * - setup of the scan flop, uncertainty
     - ``SDFHx1``, 35 ps
     - 52.2
   * - slack
     -
     - +117.2

With the two wires ahead of the adder (2.2 ps), the rows take 932.8 ps of the
1,050 ps period and leave +117.2 ps.
The ``a`` recurrence has two more carry-save stages, and its round paths
(from ``hkw`` and the working variables through the carry-save stages) keep
+138 ps or more in grade-01. The tighter ``a`` endpoints are not the round.
They take the Davies-Meyer sum ``chain[3] + a`` through the load select into
``a`` when the next compression starts, and keep +73.8 ps in grade-01, the
same adder that feeds ``chain``. The ``hkw`` precompute's worst path starts
at the round counter and runs through the round constant's table (six levels,
285 ps) before three carry-save stages and the adder, and keeps +71.7 ps. The
select from the descriptor state with its fan-out of 41, which set the worst
``hkw`` path in the 1.2 layout, no longer does. The schedule window keeps
+79.9 ps.

.. list-table:: SHA-256 classes at SS, 1.050 ns, in two builds of the same engine RTL (ps)
   :header-rows: 1

   * - class
     - grade-01
     - grade-02 trial
   * - ``e`` (round)
     - +117.2
     - +76.8
   * - ``a`` (Davies-Meyer sum into the load)
     - +73.8
     - +63.1
   * - ``chain``
     - +83.8
     - +69.3
   * - ``hkw``
     - +71.7
     - +57.8
   * - ``dhkw``
     - +72.4
     - +52.3
   * - schedule window
     - +79.9
     - +82.2

The same RTL moved by up to 40 ps between the two builds, which differ only in
other units, so a class's margin is judged over builds, not from one. The
round itself keeps more than 5% of the period in both.

The fixes at the engine's causes were tried in a separate copy before the RTL
freeze: the operand selects of the loading cycle (h, d, W and the addend)
registered a cycle ahead from the next control state, the round constant read
a round ahead into a register, and the constant and the addend moved into
the first carry-save stage (42 flops an engine, cycle counts unchanged,
``sha_precompute`` proved equal and ``sha_engine`` proved equal from reset).
Over three placement seeds at global route the classes kept about the same
slack (worst ``hkw`` +43 against +46 ps, ``dhkw`` +46 against +35 ps, ``a``
+37 against +49 ps, means within the seeds' spread of about 25 ps), while the
engines' SLVT cells fell from about 2,000 to about 850. The adders are carry
chains of full adders because synthesis builds them to the period that it is
given and spends any depth that the RTL removes on smaller cells, and an
explicit parallel-prefix adder was folded back into a chain. Margin in these
classes therefore comes from a synthesis target tighter than the period on the
engines, not from their RTL, and release 1.4 keeps the engine's 1.3 RTL. The
S-box path of the AES lane is in the same position (+68.4 and +50.5 ps in the
two builds, with a depth that follows the period that synthesis is given).

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and SLVT and picks SLVT by slack, and the repair steps
swap cells to SLVT only on paths that miss. The clock tree is SLVT by design.
Grade-01 had 9.3% SLVT cells against the 28% limit. The own Vt check counts
SLVT by unit, giving each cell the unit of the nearest register or macro that
it drives.

.. list-table:: SLVT by unit, grade-01 (cells of the unit, SLVT, share of all cells)
   :header-rows: 1

   * - unit
     - cells
     - SLVT
     - share
   * - SHA-256 engines (3)
     - 27,229
     - 2,560
     - 3.70%
   * - ticket lane
     - 10,512
     - 1,008
     - 1.46%
   * - ports, ties and spares
     - 1,112
     - 594
     - 0.86%
   * - identity lookup
     - 3,837
     - 586
     - 0.85%
   * - ingest
     - 6,533
     - 554
     - 0.80%
   * - scheduler
     - 7,533
     - 521
     - 0.75%
   * - hash-context store
     - 3,803
     - 354
     - 0.51%
   * - the rest
     - 8,662
     - 318
     - 0.46%
   * - all
     - 69,221
     - 6,495
     - 9.38%

Ports
~~~~~

The budgets are measured from the clock's mean arrival, so the insertion
delay cancels out, and what counts at a port is each port register's clock
arrival against that mean. An input register loses setup when its clock
comes early at SS and hold when it comes late at FF. An output register loses
setup when its clock comes late at SS and hold when it comes early at FF. Hold
at 0 ps input delay does not change with the period. The own clock check
prints each port class's deviation from the mean at SS and FF. In grade-01 the slack
check passed every port class at both grades, with the worst input setup at
SS +98.4 ps on ``ch_*`` and +100.4 ps on ``vd_ready`` at 1.050 ns, and the
worst port hold +2.3 ps at FF on ``rec_in_*``.

Clock
~~~~~

The tree is built as in release 1.2. Insertion and skew are judged on the
routed layout at SS and FF by the own clock check (at most 350 ps and 80 ps).
The SRAM clock pins are planned at most 35 ps ahead of the registers' mean at
SS and about 15 ps ahead at FF.

In release 1.2 the routed SRAM clocks came up to 24 ps earlier than the tree
step's estimate, and grade-01 showed the same error, −3 to +18 ps at SS and
−8 to +18 ps at FF (routed lead minus estimated lead, on the sign-off
parasitics). It has two causes. The estimate prices each SRAM's own clock net,
from its gate or repeater to the pin, as a signal wire at the platform's
signal resistance, whatever the clock wire setting says, while the router puts
that net on M6 and M7 at less than half the resistance. And a repeater hung at
a lookup data SRAM's pin is estimated where it was put and legalized 20 to
110 um away afterwards. The tree step now prices wires as M6 and M7 while it
chooses the levels and legalizes the hung cells before each estimate. On the
grade-01 placement that brought the error to −2 to +12 ps at SS and −1 to
+8 ps at FF, with the insertion unchanged (321.2 ps at SS, 211.8 ps at FF) and
the skew lower (58.8 ps against 63.3 ps at SS). With the estimate closer, the
key SRAM B stayed one level low and needed 403 more delay cells for hold, so
an SRAM at the top of its 50 um reach that is still short of the aim at FF
may now reach up to 220 um, as a late one already could. The remaining error
is common to all SRAMs, about +5 ps, and comes from the registers' mean moving
after the repair.

Hold
~~~~

Hold does not depend on the period, but the Vt mix and the cell sizes that
setup repair chooses at 1.050 ns move the early paths. ``make hold-report
HOLD_STAGE=final`` counts the hold buffers by class (scan, functional, SRAM,
port) at FF, against 1.2's 1,515.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, so the bench workload at 952 MHz is
expected at about 27.5 x 1.12 = 30.8 mW against the 36 mW goal, plus the
leakage of the added SLVT cells, about 0.26 mW at TT for the whole of
grade-01's cells against 0.21 mW for release 1.2. The requirements' SRAM power for the IR
check (2 mW for each active ``fakeram_256x128`` and ``fakeram7_64x256``, 1 mW
for each other macro) is taken as a figure at 850 MHz, the block's only clock
when it was given. Scaled by the clock it is 2.24 mW and 1.12 mW at 952 MHz, and ``signoff/ste-952mhz-ir.toml`` adds those
figures with every SRAM active. They are estimates on abstract models.

RTL freeze
~~~~~~~~~~

The RTL of release 1.4 is frozen after its first full pass through routing
and sign-off at 1.050 ns. A later RTL change needs a reason from a report, a
review finding or a failing test.

Compact derivative (release 1.5)
--------------------------------

``ste-compact`` is the block of release 1.4 in a die of 200 x 320 um
(64,000 um2) for a part whose handshake clusters stand closer together. It has
the same RTL, the same synthesized netlist (built at 1.050 ns), the same port
names on the same edges in the same order, and the limits of the 952 MHz
grade with a die area of at most 64,000 um2. Only the layout differs: the
floorplan, the macro and pin placement, the power grid's feed points, the
clock tree, the spare grid and the closure. The release 1.4 block stays in the
tree for the current parts and builds unchanged.

You select the derivative with ``LAYOUT=ste-compact`` on make's command line.
It builds in ``build/ste-compact`` from the netlist in ``build/ste/synth``,
with the flow settings of ``flow/compact/config.mk``, which reads the
block's settings and replaces the outline, the floorplan script, the record
corridor and the grid settings. Its sign-off configuration is
``signoff/ste-compact.toml``.

The chip's outline replaces the requirements' starting utilization of 52% for
this derivative. Each design's floorplan and outline checks take their
utilization band as a setting, and the derivative's outline check holds the
die to exactly 200 x 320 um, because the area goal alone would let a
160 x 400 um die pass.

Outline and area
~~~~~~~~~~~~~~~~

The core starts 2.16 um inside the south and west edges, as in release 1.4,
and holds 3,623 sites and 1,169 rows, so it is 195.642 x 315.63 um
(61,750 um2). The cell areas are those of the 1.4 layout (grade-03, own
outline check), and the rows those of each floorplan's DEF.

.. list-table:: Area of the compact outline
   :header-rows: 1

   * - item
     - release 1.4 (grade-03)
     - ``ste-compact``
   * - die
     - 217.5 x 348 um, 75,690 um2
     - 200 x 320 um, 64,000 um2
   * - core
     - 213.138 x 343.44 um, 73,200 um2
     - 195.642 x 315.63 um, 61,750 um2
   * - 19 SRAMs (kit abstracts)
     - 25,450 um2
     - 25,450 um2
   * - standard cells at the floorplan, routed
     - 11,125 um2, 12,340 um2
     - the same
   * - cells and SRAMs over the core, floorplan and routed
     - 50.0%, 51.6%
     - 59.2%, 61.2%
   * - rows left by the SRAMs and their 2 um keep-outs
     - 44,200 um2
     - 32,800 um2 (attempt A)
   * - routed standard cells over those rows, without and with a site of padding each side of every cell
     - 28%, 33%
     - 38%, 44%

Floorplan
~~~~~~~~~

The first floorplan (attempt A) is the 1.4 field placed from the new core's
edges by the same rules: the hash-context store down the west edge, the
resumption table in the north-east corner and the key SRAMs in the south-east
corner, every SRAM R0 or MY with its pins towards the logic that uses it. The
data flow has not changed, so the SRAMs keep their neighbours. What the
smaller core changes is the room between them.

.. list-table:: Regions of attempt A at the 195.68 x 315.68 um core
   :header-rows: 1

   * - region
     - contents
     - extent (um)
   * - west column
     - hash-context store: four partial-block SRAMs, two midstate SRAMs and the lengths SRAM, MY, pins east
     - x 2.2 to 35.4, y 11.1 to 317.6 (306.5 high with its gaps)
   * - north-east
     - resumption table: two banks of two face-to-face pairs with their 9 um channels, and the tag SRAMs under the way-1 columns
     - x 111.9 to 197.8, y 106.1 to 317.6 (85.9 x 211.4)
   * - south-east
     - ticket keys, R0, pins west
     - x 164.5 to 197.8, y 2.2 to 96.2 (33.3 x 94.1)
   * - centre column
     - engines, ingest and lookup, beside the table
     - x 37.4 to 109.9 between the keep-outs (72.5 wide), y 104.1 to 317.6
   * - south field
     - scheduler, sequencer, verdicts, register node, the lane's key schedule and what the centre column cannot hold
     - x 37.4 to 162.5 between the keep-outs (125.1 wide), y 2.2 to 104.1

Release 1.4 placed almost nothing under the store (10 cells and one spare
group in 36.7 um of rows), so nothing has to move from there, and 6.9 um of
rows remain. Between the key SRAMs and the tag SRAMs 9.9 um remain, 5.9 um
between the keep-outs. No interface reaches the east edge there, since the
record outputs leave in the corridor further north, so that channel carries
only the wires to the key SRAMs' pins from the north, and the key SRAMs face
west into the south field.

Global placement pads every cell by one site on each side (0.029 um2 a
cell), and detailed placement keeps that padding for the cells with five or
more signal pins. Counted that way from grade-03's placement, each cell in the
unit of the register that it drives, the engines take 5,331 um2, the lane
2,566 um2, the ingest 1,173 um2 and the lookup 635 um2. At the placer's
density target of 0.62 these four need 15,650 um2 of rows, while the centre
column beside the table has 13,020 um2 once the two record stage regions are
taken out. About 1,600 um2 of padded cells therefore go south of the table.
The lane's key schedule, which reads the key SRAMs and of which grade-03
already placed 40% beside them, is the natural part to go. The south field
has 13,000 um2 of rows, and its own units (about 3,700 um2 padded) with that
share fill 66% of it at 0.62. The whole design fills 44% of its rows with
padding. Attempt A is judged on its placed DEF by unit and region and on the
global route's congestion in the centre column.

If attempt A misses, attempts B and C are derived from its congestion map and
worst paths, and each gets an area table from its floorplan DEF before it is
placed. Two fields that look like candidates gain almost nothing. The key
SRAMs stacked up against the tag SRAMs free 244 um2 at the south-east corner
and close the 208 um2 channel. The lengths SRAM cannot face north, since every
signal pin of ``fakeram7_128x64`` is on one edge and a turned SRAM's M4 supply
rails would run beside the M5 straps without a crossing. Every SRAM therefore
stays R0 or MY.

Each attempt is judged at placement and global route: detailed routing starts
only with no overflow and placed setup at SS within about 2% of the period
(21 ps).

Record bus
~~~~~~~~~~

The corridor keeps its height of 64 um (at least 51 um are needed, as in the
floorplan section) and its distance from the north edge, so it runs from
y 200 to 264 um. The pins of both edges stand in that band, on M6, as in
release 1.4. Stage 1's region starts just east of the store's keep-out
(x 37.4 to 55.4) and stage 2's region ends just west of the table's keep-out
(x 92.0 to 110.0). Measured to the middle of each region, the three hops are
46 um, 55 um and 99 um, against 46, 72 and 99 um in release 1.4. The longest
hop, from stage 2 over the table to the east edge, is unchanged, and the
middle one is 17 um shorter, so each hop's wire delay is at most that of
release 1.4, where the record paths met the 0.527 ns port budgets at
1.050 ns. The stage registers stay in their regions at about the clock's mean
arrival, which the own clock check prints for each port class.

Pins
~~~~

The pins are placed by the block's own pin script with the rule of release
1.0, which takes its spans from the core edges and the SRAM sizes: on each
edge the pins of a group are spread evenly over the free tracks of their
layer, in the group's order, and never on a reserved M6 or M7 track. On the
shorter north and south edges the same spans are 17.5 um shorter where they
lie east of the store, and on the west and east edges the corridor moves with
the north edge. ``clk`` stays at the middle of the west edge.

.. list-table:: Pins of the compact outline
   :header-rows: 1

   * - edge
     - pins
     - span (um)
     - tracks in the span
   * - north, ``ch_*`` and ``ins_*`` on M5
     - 467
     - x 37.4 to 110.0
     - 1,510 at 48 nm
   * - south, ``vd_*``, ring and resets on M5
     - 103
     - x 37.4 to 162.6
     - 2,600
   * - south, scan on M7
     - 35
     - x 37.4 to 162.6
     - 1,470 free of 1,960 at 64 nm
   * - west, ``rec_in_*`` on M6
     - 536
     - y 200 to 264
     - 750 free of 1,000
   * - west, ``clk`` on M6
     - 1
     - y 159.5 to 160.5
     - 12 free
   * - east, ``rec_out_*`` on M6
     - 536
     - y 200 to 264
     - 750 free of 1,000

``scripts/pin_table.py`` writes the derivative's table
(``tests/cases/abstract_pins_compact.csv``) from its first abstract, and
says so in its header. The own pin check then compares the abstract's
names, edges and order with the release 1.0 table, and the positions with the
derivative's table.

Power grid
~~~~~~~~~~

The grid keeps the straps, widths and pitches of release 1.4. The next part
feeds each supply on every M9 strap at points 50 um apart, from y 10 to
310 um, so every point of a strap lies within 25 um of a feed, as in 1.4.
The power is that of the 1.4 block (30.5 mW at the workload, 69.7 mW with
every SRAM active), on 15.4% less area, and the rows are 1.37 times as full
as in release 1.4. The drop of the grid's own parts scales with the current
that each strap collects, so the 1.4 drops of 1.67% at the workload and
1.83% with every SRAM active become about 2.0% and 2.2% where the average
density rises by 1.18, and up to 2.3% and 2.5% where the rows fill by 1.37.
That is below 3%. The record stage regions, the densest logic and the worst
points in release 1.2, keep their size and content, so their local current is
unchanged.

Clock
~~~~~

The ``clk`` pin stays at the middle of the west edge (y 160 um). The longest
route runs to a corner of the east edge, 200 + 320 / 2 = 360 um against
391.5 um in release 1.4. Release 1.4's tree took 333.3 ps at SS and 222.5 ps
at FF. Scaled with the route, that is 306 ps and 205 ps, and since the leaf
levels do not shrink with the outline, about 310 to 320 ps at SS and 205 to
215 ps at FF are expected. The tree keeps its SLVT buffers and its two sizes. The skew
is expected as in release 1.4 (67.0 ps at SS, 53.8 ps at FF), since its shares
(SRAM pins early, derate, imbalance) do not depend on the outline. The SRAMs
keep their places relative to the core edges and their clock gates are hung by
the same rule, at most 35 ps ahead of the registers' mean at SS and about
15 ps at FF.

Hold
~~~~

Release 1.4 has 1,974 hold buffers: 650 at SRAM inputs, 1,188 at ports, 126
in scan paths and 10 in functional paths. Port hold depends on each port
register's clock arrival and the port delays, not on the outline, so about
1,200 are expected. SRAM hold follows the SRAM clock arrivals, planned as in
1.4, so about 650. Scan paths between neighbouring flops get shorter wires at
the higher density, so up to twice the 126. The expected total is about
1,900 to 2,100, which ``make hold-report`` gives by class.

Sign-off and release run
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` synthesizes once and builds both layouts side by side at
eight threads each. It then runs the three sign-offs one after the other: the
952 MHz grade of release 1.4 beside that layout's own checks, the 850 MHz
grade alone, and the derivative beside its own checks, and last the three IR
runs with every SRAM active side by side. A sign-off took 29 GiB with its own
checks in grade-04 and three IR runs take about 18 GiB, so the peak stays
under 40 GiB on a machine of 48 GiB. From grade-04's step times the run takes
about 12 + 75.5 + 55.2 + 75.5 + 20 = 238 minutes.

The release 1.4 layout must equal grade-03 byte for byte. ``make layout-sums``
compares its placed DEF, and ``make layout-sums-final`` its final DEF, final
netlist and abstract too, with the sums in ``tests/cases/ste_layout_sums.txt``.
The sums hold for eight threads in placement and routing (``THREADS`` and
``ROUTE_THREADS``, the defaults), since the placer's and router's results
depend on the count.

Result
~~~~~~

Attempt A met every target, so it is the derivative's layout and no other
field was placed. After the tree's repair and global route its setup at SS was
+33.3 ps with 55 gcell edges over the adjusted capacity, all with free
tracks, and detailed routing ended clean (run compact-01). The recorded
layout, compact-02, gives +68.2 ps of setup at 1.050 ns and hold of +2.3 ps at
SS, +1.2 ps at TT and +1.8 ps at FF. Against the plan's estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - compact-02
   * - cells and SRAMs over the core, floorplan and routed
     - 59.2%, 61.2%
     - 59.2%, 61.2%
   * - clock insertion at SS and FF
     - 310 to 320 ps, 205 to 215 ps
     - 325.3 ps, 212.8 ps
   * - clock skew at SS and FF
     - as 1.4 (67.0 ps, 53.8 ps)
     - 63.6 ps, 42.8 ps
   * - IR drop at the workload
     - about 2.0%, up to 2.3%
     - 1.27% on VDD, 1.84% on VSS
   * - hold buffers (SRAM, port, scan, functional)
     - about 650, 1,200, up to 250, few; 1,900 to 2,100 in all
     - 677, 1,005, 175, 9; 1,866 in all

The insertion came out above the estimate because the tree's levels near the
leaves do not shrink with the outline, which the estimate allowed for only in
part. The IR drop came out below the estimate, which scaled the whole drop
with the density and so bounds it from above. The worst VSS point lies where
it lay in release 1.2, at the east edge of the stage-2 region, where the
record output buffers crowd (``runs/ir-VSS-compact-02.png``).

Manufacturability rules
-----------------------

The product's rules only tighten the kit and are applied by script to a copy
of its settings at build time.

* Every cell with five or more signal pins, counting every pin but supply and
  ground, gets one site of padding on each side. That covers every scan flop
  (clock, D, scan in, scan enable, QN) and full adder.
* Every fourth M6 and M7 track carries a routing blockage along its length and
  stays free for the chip.
* Clock nets above the last buffer level run on M6 and M7, and avoid the
  reserved tracks like any signal.

A rule report written from the routed database lists shapes on reserved
tracks, clock wiring below M6 on those nets beyond the pin-access stubs, and
padded cells whose neighbouring sites hold another logic cell. The block is
finished when that report is clean.

Verification
------------

The self-checking top-level testbench is written from the interface
specification and checks the block against a Python reference model. Its runs,
the unit benches, the models above and the project's own checks are listed in
the verification plan, which also says what has run.
Sign-off is the installed ``signoff`` command, configured in
``signoff/ste.toml``.
