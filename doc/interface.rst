Swellfish-STE interface
=======================

This document specifies what is seen at the ports and registers of ``ste_top``.
You can verify the block from it alone. Times are in cycles of the clock that
owns the port. A transfer on a valid/ready interface happens at a rising clock
edge where both valid and ready are 1. On every valid/ready port, valid stays
high and its data unchanged until the transfer, except that a core reset drops
a waiting verdict.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns (850 MHz grade) or 1.050 ns (952 MHz grade)
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ch_valid``, ``ch_ready``
     - in, out
     - 1, 1
     - ``clk``
     - ClientHello stream handshake
   * - ``ch_data``
     - in
     - 128
     - ``clk``
     - beat data, byte 0 in bits 127:120
   * - ``ch_ctx``
     - in
     - 7
     - ``clk``
     - handshake context
   * - ``ch_type``
     - in
     - 2
     - ``clk``
     - message type (table below)
   * - ``ch_first``
     - in
     - 1
     - ``clk``
     - first beat of a handshake
   * - ``ch_last``
     - in
     - 1
     - ``clk``
     - last beat of a message
   * - ``ch_bytes``
     - in
     - 4
     - ``clk``
     - bytes in a last beat, 0 meaning 16
   * - ``ins_valid``, ``ins_ready``
     - in, out
     - 1, 1
     - ``clk``
     - entry install handshake
   * - ``ins_data``
     - in
     - 320
     - ``clk``
     - identity in bits 319:256, secret in bits 255:0, byte 0 of the secret in
       bits 255:248
   * - ``vd_valid``, ``vd_ready``
     - out, in
     - 1, 1
     - ``clk``
     - verdict handshake
   * - ``vd_data``
     - out
     - 64
     - ``clk``
     - verdict (table below)
   * - ``ring_in_valid``, ``ring_in``
     - in
     - 1, 16
     - ``ring_clk``
     - register ring, upstream flits
   * - ``ring_out_valid``, ``ring_out``
     - out
     - 1, 16
     - ``ring_clk``
     - register ring, downstream flits
   * - ``rec_in_data``, ``rec_in_side``
     - in
     - 512, 24
     - ``clk``
     - record bus from the west
   * - ``rec_out_data``, ``rec_out_side``
     - out
     - 512, 24
     - ``clk``
     - record bus to the east
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - scan chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``

Every output is driven from a register or from a constant, with no
combinational path from an input. The RTL ties ``scan_out`` to 0. The chains
are connected after placement.

ClientHello stream
------------------

Bytes of a beat are taken from ``ch_data[127:120]`` (byte 0) downwards.
Every beat carries 16 bytes except the last beat of a message, which carries
``ch_bytes`` bytes (0 means 16). ``ch_bytes`` is read only on a beat with
``ch_last`` set.

A message is the run of beats up to and including a beat with ``ch_last``.
``ch_ctx``, ``ch_type`` and ``ch_first`` are read on the first beat of a
message and ignored on its other beats. The beats of one message are
contiguous on the stream, and messages of different contexts may interleave.
``ch_valid`` may be low between the beats of a message.

.. list-table:: Message types
   :header-rows: 1

   * - ``ch_type``
     - message
     - length in bytes
   * - 0
     - TRANSCRIPT
     - any, 1 or more
   * - 1
     - TICKET
     - 98 to 178 (format below)
   * - 2
     - IDENTITY
     - exactly 8
   * - 3
     - BINDER
     - exactly 32

For each handshake the cluster sends one or more TRANSCRIPT messages (the
partial ClientHello up to the binders list), then exactly one TICKET or one
IDENTITY, then one BINDER. ``ch_first`` is set on the first beat of the first
TRANSCRIPT. The transcript of one handshake is at most 65,535 bytes.

Handshake states and messages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 128 contexts is either free (no open handshake) or holds one open
handshake. Every handshake that is opened gets exactly one verdict, after
which the context is free again.

