hold-01: hold buffers after the clock tree
==========================================

Route-05 routed 82,915 cells, and 12,291 of them were hold buffers: 10,070
from the repair after the clock tree, 1,918 from global routing and 303 from
the ECO. Hold-01 built the clock tree and the global routes again from the
placement of route-05, with the flow at commit de3843f (``make cts``,
``make grt``, four threads), and ``make hold-report`` read both stages.
Detailed routing, the ECO and sign-off were not run.

Where the hold buffers were
---------------------------

``make hold-report`` follows each hold buffer through buffers and inverters to
the cell that drives it and to the pins that it feeds, and finds its stage of
origin in the earlier stages' DEFs. On route-05's final database:

.. list-table::
   :header-rows: 1

   * - path class
     - clock tree
     - global route
     - ECO
     - total
   * - SRAM inputs
     - 5,694
     - 121
     - 25
     - 5,840
   * - scan links (a flop's output to the next flop's scan input)
     - 2,503
     - 594
     - 205
     - 3,302
   * - port paths (65 of them from ``scan_in``)
     - 1,462
     - 967
     - 9
     - 2,438
   * - functional
     - 411
     - 236
     - 64
     - 711
   * - total
     - 10,070
     - 1,918
     - 303
     - 12,291

SRAM inputs, not scan paths, held most of them. The report also takes the
delay of the hold buffers off each buffer's worst path. This estimate leaves
out the wire that the buffers add. On that estimate, 5,558 buffers served
paths that met hold at both corners without them (scan 2,239, SRAM 2,001,
functional 691, port 627). These buffers paid for ``HOLD_SLACK_MARGIN`` of
10 ps, which came on top of the constraints' 10 ps hold uncertainty, and for
the repair's padding of ends that meet the margin narrowly. At global route, the
repair added 1,918 buffers for 628 ends that missed.

The causes, with their figures:

- Scan links crossed clock leaves. The restitch after the tree grouped flops
  by clock net only inside strips cut by x, so 874 of the 1,223 clock nets of
  the scan flops lay in more than one chain, and 3,864 of the 18,273 links
  joined flops on different leaves. Before repair, 486 of those links missed
  hold at FF. None of the 14,409 links within one leaf did.
- The fakeram views ask 50 ps of hold at every corner. Before repair, SRAM
  pins missed hold at FF by up to 69 ps, and 1,448 SRAM pins took 3.9 buffers
  each. Six SRAMs hang beside their nearest leaf buffer and are clocked 10 to
  48 ps after the registers' mean. ``u_key_sram_b`` (−38.2 ps) took 1,799
  buffers for 260 pins.
- Input ports have a minimum delay of 0 from the registers' mean clock
  arrival, so every register clocked later than the mean needs delay.
- After the tree, the repair used only BUFx2 and BUFx4. The don't-use pattern
  ``*xp*`` bars the HB delay cells, and at FF one HB4xp67 gives about the delay
  of two BUFx4 for the area of one. The ECO, which applies no don't-use list,
  had already put 612 HB cells into route-05. Sign-off passed that layout's
  slack, routing and LVS, and its electrical check left only the port buffers
  open.

Changes
-------

- ``flow/scan_stitch.tcl``: after the tree, each chain takes whole clock
  leaves, west to east, and a leaf is split only where a chain is full. The
  chain runs north through the leaves of its west half and south through those
  of its east half, and takes each leaf's flops by nearest neighbour. Ports,
  clocks and every chain's length stay as stitched before the tree, and
  synchronizer pairs stay whole. Links across leaves fell from 3,864 to 1,223.
  The flop-to-flop length of all links went from 48.9 to 49.4 mm. Scan links
  that missed hold at FF before repair fell from 486 to 112.
- ``flow/post_cts.tcl``: hold is repaired with HB1xp67 to HB4xp67 (LVT)
  freed, then setup with them barred, then hold again. When the delay cells
  were freed for the whole repair, setup repair placed 1,887 of them on data
  paths, and setup at global route fell to +23.5 ps.
- ``flow/config.mk``: ``HOLD_SLACK_MARGIN = 0``. ``tools/tools.mk`` passes
  ``-hold_missed_only`` to the hold repair after the tree.

Each step from the route-05 placement (hold buffers after the tree and at
global route, cells and setup at SS at global route):

