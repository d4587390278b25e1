route-11: first layout of release 1.2
=====================================

Route-11 built the whole 1.2 design with ``make views`` at commit e45ca89
(four threads, eight for detailed routing) in 9 minutes 39 seconds: the SRAM
clock gates, the new scheduler, the complemented record stage, synthesis at
high effort, the spare cells, the gates hung in the tree, and the ECO timed on
OpenROAD's extraction with its 2 ps hold margin. ``make hold-report
HOLD_STAGE=final`` and ``make own-clock`` read it. Sign-off was not run. The
layout equals clock-01's v3 cell for cell, since both ran the same netlist
and flow at the same thread count.

Global routing ended as route-10 did (26 gcell edges over the adjusted
capacity, none over the real one), and detailed routing left no violation.

Hold buffers
------------

.. list-table:: Hold buffers by class and stage of origin
   :header-rows: 1

   * - class
     - tree
     - global route
     - ECO
     - total
     - route-10
   * - SRAM inputs
     - 350
     - 0
     - 316
     - 666
     - 1,840
   * - port paths
     - 1,636
     - 4
     - 796
     - 2,436
     - 1,669
   * - scan links
     - 100
     - 5
     - 525
     - 630
     - 1,026
   * - functional
     - 16
     - 0
     - 407
     - 423
     - 637
   * - total
     - 2,102
     - 9
     - 2,044
     - 4,155
     - 5,172

The report's cause column names 2,408 of the port buffers as serving the
ports' minimum input delay (``port_budget``), and 1,074 buffers over all
classes as serving only the margin (403 functional, 446 scan, 197 SRAM and 28
port). Two causes were read from the logs:

- The ECO added 2,044 hold buffers in its first round. Its hold repair did not
  take the flow's ``-hold_missed_only``, which the repair after the tree gets,
  so it padded every end that met the 2 ps margin narrowly as well as those
  that missed it (the worst before the ECO was -4.6 ps at FF).
- Every input port of the record bus and of the ClientHello and install
  streams is captured by a register clocked after the mean arrival that the
  port's minimum delay counts from, and the 5% early and late derates cost
  about 18 ps more at FF. The repair after the tree then put one to three delay
  cells behind each port buffer (1,018 behind ``rec_in_data`` alone).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
     - route-11
   * - cells
     - 75,370
     - 72,473
   * - hold buffers
     - 5,172
     - 4,155
   * - insertion and skew at SS (own check)
     - 348.3 and 62.7 ps
     - 329.0 and 79.0 ps
   * - insertion and skew at FF
     - 222.3 and 40.9 ps
     - 213.5 and 55.0 ps
   * - setup at SS and hold at FF, the ECO's timing
     - +86.2 and +5.8 ps (sign-off)
     - +63.9 and +2.2 ps

Route-12 gives the ECO's hold repair the flow's arguments and makes each input
port's own buffer a delay cell where hold asks for it.
