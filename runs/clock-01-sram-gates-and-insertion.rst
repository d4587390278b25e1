clock-01: SRAM gates in the tree and the insertion delay
=======================================================

Clock-01 was a series of three layouts (v1 to v3), each built with
``make synth place cts grt route fill eco final`` in a build folder of its own
on four threads, while the RTL of release 1.2 was being completed. Each
layout was read with ``make hold-report HOLD_STAGE=final`` and the own clock
check. The RTL and the ECO's hold margin changed between the layouts, so the
hold counts are not a clean comparison of the tree alone. Sign-off was not run
on any of them.

Causes
------

With a clock gate inside each SRAM wrapper, the macro's clock net is the
gate's output. The 1.0 tree step took the macro's clock pin off the tree and
then found no leaf buffer below that net, so it stopped. The tree step now
finds each gate by the Liberty's clock-gate flag, holds the gate's clock pin
back from the tree builder, and after the tree hangs the gate itself where 1.0
hung the SRAM's buffer. The wrapper's ``ICGx2_ASAP7_75t_L`` takes about 100 ps
at SS into an SRAM clock pin, against 39 ps for the ``BUFx12`` that it
replaces, so the step swaps it for ``ICGx5_ASAP7_75t_SL``. An ``ICGx8DC`` was
tried first: its 5.9 fF clock pin, seven to a tree net, slowed the registers
below that net by about 40 ps in the estimate, and the DC cells stopped the
detailed placer.

In v1 the two outer data SRAMs of bank 0 came about 40 ps late and set the
insertion (353.8 ps at SS). From v2 each SRAM's level is chosen from both
corners: at most 35 ps early at SS, where skew binds, and 15 ps early at FF,
where the SRAMs' 50 ps input hold binds. A tree net that carries hung cells
gets at least a ``BUFx12`` driver. In v3 the tree is built from ``BUFx12``
and ``BUFx8`` alone, which brought the latest registers, those on the ports at
the die's edges, about 10 ps earlier in the tree step's estimate.

No non-default rule was put on the trunk: the kit's M6 and M7 widths allow
0.032 or 0.16 um and more, and a wider trunk does not fit between the
reserved tracks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
     - v1
     - v2
     - v3
   * - insertion at SS and FF (own check, ps)
     - 348.3 and 222.3
     - 353.8 (fails 340) and 240.9
     - 341.1 (fails 340) and 220.1
     - 329.0 and 213.5
   * - skew at SS and FF (ps)
     - 62.7 and 40.9
     - 92.0 (fails 80) and 75.2
     - 78.9 and 56.6
     - 79.0 and 55.0
   * - hold buffers: scan, functional, SRAM, port
     - 1,026, 637, 1,840, 1,669
     - 791, 611, 834, 2,706
     - 725, 652, 817, 2,448
     - 630, 423, 666, 2,436
   * - setup at SS, func (flow's timing, ps)
     - +86.2 (sign-off)
     - +100.7
     - +54.6
     - +46.9
   * - hold at FF (flow's timing, ps)
     - +5.8 (sign-off)
     - +4.7
     - +4.4
     - +4.0
   * - cells
     - 75,370
     - 75,140
     - 74,598
     - 72,473

In v3 the gates took 30.1 to 44.6 ps at SS and 15.7 to 21.8 ps at FF, and the
SRAM clock pins arrived from 11 ps late to 51 ps early against the registers'
mean at SS, and from 24 ps late to 29 ps early at FF. The routed SRAM clocks
came 6 to 24 ps earlier than the tree step's estimate, which leaves 1 ps of
the skew limit at SS. The tag SRAMs' read paths into the compare kept +172 ps
and +189 ps of setup at SS, and the gates' enables at least +140 ps.

What stayed open
----------------

The port class did not fall. Moving a port register's leaf up the tree, or
cloning it onto its parent's net, loaded the upper nets and made the late
registers later. The tree builder's own latency targets on the 2,352 port
register pins cut the port hold deficit at FF by about 45% but added about
35 ps to every other register's latency. The port registers sit at the die's
edges, at the ends of the longest branches, so clocking them early conflicts
with the insertion target. Route-12 takes that class away at the ports
instead.