.. list-table::
   :header-rows: 1

   * - context holds
     - message arrives
     - outcome
   * - any
     - with ``ch_first``
     - an open handshake of the context ends with verdict ABORTED; a new
       handshake opens, and the message is judged as its first
   * - free
     - without ``ch_first``
     - the message is dropped, and no verdict is given
   * - handshake, transcript open
     - TRANSCRIPT
     - bytes are appended to the transcript
   * - handshake, transcript open
     - TICKET or IDENTITY
     - transcript closes, the ticket or identity is checked
   * - handshake, transcript open
     - BINDER
     - verdict PROTOCOL
   * - handshake, transcript closed
     - BINDER
     - binder is stored; the verdict follows once all checks are done
   * - handshake, transcript closed
     - TRANSCRIPT, TICKET or IDENTITY
     - verdict PROTOCOL
   * - handshake, binder received
     - any message without ``ch_first``
     - verdict PROTOCOL or, if the handshake has reached its own verdict
       first, the message is dropped; exactly one of the two verdicts is given
   * - new handshake
     - first message not TRANSCRIPT
     - verdict PROTOCOL

A length error ends the handshake at the message's last beat: an IDENTITY
other than 8 bytes or a BINDER other than 32 bytes gives PROTOCOL, a TICKET
that breaks the format gives TICKET_FORMAT, and a transcript over 65,535 bytes
gives PROTOCOL. A message of the wrong type ends the handshake at its first
beat, and the rest of its beats are dropped. A handshake that has ended for any
reason leaves its context free, so the rest of its messages are dropped until
the next ``ch_first``.

A failed key, MAC or lookup check does not end the handshake. Its verdict
(TICKET_KEY, TICKET_MAC or IDENTITY_MISS) is given once the BINDER has been
taken, so a BINDER of the wrong length after a failed check still gives
PROTOCOL.

Work that was started for a handshake that ends early (a compression, an HMAC
job, a ticket check or a lookup) still runs to completion, and its result is
discarded. The handshake's block slots stay allocated until the last such
result returns. A message with ``ch_first`` ends the open handshake of its
context with ABORTED without waiting for that work. With ``vd_ready`` high,
the verdict queue not full, no message held at the head of the input queue and
no wait for a free pool slot, the ABORTED is on ``vd_valid`` at most 249
cycles after the transfer of the ``ch_first`` beat. This figure is derived
from the terms of D (section Identity lookup and install), not measured: 17
cycles and two requests of 72 for an IDENTITY message ahead, 72 for the
results that the sequencer takes ahead of the START request, 4 from the
transfer to the verdict's register, and 12 for the verdicts already in the
queue. If the context still has
work in flight, the message then waits inside the block until the work has
returned, and only then opens the new handshake. The stream stops
(``ch_ready`` low) once the block's input queue of two beats is full, so at
most one more beat is taken behind the waiting one.

A handshake that has taken its BINDER may reach its own verdict while the
``ch_first`` message is on its way in. It then keeps that verdict and gets no
ABORTED. Either outcome is correct for such a handshake, and exactly one of
them is given. A handshake that has not taken its BINDER always ends with
ABORTED.

Ticket format
~~~~~~~~~~~~~

A TICKET message carries an RFC 5077 ticket:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 15
     - key name
   * - 16 to 31
     - IV
   * - 32, 33
     - encrypted state length N, big-endian
   * - 34 to 33+N
     - encrypted state, AES-128-CBC
   * - 34+N to 65+N
     - HMAC-SHA-256 over bytes 0 to 33+N

The ticket is well formed if N is a multiple of 16, 32 <= N <= 112, and the
message is exactly 66 + N bytes. The largest accepted ticket is 178 bytes.

The key slot is the low six bits of key name byte 15. The ticket passes its
key check if the slot is valid and the slot's key name equals bytes 0 to 15.
It then passes its MAC check if HMAC-SHA-256 with the slot's HMAC key over
bytes 0 to 33+N equals the last 32 bytes. The state is decrypted with the
slot's AES-128 key, and its first 32 bytes are the resumption PSK. The rest of
the state is not read.

Identity lookup and install
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An IDENTITY message carries a 64-bit identity, byte 0 most significant. Of an
identity ``id``, bit 0 selects the bank, bits 8:1 the set and bits 39:9 form
the 31-bit tag. Bits 63:40 are not compared. The session store keeps the low
40 bits unique among live entries.

