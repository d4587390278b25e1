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
SS and FF added. The setup figures are the worst slack at SS, the hold
figures at FF. The measured column is the ECO layout's, from the layout
step's extraction.

.. list-table::
   :header-rows: 1

   * - path
     - route-12
     - expected
     - measured
   * - ``_048486_`` to ``ch_ready`` through the AO22's B inputs (old path)
     - setup +277.7, hold +54.4
     - setup about +240, hold about +65
     - setup +204.1, hold +73.9
   * - ``ch_valid`` and ``ch_last`` (0 ps input delay for hold) through
       ``port_in_message``'s logic, ``spare_5_1_buf`` and the AO22 to
       ``ch_ready``
     - setup +299.9 and hold +44.5 to ``port_in_message``
     - setup about +200, hold about +80
     - setup +103.2, hold +123.2
   * - ``remove_pending`` through ``spare_6_5_buf`` and the AO22 to
       ``ch_ready``
     - 
     - setup above +600, hold above +100
     - setup +696.4, hold +149.1
   * - ``ch_ready``'s D, every path (the worst runs through ``ch_valid`` and
       ``beat_count``, 1.2)
     - setup +139.5, hold +53.4
     - setup above +100, hold above +50
     - setup +103.2, hold +73.9

The new term enters at the AO331's C input, which had 277.7 ps of setup
slack, and not on the ``four_free_next`` leg that comes from ``vd_ready`` at
the south edge. ``ch_ready``'s D lost 36.3 ps of setup, through the long
``boundary`` wire, and kept more than 100 ps. No repair was needed, so no
spare buffer beyond the two was used. The sign-off of the ECO layout reads
setup +54.2 ps and hold +2.1 ps over the whole block, both as in 1.2.

Results
-------

``make eco-layout`` wrote the ECO layout (run eco2-01). The comparison took 6
minutes, the layout step 2.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's ``frozen``)
     - 10: the nine touched nets and ``net6356``, which the detailed router
       ripped up on M3 to M5
   * - shapes taken away, added
     - 80, 253, on M1 to M5 and V1 to V4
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
