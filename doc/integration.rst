Swellfish-STE integration notes
===============================

The chip carries eight copies of ``ste_top``, one per handshake cluster, and
you place and connect each one as a hard block of its own. Each copy is
217.5 x 348 um, with its long side north to south and its pins on all four
edges. The outline was fixed with the RTL at commit c61b7f2. The ports and
their behaviour are in the interface specification, and the figures below
are what the chip must do around them.

Figures taken from a layout name the run that made them. They come from run
route-12, the recorded layout of release 1.2, unless a figure names route-10,
the release run of version 1.0 (see the README for the commits and verdicts).
The section Release 1.4 at the end gives what changed with the 1.4 layout
(run grade-03) and its two speed grades, and the section Release 1.5 gives
the compact derivative for the next part.
Release 1.2 keeps 1.0's outline, pins and pin order, so a chip built around
1.0 takes 1.2 in the same places.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position (um)
     - connect to
   * - north
     - ``ch_*``
     - M5
     - x 37.7 to 128.1
     - the handshake cluster's ClientHello stream
   * - north
     - ``ins_*``
     - M5
     - x 129.5 to 214.2
     - the session store's install port
   * - south
     - ``vd_*``
     - M5
     - x 37.9 to 104.2
     - the cluster's verdict port
   * - south
     - ``rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_in*``, ``ring_out*``
     - M5
     - x 113.6 to 179.2
     - resets and the register ring
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M7
     - x 39.4 to 178.1
     - the test controller
   * - west
     - ``clk``
     - M6
     - y 174.1
     - the core clock
   * - west
     - ``rec_in_data``, ``rec_in_side``
     - M6
     - y 228.1 to 292.0
     - the record bus from the decrypt block
   * - east
     - ``rec_out_data``, ``rec_out_side``
     - M6
     - y 228.1 to 292.0
     - the record bus onwards

Pins on M5 are 0.024 um wide and reach 0.192 um into the block. Pins on M6 and
M7 are 0.032 um wide and reach 0.256 um in. Every signal pin lies off the
reserved tracks. The record-bus pins are level with each other on the west and
east edges, so the bus can cross the chip's column of copies straight.

Reserved tracks
---------------

Every fourth track of M6 and M7 over the block is kept free for your own
routing, and you may route chip signals on those tracks across the block. The
block's router had a blockage on each of them, so no signal of the block uses
them, and the abstract leaves them open. M6 and M7 have a track pitch of
0.064 um, with the first track 0.016 um from the block's south or west edge,
and the fourth track of each group of four is the reserved one.

.. list-table:: Reserved tracks (abstract of route-12)
   :header-rows: 1

   * - layer
     - direction
     - centre lines (um)
     - tracks
     - free end to end
     - cut by supply stacks
   * - M6
     - west to east
     - y = 0.208 + 0.256 k
     - 1,359
     - 1,208
     - 151, at 6,860 places
   * - M7
     - south to north
     - x = 0.208 + 0.256 k
     - 849
     - 772
     - 77, at 1,801 places

The via stacks that take the M3 straps, and over the SRAMs the M5 straps, up
to the M8 mesh pass through M6 and M7 and cut the reserved tracks that they
meet. On M6 these are the three or four reserved tracks under each M8 strap,
cut at every stack along the strap. On M7 they are the reserved tracks that
pass within about 0.1 um of a stack column, cut under each M8 strap of that
column's supply. Route across the block on the tracks that are free end to
end, and use a cut track only between its cuts. The abstract check
(``scripts/abstract_check.py``) counts the tracks and cuts, and it fails where
an obstruction of the abstract on a reserved track is not a supply shape of the
layout. M8 and M9 over the block carry only its power mesh, so keep your
signals off them.

Clocks and resets
-----------------

``clk`` (1.176 ns, or 1.050 ns in the 952 MHz grade of release 1.4) enters at the middle of the west edge and ``ring_clk``
(10 ns, asynchronous to ``clk``) at the south edge. The block is timed with
35 ps of setup and 10 ps of hold uncertainty on both clocks, from the clock pins
on. In scan shift both clocks run at 100 MHz.

.. list-table:: Clock trees of route-12, functional mode
   :header-rows: 1

   * - clock
     - corner
     - insertion delay, latest sink (ps)
     - skew (ps)
     - earliest sink (ps)
   * - ``clk``
     - SS
     - 327.6
     - 76.9
     - 250.7
   * - ``clk``
     - FF
     - 212.8
     - 53.9
     - 158.9
   * - ``ring_clk``
     - SS
     - 82.7
     - 2.1
     - 80.6
   * - ``ring_clk``
     - FF
     - 51.6
     - 1.8
     - 49.8