An install writes ``ins_data[255:0]`` as the secret of identity
``ins_data[319:256]``. If a valid way of the set holds the same tag, its
secret is replaced. Otherwise the install takes way 0 if it is invalid, else
way 1 if it is invalid, else the way given by identity bit 40.

Installs and lookups are applied in the order of the cycle of their transfer:
an install applies at its ``ins_valid`` and ``ins_ready`` transfer, and a
lookup at the transfer of the IDENTITY message's last beat. An install and a
lookup in the same cycle are applied install first. Two installs to one set
apply in transfer order.

An install therefore waits until every lookup transferred before it has
reached the table, and the block holds the stream so that this wait ends. Let
E be the first edge at which ``ins_valid`` is high after the reset's walk
(STATUS bit 0 set) while no earlier install is still on its way to the table
and no remove waits. A message can still start at E and at the first edge
after E, and its lookup comes before the install. From the second edge after
E up to and including the edge at which the install is transferred, ``ch_ready`` is low at every
edge at which a message would start, as for a remove. The install is
transferred by edge E + D + 2, where D is the longest time from an IDENTITY
message's transfer to its lookup's transfer into the table, given below with
the remove. With no message held at the head of the input queue, no wait for
a free pool slot or the key-chain store, and ``vd_ready`` high, D is at most
322 cycles, so the install is transferred by edge E + 324. The stream loses at
most D + 1 edges. These bounds are derived
from the RTL's states, because the block counts at most two such lookups and
each leaves the count within D. On the unit bench ``ste_install_wait_tb``, with
one-beat IDENTITY messages arriving back to back on contexts without a
handshake, the install was transferred 10 edges after E and ``ch_ready`` was
held at 5 edges. The first message after the install can be transferred at the
next edge. An install that waits only because the block is not ready, an
earlier install is on its way to the table or a remove waits does not hold the
stream, and without such an install ``ch_ready`` is never held.

A remove takes an identity out of the table. You write the identity's bits
39:0 to REMOVE_ID_HIGH, REMOVE_ID_MID and REMOVE_ID_LOW over the register ring
(section Register ring), then write REMOVE. The remove matches bank, set and
tag as a lookup does. If a valid way of the set holds the tag, its valid bit is
cleared. The other way of the set, every secret and every other set are left
as they were. A remove that matches no valid way changes nothing. The response
of the REMOVE write leaves after the tag word is written.

A remove takes its place among installs and lookups at one rising edge C of
``clk``. C comes after the ``ring_clk`` edge at which the block takes the
first flit of the REMOVE write from ``ring_in``, and before flit 0 of its
response leaves on ``ring_out``. Every
lookup and install transferred before C comes before the remove, and every one
transferred at or after C comes after it. So a lookup of the removed identity
transferred after the response misses, unless an install transferred after C
put the identity back, and a lookup transferred before the first flit sees the
table without the remove. You cannot tell C from the ports, but it is one edge
for every lookup and install of that window.

A remove is taken once every lookup and install transferred before C has
reached the table. While it waits, the block stops taking new messages and
installs. Let A be the rising edge of ``clk`` at which the REMOVE write reaches
the core. A message can still start, and an install can still be transferred,
at the third edge after A, and it comes before the remove. From the fourth edge
after A up to and including the first edge after C, ``ch_ready`` is low at every
edge at which a message would start, and ``ins_ready`` is low. This holds
messages of every type, because ``ch_ready`` comes from a register and cannot
see the type of the beat that it takes. The hold never stops a message whose
first beat was taken, so that message is taken to its last beat as the other
conditions on ``ch_ready`` allow. The first message or install after the
remove is transferred at the second edge after C at the earliest.

A comes 40 ns plus three to five ``clk`` cycles after the ``ring_clk`` edge at
which the block takes flit 0 of the REMOVE write (four ``ring_clk`` cycles to
receive the packet and raise the crossing's request, two synchronizer flops
and two registers). The response starts to cross back two ``clk`` edges after
the edge that writes the tag word, and its flit 0 leaves on ``ring_out`` at
the fourth or fifth ``ring_clk`` edge after that, or later while a packet is
passing.

