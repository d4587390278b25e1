eco2-01: release 1.3, the remove's wait bounded on the 1.2 spares
================================================================

Eco2-01 is the recorded layout of release 1.3. It is route-12's database with
one metal-only change: while a remove waits, ``ch_ready`` falls at the next
message boundary (interface specification, section Identity lookup and
install). It was built with ``make eco-layout`` (comparison 6 minutes, layout
step 2) and ``make eco-views`` on the 1.2 final database, and the layout step
rewired three spare cells and routed the touched nets on M2 to M5.

A first try of the layout step gave the detailed router a top layer of M5 as
well as the global router. The router then routed anew every net with wire
above M5 (11,346 nets, 162,807 violations after the first pass) and was
stopped. The global router's layer range alone keeps the change's wires on
M2 to M5, and the detailed router now gets no layer range.

Changed points and spares
-------------------------

``make eco-compare`` against the 1.2 routed netlist, with the unused spares
left out::

  eco_compare: register u_core.u_ingest.port_in_message$_SDFF_PP0_ taken as the base's u_core.u_ingest.port_in_message$_SDFFE_PP0P_
  eco_compare: 14804 points differ in structure; proving them with 6 jobs
  eco_compare: 1 points changed, 14803 differ in structure but are proved equal
  changed u_core.u_ingest.ch_ready$_SDFF_PP0_/D

The layout step's report (``build/eco2/final/eco_report.txt``)::

  eco: spare_6_5_buf/A spare_6_5_tie -> net2522
  eco: spare_6_5_buf/Y (open) -> eco2_remove_pending
  eco: spare_5_1_buf/A spare_5_1_tie -> _032798_
  eco: spare_5_1_buf/Y (open) -> eco2_boundary
  eco: spare_1_1_mux/A1 spare_1_1_tie -> eco2_remove_pending
  eco: spare_1_1_mux/A2 spare_1_1_tie -> eco2_boundary
  eco: spare_1_1_mux/B1 spare_1_1_tie -> _048486_
  eco: spare_1_1_mux/B2 spare_1_1_tie -> _048486_
  eco: spare_1_1_mux/Y (open) -> eco2_not_ready
  eco: _095876_/C _048486_ -> eco2_not_ready
  eco: cells added 0, removed 0, moved 0, resized 0, nets rerouted 9

The ECO plan gives the mapping with each spare's group and place.

Nets rerouted
-------------

Sign-off's ``frozen`` check counts ten nets, the nine that the step touched
and ``net6356``, a neighbour that the detailed router ripped up and routed
again. ``make eco-picture`` compares each net's segments in the two DEFs:

.. list-table::
   :header-rows: 1

   * - net
     - what it is
     - wire added (um)
     - taken away (um)
   * - ``eco2_remove_pending``
     - ``spare_6_5_buf`` to the AO22, mostly M4 and M5
     - 236.9
     - 0
   * - ``eco2_boundary``
     - ``spare_5_1_buf`` to the AO22, mostly M5 and M3
     - 108.6
     - 0
   * - ``_048486_``
     - the old C term, now to the AO22's B inputs
     - 15.0
     - 1.0
   * - ``eco2_not_ready``
     - the AO22 to the AO331's C input
     - 13.6
     - 0
   * - ``net2522``
     - ``remove_pending`` beside its flop, now also to ``spare_6_5_buf``
     - 8.7
     - 0
   * - ``net6356``
     - neighbour, ripped up and routed again on M3 to M5
     - 7.9
     - 7.9
   * - ``spare_5_1_tie``, ``spare_1_1_tie``, ``spare_6_5_tie``
     - the groups' tie nets, less the used inputs
     - 8.0
     - 10.2
   * - ``_032798_``
     - ``port_in_message``'s boundary term, now also to ``spare_5_1_buf``
     - 1.1
     - 0

In all 399.8 um were added on M2 to M5 and 19.1 um taken away, with 118 vias
added and 32 taken away on V1 to V4.

.. image:: eco2-01.png
   :width: 420
   :alt: used spares and rerouted nets of eco2-01

Frozen figures
--------------

Sign-off's ``frozen`` check against the 1.2 final layout (DEF of route-12's
rebuild)::

  frozen: ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes each
  frozen: layer V5, M6, V6, M7, V7, M8, V8, M9: 0 changes each
  figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=10