The figures are those of the project's clock check on route-12, over the
register and SRAM clock pins. The earliest ``clk`` sinks are SRAM clock pins,
which the block clocks ahead of its registers on purpose (see the
specification's clocking section). The sign-off command reads the mean
arrival at the registers itself (282.9 ps at SS on route-12), and the port
budgets below count from that mean, so balance the chip's registers on the
block's ports to it. Release 1.0's insertion was 348.3 ps at SS and 222.3 ps
at FF (route-10).

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each is
synchronized inside the block, so you may drive them from any clock or none,
but the first transfer after a release then falls on one of two edges. To
fix that edge, release ``rst_n`` from a flop on the falling edge of ``clk``
and ``ring_rst_n`` from one on the falling edge of ``ring_clk``. The chip's
path from that flop to the block's pin may take the whole low phase, 525 ps
at 952 MHz, 588 ps at 850 MHz and 5 ns on ``ring_clk``. Time it in the chip
as a half-cycle path that must reach the pin before the next rising edge
reaches the block's clock pin. The path inside the block takes none of that
phase, because it ends within the clock's insertion delay. Their minimum low
times, the rule for their release and the first transfer after each release
are in the section Resets of the interface specification. ``ring_rst_n``
must be the reset of the whole ring, shared by every node on it, because a
ring reset drops the flits in flight. A core reset of one copy leaves its
ring node forwarding, so the rest of the ring keeps working.

Port timing
-----------

The block's constraints give the chip a share of each cycle on every port,
counted from the mean clock arrival at the block's registers. A chip path into
an input may use that share from its launching edge, and a chip path from an
output gets that share to its capturing register. The sign-off limits hold
these budgets, and the sign-off checks the block's constraints against them.

The table gives, for each interface, the input with the latest setup time and
the output with the latest clock-to-output time in the slow timing view, read
at 20 ps of slew on the clock and data pins and 10 fF on the output. The time
left to the chip is the period less 35 ps of uncertainty, then less the setup
time and the view's latest insertion delay for an input, or plus the view's
earliest insertion delay and less the clock-to-output time for an output. Every
port leaves the chip more than its budget.

.. list-table:: Port timing at 0.63 V, 100 C, route-10
   :header-rows: 1

   * - interface
     - worst port
     - clock
     - arc
     - in the view (ps)
     - budget (ps)
     - left to the chip (ps)
   * - ``ch_*``
     - ``ch_valid``
     - clk
     - setup
     - 92
     - 530
     - 736
   * - ``ch_*``
     - ``ch_ready``
     - clk
     - clock to output
     - 483
     - 530
     - 904
   * - ``ins_*``
     - ``ins_valid``
     - clk
     - setup
     - 132
     - 470
     - 697
   * - ``ins_*``
     - ``ins_ready``
     - clk
     - clock to output
     - 466
     - 470
     - 921
   * - ``vd_*``
     - ``vd_ready``
     - clk
     - setup
     - 202
     - 470
     - 626
   * - ``vd_*``
     - ``vd_data[7]``
     - clk
     - clock to output
     - 425
     - 470
     - 962
   * - ``rec_*``
     - ``rec_in_data[252]``
     - clk
     - setup
     - -81
     - 590
     - 910
   * - ``rec_*``
     - ``rec_out_side[17]``
     - clk
     - clock to output
     - 493
     - 590
     - 895
   * - ``ring_*``
     - ``ring_in_valid``
     - ring_clk
     - setup
     - 511
     - 4000
     - 9376
   * - ``ring_*``
     - ``ring_out[10]``
     - ring_clk
     - clock to output
     - 229
     - 4000
     - 9809

The table is generated by ``make port-timing`` (``scripts/port_timing.py``)
from the slow timing view of run route-10, and the budgets
in it are read from the sign-off limits. The view leaves out the following,
so allow for them where you time the chip against it:

* the clock uncertainty, which the table takes off itself
* the 5% late derate on the clock-to-output times, about 30 ps here. At 10 fF
  and an ideal clock edge, a timing run of route-05 gives ``ch_ready`` 625.7 ps
  with the derates and 595.9 ps without them, which is what the view gives.
  The setup times of the view do include the derate.
* the bound on the delay from the reset pins, for which the view gives a setup
  time to the pin's clock instead. The resets are synchronized inside the
  block, so time ``rst_n`` and ``ring_rst_n`` as asynchronous inputs.
* scan shift, since the view is written from the functional constraints
* IR drop, because the cells are timed at the corner's nominal supply
* accurate SRAM timing, because the SRAMs have a typical view only, derated by
  10%, so every figure whose path runs through an SRAM is an estimate

Record bus
----------

``rec_out_*`` equals ``rec_in_*`` two ``clk`` edges earlier, with no reset and
no clock gate, so the block adds exactly two cycles to the chip's record path
and never drops or repeats a beat on a reset. In scan shift the two stages are part of the chains, so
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
edge.

.. list-table:: Feed points
   :header-rows: 1

   * - supply
     - M9 straps, centre x (um)
     - points on each strap, y (um)
     - points
   * - VDD
     - 17.16 to 197.16, every 20 (10 straps)
     - 25 to 325, every 50
     - 70
   * - VSS
     - 7.16 to 207.16, every 20 (11 straps)
     - 25 to 325, every 50
     - 77

The straps are 1.6 um wide, and the abstract gives each one as a pin of its
supply. The block is signed off with exactly these points as its sources,
which the sign-off configuration lists (``scripts/power_sources.py`` writes
them from the layout).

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

From release 1.2 the SRAM clocks are gated, and the block draws 27.5 mW at
the bench workload (route-12, sign-off's typical corner), against 69.5 mW in
release 1.0. The drop is therefore checked twice. At the workload route-12
measured 1.47% on VDD and 1.50% on VSS, both at the record output buffers of
stage 2. With every SRAM active at the requirements' estimates (2 mW for each
``fakeram_256x128`` and ``fakeram7_64x256``, 1 mW for each other macro, on top
of the cells' power at the workload, 62.5 mW in all; ``make ir-all-active``)
it measured 1.62% on VDD and 1.57% on VSS, at the same buffers. Release 1.0 measured 2.21% on VDD and 1.80% on VSS (route-10).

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
after the first global placement and ordered again by clock leaf after the
clock tree, and no chain mixes the clocks or ends on the first stage of a
synchronizer. ``scan_en`` drives a buffer tree inside the
block. Shift at 100 MHz on both clocks with ``scan_en`` high. Capture is timed
with the functional constraints. The RTL ties ``scan_out`` to 0, so a netlist
from before the stitch has no chains.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. A chain whose
``scan_out`` is inverted delivers the complement of each bit that was shifted
in, after as many shift cycles as the chain has flops.

.. list-table:: Scan chains of route-12
   :header-rows: 1

   * - chains
     - clock
     - flops in each
     - ``scan_out``
   * - 0, 1, 3, 7, 8, 10, 12
     - ``clk``
     - 1,146
     - true
   * - 5, 14
     - ``clk``
     - 1,146
     - inverted
   * - 2, 4, 6, 9, 11, 13, 15
     - ``clk``
     - 1,147
     - inverted
   * - 16
     - ``ring_clk``
     - 125
     - true

The 17 chains hold all 18,468 flops, the 130 spare flops among them.
``scripts/scan_chains.py`` traced them in the routed netlist of route-12 and
found them equal to the flow's list of chains (``scan_chains.txt`` beside the
final layout), and the shift simulation passed through every chain.

In scan shift ``scan_en`` opens all 19 SRAM clock gates, while the SRAMs'
``ce``, ``we``, address and data come from flops that are shifting. The
SRAMs' contents (ticket keys, identity table, block pool) are therefore
overwritten at random, as in release 1.0, whose SRAM clocks ran in every
cycle. After scan, reset the block and load the ticket keys and the identity
table again.

Spare cells
-----------

The block carries 650 spare cells in 65 groups, about 1% of its cells, so
that you can make the next functional change on the metal layers alone by
rewiring spares, with the base layers unchanged. The groups stand on a grid
of 8 columns by 13 rows at a pitch of 26.2 um, derived from the core area and
the number of groups. Grid places on an SRAM, its halo or the record-bus and
data-channel regions are left out, and a group moves by up to a quarter of the
pitch where the placement is packed above its target density (four groups in
the release layout). Each group is named ``spare_<row>_<column>``, rows
counted from the south and columns from the west, and its cells are
``spare_<row>_<column>_<kind>``.

.. list-table:: Cells of a group
   :header-rows: 1

   * - kind
     - cell
     - connection
   * - ``nand2``, ``nor2``, ``inv``
     - NAND2x1, NOR2x1, INVx1
     - inputs tied low, output open
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - inputs tied low, output open
   * - ``mux``
     - AO22x1
     - inputs tied low, output open. The kit has no two-input mux, so AO22x1
       with the group's inverter on the select takes its place.
   * - ``buf``
     - BUFx2
     - input tied low, output open
   * - ``tielo``
     - TIELOx1
     - drives every gate input and both flops' D
   * - ``flop0``, ``flop1``
     - SDFHx1
     - CLK on a leaf of the ``clk`` tree, D low, SE on ``scan_en``, SI and
       QN in a scan chain

All spare cells are LVT. A group takes two rows, the flops and the tie cell
below the gates, with one free site on each side of every cell. The gates and
tie cells are kept through every repair step. To use a spare, disconnect the
inputs that you need from the tie net, connect them and the output to the
nets of the change, and route the changed nets again.

Each spare flop is clocked from the ungated ``clk`` tree. Its clock pin is on
the ``clk`` root before the tree is built, so the tree builder puts it on the
nearest leaf, never behind a clock gate and never on ``ring_clk``. The spare
flops are scan flops in the ``clk`` chains and are stitched like every other
flop, so the chain lengths in the section on scan include them. In functional
mode each spare flop loads 0 at every edge. ``scripts/spare_list.py`` writes
the table of the groups below from the final layout. It gives each group's
lower-left corner and the leaf and chain of its flops, and it fails if a spare
flop is clocked through a gate, is off a chain, or if a group has lost a cell.
It also lists the spares that a change has used apart from the free ones. A
used cell keeps its unused inputs on the group's tie net and drives a loaded
net, and a used flop keeps its leaf and chain. The table below is written from
the release 1.4 layout (run grade-03), where every spare is free.

.. list-table:: Spare cell groups
   :header-rows: 1

   * - group
     - lower left (um)
     - flop0 leaf, chain
     - flop1 leaf, chain
     - used
   * - ``spare_0_0``
     - 15.606, 16.470
     - ``clknet_leaf_136_clk``, 0
     - ``clknet_leaf_136_clk``, 0
     -
   * - ``spare_0_1``
     - 41.256, 16.470
     - ``clknet_leaf_136_clk``, 0
     - ``clknet_leaf_136_clk``, 0
     -
   * - ``spare_0_2``
     - 67.716, 16.470
     - ``clknet_leaf_156_clk``, 4
     - ``clknet_leaf_156_clk``, 4
     -
   * - ``spare_0_3``
     - 93.366, 16.470
     - ``clknet_leaf_156_clk``, 4
     - ``clknet_leaf_156_clk``, 4
     -
   * - ``spare_0_4``
     - 120.150, 16.470
     - ``clknet_leaf_167_clk``, 14
     - ``clknet_leaf_167_clk``, 14
     -
   * - ``spare_0_5``
     - 145.638, 16.470
     - ``clknet_leaf_167_clk``, 14
     - ``clknet_leaf_194_clk``, 15
     -
   * - ``spare_0_6``
     - 172.638, 16.470
     - ``clknet_leaf_193_clk``, 15
     - ``clknet_leaf_193_clk``, 15
     -
   * - ``spare_1_1``
     - 41.256, 42.390
     - ``clknet_leaf_146_clk``, 0
     - ``clknet_leaf_146_clk``, 0
     -
   * - ``spare_1_2``
     - 66.690, 42.390
     - ``clknet_leaf_165_clk``, 6
     - ``clknet_leaf_165_clk``, 6
     -
   * - ``spare_1_3``
     - 93.042, 42.660
     - ``clknet_leaf_165_clk``, 6
     - ``clknet_leaf_166_clk``, 12
     -
   * - ``spare_1_4``
     - 120.042, 42.660
     - ``clknet_leaf_166_clk``, 12
     - ``clknet_leaf_166_clk``, 12
     -
   * - ``spare_1_5``
     - 146.610, 42.660
     - ``clknet_leaf_192_clk``, 14
     - ``clknet_leaf_207_clk``, 15
     -
   * - ``spare_1_6``
     - 172.638, 42.660
     - ``clknet_leaf_214_clk``, 15
     - ``clknet_leaf_214_clk``, 15
     -
   * - ``spare_2_1``
     - 41.256, 68.580
     - ``clknet_leaf_178_clk``, 1
     - ``clknet_leaf_178_clk``, 1
     -
   * - ``spare_2_2``
     - 67.716, 68.850
     - ``clknet_leaf_174_clk``, 4
     - ``clknet_leaf_176_clk``, 5
     -
   * - ``spare_2_3``
     - 93.312, 68.580
     - ``clknet_leaf_177_clk``, 7
     - ``clknet_leaf_177_clk``, 7
     -
   * - ``spare_2_4``
     - 120.420, 68.850
     - ``clknet_leaf_192_clk``, 14
     - ``clknet_leaf_192_clk``, 14
     -
   * - ``spare_2_5``
     - 146.448, 68.850
     - ``clknet_leaf_192_clk``, 14
     - ``clknet_leaf_207_clk``, 15
     -
   * - ``spare_2_6``
     - 172.476, 68.850
     - ``clknet_leaf_206_clk``, 15
     - ``clknet_leaf_206_clk``, 15
     -
   * - ``spare_3_1``
     - 41.256, 94.770
     - ``clknet_leaf_189_clk``, 0
     - ``clknet_leaf_189_clk``, 0
     -
   * - ``spare_3_2``
     - 68.256, 95.040
     - ``clknet_leaf_187_clk``, 3
     - ``clknet_leaf_187_clk``, 3
     -
   * - ``spare_3_3``
     - 92.988, 94.770
     - ``clknet_leaf_188_clk``, 7
     - ``clknet_leaf_188_clk``, 7
     -
   * - ``spare_3_4``
     - 120.420, 95.040
     - ``clknet_leaf_224_clk``, 13
     - ``clknet_leaf_224_clk``, 13
     -
   * - ``spare_3_5``
     - 146.718, 95.040
     - ``clknet_leaf_198_clk``, 14
     - ``clknet_leaf_200_clk``, 15
     -
   * - ``spare_3_6``
     - 172.476, 95.040
     - ``clknet_leaf_200_clk``, 15
     - ``clknet_leaf_200_clk``, 15
     -
   * - ``spare_3_7``
     - 199.152, 100.980
     - ``clknet_leaf_199_clk``, 15
     - ``clknet_leaf_199_clk``, 15
     -
   * - ``spare_4_1``
     - 41.256, 121.230
     - ``clknet_leaf_189_clk``, 0
     - ``clknet_leaf_189_clk``, 0
     -
   * - ``spare_4_2``
     - 64.638, 121.230
     - ``clknet_leaf_190_clk``, 3
     - ``clknet_leaf_190_clk``, 3
     -
   * - ``spare_4_3``
     - 94.122, 120.960
     - ``clknet_leaf_47_clk``, 9
     - ``clknet_leaf_47_clk``, 9
     -
   * - ``spare_4_4``
     - 120.042, 120.690
     - ``clknet_leaf_224_clk``, 13
     - ``clknet_leaf_224_clk``, 13
     -
   * - ``spare_4_5``
     - 146.718, 121.230
     - ``clknet_leaf_198_clk``, 14
     - ``clknet_leaf_198_clk``, 14
     -
   * - ``spare_4_6``
     - 172.638, 121.230
     - ``clknet_leaf_218_clk``, 15
     - ``clknet_leaf_199_clk``, 15
     -
   * - ``spare_4_7``
     - 198.666, 121.230
     - ``clknet_leaf_199_clk``, 15
     - ``clknet_leaf_199_clk``, 15
     -
   * - ``spare_5_1``
     - 41.256, 147.420
     - ``clknet_leaf_191_clk``, 0
     - ``clknet_leaf_191_clk``, 0
     -
   * - ``spare_5_2``
     - 67.716, 147.420
     - ``clknet_leaf_46_clk``, 5
     - ``clknet_leaf_46_clk``, 5
     -
   * - ``spare_5_3``
     - 93.420, 147.420
     - ``clknet_leaf_47_clk``, 9
     - ``clknet_leaf_47_clk``, 9
     -
   * - ``spare_5_4``
     - 120.042, 147.150
     - ``clknet_leaf_45_clk``, 11
     - ``clknet_leaf_225_clk``, 14
     -
   * - ``spare_5_5``
     - 146.718, 147.420
     - ``clknet_leaf_226_clk``, 15
     - ``clknet_leaf_226_clk``, 15
     -
   * - ``spare_5_6``
     - 176.256, 147.150
     - ``clknet_leaf_219_clk``, 15
     - ``clknet_leaf_219_clk``, 15
     -
   * - ``spare_6_1``
     - 41.256, 173.340
     - ``clknet_leaf_63_clk``, 1
     - ``clknet_leaf_63_clk``, 1
     -
   * - ``spare_6_2``
     - 67.770, 173.610
     - ``clknet_leaf_60_clk``, 4
     - ``clknet_leaf_42_clk``, 5
     -
   * - ``spare_6_3``
     - 93.204, 173.340
     - ``clknet_leaf_57_clk``, 7
     - ``clknet_leaf_57_clk``, 7
     -
   * - ``spare_6_4``
     - 119.880, 173.070
     - ``clknet_leaf_225_clk``, 14
     - ``clknet_leaf_225_clk``, 14
     -
   * - ``spare_6_5``
     - 146.664, 171.450
     - ``clknet_leaf_227_clk``, 15
     - ``clknet_leaf_227_clk``, 15
     -
   * - ``spare_6_6``
     - 177.174, 171.450
     - ``clknet_leaf_223_clk``, 15
     - ``clknet_leaf_223_clk``, 15
     -
   * - ``spare_7_1``
     - 41.256, 199.530
     - ``clknet_leaf_69_clk``, 0
     - ``clknet_leaf_69_clk``, 0
     -
   * - ``spare_7_2``
     - 67.716, 199.530
     - ``clknet_leaf_56_clk``, 4
     - ``clknet_leaf_56_clk``, 4
     -
   * - ``spare_7_3``
     - 94.716, 199.260
     - ``clknet_leaf_54_clk``, 7
     - ``clknet_leaf_54_clk``, 7
     -
   * - ``spare_7_4``
     - 120.420, 199.530
     - ``clknet_leaf_103_clk``, 13
     - ``clknet_leaf_103_clk``, 13
     -
   * - ``spare_8_1``
     - 41.040, 225.180
     - ``clknet_leaf_76_clk``, 0
     - ``clknet_leaf_76_clk``, 0
     -
   * - ``spare_8_2``
     - 66.042, 225.720
     - ``clknet_leaf_75_clk``, 3
     - ``clknet_leaf_75_clk``, 3
     -
   * - ``spare_8_3``
     - 93.366, 225.450
     - ``clknet_leaf_104_clk``, 12
     - ``clknet_leaf_104_clk``, 12
     -
   * - ``spare_8_4``
     - 120.204, 225.720
     - ``clknet_leaf_104_clk``, 12
     - ``clknet_leaf_104_clk``, 12
     -
   * - ``spare_9_2``
     - 68.040, 251.370
     - ``clknet_leaf_95_clk``, 2
     - ``clknet_leaf_95_clk``, 2
     -
   * - ``spare_9_3``
     - 92.826, 251.910
     - ``clknet_leaf_80_clk``, 12
     - ``clknet_leaf_80_clk``, 12
     -
   * - ``spare_10_2``
     - 68.148, 278.100
     - ``clknet_leaf_122_clk``, 3
     - ``clknet_leaf_133_clk``, 12
     -
   * - ``spare_10_3``
     - 93.204, 278.100
     - ``clknet_leaf_133_clk``, 12
     - ``clknet_leaf_133_clk``, 12
     -
   * - ``spare_11_1``
     - 41.256, 304.020
     - ``clknet_leaf_116_clk``, 1
     - ``clknet_leaf_116_clk``, 1
     -
   * - ``spare_11_2``
     - 67.986, 304.290
     - ``clknet_leaf_119_clk``, 4
     - ``clknet_leaf_119_clk``, 4
     -
   * - ``spare_11_3``
     - 93.204, 304.290
     - ``clknet_leaf_119_clk``, 4
     - ``clknet_leaf_119_clk``, 4
     -
   * - ``spare_11_4``
     - 119.934, 304.290
     - ``clknet_leaf_135_clk``, 13
     - ``clknet_leaf_135_clk``, 13
     -
   * - ``spare_12_1``
     - 41.256, 330.210
     - ``clknet_leaf_120_clk``, 4
     - ``clknet_leaf_120_clk``, 4
     -
   * - ``spare_12_2``
     - 67.986, 330.210
     - ``clknet_leaf_119_clk``, 4
     - ``clknet_leaf_119_clk``, 4
     -
   * - ``spare_12_3``
     - 93.258, 330.210
     - ``clknet_leaf_109_clk``, 8
     - ``clknet_leaf_109_clk``, 8
     -
   * - ``spare_12_4``
     - 120.150, 330.480
     - ``clknet_leaf_114_clk``, 13
     - ``clknet_leaf_114_clk``, 13
     -

Hand-off
--------

``make views`` writes every view from the routed database into
``build/ste/views``. The two timing views and the parasitics are written in a
session of their own for each corner, because with both corners loaded the
fast view takes the slow corner's delays.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``ste_top.gds``
     - the routed block, with the SRAM abstracts merged
   * - ``ste_top.lef``
     - the abstract: outline, signal pins, supply pins on the M9 straps,
       M1 to M5 obstructed over the whole block, and M6, M7 and M8 obstructed
       only where the block has metal, so the reserved tracks stay open
   * - ``ste_top_slow.lib``, ``ste_top_fast.lib``
     - timing views at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), from the
       functional constraints without the port drivers. The views leave out
       the port delays and the period, so one pair serves both grades: written
       from either grade's constraints they are equal byte for byte.
   * - ``ste_top.v``
     - the routed netlist with the scan chains, without supply pins or
       physical-only cells
   * - ``ste_top_pg.v``
     - the routed netlist with supply pins and every cell, taps, decaps and
       fill included
   * - ``ste_top_slow.spef``, ``ste_top_fast.spef``
     - parasitics extracted from the routed wires in each corner's session
   * - ``ste_func_952mhz.sdc``, ``ste_func.sdc``, ``ste_shift.sdc``
     - the constraints of the ``func`` mode at 952 MHz and at 850 MHz and of
       the ``shift`` mode, as the flow and the sign-off read them. Each
       sources the sign-off command's SDC helper for the mean clock arrival
       that the port budgets count from.
   * - ``ste_top_rules.txt``
     - the project's rule report: shapes on reserved tracks, clock wiring
       below M6 and cells without their padding
   * - ``ste_top_route_drc.rpt``, ``ste_top_eco_drc.rpt``
     - the router's DRC reports of detailed routing and of the ECO, where the
       build folder holds them (an empty report lists no violation)
   * - ``contents.txt``
     - every file above with its SHA-256