The crossing terms are fixed in nanoseconds, so their count of ``clk`` edges
depends on the speed grade. Edge 0 is the first ``clk`` edge after the
``ring_clk`` edge that takes flit 0 of the REMOVE write. A is at the latest the
last edge before 40 ns and five ``clk`` cycles have passed. The way back is
two edges after the tag word is written, then every edge before five
``ring_clk`` cycles (50 ns) have passed, and one more for edge 0. Counted from
edge 0, the response's flit 0 therefore leaves by edge A + D + 7 plus the way
back, or A + D + 11 plus the way back with installs. The table gives these
counts at both grades, with the bound for the three values of D that the bench
uses.

.. list-table:: Crossing terms in ``clk`` edges
   :header-rows: 1

   * - term
     - 1.176 ns
     - 1.050 ns
   * - latest A
     - 39
     - 43
   * - way back
     - 45
     - 50
   * - last edge at which a message or install still comes before the
       remove, A + 3 with A at its latest
     - 42
     - 46
   * - bound with D = 322, 700 and 933, while no message waits for a free
       pool slot
     - 413, 791 and 1,024
     - 422, 800 and 1,033

The bound is given in terms of D, the longest time from an IDENTITY
message's transfer at the ports to its lookup's transfer into the table,
leaving out waits for a held install. The tag word is written at the latest
at edge A + D + 11. Without an install at the ports from A on, the latest
edge is A + D + 7. Each install transferred up to edge A + 3 waits for the
table in turn, and together they add at most 4 cycles. D is made up of the
terms below. Every figure in the table is derived from the RTL's states, and
none was measured on the bench.

.. list-table:: Terms of D and of the remove's bound
   :header-rows: 1

   * - term
     - cycles
   * - the IDENTITY message's own steps, from the input queue through the
       sequencer, the padding of the final block, the key-chain slot and the
       close to the lookup
     - 12, 14 with a partly filled block, 17 when the padding takes two blocks
   * - one message ahead of it in the input queue, which holds two beats
     - that message's own steps, 17 for an IDENTITY message
   * - each result that the sequencer takes before one of the four requests
       of the message and the one ahead (engine event, HMAC job detail, ticket
       outcome or lookup result)
     - 3, or 4 with a PSK write, so at most 72 for each request
   * - each cycle in which ``vd_ready`` is low while the verdict queue holds 16
       verdicts
     - 1
   * - a wait of the IDENTITY message or the one ahead for a free pool slot
       (the final block, the second padding block, the key-chain slot or a
       transcript block), or of a PSK write for the key-chain store
     - no closed figure
   * - a message held at the head of the input queue, for example a
       TRANSCRIPT with ``ch_first`` whose context's key-chain HMAC still runs
       (it retries every 16 cycles)
     - the context's drain: up to 313 for the HMAC job after it has an
       engine (260 for 4 compressions of 65 cycles, 12 for its write-back
       behind two other engines' results, 24 for its event behind up to seven
       others and 17 for the retry), and 65 for each transcript block still
       queued for the context, each waiting for a free engine
   * - a message held at the head of the input queue because its context's
       ticket check still runs, for example a TRANSCRIPT with ``ch_first``
       right after the context's TICKET
     - up to 546 after the check's HMAC job has an engine: 45 for the other
       ticket buffer's AES ahead in the lane, 5 for the key read and the job's
       issue, 390 for the HMAC (6 compressions of 65 cycles), 14 for the MAC's
       write-back behind two other engines' results, 75 for the outcome's turn
       in the sequencer and 17 for the retry, and 65 for each transcript block
       still queued for the context
   * - a TICKET message ahead that waits for a free ticket buffer
     - up to 529 for the check of the buffer that frees first (the row above
       without the retry) after its HMAC job has an engine

The ingest makes two requests to the sequencer for each message: START at its
first beat and one commit (the CLOSE of an IDENTITY or TICKET, the end of a
TRANSCRIPT or the BINDER). A TICKET that breaks the format makes a third. The
sequencer takes engine events first, then an HMAC job detail, a ticket outcome,
a lookup result and the ingest last, and it does not start while the verdict
queue is full. Ahead of one request it can take at most:

* 8 engine events, because the scheduler issues a job only while its queued
  events and the jobs that still owe one number fewer than 8
* 2 ticket outcomes, one for each ticket buffer
* 1 lookup result, because the ingest has at most one lookup outstanding
* 12 HMAC job details, because a new detail is raised at the earliest two
  cycles after the sequencer has answered the last one, so another result
  always comes between two details.