.. list-table::
   :header-rows: 1

   * - flow
     - after the tree
     - at global route
     - cells
     - setup (ps)
   * - route-05
     - 10,070
     - 11,988
     - 82,612
     - +29.90
   * - margin 0
     - 9,299
     - 11,482
     - 82,268
     - +64.2
   * - and restitch by leaves
     - 7,808
     - 9,510
     - 80,221
     - +73.8
   * - and delay cells for hold
     - 3,818
     - 5,666
     - 76,563
     - +69.8
   * - and ``-hold_missed_only`` (hold-01)
     - 3,028
     - 5,518
     - 76,455
     - +39.25

Results
-------

Slack is in ps from ``make hold-report``. It uses placement parasitics with
clock wires as M5 after the tree, and global-route parasitics at global
route. Each mode's constraints are sourced on the stage's own constraints, as
the tree step does. The route-05 columns come from the same report on its
databases. Cells leave out taps, fill, decaps and SRAMs.

.. list-table::
   :header-rows: 1

   * - figure
     - route-05, tree
     - hold-01, tree
     - route-05, global route
     - hold-01, global route
   * - hold buffers on SRAM inputs
     - 5,694
     - 2,251
     - 5,815
     - 2,506
   * - on scan links
     - 2,503
     - 126
     - 3,097
     - 774
   * - on port paths
     - 1,462
     - 641
     - 2,429
     - 1,790
   * - functional
     - 411
     - 10
     - 647
     - 448
   * - all hold buffers
     - 10,070
     - 3,028
     - 11,988
     - 5,518
   * - cells
     - 80,668
     - 73,960
     - 82,612
     - 76,455
   * - func setup SS
     - +13.27
     - +46.10
     - +29.90
     - +39.25
   * - func setup FF
     - +248.08
     - +255.30
     - +293.10
     - +311.68
   * - func hold SS
     - +22.04
     - +7.05
     - +28.40
     - +27.98
   * - func hold FF
     - +9.99
     - +0.01
     - +9.88
     - +2.90
   * - shift hold SS
     - +22.04
     - +7.05
     - +28.40
     - +27.98
   * - shift hold FF
     - +9.99
     - +0.01
     - +9.88
     - +2.90

Shift setup is +506 ps or more in every column. Global routing ended with
192 tracks over the adjusted capacity on 183 gcell edges, all with free
tracks (route-05: 219 on 204), 1,500,638 um of wire (1,548,563) and 2.3% of
the die above 100% (3.0%). At global route the worst slew slack is +27.99 ps
and the worst capacitance slack +6.70 fF. The hold repair after the tree also
resized 80 of the input port buffers (``input*``) into delay cells.

``scripts/scan_chains.py`` and the scan shift simulation passed on a netlist
written from hold-01's global-route database, with its chain list::

  FIGURE scan_flops 18290
  FIGURE scan_flops_outside_chains 0
  PASS scan_chains
  scan_shift: chain 16, 125 flops, not inverting, 158 bits checked, 0 wrong
  PASS scan_shift

Every chain kept its length (1,135 or 1,136 flops on clk, 125 on
ring_clk), and each of the five synchronizer first stages is followed by its
second stage. ``scripts/vt_mix.py`` passed on the same netlist.

Open
----

- Hold at FF is +0.01 ps after the tree and +2.90 ps at global route. Routing
  and extraction will move it, and the ECO now repairs below 0 ps. Sign-off
  was not run, so the final hold at FF in either mode is not known.
- The repair at global route still pads. It added 2,490 buffers, although
  only 97 ends missed before it. The global route hooks are not part of this
  change. A trial hook, which was not committed, passed ``-hold_missed_only``
  and freed the delay cells for the hold repair there. It added 158 buffers,
  for 3,186 hold buffers and 74,123 cells at global route, with setup at SS
  +39.3 ps and hold at FF +0.4 ps.
- SRAM inputs are now the largest class, with 2,506 buffers at global route.
  The six late SRAM clocks are unchanged.
- 80 input port buffers are now delay cells. Sign-off's check for a buffer at
  each port has not judged them.
- Port paths hold 1,790 buffers at global route, most of them added by the
  global route repair.
- The own clock, rule and outline checks read the final layout and were not
  run.
