mend-02: the release run of 1.6
===============================

Mend-02 is the release run of release 1.6. In a clean clone of commit 03eae9b
with an empty build folder (a link to an empty folder on a larger disk), on a
machine of 15 cores and 47 GiB, it ran::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

with the default of eight threads for placement and routing. It synthesized
once, built both layouts and their views side by side, compared the 1.4
block's files with the committed sums, ran the three sign-offs at the release
bars one after the other with the own checks of each layout beside one of
them, and then the three IR runs with every SRAM active side by side::

  PASS layout_sums: every file compared equals tests/cases/ste_layout_sums.txt
  SIGNOFF PASS ste-952mhz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS ste: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS ste-compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  PASS own-checks  (1.4 block, both grades)
  PASS own-checks  (ste-compact)
  ir-all-active: PASS  (three times)
  signoff: PASS (logs in build/signoff)

Each record check compared 38 figures with ``runs/signoff.csv`` and passed.
The 1.4 block's placed DEF, final DEF, final netlist and abstract equal
mend-01's sums, and the derivative's equal mend-01's files byte for byte
(sums d1bb24e0, a7d03afd, 58e0b514 and e4eba945), so both layouts repeat
from a clean build.

The lock check had nothing to judge in the clone, which was not made beside
the locked files. ``signoff lock`` in the working tree at 03eae9b's files gave
``LOCK PASS`` (0 of 23 locked files missing or changed), and the record runs
of mend-01 passed their lock checks.

.. list-table:: Figures of the three sign-offs and IR runs
   :header-rows: 1

   * - figure
     - ``ste-952mhz``
     - ``ste``
     - ``ste-compact``
   * - setup at SS, func
     - +72.0 ps at 1.050 ns
     - +182.5 ps at 1.176 ns
     - +59.4 ps at 1.050 ns
   * - hold, worst corner
     - +1.9 ps
     - +1.9 ps
     - +2.0 ps
   * - power at the workload
     - 30.23 mW
     - 27.39 mW
     - 30.83 mW
   * - IR drop at the workload, VDD and VSS
     - 2.02%, 2.17%
     - 1.81%, 1.94%
     - 2.02%, 2.45%
   * - IR drop with every SRAM active, VDD and VSS
     - 2.18%, 2.25% at 69.4 mW
     - 1.95%, 2.01% at 62.4 mW
     - 2.09%, 2.63% at 70.0 mW

.. list-table:: Time and memory of the steps (memory sampler)
   :header-rows: 1

   * - step
     - minutes
     - system memory peak (GiB)
   * - synthesis and both layouts with their views
     - 8.4
     - 5.0
   * - sign-off ``ste-952mhz`` beside the 1.4 block's own checks
     - 44.6 (sign-off 34.9)
     - 33.2
   * - sign-off ``ste``
     - 33.1
     - 30.2
   * - sign-off ``ste-compact`` beside its own checks
     - 43.9 (sign-off 38.1)
     - 32.5
   * - three IR runs with every SRAM active
     - 16.5
     - 16.9

The target took 2 hours 26.5 minutes with a peak of 33.2 GiB. The own checks
now include the reset release check, which added about 8 minutes beside each
sign-off. The IR drops with every SRAM active stay under the 3% limit on each
rail; the worst nodes are the record output buffers beside stage 2, as at the
workload (``runs/mend-01-record.rst``).

The commits after 03eae9b change documents and run records, and the gen
mutant's patch, which no step of ``make signoff`` or CI reads (4e5ffdd).
