Remove wait ECO
===============

Release 1.3 bounds the time that a remove waits behind lookups (interface
specification, section Identity lookup and install). It is built as a
metal-only ECO on the routed release 1.2 database (route-12, commit ae5dfab).
The cells, their places, the fill and every base layer stay as they are. Three
of the 650 spare cells are rewired, and only wires and vias change. The 1.2
RTL, constraints and flow are left as they are, so ``make final`` still builds
the 1.2 layout and ``signoff/ste.toml`` still signs it off.

Sources
-------

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``eco/rtl.patch``
     - ``ch_ready`` held low at a message boundary while a remove waits
       (``ste_ingest``)
   * - ``eco/tb.patch``
     - the bench cases of the bound and the reference model's hold
   * - ``flow/eco_function.tcl``
     - the layout step: finds the nets, rewires the spares and routes the
       touched nets
   * - ``signoff/ste-eco2.toml``
     - the ECO's sign-off: the same locked limits, the patched copy and bench,
       the ECO layout, a ``[frozen]`` table and the ECO's goals

The make steps are those of ``mk/eco.mk``, with release 1.3 as their default
(``ECO_VARIANT=eco2``). ``make eco-src`` copies ``rtl/``, ``tb/``, ``model/``
and ``tests/`` to ``build/eco2/src`` and applies both patches there.
``make eco-synth`` synthesizes the patched RTL with the project's synthesis
script and settings, and that netlist is the ECO's ``files.synth``.
``make eco-compare``, ``eco-layout`` and ``eco-views`` follow, and
``make signoff`` runs them all after the 1.2 layout.

The change
----------

In the ingest the next state of ``ch_ready`` gains one term::

   ch_ready <= core_ready && beat_count_next != 2 && four_free_next
               && !(remove_pending && !port_in_message_next);

``port_in_message_next`` is 1 while the port is inside a message after this
cycle's transfer. While ``remove_pending`` is 1 the port is therefore closed at
the next message boundary, and a message whose first beat was taken runs to
its last beat.

Changed points
--------------

``make eco-compare`` compares the patched netlist with the 1.2 routed netlist
endpoint by endpoint, as the 1.1 ECO did: each register input, SRAM input
pin, clock-gate enable and output port, its fan-in cone hashed back to
registers, SRAM outputs and input ports, and a SAT solver on the miter where
the hashes differ. The unused spare cells are left out of the 1.2 netlist.
One register changed only its synthesis tag (``port_in_message`` became a
plain flop with a multiplexer in place of an enable flop) and is matched by
its name.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - points that differ in structure
     - 14,804
   * - points proved equal by the solver
     - 14,803
   * - changed points
     - 1, ``u_core.u_ingest.ch_ready$_SDFF_PP0_/D``
   * - registers added or removed
     - 0

Mapping onto the spares
-----------------------

In the 1.2 layout the ``ch_ready`` register's D is the inverse of an AO331
(``_095876_``), whose C input (net ``_048486_``) is one of the terms that hold
the port. The new term joins there, as ``not_ready | (pending & boundary)``.
The layout step finds each net from the registers that it serves and checks
the cells on the way, so a rebuilt 1.2 layout with other net names still maps.

.. list-table::
   :header-rows: 1

   * - net found
     - from
     - 1.2 layers
   * - ``_048486_`` (``not_ready``)
     - C input of the AO331 before ``ch_ready``'s inverter
     - M1, M2
   * - ``_032798_`` (``boundary``)
     - input of the inverter before ``port_in_message``'s D, the complement
       of ``port_in_message_next``
     - M1, M2
   * - ``net2522`` (``pending``)
     - output of the inverter that restores ``remove_pending`` beside its flop
     - M1, M2

The ``ch_ready`` logic lies near the south edge (the AO331 at 54.8, 39.7 um),
``port_in_message`` near the ingest (41.2, 147.7 um) and ``remove_pending``
beside the install control (145.5, 168.8 um). The two long legs each get a
spare buffer beside their source, so that neither register's own path sees
the new wire.

.. list-table::
   :header-rows: 1

   * - spare
     - group at (um)
     - pin: new net
     - replaces
   * - ``spare_6_5_buf`` (BUFx2)
     - ``spare_6_5`` at 147.5, 171.7
     - A: ``net2522``, Y: ``eco2_remove_pending``
     - tie on A, Y open
   * - ``spare_5_1_buf`` (BUFx2)
     - ``spare_5_1`` at 42.8, 148.8
     - A: ``_032798_``, Y: ``eco2_boundary``
     - tie on A, Y open
   * - ``spare_1_1_mux`` (AO22x1)
     - ``spare_1_1`` at 43.3, 42.9
     - A1: ``eco2_remove_pending``, A2: ``eco2_boundary``, B1 and B2:
       ``_048486_``, Y: ``eco2_not_ready``
     - ties on A1 to B2, Y open
   * - AO331 ``_095876_`` (not a spare)
     - 
     - C: ``eco2_not_ready``
     - ``_048486_``

No spare flop is used, so the scan chains, the clock tree and the reset
behaviour of every register stay as in 1.2. Every other input of the three
groups stays on its tie net, and the tie cells stay.

Nets and layers
---------------

