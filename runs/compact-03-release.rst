compact-03: the release run of 1.5
==================================

Compact-03 is the release run of release 1.5. In a clean clone of commit
0f7483a with an empty build folder (a link to an empty folder on a larger
disk), on a machine of 15 cores and 47 GiB, it ran::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

with the default of eight threads for placement and routing. It synthesized
once, built both layouts and their views side by side, compared release 1.4's
files with grade-03's sums, ran the three sign-offs at the release bars one
after the other with the own checks of each layout beside one of them, and
then the three IR runs with every SRAM active side by side::

  PASS layout_sums: every file compared equals tests/cases/ste_layout_sums.txt
  SIGNOFF PASS ste-952mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS ste: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS ste-compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS own-checks  (release 1.4, both grades)
  PASS own-checks  (ste-compact)
  ir-all-active: PASS  (three times)
  signoff: PASS (logs in build/signoff)

Each record check compared 38 figures with ``runs/signoff.csv`` and passed.
Release 1.4's placed DEF, final DEF, final netlist and abstract equal
grade-03's, and the derivative's placed DEF, final DEF, final netlist and
abstract equal compact-02's (sums 73daccf5, f738c31d, 0d3ce003 and
fecff9dd), so both layouts repeat byte for byte from a clean build.

.. list-table:: Figures of the three sign-offs and IR runs
   :header-rows: 1

   * - figure
     - ``ste-952mhz``
     - ``ste``
     - ``ste-compact``
   * - setup at SS, func
     - +83.8 ps at 1.050 ns
     - +199.5 ps at 1.176 ns
     - +68.2 ps at 1.050 ns
   * - hold, worst corner
     - +2.1 ps
     - +2.1 ps
     - +1.2 ps
   * - power at the workload
     - 30.50 mW
     - 27.63 mW
     - 30.54 mW
   * - IR drop at the workload, VDD and VSS
     - 1.67%, 1.63%
     - 1.49%, 1.46%
     - 1.27%, 1.84%
   * - IR drop with every SRAM active, VDD and VSS
     - 1.83%, 1.70% at 69.7 mW
     - 1.63%, 1.52% at 62.6 mW
     - 1.34%, 2.01% at 69.7 mW

.. list-table:: Time and memory of the steps (memory sampler)
   :header-rows: 1

   * - step
     - minutes
     - system memory peak (GiB)
   * - synthesis and both layouts with their views
     - 6.0
     - 5.4
   * - sign-off ``ste-952mhz`` beside release 1.4's own checks
     - 36.3 (sign-off 31.5)
     - 32.0
   * - sign-off ``ste``
     - 31.4
     - 32.3
   * - sign-off ``ste-compact`` beside its own checks
     - 30.4 (sign-off 28.2)
     - 28.7
   * - three IR runs with every SRAM active
     - 12.5
     - 19.5

The target took 1 hour 56.5 minutes, against about 4 hours that the plan
derived from grade-04's step times on another machine, with a peak of
32.3 GiB.

A first attempt of this run at commit 4f3c2f1 stopped when the machine's disk
filled during the 850 MHz sign-off: its fault check copies
the project, now with two layouts in its build folder, for each planted fault,
and old build and scratch folders filled the rest. Its 952 MHz
sign-off had passed, and its 850 MHz sign-off had passed every check but the
faults, which could not copy the project. The old folders were removed and the
run began again from an empty build folder at 0f7483a, which changes only
documents after 4f3c2f1. An earlier start at eb82dd9 had stopped in the first
minute, when the two layouts built under ``make -j 2`` ran the flow's own make
file in parallel, which it does not allow (fixed in 4f3c2f1).