The goals hold them at 0, 0, 0, 0 and at most 15.

Timing through the rewired pins
-------------------------------

``make eco-paths`` on the sign-off's parasitics of eco2-01, the worst path
through any rewired pin (``spare_6_5_buf/Y``, ``spare_5_1_buf/Y``,
``spare_1_1_mux/B1``, ``spare_1_1_mux/Y``, ``_095876_/C``)::

  FIGURE eco_rewired_setup_func_SS_ps 107.2
  FIGURE eco_rewired_hold_func_SS_ps 170.1
  FIGURE eco_rewired_setup_func_FF_ps 311.8
  FIGURE eco_rewired_hold_func_FF_ps 79.2
  FIGURE eco_rewired_setup_shift_SS_ps 5456.4
  FIGURE eco_rewired_hold_shift_SS_ps 170.1
  FIGURE eco_rewired_setup_shift_FF_ps 5659.9
  FIGURE eco_rewired_hold_shift_FF_ps 79.2

The worst setup path at SS runs from ``ch_valid`` through ``port_in_message``'s
logic, ``spare_5_1_buf``, the 108.6 um ``boundary`` wire and the AO22 into
``ch_ready``'s register. The worst hold path at FF runs from the verdict
queue's ``held[4]`` through the old C term. The ECO plan gives each path
against route-12.

Sign-off
--------

The whole sign-off ran with ``--record`` on eco2-01
(``signoff run signoff/ste-eco2.toml -j 8 --record``, 62 minutes) beside the
IR run with every SRAM active and ``make eco-own-checks``::

  SIGNOFF PASS ste-eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
  figures: synth_cells=57063 power_mw=27.47 setup_slack_ns=0.054182 hold_slack_ns=0.00209
  ir: drop/VDD 1.4726 %, drop/VSS 1.5047 %
  mutants: all 29 of 30 caught, control 18 of 20; coverage: lines 99.888 %, branches 98.811 %
  drc: 0 violations beyond the stock classes; lvs: 7 of 7 items passed
  ir-all-active (signoff/ste-eco2-ir.toml): 1.615 % VDD, 1.567 % VSS at 62.47 mW, PASS

The three mutant survivors are those of 1.2 (``read_last`` in the ticket lane,
``gen`` in the ingest, ``go`` in an engine). No mutant of the draw fell in the
new term. Every own check passed on the ECO layout: clock (insertion 327.6 ps,
skew 76.9 ps at SS), Vt mix (4.92% SLVT), outline, rule report, abstract, pins
and pin order against the 1.0 table, record bus, scan chains and shift, the
four-state reset on the patched RTL and on the routed netlist, hold buffers
(1,515) and the spare list (3 used, 647 free).

The sign-off ran with the bench patch of 62856ef. The review that followed
(rows N1 to N3) moved the bench's hold edge and bounds, so its bench figures
were recorded again with the final patch in a run of their own
(``--only lock,design,bench --record``, 1 minute): every window equal, and
the ``behind`` case, now bounded, adds its figure of 468 edges.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-12 (1.2)
     - eco2-01 (1.3)
   * - setup at SS, func
     - +54.2 ps
     - +54.2 ps
   * - hold at FF
     - +1.9 ps
     - +2.1 ps
   * - ``ch_ready``'s D, setup at SS and hold at FF
     - +139.5 ps, +53.4 ps
     - +107.2 ps, +53.6 ps
   * - power at the workload
     - 27.47 mW
     - 27.47 mW
   * - IR drop at the workload, VDD and VSS
     - 1.47%, 1.50%
     - 1.47%, 1.50%
   * - IR drop with every SRAM active
     - 1.62%, 1.57%
     - 1.62%, 1.57%
   * - synthesized cells (``files.synth``)
     - 57,234
     - 57,063 (the patched RTL, same script)
   * - placed cells, hold buffers
     - 69,872, 1,515
     - 69,872, 1,515
   * - spare cells used, free
     - 0, 650
     - 3, 647
   * - wire length
     - 1,289,680 um
     - 1,290,060 um
   * - remove window, ``stream`` case (bound 413 edges)
     - 18,121 edges, failed
     - 102 edges

What was not run
----------------

The kept steps of the 1.1 ECO that add cells (the cone copy, the new flops'
scan linking, the repair rounds) were not run, since a metal-only change uses
none of them.