These 23 results take 72 cycles (3 for each event and detail, 4 for each ticket
outcome and lookup result with its PSK write). The count assumes that a PSK
write finds the key-chain store free and that a job issued while the request
waits gives no event within those 72 cycles (a compression takes 65 cycles and
the write-back 4 more). It is argued from the RTL's states and is not
model-checked. With no message held at the head of the queue, no wait for a
free pool slot or the key-chain store, and ``vd_ready`` high, D is therefore
at most 322 cycles (17 for the message, 17 for the one
ahead and 4 requests of 72), and the tag word is written by edge A + 329.

An IDENTITY message taken behind a held message keeps the remove waiting for
the whole drain. With a key-chain HMAC in flight and one transcript block
queued, D is at most 322 + 313 + 65 = 700 cycles. With a ticket check in flight
and one transcript block queued, D is at most 322 + 546 + 65 = 933 cycles. Both
figures assume that the HMAC job finds an engine that takes it at once. A job
offered to an engine that is still busy waits for that engine's current job,
up to 390 cycles behind another ticket's HMAC. A transcript block queued for
the context can wait for an engine behind other contexts' jobs, and the
context can have up to 128 blocks queued. That work is finite, because no new
message is taken while the remove waits, but no closed figure is given for
it here.

Under ordinary traffic the pool can be empty when the IDENTITY message or the
one ahead needs a slot, because complete blocks of every context wait in the
pool for an engine. The message then waits until the engines free a slot. That
wait is finite, but no closed figure is given for it either, so the remove has
no closed bound under such traffic. The unit bench ``ste_remove_load_tb`` runs
ticket and identity handshakes with transcripts of 1 to 200 bytes on 40
contexts with three engines and ``vd_ready`` high, and writes REMOVE right
after an IDENTITY message is transferred. In four runs with different seeds the
tag word was written by edge A + 1,202, which gives 1,286 edges from edge 0 to
flit 0 at 1.176 ns and 1,295 at 1.050 ns. Up to 1,184 of those cycles were
waits for a free pool slot. The removes with no such wait took at most
A + 46, within A + 329.

The ordering rule above is unchanged. Every lookup and install transferred
before C comes before the remove, and every one transferred at or after C
after it.

Each remove costs the stream at most D + 6 cycles of ``ch_ready`` held low,
from the fourth edge after A to the first edge after C. Without a remove
``ch_ready`` is never held, so the workload keeps its 2,100 engine cycles per
decision.

An install and a remove that meet on one set in any overlap both take effect,
whichever ways they touch. A remove of one way never clears an install into
the other way, and an install never makes a removed way valid again.

Binder check
~~~~~~~~~~~~

With the PSK from the ticket or the table, the engine computes the TLS 1.3
binder key and finished key (RFC 8446, section 7.1, the resumption binder)
and the binder as HMAC-SHA-256 of the finished key over the SHA-256 hash of
all TRANSCRIPT bytes of the handshake. The verdict is ACCEPT if the ticket or
lookup succeeded and the binder equals the BINDER message.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - bits of ``vd_data``
     - field
   * - 6:0
     - context
   * - 7
     - 1 for ACCEPT
   * - 11:8
     - code
   * - 13:12
     - path: 0 none, 1 ticket, 2 identity
   * - 15:14
     - 0
   * - 31:16
     - transcript length in bytes
   * - 37:32
     - ticket key slot, or bank in bit 32 and way in bit 33 for an identity
   * - 63:38
     - 0

.. list-table:: Verdict codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ACCEPT
     - PSK accepted
   * - 1
     - BINDER_MISMATCH
     - binder differs
   * - 2
     - TICKET_MAC
     - ticket MAC differs
   * - 3
     - TICKET_KEY
     - key slot invalid or key name differs
   * - 4
     - TICKET_FORMAT
     - ticket length rules broken
   * - 5
     - IDENTITY_MISS
     - no valid way holds the tag
   * - 6
     - PROTOCOL
     - unexpected message or wrong length
   * - 7
     - ABORTED
     - a new handshake started on the context

Each code carries the fields below, and every other field is 0.

