place-03: placed setup met at SS
================================

Two RTL changes followed place-02, each at the cause that its report showed:

- The message schedule of each SHA-256 engine keeps its newest word as a sum
  and carry pair and adds it a cycle later, on its way into the window, so
  the adder no longer follows the sigma functions and the carry-save stages
  in one cycle (commit ad38161).
- The AES lane registers the inverse S-box outputs, and the key schedule's
  S-box and the step decode left the round's paths. A ticket takes 45 cycles
  in the lane instead of 44 (commit c61b7f2).

The design was then synthesized and placed at c61b7f2 with three engines
(``make synth place place-report``, four threads).

.. list-table::
   :header-rows: 1

   * - figure
     - place-02
     - place-03
   * - setup WNS at SS (ps)
     - −68.5
     - +1.8
   * - setup TNS at SS (ps)
     - −696.6
     - 0.0
   * - cells after synthesis
     - 62,182
     - 61,182
   * - cells placed
     - 71,252
     - 70,307
   * - SLVT share placed
     - 9.0%
     - 7.3%
   * - utilization at the floorplan
     - 52%
     - 52%

The worst paths are now the engines' ``h + K + W`` precompute::

  u_core.g_engine[2].u_engine.dhkw[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1111.29 1109.49    1.80 (MET)
  u_core.g_engine[2].u_engine.dhkw[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1112.71 1105.19    7.52 (MET)

The figures use ideal clocks and placement parasitics. The margin is thin, and
the same engine path moved by tens of picoseconds between placements of
unchanged engine RTL in trial runs of the lane fix, so the clock tree and
routing can still turn it negative. ``ring_clk`` paths have over 5 ns of
slack.

Not run: the clock tree, routing and every check after placement.
