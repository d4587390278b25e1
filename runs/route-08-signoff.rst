route-08: make signoff from a clean checkout
============================================

``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a
fresh clone of commit b1e14b0 with an empty build folder (the flow of
route-07). The layout came out equal to route-07's, ECO figures included,
so the flow repeats at a fixed thread count. The clone lay outside the
folder that holds the locked limits, so the lock check had nothing to
compare (N/A).

The verdict::

  SIGNOFF FAIL ste (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, record
  figures: synth_cells=61090 cell_area_um2=12685 wire_length_um=1.3253e+06 power_mw=69.469 setup_slack_ns=0.061195 hold_slack_ns=0.0041

The one failure::

  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 72.377 ps (at most 60), u_core.u_lookup.install_secret[240]$_DFF_P_/CLK; 85 of 18290 pins over
          fail slew/shift/TT: 72.377 ps (at most 60), u_core.u_lookup.install_secret[240]$_DFF_P_/CLK; 85 of 18290 pins over

The install secret's 256 registers had been held in the two data channels
with the way multiplexer (route-07). Their clock leaves then ran along
channels 4.9 um wide and about 170 um long. The registers now stay outside
the channels, and only the cells on the SRAM data pins are held there, with
dont_touch, since repair in placement otherwise replaced half of one
channel's write-data drivers by buffers outside it. The own floorplan check
passes with that.

Every other check passed: DRC (0 markers beyond the eleven stock classes, on
154 of 770 windows), LVS, IR drop, gate-level simulation of both netlists
(the bench's reset fix included), equivalence, mutants, faults, goals, and
every own check (clock insertion 344.1 ps and skew 66.8 ps at SS, within 350
and 80 ps). IR drop read VDD 2.26% and VSS 2.81%. The worst VSS node sat at
(127.06, 260.82), on the record output buffers at the east edge of the
stage-2 region. A model of that layout with the sign-off's resistances,
feed points and cell power put most of that drop in the M3 straps:

.. list-table:: Worst VSS drop on route-08's cells with other grids
   :header-rows: 1

   * - grid
     - VSS
     - VDD
   * - route-08 (M3 5.4 um, M8 10 um)
     - 2.81%
     - 2.26%
   * - M8 every 6 um
     - 2.32%
     - not run
   * - M8 every 5 um
     - 2.19%
     - 1.40%
   * - M3 every 3.6 um
     - 1.68%
     - 2.20% (at the lengths SRAM)
   * - M3 every 2.7 um
     - 1.60%
     - 2.19%

M3 every 3.6 um was taken: it keeps M6 free of further stacks, which the
record corridor needs, and adds half as many M3 straps again.

``runs/signoff.csv`` of this run was not kept, since the layout changed.
