route-05: make signoff at the frozen RTL
========================================

``make signoff`` rebuilt every stage from a clean build folder at commit
5c30701 (RTL of c61b7f2, the flow of route-03 after the revert of route-04) and ran
the sign-off command with the project's own checks beside it. It took about
an hour. The layout and every timing and clock figure equal those of route-03.

The verdict::

  SIGNOFF FAIL ste (not signed off): 25 passed; failed: drc, record; open: gatesim, ir, electrical; not applicable: frozen, antenna, rebuilt, levels
  figures: bench_cycles_per_decision=700 synth_cells=61182 die_area_um2=75690 core_area_um2=73200 cell_area_um2=13254 power_mw=70.536 setup_slack_ns=0.065922 hold_slack_ns=0.008859

Structure passed once the verdict's fixed bits and the identity's uncompared
bits were listed under ``[[allow]]`` with their reasons. Equivalence, rtl,
LVS, routing, slack in every mode and corner, clocks, crossings, power,
coverage, mutants, goals and faults passed. Every own check passed (clock skew
53.5 ps and insertion 311.3 ps at SS, rule report clean, scan shift through all
17 chains, record bus, Vt mix, outline, four-state reset).

The items that failed, now rows of ``signoff/pending``::

  FAIL  drc          3 of 5 items passed
          fail rule/M4.W.2: 123 of 'Max. vertical width of M4 : 480nm' at (53.46, 237.16) ...
          fail rule/M6.W.2: 140 of 'Max. vertical width of M6 : 640nm' at (53.46, 237.16) ...
  ERROR record       runs/signoff.csv has no row for ste: run once with --record
  OPEN  ir           drop/VDD 7.659 %, drop/VSS 16.108 % (at most 3)
  OPEN  gatesim      final/test=resets,seed=8 and seed=18: beat taken 262 cycles after rst_n rose, not 261
  OPEN  electrical   port_buffers: 7 inputs meet logic with no buffer

The DRC markers stand in a regular pattern over the west SRAM column, which
suggests vertical power-grid shapes wider than the deck allows on M4 and M6;
this has not been checked. The IR drop, the port buffers and the gate-level
reset runs are the items of route-03, unchanged.

Not done: a whole run with --record, so the record check has no figures to
compare with.
