hold-02: the flow's hold against sign-off's
============================================

The ECO times hold on the routed layout in one session with both corners
loaded, and until now it read hold at FF 0.5 to 4.7 ps better than sign-off.
It therefore aimed 8 ps above zero, and on route-07 1,876 hold buffers
served that margin at ends that met hold without them. Hold-02 compared the two timings endpoint by endpoint on
one layout, the route-10 release build (release 1.0, rebuilt in a clean
clone), with sign-off's own report of that build (func mode, FF corner) and
the flow's session rerun by hand on its final database.

Causes
------

Two causes were found, and each was shown by changing one setting in the
flow's session on the same database:

- Port delays counted from a stale register. The constraints give each port
  delay a reference pin at the register nearest the mean clock arrival. The
  flow picks it after the clock tree, on placement estimates, and every later
  stage reads the constraints as written, so the ECO still counted from
  ``g_row[10].g_byte[6]...stored[5]/CLK``. On the routed layout at FF that pin
  is clocked about 6 ps later than the one sign-off picks
  (``g_row[3].g_byte[3]...stored[5]/CLK``, 181.2 ps). Sourcing the functional
  constraints again on the extracted wires took the mean difference on input
  port paths from 7.1 to 1.3 ps.
- The router's own extraction differs from OpenROAD's. Both read the
  platform's rules file, model 0, with the same via resistance, yet the
  router's gave 240,144 fF of wire capacitance against sign-off's 226,086
  (+6.2%). Data wires are therefore slower, and the wires into the SRAM clock
  pins faster: into ``u_data.u_macro/clk`` of way 0, half 1, 23.4 ps against
  26.6. With sign-off's SPEF read in the flow's session, SRAM, scan and
  register ends agreed within 0.14 ps.

Setting ``-context_depth`` or the router's extraction version did not bring
its capacitance to OpenROAD's. The following were checked and do not cause
the difference: the slow library that the written constraints name for the
port drivers (naming the FF library changed no slack), one SPEF read for
both corners, the cut layers' resistance (already 17.2, 11.8, 8.2 and 6.3
ohms in the flow), and the two-corner session itself. With sign-off's SPEF
and the constraints sourced again, two corners matched sign-off within
0.14 ps.

Fix
---

``flow/eco.tcl`` now writes a DEF in each timing round, has OpenROAD extract
it with ``flow/extract.tcl`` (LEFs, DEF, the session's cut resistances,
model 0 of the rules file), and reads that SPEF. It then sources the
functional constraints again with the tree marked as built, frees
``scan_en`` as the repair after the tree does, and reads the SPEF once more.
The extraction takes about a minute for each round with four threads, and
its SPEF was identical to sign-off's (879,550 resistors and 1,391,435 couplings).
``ECO_HOLD_MARGIN`` falls from 8 to 2 ps. ``HOLD_SLACK_MARGIN`` stays 0, since
the repairs before routing run on estimates that the ECO times again.

Comparison
----------

Slack is in ps. The difference is the flow's slack minus sign-off's, over the
300 ends that are worst at sign-off.

.. list-table::
   :header-rows: 1

   * - class
     - ends
     - sign-off worst
     - flow worst, before
     - mean difference, before
     - largest, before
     - flow worst, after
     - mean difference, after
     - largest, after
   * - SRAM inputs
     - 31
     - +5.83
     - +9.93
     - +3.22
     - +9.67
     - +5.80
     - 0.00
     - +0.14
   * - scan inputs
     - 138
     - +8.28
     - +9.42
     - +0.33
     - +1.36
     - +8.29
     - 0.00
     - +0.03
   * - input ports
     - 130
     - +5.82
     - +13.51
     - +7.11
     - +8.22
     - +5.87
     - −0.01
     - +0.08
   * - register to register
     - 1
     - +11.88
     - +12.41
     - +0.53
     - +0.53
     - +11.90
     - +0.02
     - +0.02

Over all 40,320 hold ends, the largest difference fell from +12.3 to
+0.28 ps, and among ends under 30 ps at sign-off to +0.15 ps. A trial ECO
from route-10's filled database at 2 ps added 1,289 hold buffers (the release
run added 1,732 at 8 ps) and ended at +3.1 ps at FF and +15.0 ps at SS on its
own timing::

  eco: before setup_slow 85.6 hold_slow -15.4 setup_fast 349.3 hold_fast -12.9 tns 0.0 slew 0 capacitance 0
  eco: after round 1 setup_slow 85.6 hold_slow 15.0 setup_fast 349.3 hold_fast 3.1 tns 0.0 slew 0 capacitance 0

The comparison is made by ``scripts/hold_compare.tcl``, run through the
flow's ``run`` target with ``HOLD_COMPARE_ODB``, ``HOLD_COMPARE_SDC``,
``HOLD_COMPARE_DIR`` and ``HOLD_COMPARE_FLOW_DIR`` (``HOLD_COMPARE_OLD=1``
times as before), and ``scripts/hold_compare.py``, which reads its
``hold_end.rpt`` and sign-off's ``sta.tsv`` and prints the table by class.
It fails when the two share no end.

Open
----

- The trial ECO's layout was not finished, and the sign-off command did not
  run on it. An OpenROAD session with the FF libraries alone, the functional
  constraints and the ECO's last SPEF read +3.07 ps on it
  (``u_record.stage1_data[421]$_DFF_P_/SI``). The full flow with the change
  ran later in route-12, where the ECO's last round read +2.1 ps at FF and
  sign-off +1.9 ps, a difference of 0.2 ps.
- 5,276 ends read 1 to 14 ps worse in the flow than at sign-off with the same
  SPEF and constraints. All have 16.9 ps or more at sign-off, and the cause
  was not looked for.
- The reference pin is picked over both corners in the ECO and at FF alone at
  sign-off. On route-10 the two pins differed but their FF arrivals agreed
  within 0.14 ps. A session with the FF corner alone picked a third pin and
  read ports 1 ps better; the 2 ps margin allows for that.
- Shift mode, the SS corner and the repairs before routing were not compared.
