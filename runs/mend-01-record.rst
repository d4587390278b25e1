mend-01: both layouts rebuilt from the mended RTL
=================================================

Mend-01 is the layout of release 1.6. Three faults of the RTL were mended at
their causes, each with a unit bench that fails on the RTL before the mend
(commits fd1a884, 2e00aa9 and db5404c):

- The lookup unit took a remove in the cycle after ``remove_request`` rose,
  so the take edge C could be A + 2. ``remove_clear`` had not yet counted the
  transfers at A + 2 and A + 3, and ``remove_pending``, which closes the ports
  from A + 4, was never set. An IDENTITY message at A + 2 missed where ACCEPT
  was due, and an install at A + 3 was applied after the remove. The take now
  waits for ``remove_armed``, a register a cycle behind ``remove_pending``,
  so C is A + 4 at the earliest. ``ste_remove_order_tb`` failed on the old
  lookup unit with C at A + 2 in both of its cases and passes now with C at
  A + 17 and A + 7.
- The ingest took an install only while its count of IDENTITY messages that
  may still start a lookup was zero, and behind a stream of such messages the
  count never returned to zero: an install offered at cycle 2,000 was not
  taken by edge 12,261 while 2,000 messages were. The register
  ``install_behind_lookups`` now holds ``ch_ready`` at the next message
  boundary while an install waits only on that count. ``ste_install_wait_tb``
  now sees the install taken 10 edges after it is offered.
- Scan shift opens the engines' result gates, so the digest that the ticket
  lane reads as ``hr_mac`` reloaded between the early MAC compare and
  ``hr_valid``, and the lane's assertion stopped the simulation. Every
  assertion now holds only while ``scan_en`` is low. ``ste_scan_assert_tb``
  stopped on the assertion before and passes now with 24 reloads in 34
  shifts.

The reset release check (``make own-reset-release``, da92bea) was added in the
same change and ran on the layouts of release 1.5 first.

Synthesis gave 57,662 cells (57,624 in 1.4), and both layouts were built from
that netlist on eight threads with the scripts of release 1.5, unchanged::

  make synth; make final; make final LAYOUT=ste-compact
  make views; make views LAYOUT=ste-compact
  signoff run signoff/ste-952mhz.toml -j 12 --record
  signoff run signoff/ste.toml -j 12 --record
  signoff run signoff/ste-compact.toml -j 12 --record
  make own-checks; make own-checks LAYOUT=ste-compact

The three sign-offs ran one after the other, the own checks beside them::

  SIGNOFF PASS ste-952mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS ste: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS ste-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  PASS own-checks  (ste-compact)

The own checks of the 1.4 block ran before its views were written, so
``own-abstract`` and ``own-pins`` failed on the missing abstract; both passed
once ``make views`` had run (1,680 pins compared, 1,678 pin shapes equal to
the table of release 1.0), and every other check of the suite passed. The
sums of the 1.4 block's synthesized netlist, placed DEF, final DEF, final
netlist and abstract are now ``tests/cases/ste_layout_sums.txt``.

.. list-table:: Release 1.5 (grade-03, compact-02) against mend-01 at 952 MHz
   :header-rows: 1

   * - figure
     - 1.4 block, 1.5
     - 1.4 block, mend-01
     - ``ste-compact``, 1.5
     - ``ste-compact``, mend-01
   * - setup at SS, func (sign-off)
     - +83.8 ps
     - +72.0 ps
     - +68.2 ps
     - +59.4 ps
   * - setup at SS at 1.176 ns (sign-off)
     - +199.5 ps
     - +182.5 ps
     - not signed off
     - not signed off
   * - hold, worst corner (sign-off)
     - +2.1 ps (FF)
     - +1.9 ps (FF)
     - +1.2 ps (TT)
     - +2.0 ps (FF)
   * - power at the workload, 952 MHz
     - 30.50 mW
     - 30.23 mW
     - 30.54 mW
     - 30.83 mW
   * - static IR drop at the workload, VDD and VSS
     - 1.67%, 1.63%
     - 2.02%, 2.17%
     - 1.27%, 1.84%
     - 2.02%, 2.45%
   * - clock insertion and skew, SS (own clock check)
     - 333.3 ps, 67.0 ps
     - 327.5 ps, 60.6 ps
     - 325.3 ps, 63.6 ps
     - 324.6 ps, 63.9 ps
   * - clock insertion and skew, FF
     - 222.5 ps, 53.8 ps
     - 214.2 ps, 46.9 ps
     - 212.8 ps, 42.8 ps
     - 209.3 ps, 40.5 ps
   * - placed cells (spares included)
     - 69,700
     - 69,545
     - 69,955
     - 69,818
   * - SLVT share
     - 5.99%
     - 7.44%
     - 6.73%
     - 7.36%
   * - hold buffers (SRAM, port, scan, functional)
     - 1,974 (650, 1,188, 126, 10)
     - 1,468 (473, 842, 126, 27)
     - 1,866 (677, 1,005, 175, 9)
     - 1,235 (234, 838, 163, 0)
   * - utilization, floorplan and routed
     - 50.0%, 51.6%
     - 50.0%, 51.6%
     - 59.2%, 61.2%
     - 59.3%, 61.2%
   * - spare cells, all free
     - 650 in 65 groups
     - 680 in 68 groups
     - 680 in 68 groups
     - 680 in 68 groups
   * - reset release margin, ``rst_n`` and ``ring_rst_n``, least of SS and FF
     - 130.8 ps, 13.5 ps
     - 130.4 ps, 15.9 ps
     - 140.2 ps, 13.1 ps
     - 137.0 ps, 10.0 ps

Setup lost 11.8 ps on the 1.4 block and 8.8 ps on ``ste-compact``. The 1.4
block's worst endpoint at SS is now the SHA-256 round's recurrence in engine 2
(``a[0]`` to ``a[30]``, +72.0 ps), ahead of the AES S-box
(``substituted[22]``, +88.4 ps). The derivative's is again the S-box
(``substituted[27]``, +59.4 ps), with the same recurrence next (+61.8 ps).
Both are the classes
that rest on the layout's repair in release 1.4, whose slack moved by 30 to
45 ps between builds of one RTL, and the RTL change touches neither. Hold
buffers fell by 26% and 34%, mostly at the SRAM inputs and
the ports, with the same scripts and margins. The flow's hold margin is the
same, so the worst hold slack stays at 1 to 2 ps.

The static IR drop rose on both layouts, from 1.67% to 2.17% (VSS) on the
1.4 block and from 1.84% to 2.45% (VSS) on ``ste-compact``. On each the worst
node is a record output buffer beside stage 2, at (127.1, 259.2 um) and
(109.6, 238.1 um). The placer put 220 and 178 of those buffers in a 12 um
square there, against 122 and 79 round the worst nodes of grade-03 and
compact-02 (``runs/ir-VSS-mend-01.png`` for the 1.4 block). Both drops stay
under the 3% limit, and the placement of those buffers was not changed.

The bench's figures at 952 MHz are those of release 1.4 but for the
``agents`` window of the remove, which fell from 102 to 93 edges, since the
remove is no longer taken before the fourth edge. The workload still needs
2,100 engine cycles per decision. The mutant draw left the two survivors of
release 1.4 (the ``read_last`` issue order in the ticket lane and the
ingest's ``gen`` mutant).

Not run on mend-01: the own checks' faults (``make own-faults``), which ran
on the layouts of release 1.5 for the new reset release check, and the IR
drop with every SRAM active, which the release run gives.
