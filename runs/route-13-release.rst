route-13: release 1.2
=====================

Route-13 is the release run of version 1.2. The layout was built by
``make signoff SIGNOFF_FLAGS=--release`` (four threads, eight for detailed
routing) in a fresh clone of commit ae5dfab with an empty build folder. The
clone stood beside the folder that holds the locked files, so the lock check
compared them. ``runs/signoff.csv`` in that commit holds the figures that the
sign-off command wrote with ``--record`` on route-12. The flow rebuilt
route-12 exactly: the final netlist and DEF of the two runs have the same
SHA-256.

The flow and the views took 8 minutes, the sign-off command about 68, and
``make ir-all-active`` 18 after it, 89.5 minutes in all. The make target
ended in ``signoff: PASS``. The verdict::

  SIGNOFF PASS ste: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  figures: bench_sha_engines=3 bench_cycles_per_decision=700 synth_cells=57234 die_area_um2=75690
  core_area_um2=73200 cell_area_um2=12304 wire_length_um=1.2897e+06 power_mw=27.47 period_ns=1.176
  setup_slack_ns=0.054182 hold_slack_ns=0.001945 timed_endpoints=82360 exceptions=14
  excepted_endpoints=224 max_delays_ns=1.764 engine_cycles_per_decision=2100

The record check passed (18 of 18 items) against route-12's figures, the goals
check passed (6 of 6: power at most 35 mW, synthesized cells at most 58,000,
placed cells at most 72,000, engine cycles per decision at most 2,100 and at
most 2,200, and the die area), and the mutant draw passed with 29 of 30 and 18
of 20 in control logic.

Every own check passed beside it: the clock check (insertion 327.6 ps and skew
76.9 ps at SS), the Vt mix (4.9% SLVT), the outline, the rule report (0, 0,
0), the abstract, the pins and pin order against the 1.0 table, the record
bus, the 17 scan chains and their shift, the four-state reset and the hold
buffers (1,515). The IR drop with every SRAM active passed:

::

  PASS  power        4 of 4 items passed, 684 s
  PASS  ir           2 of 2 items passed, 1087 s
  figures: power_mw=62.47
  ir-all-active: PASS
  signoff: PASS

It read 1.62% on VDD and 1.57% on VSS, as on route-12.

The figures equal route-12's, whose record gives the tables against
release 1.0.
