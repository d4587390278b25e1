eco1-01: identity remove on the release 1.0 layout
===================================================

The identity remove of release 1.1 was built as a functional ECO on the final
database of route-10 (flow at v1.0), as the ECO plan in the documents
describes. The layout step (``make eco1-layout``) takes about a minute, so each
trial below ran the whole step from the 1.0 database and was judged on the
step's own extracted timing, then on sign-off.

Cone and counts
---------------

The comparison with the 1.0 routed netlist (b9305e7) found 167 changed points
and 47 added flops. The changed points are listed by unit in the ECO plan. 289
nets of the patched cones are taken from the layout, 53 of them proved by the
solver after random simulation found them, which leaves 379 gates to take in.
219 gates of the routed netlist lose every load.

.. list-table:: Cells added and removed (eco1-01, 4ff396c)
   :header-rows: 1

   * - kind
     - added
     - removed
   * - gates of the patched cones (AO32 183, INV 60, XOR2 46, AND and OR
       gates)
     - 379
     - 219 (AO32 101, INV 47, BUF 36 and 35 others)
   * - flops (scan flops, SDFH)
     - 47
     - 0
   * - buffers of the ECO's repair (slew 52, hold 3)
     - 55
     - 0
   * - total
     - 481
     - 219
   * - start cells moved or resized
     - 0
     - 0

850 nets were routed again. Routed cells went from 75,370 to 75,632. The 47
flops joined leaves of the ungated ``clk`` tree nearest to them and were
linked into the scan chain of that leaf after a chained flop on it.

Trials
------

The first layout took the cones with nets matched by structure alone (513
gates). After the patch the ingest's ``ins_ready`` path from ``ch_type`` missed
by 357 ps: the new gates sat where the legalizer found room, up to 49 um from
their neighbours, and the repair set the two ends apart as far behind the rest
and left them at -271.8 ps. The repair of slew also shifted three start cells
by a site (``rebuffer10359``, ``rebuffer10362``, ``rebuffer11635``), and the
fillers put back then overlapped two of them.

Three fixes followed. The comparison now simulates both netlists with random
words and takes every layout net that the solver proves equal to a net of the
cone, which let ``ins_ready`` read the 1.0 candidate logic. The step puts back
any start cell that a repair shifted before it legalizes. Hold repair mends
only ends that miss the margin, where it had padded 154 ends of the 1.0 logic.
Setup then read +4.4 ps in the step and +8.7 ps in the sign-off command's
slack check. Aiming the repair 30 ps past zero gave +74.6 ps in the step.

The first whole sign-off of that layout failed equivalence at three
registers:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 521 s
           fail registers: 3 of 18338 registers' next states differ from the
           synthesised netlist: u_core.u_lookup.install_word[17], ...

The comparison had matched nets of the synthesized 1.0 netlist and taken them
from the layout by name. The 1.0 repairs rebuilt some cones after synthesis
(the layout holds cells named ``remap*``), so a name in the layout need not
carry the function that the solver had proved. The comparison now reads the
1.0 routed netlist, whose nets are the layout's, and compares ends that one
netlist takes straight from a start by structure as well. The next whole
sign-off passed equivalence, and failed only the slew limit at three new
gates' inputs (0.326 ns against 0.32) where the step had read none over. The
ECO's repair now keeps 10% of each slew limit in hand.

Two faults of the placement were then found by reading the placed flops. The
added flops had been dropped from the list of cells to place, so the legalizer
put all 47 into the south-west corner, and repair buffers bridged the
distance. With the flops placed, their cones' gates followed the reset
buffers, which connect to most of them, to the reset synchronizer in the
south. A new cell now takes the median of its placed drivers and loads, then
of new cells that rest on placed ones, and nets of a distribution tree count
only where nothing else does. A flop that copies another goes beside its
loads. Cells added fell from 612 to 481, and setup read +74.3 ps in the step.
Last, a clock inverter of the 1.0 repair (``rebuffer1944``) was left without a
load, because the sweep did not know its cell name, and the ECO's sign-off
target now fails unless every gate that the comparison leaves without a load
is removed.

The abstract
------------

The abstract obstructs M6 and M7 only where the block has metal. The ECO's
routed nets changed those layers, compared on the routed DEF with
``scripts/upper_metal_diff.py``. The three attempts to keep the ECO below M6
ran on the layout step as it stood before the placement fixes above:

.. list-table::
   :header-rows: 1

   * - routing of the touched nets
     - M6 to M8 shapes taken away
     - added
     - setup in the step (ps)
   * - every layer (the release layout)
     - 1,396
     - 4,692
     - +74.3
   * - every layer (a layout of the step before the placement fixes)
     - 955
     - 6,742
     - +74.5
   * - held below M6 by the router's net layer setting
     - 940
     - 82
     - +6.7
   * - the same, with the start nets' wires kept
     - 954
     - 188
     - -0.3
   * - the same, with M6 and M7 given no global routing room
     - 950
     - 178
     - +6.8

The shapes taken away are those of removed and rerouted nets and cannot stay.
Each of the three attempts still added metal on M6 or M7 and lost 68 ps or
more of setup on the new paths, so the release layout routes the touched nets
on every signal layer and its abstract differs from 1.0's. Pins and outline
are equal.

Sign-off
--------

In a clean clone at 55f78c6 with an empty build folder, ``make signoff``
rebuilt the 1.0 layout and signed it off at the release bars, and the ECO
layout built there was byte for byte the one of eco1-01. The ECO's sign-off ran
from ``make eco1-signoff SIGNOFF_FLAGS=--release`` in the same clone (the ECO
step inside ``make signoff`` collided with it and stopped at the views):

.. code-block:: text

   SIGNOFF PASS ste: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 25 (all): ste_sram_256x128.sv:11: ...g_half[1].u_data.ce
           stuck at 1 at pin ce_in of ...g_half[1].u_data.u_macro
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ste-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of both layouts passed in that clone. Mutants: 86.7% of the
draw over all modules and 95% in control logic.

Worst paths through the new logic
---------------------------------

``make eco1-paths`` times the paths through the 379 new gates and into and
out of the 47 added flops, one session for each mode and corner, on the ECO
layout's parasitics:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps)
     - worst hold (ps)
   * - func, SS
     - +138.9
     - +32.3
   * - func, FF
     - +356.5
     - +12.9
   * - shift, SS
     - +997.9
     - +32.3
   * - shift, FF
     - +1,080.4
     - +12.9

The worst setup path is the ingest's ``ins_ready`` from ``ch_type[0]``, through
the 1.0 candidate logic that the cone reuses and two new gates:

.. code-block:: text

   530.0  858.7 v input external delay
          ...
    41.6 1097.0 ^ _102646_/Y (XOR2x2_ASAP7_75t_L)
    70.9 1168.0 ^ eco1_g301/Y (AND4x1_ASAP7_75t_L)
    77.2 1245.2 ^ eco1_g311/Y (AND3x1_ASAP7_75t_L)
                  u_core.u_ingest.ins_ready$_DFF_P_/D
         138.9   slack (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-10 (1.0)
     - eco1-01 (1.1)
   * - setup, func SS (sign-off)
     - +86.2 ps
     - +86.1 ps
   * - setup, shift SS (sign-off)
     - +538.7 ps
     - +538.7 ps
   * - hold, SS and FF (sign-off)
     - +13.6 ps, +5.8 ps
     - +12.7 ps, +3.1 ps
   * - synthesized cells
     - 61,090
     - 61,783 (the patched RTL)
   * - routed cells
     - 75,370
     - 75,632
   * - wire length
     - 1.295e6 um
     - 1.308e6 um
   * - power (bench workload)
     - 69.5 mW
     - 69.6 mW
   * - clock insertion and skew, SS
     - 348.3 ps, 62.7 ps
     - 348.9 ps, 63.2 ps
   * - clock insertion and skew, FF
     - 222.3 ps, 40.9 ps
     - 222.6 ps, 41.3 ps
   * - SLVT share
     - 6.0%
     - 6.05%
   * - rule report: reserved-track shapes, low clock wires, padding offenders
     - 0, 0, 0
     - 0, 0, 0

The sign-off figures of eco1-01 are those of the run with ``--record``
(build run of 4ff396c, checks design, bench, goals, size, placement, routing,
slack, power, exceptions, constrained and sdc), whose figures stand in
``runs/signoff.csv``; the own checks ran on the same layout.

Not checked
-----------

The abstract of 1.1 is not equal to that of 1.0 (above). The mutant survivor
in changed logic (a data SRAM's ``ce`` stuck at 1) has no test that sees it. The early return of
``remove_done`` cannot be seen at the ports, so only the bank model checks
it.
