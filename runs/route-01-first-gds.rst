route-01: first run to GDS, and the clock tree's faults
======================================================

The placement of place-02 (commit ca31d4e, three engines) was taken through
the clock tree, global and detailed routing, filler cells, the ECO, the final
report, the GDS and the views (``make views`` on the placed result), and the
project's own checks ran on it (``make own-checks``). The sign-off command was
not run on it.

Global routing first ended 569 tracks over the adjusted capacity on 567 gcell
edges, 510 of them on M6, all where the record bus crosses the west SRAM
column. The M6 and M7 reserve was lowered from 0.25 to 0.10, since their
reserved tracks are blocked already, and the overflow above the adjusted
capacity fell to 122 tracks, none of them above a layer's real capacity.
Detailed routing then left two violations::

  Metal Spacing  u_data (bank 1, way 0, half 1) against u_data (bank 1, way 1, half 0)
  bbox = (172.834, 176.592) - (172.854, 260.592) on Layer M4

The backs of the two data pairs of each resumption-table bank stood 20 nm
apart once snapped to the site grid. The floorplan now leaves 1 um between
them.

The own clock check failed at every corner and mode::

  FIGURE clk_insertion_ps_func_ss 363.2
  FIGURE clk_skew_ps_func_ss 159.6
  FIGURE clk_register_skew_ps_func_ss 84.0
  clock_report: clk worst slew 113.2 ps at clkbuf_sram_1/A

Two causes were found by rebuilding the tree on the same placement:

- The tree alone gave 247 to 309 ps at SS. The last step of setup repair then
  changed the tree to close near misses, and one branch behind two clock
  gates reached 381 ps. Repair now runs with ``SKIP_LAST_GASP = 1``.
- Each SRAM's clock buffer stood at its clock pin, and its input hung on a
  net two levels above the nearest leaf, so the long wire loaded that net and
  slowed every branch below it. The SRAM buffer now stands beside the tree
  cell whose input net it shares and drives the long wire itself, and the
  level is chosen by the SRAM's arrival against the registers' mean.

.. list-table:: Clock at SS on the same placement, before routing (trial)
   :header-rows: 1

   * - figure
     - route-01
     - after both changes
   * - latest register arrival (ps)
     - 381.3
     - 323.4
   * - spread of register and SRAM arrivals (ps)
     - 179.5
     - 61.6
   * - SRAMs ahead of the register mean (ps)
     - up to 100
     - 0 to 36
   * - hold buffers after the tree
     - 7,041
     - 5,332

The rule report found 329 clock shapes on M4 and M5 (557 um on 49 nets above
the last buffer level) beyond the 1 um pin stubs. The clock layer range alone
did not hold the detailed router, so the upper clock nets are now also held to
M6 and M7 by the router's own per-net setting (see the tools notes).

.. list-table:: Results of route-01
   :header-rows: 1

   * - figure
     - value
   * - setup WNS and TNS at SS, final report (ps)
     - +49.0, 0
   * - hold WNS after the ECO, SS and FF (ps)
     - +25.3, +9.6
   * - ECO
     - 371 nets routed again, hold at FF from +2.1 to +9.6 ps
   * - standard cells (taps and fill left out)
     - 88,111
   * - SLVT share
     - 5.2%
   * - utilization
     - 54.9%
   * - router violations
     - 2
   * - own checks
     - clock, rules and scan failed; Vt mix, outline, record bus and reset passed

The scan check failed because trial clock-tree runs on the same work folder
had rewritten the chain list after the final netlist was made. It says nothing
about the layout and was run again in route-02.
