route-02: first sign-off run of the routed block
===============================================

``make signoff`` rebuilt the block from a clean build folder at commit 2dea7ad
(synthesis, placement, clock tree, routing, ECO, GDS and views) and ran the
sign-off command on it. Synthesis read the RTL of ad38161: the AES lane change
of c61b7f2 landed while synthesis was reading its files, and the synthesized
count (61,830 cells, against 61,182 at c61b7f2) shows that it was not taken in.

.. image:: route-02.png
   :width: 240
   :alt: routed layout of route-02

The layout reached GDS with no router violation, and the ECO found nothing to
repair. Global routing ended 154 tracks over the adjusted capacity on 152 gcell
edges, none over a layer's real capacity, the tightest where the record bus
crosses the west SRAM column.

.. list-table:: Flow figures of route-02
   :header-rows: 1

   * - figure
     - value
   * - setup WNS and TNS at SS, final report (ps)
     - +52.6, 0
   * - hold WNS at FF, final report (ps)
     - +6.6
   * - clock tree at SS, tree builder's estimate (ps)
     - latency 279.6 to 303.2, skew 23.6
   * - hold buffers (tree, global route)
     - 8,812 and 1,516
   * - standard cells (taps and fill left out)
     - 80,967
   * - utilization
     - 53.0%
   * - router violations
     - 0

The sign-off command was stopped after 56 minutes to make room for route-03,
whose RTL is current. These checks had finished::

  FAIL  structure    4 of 6 items passed
          fail constant_output: 26 constant outputs not listed under [[allow]] ...: vd_data[38], ...
          fail unread_input: 23 unread inputs not listed under [[allow]] ...: ins_data[297], ...
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[10], ...
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.6563 % (at most 3), 32.6 mV at _070397_ (152.82, 262.71)
          fail drop/VSS: 8.3861 % (at most 3), 58.7 mV at output1313 (192.564, 345.06)
  FAIL  rtl          4 of 6 items passed
          fail registers: 764 of 18209 registers' next states differ from the RTL: u_core.u_lane.u_aes.ring_stored[1][16], ...

lock, size, placement, design, grid, equiv, crossings, lvs, bench, coverage,
parasitics, slack, corners, power, routing, macros, exceptions, clocks,
constrained and sdc passed. drc, mutants, gatesim, record and goals had not
finished, and the project's own checks did not run on this layout.

.. list-table:: Sign-off slack of route-02 (ps)
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, SS
     - +62.9
     - +19.8
   * - func, FF
     - +336.4
     - +5.9
   * - shift, SS
     - +527.9
     - +19.8
   * - shift, FF
     - +555.0
     - +5.9

The causes and what followed:

- rtl: the layout was older than the RTL, as above.
- port_buffers: the scan restitch after the clock tree joined each scan output
  straight to the last flop of its chain, which also drives logic. The flow
  now puts a held buffer on every scan output after the restitch.
- structure: the outputs and inputs are constant or unread by the interface
  specification (verdict bits 63:38 are 0, and identity bits 63:41 are not
  compared). They need entries in the sign-off configuration.
- ir: the worst ground drop is at a port buffer in the north row, above the
  last feed points at y = 325 um. The grid was not changed in this run.

A trial of the next clock change on the same flow (``STE_BUILD=build/ste3``,
with the AES lane change) measured the clock on the routed layout with the
project's clock report, func mode only:

.. list-table:: Clock of the routed trial layout, func mode (ps)
   :header-rows: 1

   * - SRAM clock buffers
     - skew SS
     - insertion SS
     - skew FF
     - insertion FF
   * - any level, aim 35 ps early
     - 166.6
     - 315.5
     - 83.0
     - 196.5
   * - within 50 um of the pin, aim 35 ps early
     - 88.0
     - 314.5
     - 55.8
     - 198.5
   * - within 50 um of the pin, aim 20 ps early
     - 53.5
     - 311.3
     - 39.7
     - 197.1

With no distance limit one SRAM buffer was hung near the root, and its long
wire, which the placement estimate took as far slower than it routed, brought
that SRAM's clock 150 ps early with a slew of 212 ps. The last row is the flow
of commit 06770d4.
