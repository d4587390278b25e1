eco2-02: release run of 1.3
===========================

Eco2-02 is the release run of release 1.3. In a clean clone of commit 00bde46
with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
release 1.2 from RTL and the 1.3 ECO on it, ran the sign-off command on both
layouts side by side with their own checks, and then both IR runs with every
SRAM active. It took 1 hour 53 minutes (six jobs for each sign-off).

Both layouts equal the recorded ones byte for byte: the 1.2 DEF equals
route-12's and the ECO's DEF equals eco2-01's.

::

  SIGNOFF PASS ste: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS ste-eco2: 31 passed; not applicable: antenna, rebuilt, levels
  record: ste 18 of 18 items, ste-eco2 38 of 38 items, within 2% of runs/signoff.csv
  ir-all-active (ste): 1.615 % VDD, 1.567 % VSS at 62.47 mW, PASS
  ir-all-active (ste-eco2): 1.615 % VDD, 1.567 % VSS at 62.47 mW, PASS
  own checks of 1.2: PASS own-checks
  own checks of the ECO: FAIL scan_shift, every other check passed
  signoff: FAIL

The ECO's scan shift run failed to build::

  %Error: Cannot find file containing module: 'build/own_checks/scan_shift/models/0_primitives.v'

Both suites of own checks wrote the scan shift simulation's cell models into
one folder, ``build/own_checks/scan_shift``, and ran at the same time, so the
1.2 suite cleared the models while the ECO's was building. The layout was not
at fault: its chains passed their own check (17 chains, 18,468 flops, none
outside). From commit b28d774 each suite keeps the scan shift's and the hold
report's scratch files under its own folder.

Both suites then ran again, side by side, on the layouts of this run with the
fixed make file (b28d774), without rebuilding anything:

  own checks of 1.2 (OWN_OUT build/own_checks_rerun): PASS own-checks
  own checks of the ECO (build/own_checks_eco2_rerun): PASS own-checks
    clock (4 sessions), vt_mix, outline_check, rule_report, abstract_check,
    pin_table, record_two_cycles, scan_chains, SCAN SHIFT PASS, reset_x on the
    patched RTL, hold-report (1,515), spare_list (3 used, 647 free), reset_x
    on the routed netlist

A whole ``make signoff`` at b28d774 has not run, because it takes about two
hours. The sign-off command's verdicts above are those of the release; the
own checks' passing results come from the second run of the suites on the same
layouts.
