Swellfish-STE integration notes
===============================

The chip carries eight copies of ``ste_top``, one per handshake cluster, and
you place and connect each one as a hard block of its own. Each copy is
217.5 x 348 um, with its long side north to south and its pins on all four
edges. That is the outline of placement place-03, derived in the specification
from its measured area. The outline is fixed at RTL freeze, after the first
pass through routing, from the scan netlist's measured area, so you should
expect it to change until then. The ports and their behaviour are in the
interface specification, and the figures below are what the chip must do
around them.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - connect to
   * - north
     - ``ch_*``, ``ins_*``
     - the handshake cluster's ClientHello stream and the session store's install port
   * - south
     - ``vd_*``, ``ring_*``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - the cluster's verdict port, the register ring, resets and the test controller
   * - west
     - ``rec_in_data``, ``rec_in_side``, ``clk`` at the middle of the edge
     - the record bus from the decrypt block, and the core clock
   * - east
     - ``rec_out_data``, ``rec_out_side``
     - the record bus onwards

Pins are on M5 along the north and south edges, on M6 along the west and east
edges, and the scan ports on M7, all off the reserved tracks. The record-bus
pins lie in a band from 228 to 292 um above the south edge, level with each
other on the west and east edges, and ``clk`` is at 174 um. Every fourth M6
and M7 track over the block is kept free for you, and you may route chip
signals on those tracks across the block. M8 and M9 over the block carry only
its power mesh.

Clocks and resets
-----------------

``clk`` (1.176 ns) enters at the middle of the west edge, and the block's own
tree has an insertion delay of at most 350 ps at every corner. Balance the
chip's tree to the pin with that figure. ``ring_clk`` (10 ns) is asynchronous
to ``clk`` and enters at the south edge. The block is timed with 35 ps of
setup and 10 ps of hold uncertainty on both clocks, from the clock pins on. In
scan shift both clocks run at 100 MHz.

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each is
synchronized inside the block, so you may drive them from any clock or none.
The minimum low times and the first transfer after each release are in the
interface specification (40 ns for ``rst_n``, four ``ring_clk`` cycles for
``ring_rst_n``). ``ring_rst_n`` must be the reset of the whole ring, shared by
every node on it, because a ring reset drops the flits in flight. A core reset
of one copy leaves its ring node forwarding, so the rest of the ring keeps
working.

Record bus
----------

``rec_out_*`` equals ``rec_in_*`` two ``clk`` edges earlier, with no reset and
no clock gate, so the block adds exactly two cycles to the chip's record path
and never drops or repeats a beat on a reset. The block's constraints give 590 ps of each cycle to the
chip on either side: a chip path into ``rec_in_*`` may use 590 ps from its
launching edge, and a chip path from ``rec_out_*`` gets 590 ps to its capturing
register. In scan shift the two stages are part of the chains, so
``rec_out_*`` carries scan data then.

Identity fold
-------------

The resumption table indexes an identity by its low 40 bits: bit 0 selects the
bank, bits 8:1 the set and bits 39:9 form the tag. Bits 63:40 are not compared.
The session store must keep the low 40 bits unique among the entries that it
holds live in the table. An install whose low 40 bits match a live entry
replaces that entry's secret. If the store lets two live identities share their
low 40 bits, a lookup of one can return the other's secret, and the handshake
then fails its binder check and is aborted (RFC 8446, section 4.2.11) instead
of falling back to a full handshake.

Power
-----

The block has an M8 and M9 mesh with straps of each supply every 20 um, the M9
straps running north to south. Feed each supply on every one of its M9 straps,
at points 50 um apart along the strap, the first 25 um from the block's south
edge. At the present outline that is seven points on each strap, on 10 straps
of VDD and 11 of VSS, so 70 points of VDD and 77 of VSS. The block is signed
off with exactly these points as its sources, which the sign-off configuration
lists.

Fifty microns keeps every point of an M9 strap within 25 um of a feed, so the
top mesh takes little of the budget and most of it stays for the rails, the M3
straps and the via stacks, where a 7 nm grid loses its drop. The pitch also
lines up with the 20 um strap pitch of the block, so a chip grid of the same
pitch can feed every copy the same way.

The block is held to a static IR drop of 3% of the supply on each rail,
measured from these feed points. The drop of the chip's own grid down to the
feed points adds to it, so it is the chip's share: whatever the chip's total
budget leaves after 3% (2% of the supply for a total of 5%). The macro power
used for the analysis is in the specification.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_en``
     - 1 in scan shift, 0 in functional mode and in capture
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chains 0 to 15, on ``clk``
   * - ``scan_in[16]``, ``scan_out[16]``
     - chain 16, on ``ring_clk``

Every flop of the block is a mux-scan flop. The chains are stitched by location
after the first global placement, and no chain mixes the clocks or ends on the
first stage of a synchronizer. The stitch run reports each chain's length.
``scan_en`` drives a buffer tree inside the block. Shift at 100 MHz on both clocks with ``scan_en`` high. Capture
is timed with the functional constraints. The RTL ties ``scan_out`` to 0, so a
netlist from before the stitch has no chains.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block, SRAM abstracts merged
   * - LEF
     - the block's abstract: outline, pins, obstructions and the power mesh pins on M9
   * - Liberty
     - timing views at SS (0.63 V, 100 C) and FF
   * - netlist
     - the routed netlist with scan chains
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - the constraints of both modes, ``func`` and ``shift``
   * - rule report
     - the product's rule report from the routed database

Until the block signs off, the views come from its best routed database, and
the README says that it is not signed off.
