compact-02: the derivative's recorded layout
============================================

Compact-02 is attempt A built again with the fixed scan stitch (commit
28ad037), with ``make views LAYOUT=ste-compact`` on eight threads from the
release 1.4 netlist. Its placement equals compact-01's (placed DEF sum
73daccf5); the stitch and everything after it changed. The sign-off command ran
on it with ``--record`` in a run of its own, and the own checks of the
derivative ran beside it. This is the layout that release 1.5 ships, so its
figures stand in ``runs/signoff.csv`` under ``ste-compact``.

::

  signoff run signoff/ste-compact.toml --record -j 12
  SIGNOFF PASS ste-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  setup_slack_ns=0.068248 hold_slack_ns=0.001171 power_mw=30.538 die_area_um2=64000
  synth_cells=57624 engine_cycles_per_decision=2100
  make own-checks LAYOUT=ste-compact: PASS own-checks

The run took 25.6 minutes with a resident peak of 13.3 GB for the command
itself, beside the own checks.

.. list-table:: Compact-02 against release 1.4 at 952 MHz
   :header-rows: 1

   * - figure
     - release 1.4 (grade-03)
     - compact-02
   * - die, core
     - 217.5 x 348 um, 73,200 um2 core
     - 200 x 320 um, 61,750 um2 core
   * - cells and SRAMs over the core, floorplan and routed
     - 50.0%, 51.6%
     - 59.2%, 61.2%
   * - setup at SS, func (sign-off)
     - +83.8 ps
     - +68.2 ps
   * - hold, worst corner (sign-off)
     - +2.1 ps
     - +1.2 ps
   * - power at the workload, 952 MHz
     - 30.50 mW
     - 30.54 mW
   * - static IR drop at the workload, VDD and VSS
     - 1.67%, 1.63%
     - 1.27%, 1.84%
   * - clock insertion, SS and FF
     - 333.3 ps, 222.5 ps
     - 325.3 ps, 212.8 ps
   * - clock skew, SS and FF
     - 67.0 ps, 53.8 ps
     - 63.6 ps, 42.8 ps
   * - placed cells (spares included)
     - 69,700
     - 69,955
   * - SLVT share
     - 5.99%
     - 6.73% (engines 3.41% of all cells)
   * - hold buffers (SRAM, port, scan, functional)
     - 1,974 (650, 1,188, 126, 10)
     - 1,866 (677, 1,005, 175, 9)
   * - spare cells
     - 650 in 65 groups, 26.2 um pitch
     - 680 in 68 groups, 22.5 um pitch, all free
   * - wire length (sign-off)
     - 1,286,300 um
     - 1,263,250 um

The clock came out 8 ps shorter at SS than in 1.4, less than the plan's 310
to 320 ps, since the levels near the leaves do not shrink with the outline.
Hold buffers fell at the ports (the port registers sit closer to the mean
arrival) and rose in scan paths at the higher density, as planned. The worst
VSS drop lies at the east edge of the stage-2 region (109.6, 230.6 um), where
the record output buffers crowd, as in release 1.2; the maps are
``runs/ir-VDD-compact-02.png`` and ``runs/ir-VSS-compact-02.png``. With every
SRAM active at the 952 MHz estimates (``make ir-all-active
LAYOUT=ste-compact``) the block drew 69.7 mW and dropped 1.34% on VDD and
2.01% on VSS, against 1.83% for release 1.4.

The worst setup endpoints at SS are the AES lane's S-box outputs
(``u_aes.substituted[5]`` at +68.2 ps, ``[6]`` at +68.4 ps, ``[61]`` at
+75.1 ps), the class that rests on the layout's repair in release 1.4 too,
whose worst endpoint had +83.8 ps. The sign-off report's five worst ``clk``
endpoints are all S-box outputs.

``make own-faults LAYOUT=ste-compact`` planted every fault of the own checks
in copies of compact-02's files, and each check failed on its fault.
