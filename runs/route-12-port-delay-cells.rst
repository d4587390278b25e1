route-12: release 1.2, recorded
===============================

Route-12 is the layout whose figures release 1.2 records. It was built with
``make views`` at commit 6e2151c (four threads, eight for detailed routing) in
6 minutes 12 seconds, from the same netlist and placement as route-11, with
two changes to the flow:

- After the tree, each input port's own buffer becomes a delay cell
  (``HB1xp67`` to ``HB4xp67``) where hold at FF asks for it and 100 ps of
  setup remain through the port. 961 ports took one: 34 ``HB1``, 99 ``HB2``,
  147 ``HB3`` and 681 ``HB4``. The port already had a buffer, so this costs no
  cell, where the repair put one to three delay cells behind each buffer in
  route-11.
- The ECO's hold repair takes the flow's ``-hold_missed_only``, so it mends
  only the ends that miss its 2 ps margin. It ran one round, routed 432 nets
  again and added 217 hold buffers, against 2,044 in route-11.

The sign-off command then ran on it with ``--record``
(``signoff run signoff/ste.toml -j 6 --record``) beside ``make own-checks``::

  SIGNOFF PASS ste: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  figures: bench_sha_engines=3 bench_cycles_per_decision=700 synth_cells=57234 die_area_um2=75690
  core_area_um2=73200 cell_area_um2=12304 wire_length_um=1.2897e+06 power_mw=27.47 period_ns=1.176
  setup_slack_ns=0.054182 hold_slack_ns=0.001945 timed_endpoints=82360 exceptions=14
  excepted_endpoints=224 max_delays_ns=1.764 engine_cycles_per_decision=2100

Every own check passed: clock, Vt mix, outline, rule report, abstract, pins
and pin order against the 1.0 table, record bus, scan chains and shift, the
four-state reset and the hold buffers (1,515, at most 3,500).
``make ir-all-active`` ran separately on the same layout (see below).

Power by group
--------------

Sign-off's power at the bench workload, typical corner:

.. list-table::
   :header-rows: 1

   * - group
     - route-10 (mW)
     - route-12 (mW)
   * - macros
     - 44.36
     - 2.90
   * - sequential
     - 11.74
     - 11.80
   * - combinational
     - 7.97
     - 7.22
   * - clock
     - 5.43
     - 5.56
   * - total
     - 69.50
     - 27.47

Of the macros' 2.90 mW, 2.45 mW is the 19 macros' leakage. The rest is the
2.69 pJ of each enabled cycle and the input pins. The clock group grew by
0.13 mW with the 19 gates and the spare flops' leaves.

Hold buffers by class
---------------------

.. list-table::
   :header-rows: 1

   * - class
     - route-10
     - route-11
     - route-12
   * - SRAM inputs
     - 1,840
     - 666
     - 363
   * - port paths
     - 1,669
     - 2,436
     - 974
   * - scan links
     - 1,026
     - 630
     - 160
   * - functional
     - 637
     - 423
     - 18
   * - total
     - 5,172
     - 4,155
     - 1,515

By cause, route-12 has 813 buffers for the ports' minimum input delay, 288
for the SRAMs' 50 ps input hold, 116 for scan links across leaves, 13 for
functional paths across leaves and 285 for the margin alone (161 port, 75
SRAM, 44 scan and 5 functional).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
     - route-12
   * - setup at SS, func and shift
     - +86.2 and +538.7 ps
     - +54.2 and +528.8 ps
   * - hold at SS and FF
     - +13.6 and +5.8 ps
     - +14.1 and +1.9 ps
   * - insertion and skew at SS (own check)
     - 348.3 and 62.7 ps
     - 327.6 and 76.9 ps
   * - insertion and skew at FF (own check)
     - 222.3 and 40.9 ps
     - 212.8 and 53.9 ps
   * - static IR drop, VDD and VSS
     - 2.21% and 1.80%
     - 1.47% and 1.50% (both at the record outputs of stage 2)
   * - synthesized and placed cells
     - 61,090 and 75,370
     - 57,234 and 69,872
   * - wire length
     - 1,295 mm
     - 1,290 mm

Setup fell by 32 ps and hold at FF by 3.9 ps. Both stay positive, and both
margins were spent on the cell and hold-buffer targets: the delay cells at the
ports take setup slack that the ports had to spare, and the ECO now stops
adding buffers at 2 ps above the flow's hold, which equals sign-off's
(``hold-02``). The sign-off's own clock figures were a latency of 282.9 ps and
a skew of 40.9 ps at its registers, with the port registers within 21.6 ps of
their mean.

IR drop with every SRAM active
------------------------------

``make ir-all-active`` ran ``signoff/ste-ir.toml`` with ``--only power,ir`` on
the same layout. It adds the requirements' estimate for an active macro to
each of the 19 (35 mW in all) on top of the cells' power at the workload::

  PASS  power        4 of 4 items passed, 732 s
  PASS  ir           2 of 2 items passed, 1138 s
  figures: power_mw=62.47
  drop/VDD  1.615 % (at most 3), 11.3 mV at output1187 (126.036, 255.69)
  drop/VSS  1.5673 % (at most 3), 11 mV at output1157 (127.062, 260.82)

The worst drop stays at the record bus's output buffers, as at the workload,
so the SRAMs' current adds only 0.1 points there.

What went unchecked
-------------------

``make own-faults`` ran on this layout, and each own check failed on its
planted fault. The abstract's M6 and M7 obstructions differ from 1.0's, as
the integration notes say.