.. list-table:: Verdict fields by code
   :header-rows: 1

   * - code
     - path
     - transcript length
     - bits 37:32
   * - ACCEPT, BINDER_MISMATCH
     - 1 or 2
     - yes
     - the ticket's key slot, or the bank and way of the hit
   * - TICKET_MAC, TICKET_KEY
     - 1
     - yes
     - the key slot that key name byte 15 gives
   * - TICKET_FORMAT
     - 1
     - yes
     - 0
   * - IDENTITY_MISS
     - 2
     - yes
     - 0
   * - PROTOCOL, ABORTED
     - 0
     - 0
     - 0

Verdicts of different contexts may leave in any order. Verdicts wait in a queue of 16. The stream stops
(``ch_ready`` low) while fewer than four places are free. While the queue is
full, the block holds back the result that would make the next verdict, so no
verdict is lost.

Register ring
-------------

A packet is three flits on consecutive ``ring_clk`` cycles with
``ring_in_valid`` set. A node forwards every flit one cycle later on
``ring_out``.

.. list-table:: Flits
   :header-rows: 1

   * - flit
     - request
     - response
   * - 0
     - bit 15 = 1, bit 14 write, bits 13:8 hop count, bits 7:0 tag
     - bit 15 = 0, bit 14 write, bits 13:8 status, bits 7:0 tag
   * - 1
     - address
     - address
   * - 2
     - write data (any value for a read)
     - read data (0 for a write or an error)

A request with hop count 0 is for this node. The node takes it off the ring
and later sends the response. A request with another hop count is forwarded
with the count lowered by one. A response is forwarded unchanged. The ring
master keeps one access outstanding on the ring. A response is sent only
while no packet is being forwarded.

Status 0 is OK, 1 NOT_READY (the core is in reset or clearing its tables),
2 BAD_ADDRESS.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - contents
   * - 0x0000
     - ID
     - read
     - ring
     - 0x5354
   * - 0x0001
     - CAPABILITY
     - read
     - ring
     - bits 3:0 SHA-256 engines, bits 7:4 ticket buffers, bits 15:8 key slots
   * - 0x0002
     - STATUS
     - read
     - ring
     - bit 0 core ready
   * - 0x0010
     - VERDICTS
     - read
     - core
     - verdicts given, modulo 65,536
   * - 0x0011
     - ACCEPTS
     - read
     - core
     - ACCEPT verdicts given, modulo 65,536
   * - 0x0100 to 0x011F
     - KEY_STAGE
     - read, write
     - core
     - 512 bits of key material, word i is bits 511-16i to 496-16i
   * - 0x0120
     - KEY_COMMIT
     - read, write
     - core
     - bits 5:0 slot, bit 8 valid. A read returns the slot and valid bit last
       written, the other bits 0.
   * - 0x0130
     - REMOVE_ID_HIGH
     - write, reads 0
     - core
     - bits 7:0 are identity bits 39:32
   * - 0x0131
     - REMOVE_ID_MID
     - write, reads 0
     - core
     - identity bits 31:16
   * - 0x0132
     - REMOVE_ID_LOW
     - write, reads 0
     - core
     - identity bits 15:0
   * - 0x0133
     - REMOVE
     - write, reads 0
     - core
     - a write removes the identity held in REMOVE_ID_*, any data

The key material is, from bit 511 down, the key name (128 bits), the last
round key of the AES-128 key schedule (128 bits) and the HMAC key (256 bits).
Each field has its byte 0 in its top bits. The last round key is w[40] to
w[43] of the FIPS 197 key expansion, w[40] in bits 383:352. A write to
KEY_COMMIT writes the staged material into the slot and sets its valid bit to
bit 8. The response of that write leaves after the slot is
written. Registers of the core domain answer NOT_READY while the core is in
reset or clearing its tables. Another address answers BAD_ADDRESS. A write to
a read-only register answers OK and changes nothing.

