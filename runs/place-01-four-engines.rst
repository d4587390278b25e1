place-01: first placement with four engines
===========================================

The whole design was synthesized and placed with ``SHA_ENGINES`` = 4 at
commit 5b5519a (``make synth place place-report``, four threads).

Synthesis gave 68,587 cells with 20,340 registers and 36,023 um2 including the
SRAMs, 3.8% of the cells SLVT. The outline of 200 x 320 um in the plan could
not hold that area at 52%, since the SRAMs alone take 25,450 um2, so the die
was set to 217.5 x 348 um (exactly 1.6:1), which gave 52.0% at the floorplan.

Placement gave 78,180 cells (5,630 buffers) plus 8,177 taps and end cells, at
53.4% utilization. The scan swap and stitch gave 16 chains of about 1,264 flops
on ``clk`` and one of 125 on ``ring_clk``. The ``scan_en`` tree took about
1,300 buffers.

Setup at SS missed by 68.9 ps (TNS −484.5 ps over 11 endpoints, every one a
register of the AES lane). The report of that last run was overwritten before
it was kept. The report of an earlier run of the series, read here,
shows a miss of 48.1 ps (TNS −411.7 ps), also led by the AES lane,
with the first engine paths close behind::

  u_core.u_lane.u_aes.ring_stored[2][51]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1112.65 1160.72  -48.07 (VIOLATED)
  u_core.g_engine[1].u_engine.dhkw[30]$_DFF_P_/D   (SDFHx1_ASAP7_75t_L) 1107.92 1138.48  -30.56 (VIOLATED)

The failing paths end at the AES lane's round registers after about 28
logic levels. The lane had been restructured to save area earlier the same
day, and its round logic per cycle grew with it. The fix is a new cut of the
lane's round in the RTL.

Not run: the clock tree, routing and every check after placement.