Until the block signs off, the views come from its best routed database, and
the README says that it is not signed off.

Release 1.1
-----------

Release 1.1 adds the identity remove of the interface specification (section
Identity lookup and install) as a functional ECO on the routed 1.0 database,
as the ECO plan describes. The session store, or whichever agent owns removes,
writes REMOVE_ID_HIGH, REMOVE_ID_MID and REMOVE_ID_LOW and then REMOVE over
the register ring. Nothing else changes at the ports, and a chip that never
writes those addresses sees the block of 1.0, except that ``ins_ready`` can
fall for a few cycles while a remove waits.

The 1.0 layout has no spare cells, so the ECO changes every layer, from the
diffusion of the new cells to the routing layers. At commit f96170d,
``make eco1-views`` writes the views of the ECO layout into
``build/eco1/views``, with the same files as 1.0.

.. list-table::
   :header-rows: 1

   * - view
     - against 1.0
   * - GDS, both netlists, both SPEF files, both timing views
     - changed
   * - pins (shapes, layers and order) and outline
     - equal, checked on the abstract's PIN sections and SIZE
   * - abstract
     - changed in its M6 and M7 obstructions, from 56,910 to 57,952
       rectangles on M6 and from 23,916 to 24,623 on M7 (eco1-01), because
       the nets that the ECO routed again take and leave shapes there

