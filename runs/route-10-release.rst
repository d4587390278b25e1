route-10: release 1.0
=====================

Route-10 is the release run of version 1.0. The layout was built by
``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 5cad6d6 with an empty build folder. The clone stood beside the
folder that holds the locked limits, so the lock check compared them. While
the flow ran, ``runs/signoff.csv`` was committed (1bc8947) and pulled into the
clone, so the sign-off command's record check read the committed figures;
the commits between 5cad6d6 and 1bc8947 change only documents, run records
and that file. The figures in ``runs/signoff.csv`` were written by the
sign-off command with ``--record`` on the same layout built in the working
folder from the same flow files (``--only`` with the checks that give the
recorded figures). The flow repeats at a fixed thread count, as route-07 and
route-08 showed, and the release run's figures equal them.

The verdict::

  SIGNOFF PASS ste: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  figures: bench_sha_engines=3 bench_cycles_per_decision=700 synth_cells=61090 die_area_um2=75690 core_area_um2=73200 cell_area_um2=12565 wire_length_um=1.2951e+06 power_mw=69.496 period_ns=1.176 setup_slack_ns=0.086219 hold_slack_ns=0.005817 timed_endpoints=81872 exceptions=14 excepted_endpoints=224 max_delays_ns=1.764 engine_cycles_per_decision=2100

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
   * - setup slack, func SS
     - +86.2 ps
   * - hold slack, SS and FF
     - +13.6 ps (SS), +5.8 ps (FF)
   * - setup slack, shift SS
     - +538.7 ps
   * - IR drop, VDD and VSS
     - 2.21% (at the lengths SRAM) and 1.80% (at output1114, stage 2)
   * - DRC
     - 0 markers beyond the stock classes (91930 stock markers not judged)
   * - power, bench workload
     - 69.5 mW
   * - synthesized cells
     - 61,090
   * - routed cells, of which hold buffers
     - 75,370, 5,172 (``make hold-report``)
   * - wire length
     - 1295 mm
   * - clock insertion and skew, SS (own check)
     - 348.3 ps and 62.7 ps
   * - clock insertion and skew, FF (own check)
     - 222.3 ps and 40.9 ps
   * - SLVT cells (own check)
     - 6.0%

Every own check passed on this layout (``make own-checks`` beside the
sign-off): the clock check, the Vt mix, the outline, the rule report (0
signal shapes on reserved tracks, 0 clock wires below M6, 0 padding
offenders), the abstract (1,208 of 1,359 reserved M6 tracks and 772 of 849
M7 tracks free end to end, the rest cut only by supply stacks), the record
bus's two stages, the 17 scan chains (lengths 1,135, 1,136 and 125, 18,290
flops, shifted through in simulation), and the four-state reset simulation.

The pictures of this run are ``floorplan-route-10.png`` (the README's),
``route-10.png`` (the routed layout), ``ir-VDD-route-10.png`` and
``ir-VSS-route-10.png``.

What stays open
---------------

Nothing is left in ``signoff/pending``. The bench's known weaknesses are
listed in the verification plan, among them the mutant draw standing exactly
at its bar over all modules. The routed cell count, 75,370, stays above the
specification's estimate of about 50,000 placed cells. The ECO keeps 8 ps of
hold above zero to cover the difference between its timing and the sign-off
command's, and that margin holds 2,184 of the hold buffers.