The touched nets are the three tapped nets, the three new nets and the tie
nets of the three groups. Destroying a net's wire takes all of its 1.2
segments, so taps were chosen whose 1.2 wires lie on M1 and M2 (the tie nets
reach M3 and M4). ``remove_pending`` itself leaves the inverter on a net that
runs 75 um to the ingest on M3 to M7 (``net2523``), and tapping it there would
have rerouted its M6 and M7 segments. The layout step routes on M2 to M5 alone
(``ECO_TOP_LAYER``), by the global router's layer range. The detailed router
is given no layer range, because with one it routes anew every net that has
wire above it.

The plan allows 15 rerouted nets: the nine touched nets and six neighbours
that the detailed router may rip up beside them. The change uses M1 to M5 and
the cuts V1 to V4, so ``[frozen] layers`` holds V5, M6, V6, M7, V7, M8, V8 and
M9, and ``keep`` holds ports, pins, pin order, outline, placement, base layers
and the clock tree.

Timing through the rewired pins
-------------------------------

Before the layout step, each path through a rewired pin was derived from
route-12's extracted timing (sign-off parasitics) with the cells' delays at
SS and FF added. The measured figures are the ECO layout's, on the sign-off's
parasitics of run eco2-01 (``make eco-paths`` and a report through each pin).
Setup is at SS, hold at SS and FF. ``ch_valid``, ``ch_last`` and ``vd_ready``
have 0 ps of input delay for hold.

.. list-table::
   :header-rows: 1

   * - path
     - route-12
     - expected
     - measured: setup SS, hold SS, hold FF
   * - ``vd_ready`` through the verdict queue's count, ``_048486_`` and the
       AO22's B inputs to ``ch_ready`` (the old path through the rewired C
       input)
     - setup +277.7, hold +120.9 (SS), +54.4 (FF) at the C input
     - setup about +240, hold about +65 at FF
     - +212.9, +225.3, +108.9
   * - ``vd_ready`` to ``ch_ready`` by every path, the B legs of the AO331
       (``four_free_next``) included
     - setup +187.6, hold +53.4 at FF
     - unchanged
     - +187.6, +115.4, +53.6
   * - ``ch_valid`` through ``port_in_message``'s logic, ``spare_5_1_buf``
       and the AO22 to ``ch_ready``
     - setup +299.9, hold +44.5 (FF) to ``port_in_message``
     - setup about +200, hold about +80 at FF
     - +107.2, +289.5, +151.7
   * - ``ch_last`` on the same path
     - 
     - as ``ch_valid``
     - +118.7, +300.2, +167.3
   * - ``remove_pending`` through ``spare_6_5_buf`` and the AO22 to
       ``ch_ready``
     - 
     - setup above +600, hold above +100
     - +696.5, +269.7, +149.0
   * - ``ch_ready``'s D, every path (1.2's worst through ``ch_valid`` and
       ``beat_count``)
     - setup +139.5, hold +53.4 at FF
     - setup above +100, hold above +50
     - +107.2, +115.4, +53.6

The C input of the AO331 is the verdict side's leg: its NAND2 takes the
verdict queue's count, ``vd_ready`` and the core's ready, and the AO331's B
inputs take ``four_free_next``. The new term therefore lies on a
``vd_ready`` path, but on the leg that had 277.7 ps of setup slack, not on the
B leg with 187.6 ps, which stays as it was. The AO22 costs that path 64.8 ps.
The ``boundary`` wire costs ``ch_ready``'s D 32.3 ps of setup, and it keeps
107.2 ps. No repair was needed, so no spare buffer beyond the two was used.
Over the whole block the ECO layout's sign-off reads setup +54.2 ps and hold
+2.1 ps, against +54.2 ps and +1.9 ps for route-12.

The layout step's own extraction reads hold at FF of −0.2 ps over the whole
block, at the record bus's input ``rec_in_data[110]``, away from the change.
The same step on the unchanged 1.2 database reads the same −0.2 ps at the same
end, so it is a difference between that check and sign-off, which reads
+1.9 ps on 1.2 and +2.1 ps on the ECO layout, and not an effect of the change.

Results
-------

``make eco-layout`` wrote the ECO layout (run eco2-01). The comparison took 6
minutes, the layout step 2.

.. image:: ../runs/eco2-01.png
   :width: 420
   :alt: used spares and rerouted nets of run eco2-01

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets rerouted
     - 9 touched by the layout step (its report), 10 in sign-off's
       ``frozen`` check: the nine and ``net6356``, which the detailed router
       ripped up and routed again on M3 to M5 beside them
   * - wire added, taken away
     - 399.8 um, 19.1 um, on M2 to M5 (``make eco-picture``); vias on V1
       to V4
   * - router violations after the route
     - 0

Views
-----

The ECO changes the GDS, the netlists, the SPEF and the Liberty views (the
arcs through ``ch_ready``'s register do not change, but the views are written
again from the ECO layout). The abstract keeps its pins and outline, and its
obstructions change only on M1 to M5. ``make eco-views`` writes them to
``build/eco2/views``.

Release 1.1
-----------

Release 1.1 added the remove itself as a functional ECO on the 1.0 layout, on
every layer, with 379 new gates and 47 flops. It was built at commit f96170d,
and release 1.2 took the remove into the RTL.