Take the 1.1 abstract into the chip if the chip routes over the block on M6 or
M7 outside the reserved tracks. The reserved tracks stay open, as the
project's abstract check shows for the 1.1 layout.

Release 1.2
-----------

Release 1.2 is rebuilt from RTL with the remove of release 1.1 in it. Its
function at the ports is that of 1.1, and its outline, pins and pin order are
those of 1.0: the own pin check holds every one of the 1,678 signal pin shapes
of the abstract, in order, to a table written from the 1.0 abstract. What
changes for the chip:

.. list-table::
   :header-rows: 1

   * - item
     - against 1.0 and 1.1
   * - power at the bench workload
     - 27.5 mW against 69.5 mW (route-12 and route-10), mostly because the
       SRAM clocks are gated. Size the chip's supply for the all-active case
       in the section on power, not for the workload.
   * - pins and outline
     - equal to 1.0
   * - abstract
     - changed in its M6 and M7 obstructions, from 54,764 to 57,492
       rectangles on M6 and from 23,846 to 25,286 on M7 (route-10 rebuilt at
       f96170d against route-12), because the block is placed and routed anew.
       The reserved tracks are open as before: 1,208 of 1,359 on M6 and 772 of
       849 on M7 free end to end, the rest cut only by supply stacks.
   * - timing views
     - new; the port budgets are unchanged. 961 input ports now enter the
       block through a delay cell (``HB1xp67`` to ``HB4xp67``) as their port
       buffer, which the timing views include.
   * - clock
     - insertion 327.6 ps at SS and 212.8 ps at FF, against 348.3 and
       222.3 ps
   * - spare cells
     - 650 in 65 groups (section on spare cells), so that the next
       functional change can be made on the metal layers alone
   * - scan
     - 17 chains of 18,468 flops, the spare flops included; the SRAMs'
       contents must be loaded again after scan

