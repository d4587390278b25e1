compact-01: attempt A, the 1.4 field in the compact outline
===========================================================

Compact-01 is the first layout of ``ste-compact``: the release 1.4 netlist
(grade-03's synthesized netlist, sum 801f9174) in the 200 x 320 um outline,
with the 1.4 SRAM field placed from the new core's edges (attempt A of the
specification's section Compact derivative). It was built with ``make views
LAYOUT=ste-compact`` at commit 9585b47 on eight threads, after the plan's
review (rows K1 to K8 of the review table). Its floorplan check, early
sign-off, equivalence of the placed netlist, the sign-off command's timing
group and the own checks ran on it.

Placement and global route
--------------------------

The placement met the plan's regions: the engines fill the centre column and
run on into the south field, the lane's key schedule sits beside the key
SRAMs, and the record stages stay in their regions of the corridor
(``runs/floorplan-compact-01.png``). The floorplan check passed at 61.0% of
the 61,750 um2 core.

.. list-table:: Attempt A against release 1.4 at the same stages
   :header-rows: 1

   * - figure
     - release 1.4 (grade-03 rebuilt)
     - compact-01
   * - setup at SS after placement, ideal clocks (``make place-report``)
     - −52.7 ps, TNS −207.7 ps
     - −34.7 ps, TNS −52.9 ps
   * - worst endpoint after placement
     - ``u_lookup.lr_secret[236]``
     - ``u_lookup.lr_secret[247]``
   * - setup at SS after global route and its repair
     - +66.3 ps
     - +33.3 ps
   * - gcell edges over the adjusted capacity
     - 38, all with free tracks
     - 55, all with free tracks
   * - tightest area
     - (31.9, 274.7) um, 121%
     - (31.9, 263.3) um, 121%
   * - wire length after global route
     - 1,480,326 um
     - 1,459,320 um

After placement both layouts miss on the lookup's hit select, which fans out
to the 256 bits of ``lr_secret``, and the tree step's repair closes it in both.
The compact's placement was better than 1.4's at the same stage, so the 2%
rule was judged after the tree's repair and global route, where setup was
+33.3 ps. The congestion lies where it lay in 1.4: the record inputs come down
from M6 at the store's east edge into stage 1, on the corridor's north
half (``runs/congestion-compact-01.png``). No edge was short of tracks, so
detailed routing started.

Routed layout
-------------

Detailed routing ended with no violation, the rule report was clean (0 shapes
on reserved tracks, 0 clock wires below M6, 0 padding offenders), and the ECO
mended hold at FF from −7.9 to +2.1 ps with setup at SS +51.8 ps on the flow's
timing. The sign-off command's slack check passed its 36 items; the worst
setup at SS was +63.7 ps at 1.050 ns, and hold +2.3 ps at SS, +1.5 ps at TT
and +2.1 ps at FF.

The own checks passed but one: the four-state reset simulation of the routed
netlist found ``vd_valid`` unknown from 133 ``clk`` cycles after reset, on
every seed::

  reset_x: unknown core output at 196.047 ns, clk cycle 133 after release: ch_ready 0, ins_ready 0, vd_valid x, ...
  RESET X FAIL: 268 unknown control outputs after reset

Tracing the unknowns back through the netlist led to the scheduler's
``issue_state``, unknown 3 cycles after reset, then to a NAND whose input
``_017594_`` carried a verdict-queue data register (``entries[10][34]``)
where the same net in grade-03 carries ``u_lane.hj_valid``. Placement had put
a slew buffer (``load_slew13907``) on ``hj_valid``'s output, driving both
``scan_out[5]`` and four functional loads. ``hj_valid`` then ended scan chain
5, and when the scan stitch after the tree ended the chain at another flop, it
walked back from ``scan_out[5]`` through that buffer and moved the buffer's
input to the new end, taking the four functional loads with it. The netlist
no longer matched the RTL. The placed netlist, which CI proves equal to the
RTL, is taken before the stitch, so only the sign-off's equivalence of the
final netlist and this check could see it.

The stitch now walks back only through buffers that drive nothing else, and
otherwise moves the port alone (commit 28ad037). Release 1.4 rebuilt with the
fix equals grade-03 in its placed DEF, final DEF, final netlist and abstract,
so its layout never met the case. Compact-02 is the same attempt built
again with the fix.
