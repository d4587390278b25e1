route-07: hold repair and the data channels
===========================================

Route-07 rebuilt every stage at commit feabde0: the grid, port buffers and
install pins of route-06, the hold work of hold-01, wider record regions and
the data channels' regions. The sign-off command ran its slack and electrical
checks on it (``--only slack,electrical``), and ``make hold-report
HOLD_STAGE=final`` read the final database.

Hold
----

Hold-01 found that route-05's 12,291 hold buffers sat mostly on SRAM inputs
(5,840), then scan links (3,302), ports (2,438) and functional paths (711),
and that 5,558 of them served ends that met hold without them. Its causes
were the flow's 10 ps margin on top of the constraints' 10 ps uncertainty,
the repair's padding of ends that already met, scan links that crossed clock
leaves, and plain buffers where one delay cell does. Route-07 takes all of
its changes: no flow margin after the tree, repair at the ends that miss
with the HB delay cells freed for hold alone, and the scan links restitched
by clock leaf. The repair after global routing now does the same, in place
of the stock call that padded 2,490 buffers for 97 failing ends.

The ECO is the last repair, and its extraction does not agree exactly with
sign-off's. A trial that aimed the ECO at 2 ps above zero and repaired only
the ends that missed read +2.2 ps at FF in the ECO and failed sign-off::

  FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.002472 ns (at least 0), ch_data[36] to u_core.u_ingest.beat_data[0][36]$_DFFE_PP_/D; 15 of 40320 endpoints miss

The ECO read hold at FF 0.5, 1.8 and 4.7 ps better than sign-off in route-05,
route-06 and that trial. It now aims at 8 ps, repairs every end under that,
and times its own new wires before it stops, in up to three rounds. Route-07
needed two: the first reached +8.4 ps and left three slew misses, which the
second mended.

Data channels
-------------

With the install pins over the centre column (route-06), the placer took the
way multiplexer and the drivers of the write data west of the table, and the
own floorplan check failed on the four way-0 data SRAMs::

  check_floorplan: MISS u_core.u_lookup.g_bank\[0\].g_way\[0\].g_half\[0\].u_data.u_macro faces its pins east, away from its logic at x 131.0 um

Holding only the install secret's registers in the channel did not move the
gates on the SRAM pins (the check still read x 131.0). The floorplan now
holds each half's way multiplexer, write-data drivers and install secret
registers (512 cells for each half) in that half's channel, and the check
passes. Moving the install pins back over the table was tried once more and
failed detailed placement again (DPL-0036).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - route-05
     - route-06
     - route-07
   * - routed cells
     - 82,915
     - 81,183
     - 76,310
   * - hold buffers
     - 12,291
     - 11,760
     - 5,437 (7.1%)
   * - setup, func SS (sign-off)
     - +65.9 ps
     - +69.0 ps
     - +61.2 ps
   * - hold, SS (sign-off)
     - +27.6 ps
     - +25.0 ps
     - +20.2 ps
   * - hold, FF (sign-off)
     - +8.9 ps
     - +6.6 ps
     - +4.1 ps
   * - setup and hold in shift mode
     - met
     - met
     - +536.2 / +4.1 ps

.. list-table:: Route-07's hold buffers by class and stage of origin
   :header-rows: 1

   * - class
     - tree
     - global route
     - ECO
     - total
   * - SRAM inputs
     - 2,222
     - 44
     - 133
     - 2,399
   * - ports
     - 1,360
     - 3
     - 179
     - 1,542
   * - scan links
     - 113
     - 23
     - 864
     - 1,000
   * - functional
     - 0
     - 0
     - 496
     - 496

By cause, 1,923 serve the SRAMs' 50 ps input hold, 1,397 the ports' minimum
input delay of 0 from the mean clock arrival, 239 scan links across clock
leaves, and 1,876 the ECO's margin over ends that met hold without it. The
ECO's 8 ps is the largest single cost left. A closer agreement between the
ECO's timing and sign-off's would let it fall.

Not run on route-07: the other sign-off checks and the own checks. The whole
run from a clean checkout follows as the release run.
