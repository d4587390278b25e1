Identity remove ECO
===================

Release 1.1 adds the remove command of the interface specification (section
Identity lookup and install) to release 1.0 as a functional ECO on the routed
1.0 database. The 1.0 RTL, constraints and flow are left as they are, so
``make final`` still builds the 1.0 layout (route-10) and ``signoff/ste.toml``
still signs it off. Everything that differs lies in ``eco/`` and in the make
targets of ``mk/eco.mk``.

Sources
-------

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``eco/rtl.patch``
     - the remove registers in ``ste_regs``, the remove operation in
       ``ste_lookup``, the new core addresses in ``ste_ring_node``, and the
       wiring in ``ste_core``
   * - ``eco/tb.patch``
     - the bench cases of the remove and the reference model's remove
   * - ``signoff/ste-eco1.toml``
     - the ECO's sign-off: the same locked limits, the patched copy and bench,
       the ECO layout, a ``[frozen]`` table and the ECO's own goals

``make eco1-src`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
``build/eco1/src`` and applies the patches there. ``make eco1-synth``
synthesizes the patched RTL with the synthesis settings of 1.0, and that
netlist is the ECO's ``files.synth``.

Method
------

No tool computes the patch. The steps are scripts of the project:

#. Compare the patched netlist with the 1.0 netlist endpoint by endpoint
   (``scripts/eco_compare.py``). An endpoint is a register's data or enable
   input, an SRAM input pin, a clock gate's enable or an output port. Both
   netlists are read as gates, each endpoint's fan-in cone is hashed back to
   registers, SRAM outputs and input ports by cell type and pin, and an
   endpoint whose cone differs is changed. Registers that only the patched
   netlist holds are added, and those that only 1.0 holds are removed.
#. Bring the fan-in cone of every changed or added endpoint from the patched
   netlist into the routed database (``flow/eco_function.tcl``). The cone
   stops at registers, SRAM outputs, clock gates and input ports, which it
   finds in the database by name. Registers keep their names, and gates and
   nets get new ones. Each changed endpoint is moved to its new driver, and
   gates left without a load are removed.
#. Added flops take the scan flop of the 1.0 swap, join the clock tree at the
   nearest leaf buffer and are linked into the scan chain of that leaf. The
   chain list is written again for the ECO layout. Existing scan flops keep
   their cells, and only their data inputs are rewired.
#. New cells are placed in free sites beside the cells that they connect to,
   after the filler cells are taken out. Every start cell is locked, so none
   moves.
#. Timing is repaired in the ECO's own rounds by sizing new cells and adding
   buffers. Start cells are marked don't-touch, so none is resized.
#. The touched nets are routed incrementally, and the layout is filled and
   written as DEF and GDS.

Because the 1.0 layout has no spare cells, the change reaches every layer,
from the diffusion of the new cells to the routing layers.

Changed points and counts
-------------------------

The comparison (``make eco1-compare``) of the patched netlist with the 1.0
netlist reads 41,600 compare points in the base. Of these, 12,774 differ in
structure, because synthesis of the patched RTL rebuilt logic that the patch
does not touch, and the solver proves 12,607 of them equal. The 167 points
that change are:

.. list-table::
   :header-rows: 1

   * - unit
     - points
   * - ``u_lookup``
     - ``install_identity`` (41), ``install_word`` (64), ``install_state[0]``,
       ``ins_ready``, ``lookup_behind``, the install clock gate's enable, and
       ``ce_in`` and ``we_in`` of the eight data SRAMs
   * - ``u_ingest``
     - ``ins_ready``
   * - ``u_regs``
     - ``reg_done``, ``reg_status[1]``
   * - ``u_ring_node``
     - ``state`` (3), ``response_status`` (2)
   * - ``u_ring_cdc``
     - ``held_address`` (16), ``held_wdata`` (16), ``held_write``, ``launch``,
       whose load enable follows the node's core-address decode

The 47 added flops are ``remove_identity`` (40) and ``remove_valid`` in
``u_regs``, ``remove_request``, ``remove_busy``, ``remove_pending``,
``remove_done`` and ``install_remove`` in ``u_lookup``, and ``remove_clear``
in ``u_ingest``. No flop is removed. With nets matched by structure alone, the cones
of the changed points would take in 513 gates. Random simulation then finds
further nets of the patched cone whose words equal those of a layout net, and
the solver proves 52 of 247 such pairs equal. 281 nets in all are taken from
the layout, which leaves 388 gates to take in.

The counts stated before the layout step ran, from these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - stated beforehand
     - derivation
   * - cells added
     - about 550, at most 1,000
     - 388 gates and 47 flops, and about 120 buffers of repair for the wires
       that cross from ``u_regs`` and ``u_ingest`` to the table
   * - cells removed
     - about 220
     - 144 gates of the 1.0 netlist that drive only changed points, and the
       repair buffers of the 1.0 layout on their nets
   * - cells moved
     - 0
     - start cells are locked in every legalization and marked don't-touch
       in every repair

Frozen items
------------

``signoff/ste-eco1.toml`` compares the ECO layout with the 1.0 final database
under ``[frozen]``. It keeps the pins, their order, the outline, the placement
and the clock tree. The exceptions, each with its reason, are the removed
gates of the changed cones (placement) and the flops that joined the tree
(clock tree).

Goals
-----

.. list-table::
   :header-rows: 1

   * - figure
     - goal
   * - ``cells_moved``
     - 0
   * - ``cells_added``
     - at most 1,000
