Identity remove ECO
===================

This document describes the ECO of release 1.1 as it was built at commit
f96170d. Release 1.2 takes the remove into the RTL and the bench and rebuilds
the block from RTL, so the patches and the ECO's sign-off configuration named
below are no longer in the tree, and they stay buildable from that commit.
The ECO's make steps remain for the next change as ``make eco-src``,
``eco-synth``, ``eco-compare``, ``eco-layout``, ``eco-views`` and
``eco-paths``. They take the change's patches from ``ECO_PATCHES``, the routed
base from ``ECO_BASE_DIR`` (by default ``build/ste/final``) and the change's
name from ``ECO_VARIANT``, where the 1.1 targets were named ``eco1-*`` and
read fixed paths.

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

#. Compare the patched netlist with the 1.0 routed netlist endpoint by
   endpoint (``scripts/eco_compare.py``). An endpoint is a register's data or
   enable input, an SRAM input pin, a clock gate's enable or an output port,
   the scan outputs aside. Both netlists are read as gates, and each
   endpoint's fan-in cone is hashed back to registers, SRAM outputs and input
   ports by cell function and pin, with buffers passed through. Where the
   hashes differ, a SAT solver (Z3) decides on the miter of the two cones, and
   only an endpoint whose function differs is changed. Registers that only
   the patched netlist holds are added, and those that only 1.0 holds are
   removed. The routed netlist is the one to compare with, because the 1.0
   repairs rebuilt some logic after synthesis, so a net of the synthesized
   netlist may stand for another function in the layout under the same name.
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
routed netlist finds 15,696 points of the two that differ in structure,
because synthesis of the patched RTL and the 1.0 repairs rebuilt logic that
the patch does not touch. The solver proves 15,529 of them equal. The 167
points that change are:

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
in ``u_ingest``. No flop is removed. Random simulation finds nets of the patched cone whose
words equal those of a layout net, and the solver proves 53 of 240 such pairs
equal, the rest differing only in cases that the random words missed. With
these and the nets matched by structure, 289 nets are taken from the layout,
which leaves 379 gates to take in. 219 gates of the routed netlist drive only
changed points and lose every load.

The counts stated before the layout step ran, from these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - stated beforehand
     - derivation
   * - cells added
     - about 550, at most 1,000
     - 379 gates and 47 flops, and about 120 buffers of repair for the wires
       that cross from ``u_regs`` and ``u_ingest`` to the table
   * - cells removed
     - 219
     - the gates of the routed netlist that lose every load
   * - cells moved
     - 0
     - start cells are locked in every legalization and marked don't-touch
       in every repair

Placement of the new cells
--------------------------

Each new cell goes to the median of the cells that drive its inputs and take
its output, start cells first, then new cells that rest on start cells. Nets
of a distribution tree, such as the reset's, count only for cells that find no
other neighbour. An added flop goes beside the logic that drives it, or beside
its loads where it only copies another flop, such as ``remove_request``. The
legalizer then puts each new cell into the nearest free sites, with every
start cell locked.

In the ECO layout of eco1-01, ``remove_request``, ``remove_busy`` and
``remove_pending`` sit beside the install control, ``remove_valid`` beside the
register slave and ``remove_clear`` beside the ingest's install control. The
``remove_identity`` registers sit beside their loads, the select of the install
register, so the 16 write-data bits and three enables cross the block in
their place.

Results
-------

.. list-table:: Counts of eco1-01 against the plan
   :header-rows: 1

   * - figure
     - stated beforehand
     - reported by the layout step
   * - cells added
     - about 550, at most 1,000
     - 481: 379 gates, 47 flops, 52 slew buffers, 3 hold buffers
   * - cells removed
     - 219
     - 219, the comparison's gates without a load, checked one by one
   * - cells moved or resized among the start cells
     - 0
     - 0
   * - nets routed again
     - not stated
     - 850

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
