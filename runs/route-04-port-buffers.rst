route-04: buffering every port after the tree, reverted
=======================================================

Route-03 left seven inputs that met logic with no buffer (``ch_valid`` and six
``ins_data`` bits), which the sign-off's electrical check failed. Commit
c1cd918 made the step after the clock tree buffer every port that met logic,
and hold every port buffer. The flow of that commit was built to GDS and the
sign-off command was started on it.

The netlist came out broken. The sign-off's structure, equiv and rtl checks
failed before the run was stopped::

  FAIL  structure    3 of 7 items passed
        fail loop: 26 combinational loops not listed under [[allow]] what = "loop"
        fail undriven: 47 undriven nets and pins ...: hold19810.A, hold19816.A, port_buffer_0.A, ...
        fail drivers: 73 nets with drivers that can fight ...: ch_valid, ins_data[271], ...
  FAIL  equiv        5 of 7 items passed
        fail outputs: 26 of 620 outputs differ from the synthesised netlist: vd_data[38], ...

The new buffers' inputs were left undriven and the old port nets kept a
second driver, so the port was not moved onto the new net as the script
intended. The constant outputs ``vd_data[63:38]`` got loops through their
buffers. Setup, hold, LVS and the SRAM checks passed on the same netlist, so
the fault shows only in the structure and equivalence checks.

The change was reverted (0c2523b), and the flow again buffers only the scan
outputs after the restitch, as in route-03. The seven unbuffered inputs stay
in ``signoff/pending``. The cause in the script was not found.