Take the 1.2 abstract and timing views into the chip in place of 1.0's or
1.1's.


Release 1.3
-----------

Release 1.3 is release 1.2 with one metal-only change: while a remove waits,
``ch_ready`` falls at the next message boundary, so that the remove's response
comes within the bound that the interface specification gives (section
Identity lookup and install). The cells, their places and every base layer
are those of 1.2, and only wires and vias on M1 to M5 changed (run eco2-01).
Take the 1.3 views in place of 1.2's where the chip needs the bound. What
changes for the chip:

.. list-table::
   :header-rows: 1

   * - item
     - against 1.2
   * - ClientHello stream
     - each remove can hold ``ch_ready`` low for at most D + 6 cycles
       (interface specification). Without removes nothing changes.
   * - pins, outline and abstract
     - the abstract (``ste_top.lef``) is equal to 1.2's byte for byte: the
       change's wires lie on M1 to M5, which the abstract obstructs over the
       whole block, and M6 to M8 are unchanged
   * - timing views
     - written again. ``ch_last`` now reaches ``ch_ready``'s register
       through the new term, so its setup arc grows by up to 195 ps at SS
       and 114 ps at FF. The port budgets are unchanged and met: 103.2 ps of
       setup slack at ``ch_ready``'s register at SS. Arcs of 116 pins in the
       slow view and 111 in the fast view differ, most of them by a few
       femtofarads or picoseconds.
   * - GDS, netlists, SPEF
     - written again. The netlists differ from 1.2's in the three spare
       cells' connections and the AO331's C input. The constraints and the
       rule report are equal to 1.2's.
   * - spare cells
     - 647 free. ``spare_6_5_buf``, ``spare_5_1_buf`` and ``spare_1_1_mux``
       are used; the rest of their groups, the spare flops among them, are
       free, and the chains are those of 1.2.
   * - power, IR, clock and scan
     - as in 1.2 (the ECO's sign-off and own checks, run eco2-01)

At commit 00bde46, ``make eco-views`` writes the 1.3 views to ``build/eco2/views``, as
``make views`` writes 1.2's.

Release 1.4
-----------

Release 1.4 is rebuilt from RTL with the function of release 1.3, and one
layout serves two speed grades: ``clk`` at 1.050 ns (952 MHz) or at 1.176 ns
(850 MHz). Its outline, pins and pin order are those of 1.0, so it replaces
the eight copies in place in either part. Figures are those of run grade-03
unless a row names another run. What changes for the chip:

.. list-table::
   :header-rows: 1

   * - item
     - against 1.3
   * - clock
     - ``clk`` may run at 1.050 ns. Insertion 333.3 ps at SS and 222.5 ps
       at FF, skew 67.0 ps and 53.8 ps (own clock check), against 327.6 ps
       and 76.9 ps at SS in 1.3. The registers' mean arrival that the port
       budgets count from is 285.4 ps at SS.
   * - port budgets
     - at 952 MHz every functional budget keeps its share of the period:
       ``ch_*`` 473 ps, ``ins_*``, ``vd_*``, scan and the other ports 420 ps,
       ``rec_*`` 527 ps, the ring 4.0 ns. At 850 MHz they are those of 1.3.
       Use ``ste_func_952mhz.sdc`` or ``ste_func.sdc`` to match the part.
   * - timing views
     - one slow and one fast Liberty view serve both grades, because they
       carry no port delay or period. Written again from the new layout.
       ``ch_ready``'s clock-to-output in the slow view is 603 ps against
       483 ps in route-10's and ``ch_valid``'s setup 121 ps against 92 ps;
       every port still leaves the chip more than its budget at 952 MHz
       (table below).
   * - power at the bench workload, TT
     - 30.5 mW at 952 MHz and 27.6 mW at 850 MHz, against 27.5 mW in 1.3
   * - static IR drop
     - at the workload 1.67% at 952 MHz and 1.49% at 850 MHz; with every
       SRAM active 1.83% at 69.7 mW (SRAM estimates scaled to 952 MHz) and
       1.63% at 62.6 mW at 850 MHz (run grade-04). Size the chip's supply for
       69.7 mW at 952 MHz.
   * - abstract
     - outline, pins and pin order equal to 1.0 (1,680 pins compared, 0
       missing, 0 extra). Its M6 to M8 obstructions follow the new routing,
       and the reserved tracks stay open: 1,208 of 1,359 on M6 and 772 of 849
       on M7 free end to end, the rest cut only by supply stacks, as in 1.2.
   * - spare cells
     - 650 in 65 groups, all free, at the places of the table above
   * - scan
     - 17 chains as before, of the new layout's flops

.. list-table:: Port timing of the slow view at 952 MHz, run grade-03
   :header-rows: 1

   * - interface
     - worst port
     - arc
     - in the view (ps)
     - budget (ps)
     - left to the chip (ps)
   * - ``ch_*``
     - ``ch_valid``
     - setup
     - 121
     - 473
     - 595
   * - ``ch_*``
     - ``ch_ready``
     - clock to output
     - 603
     - 473
     - 635
   * - ``ins_*``
     - ``ins_valid``
     - setup
     - 148
     - 420
     - 569
   * - ``ins_*``
     - ``ins_ready``
     - clock to output
     - 567
     - 420
     - 672
   * - ``vd_*``
     - ``vd_ready``
     - setup
     - 183
     - 420
     - 534
   * - ``vd_*``
     - ``vd_data[9]``
     - clock to output
     - 438
     - 420
     - 801
   * - ``rec_*``
     - ``rec_in_data[308]``
     - setup
     - −2
     - 527
     - 719
   * - ``rec_*``
     - ``rec_out_data[181]``
     - clock to output
     - 463
     - 527
     - 776

``make port-timing`` prints this table for both grades from the slow view,
with the same conventions as the table in the section on port timing.

Release 1.5: the compact derivative
-----------------------------------

``ste-compact`` is the release 1.4 block laid out again for the next part,
whose handshake clusters give the engine 200 x 320 um. It has the same
netlist, function, ports and port budgets as the 952 MHz grade of release 1.4,
and it runs at that grade only (``ste_func_952mhz.sdc`` and
``ste_shift.sdc``). The release 1.4 block stays unchanged for the current
parts. Figures are those of run compact-02, the derivative's recorded layout,
unless a row names another run. You build its views with ``make views
LAYOUT=ste-compact`` into ``build/ste-compact/views``.

.. list-table:: What differs from the release 1.4 block
   :header-rows: 1

   * - item
     - ``ste-compact``
   * - outline
     - 200 x 320 um (64,000 um2), 1.6:1 with the long side north to south.
       The core starts 2.16 um inside the south and west edges.
   * - pins
     - the same ports on the same edges in the same order and layers, placed
       by the same rule along the shorter edges;
       ``tests/cases/abstract_pins_compact.csv`` gives every position (table
       below)
   * - SRAMs
     - the same field placed from the smaller core: the store down the west
       edge, the resumption table in the north-east corner, the key SRAMs in
       the south-east corner
   * - power pins and feed points
     - the same M8 and M9 mesh: M9 straps 1.6 um wide, VSS at x 7.16 um and
       VDD at x 17.16 um, each net every 20 um to x 187.16 (VSS) and
       197.16 um (VDD). Feed each supply on every M9 strap at points 50 um
       apart from y 10 to 310 um, so that every point of a strap lies within
       25 um of a feed.
   * - clock
     - insertion 325.3 ps at SS and 212.8 ps at FF, skew 63.6 ps and 42.8 ps
       (own clock check), against 333.3 ps and 222.5 ps in release 1.4
   * - power at the bench workload, TT
     - 30.5 mW at 952 MHz, as release 1.4
   * - static IR drop
     - at the workload 1.27% on VDD and 1.84% on VSS, from the feed points
       above; with every SRAM active at the 952 MHz estimates 1.34% and 2.01%
       at 69.7 mW. Size the chip's supply for 69.7 mW, as for release 1.4.
   * - spare cells
     - 680 in 68 groups on a 22.5 um grid (8 columns by 14 rows), all free,
       built and listed as in the section Spare cells
       (``build/ste-compact/own_checks/spare_table.rst`` after ``make
       own-checks LAYOUT=ste-compact``)
   * - scan
     - 17 chains as before, of the derivative's flops

.. list-table:: Pins of the compact outline
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position (um)
   * - north
     - ``ch_*``
     - M5
     - x 37.5 to 59.7
   * - north
     - ``ins_*``
     - M5
     - x 60.8 to 110.8
   * - south
     - ``vd_*``
     - M5
     - x 37.9 to 95.5
   * - south
     - ``rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_in*``, ``ring_out*``
     - M5
     - x 104.8 to 161.8
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M7
     - x 39.2 to 160.8
   * - west
     - ``rec_in_data``, ``rec_in_side``
     - M6
     - y 200 to 264
   * - west
     - ``clk``
     - M6
     - y 160
   * - east
     - ``rec_out_data``, ``rec_out_side``
     - M6
     - y 200 to 264

.. list-table:: Port timing of the slow view at 952 MHz, run compact-02
   :header-rows: 1

   * - interface
     - worst port
     - arc
     - in the view (ps)
     - budget (ps)
     - left to the chip (ps)
   * - ``ch_*``
     - ``ch_valid``
     - setup
     - 165
     - 473
     - 561
   * - ``ch_*``
     - ``ch_ready``
     - clock to output
     - 509
     - 473
     - 726
   * - ``ins_*``
     - ``ins_valid``
     - setup
     - 118
     - 420
     - 608
   * - ``ins_*``
     - ``ins_ready``
     - clock to output
     - 577
     - 420
     - 658
   * - ``vd_*``
     - ``vd_ready``
     - setup
     - 195
     - 420
     - 530
   * - ``vd_*``
     - ``vd_data[36]``
     - clock to output
     - 428
     - 420
     - 808
   * - ``rec_*``
     - ``rec_in_data[450]``
     - setup
     - −44
     - 527
     - 769
   * - ``rec_*``
     - ``rec_out_data[486]``
     - clock to output
     - 462
     - 527
     - 774

``make port-timing LAYOUT=ste-compact`` prints this table from the slow view,
with the same conventions as the table in the section on port timing.
