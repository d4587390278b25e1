route-06: power grid, port buffers and install pins
===================================================

Route-06 rebuilt every stage at commit 4df5857 with the merged RTL of
ee0b73c (reads kept inside their arrays) and ran the sign-off command on it.
It fixes the causes of three open items of route-05: the static IR drop of
both rails, the maximum-width markers on M4 and M6, and the seven inputs
without a port buffer.

IR drop
-------

The sign-off solver's files of route-05 were read first. The worst nodes of
both rails lay in the top rows of the 9 um channel between the table's bank-0
half-1 data SRAMs (x 189.6 to 198.6). The cells there were the port buffers
of the record outputs: 107 of them in the top 6 um of the channel alone, 0.68
mA. The record pins stand on the east edge in the band of the corridor, where
the data SRAMs reach the edge, so the placer put their 536 buffers into the
nearest rows, which were that channel. The grid fed those rows badly:

* M3 straps of each net stood every 10.8 um, so the 4.9 um rows of the channel
  met one VDD strap and the strap that the grid generator added for VSS.
* M8 straps of each net stood every 20 um. The last VSS strap was at y 327.2,
  so the top rows hung on up to 18 um of a single 0.09 um M3 strap.

The drop along that strap was the whole figure: in the channel VDD rose from
18 mV at y 339 to 38 mV at y 345. Near the west SRAM column a second, smaller
peak (36 mV at x 37, y 255) came from the record stage 1 and its input
buffers beside the SRAMs, fed by the same sparse grid.

The cure was judged on route-05's layout before any routing run, by building
the grid again and solving each rail with the sign-off's layer resistances,
its feed points and its per-cell power (a scratch script, not committed).

.. list-table:: Worst drop on route-05's cells with other grids
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - route-05 (M3 10.8 um, M8 20 um)
     - 7.66%
     - 16.11%
   * - M8 every 10 um, stacks of six cut rows
     - 5.46%
     - 3.01%
   * - and M3 every 5.4 um
     - 5.75%
     - 2.64%
   * - both, with the record output buffers moved into stage 2
     - 2.19%
     - 1.78%

So both changes went in: the denser grid in ``flow/pdn.tcl`` and the record
port buffers held in the record stages' regions (``flow/port_buffers.tcl``).
The specification's power section derives the grid.

Maximum-width markers
---------------------

The markers of route-05 were read in its GDS. At (53.46, 237.16), (42.66,
257.16) and (64.26, 237.16) each stands on a VSS stack where an M3 strap
crosses an M8 strap: the M4 landing shape of ``VIA34_10_1_78_78`` and
``VIA45_10_1_78_78`` is 0.748 um tall and the M6 shape of
``via6_7_90_800_10_1_78_78`` is 0.734 um, against 480 and 640 nm. The grid
generator makes a stack as tall as the 0.8 um M8 strap, ten rows of cuts.
Every such stack has the fault; the deck ran on 154 of 770 windows and found
those in its windows. The SRAM grid's M5 to M8 stacks (``VIA56_10_1``, M6
0.756 um) gave the 17 further M6 markers. Both connections now take six rows
of cuts (``-max_rows 6``), which gives landing shapes of 0.436 um on M4 and
0.444 um on M6.

Port buffers
------------

The stock flow buffered the ports in its global placement step, and its
timing-driven placement then took the buffers off seven inputs again (the
database after that step already shows ``ch_valid`` driving an AND gate). The
hook ``flow/port_buffers.tcl`` now buffers every data port before global
placement and marks each buffer dont_touch. The first try ran before the
stock step applied the don't-use list, and the buffers came out as HB1xp67
delay cells: 536 record outputs then broke the slew and capacitance limits
(535 and 536 drivers). With the list applied first they are BUFx3.

Install pins
------------

With the record buffers gone from the channels, detailed placement still
failed on ten registers of the install path (DPL-0036) at the top of the same
channels: the ``ins_`` pins stood over the table, whose SRAMs reach the north
edge, so their buffers and first registers had only the two channels. The
``ins_`` pins now stand beside the ``ch_`` pins over the centre column.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - route-05
     - route-06
   * - IR drop VDD
     - 7.66%
     - 2.22%
   * - IR drop VSS
     - 16.11%
     - 2.45% (worst at output1369, in stage 2)
   * - inputs without a port buffer
     - 7
     - 0 (electrical check)
   * - setup at global route (flow estimate)
     - +37.6 ps
     - +54.8 ps
   * - global route edges over adjusted capacity
     - 204
     - 56, all with free tracks
   * - routed cells
     - 82,915
     - 81,183 (11,760 hold buffers)

The deck ran on the same 154 of 770 windows as in route-05 and found no
M4.W.2 and no M6.W.2 marker; the check failed only on the two pending rows,
which no longer had a failure under them. The 78,533 markers of the eleven
rules that stock blocks also break were not judged. The IR maps are
``ir-VDD-route-06.png`` and ``ir-VSS-route-06.png``, and the floorplan
``floorplan-route-06.png``.

The verdict::

  SIGNOFF FAIL ste (not signed off): 24 passed; failed: gatesim, ir, drc, electrical, faults; open: record; not applicable: frozen, antenna, rebuilt, levels
  figures: synth_cells=61090 cell_area_um2=13115 power_mw=70.011 setup_slack_ns=0.06899 hold_slack_ns=0.006623

Each of ir, drc and electrical failed only on pending rows with no failure
under them. The faults check failed because its clean copy failed the own
floorplan check: with the install pins over the centre column the placer put
the way multiplexer and the write-data drivers west of the table, so the
four way-0 data SRAMs faced away from their logic. Route-07 mends that.

The gate-level reset runs failed as in route-05, on both netlists, because
this run compiled the bench before its fix was merged. The electrical check
failed only on its pending row, which no longer had a failure under it.