A write to REMOVE starts the remove of the identity that REMOVE_ID_HIGH,
REMOVE_ID_MID and REMOVE_ID_LOW hold, and its response leaves after the tag
word is written (section Identity lookup and install). The REMOVE_ID words are
the remove's own and are never read by a KEY_COMMIT, and KEY_STAGE words are
never read by a remove, so a key update and a remove by two agents may
interleave their writes in any order. The REMOVE_ID words keep their value
after a remove, so a write to REMOVE alone removes the same identity again.
They have no reset: write all three after a core reset. Like every core
register, they and REMOVE answer NOT_READY while the core is in reset or
clearing its tables. A REMOVE write in flight when a core reset starts answers
OK or NOT_READY, and the walk after the reset clears the table in either case.

Removes must come from one agent at a time. Two interleaved sequences of
REMOVE_ID and REMOVE writes remove the identity made of the words written last.

If a ring reset drops the response of a REMOVE write, the remove has either
been done or been dropped, and which of the two is settled before the core
performs its next core-register access. A lookup or install transferred after
the response of that next access comes after the remove, if it was done. A
REMOVE_ID write whose response is dropped may or may not have been done, so
write all three words and REMOVE again after a ring reset.

A ticket reads its key slot once, after its last beat and before its verdict.
A commit whose response has returned before the TICKET message's first beat is
transferred is seen by that ticket. A commit whose flit 0 is taken after the
ticket's verdict has been transferred is not. Between the two, the ticket sees
the whole old or the whole new slot.

Record bus
----------

``rec_out_data`` and ``rec_out_side`` at each rising edge of ``clk`` equal
``rec_in_data`` and ``rec_in_side`` two edges earlier. The two stages have no
reset and no clock gate, so resets do not disturb the bus.

Resets
------

Both resets are asynchronous at the pins and synchronized by two flops in
their own domain.

``rst_n`` resets the engine. It must be held low for at least 40 ns at the
pin (four ``ring_clk`` cycles), at any phase of ``clk``, which covers the
synchronizer, the clock gates' latch cycle and the ring side's view of the
reset. After it rises, the engine clears the 256 tag words of each bank. Open
handshakes, queued verdicts, key slots' valid bits and the resumption table
are lost. The ring keeps forwarding, and accesses to core registers answer
NOT_READY. A core reset clears VERDICTS, ACCEPTS and KEY_COMMIT. KEY_STAGE
keeps its words. A core-register access in flight when a core reset starts
answers OK or NOT_READY, and a write may or may not take effect.

The cycles after a release are counted in rising edges of ``clk``. Edge 1 is
the first rising edge at which the synchronizer's first flop samples ``rst_n``
high. ``ch_ready`` and ``ins_ready`` stay low through the reset and the walk
and are first high after edge 260, so a beat or an install held valid through
the reset is transferred at edge 261. STATUS bit 0 follows.

Release ``rst_n`` while ``clk`` is low at the block's pins, for example from a
flop clocked on the falling edge of ``clk``. Edge 1 is then the next rising
edge of ``clk``, because the path from ``rst_n`` to the synchronizer's first
flop, with that flop's setup time, is at least 130 ps shorter than the
clock's insertion delay to the flop at SS and at FF (reset release check,
``make own-reset-release``, run mend-01). The rising edge before the release
cannot take it, because the clock's insertion delay (at most 340 ps,
``make own-clock``) is well short of the low phase. A release while ``clk``
is high may be sampled at the rising edge just before it, because the clock
reaches the first flop later than the reset does, or at the next one. Edge 1
is then either of the two, and you cannot tell which from the pins.

``ring_rst_n`` resets the ring node and its half of the crossing. It must be
held low for at least four ``ring_clk`` cycles. Flits in flight are dropped.
Release ``ring_rst_n`` while ``ring_clk`` is low at the block's pins, for
example from a flop clocked on the falling edge of ``ring_clk``. The first
flit is then taken at the third ``ring_clk`` rising edge after the release.
The path from ``ring_rst_n`` to the first flop of its synchronizer, with that
flop's setup time, is at least 10 ps shorter than the ring clock's insertion
delay to the flop at SS and at FF (``make own-reset-release``, run mend-01). A
release while ``ring_clk`` is high may be sampled at the rising edge just
before it, and the first flit is then taken at the second or the third rising
edge after the release. A core access in flight when the ring reset starts is
completed or dropped by the core, with no effect on later accesses. The core
keeps running.

Both resets together leave the block as after power-up, less SRAM contents
other than the tags, which the walk clears.
