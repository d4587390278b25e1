route-03: sign-off run with the AES lane and SHA-256 schedule changes
=====================================================================

``make signoff`` rebuilt the block from a clean build folder at commit 06770d4,
whose RTL holds both timing changes of place-03, and ran the sign-off command
with the project's own checks beside it. The clock tree is the one of
06770d4: each SRAM clock buffer stands within 50 um of its clock pin and is
aimed 20 ps ahead of the registers, the upper clock nets are held to M6 and M7,
and repair keeps off the tree.

.. image:: route-03.png
   :width: 240
   :alt: routed layout of route-03

.. list-table:: Flow figures of route-03
   :header-rows: 1

   * - figure
     - value
   * - setup WNS and TNS at SS, final report (ps)
     - +48.2, 0
   * - hold WNS at FF before and after the ECO (ps)
     - −0.6, +9.4 (303 hold buffers, 1,101 nets routed again)
   * - hold buffers (tree, global route, ECO)
     - 10,070, 1,918 and 303
   * - global routing
     - 219 tracks over the adjusted capacity on 204 gcell edges, none over a layer's real capacity
   * - router violations, after routing and after the ECO
     - 0 and 0
   * - standard cells (taps and fill left out)
     - 82,915
   * - utilization
     - 53.2%

.. list-table:: Sign-off slack of route-03 (ps)
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, SS
     - +65.9
     - +27.6
   * - func, FF
     - +330.5
     - +8.9
   * - shift, SS
     - +523.4
     - +27.6
   * - shift, FF
     - +552.8
     - +8.9

All of the project's own checks passed::

  FIGURE clk_skew_ps_func_ss 53.5
  FIGURE clk_insertion_ps_func_ss 311.3
  FIGURE clk_skew_ps_func_ff 39.7
  FIGURE clk_insertion_ps_func_ff 197.1
  FIGURE slvt_pct 3.63
  FIGURE rule_reserved_track_shapes 0
  FIGURE rule_clock_low_shapes 0
  FIGURE rule_padding_offenders 0
  scan_shift: chain 0, 1135 flops, inverting, 1168 bits checked, 0 wrong
  PASS own-checks

The shift mode gives the same clock figures. The SRAMs' earliest clock is
257.8 ps at SS, 53.5 ps ahead of the latest register, and the register skew
alone is 39.8 ps at SS and 25.0 ps at FF.

The sign-off command's items that did not pass, when this record was written::

  OPEN  structure    4 of 6 items passed
          fail constant_output: 26 constant outputs not listed under [[allow]] ...: vd_data[38], ...
          fail unread_input: 23 unread inputs not listed under [[allow]] ...: ins_data[297], ...
  OPEN  electrical   12 of 13 items passed
          fail port_buffers: 7 ports meet logic with no buffer or pad between: ch_valid, ins_data[271], ...
  FAIL  rtl          7 of 8 items passed
          fail pending/registers: nothing fails under the pending row ste:rtl:registers: remove the row
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 7.659 % (at most 3), 53.6 mV at output1246 (191.862, 345.33)
          fail drop/VSS: 16.108 % (at most 3), 113 mV at rebuffer2821 (191.835, 345.06)
  FAIL  gatesim      20 of 22 items passed
          fail final/test=resets,seed=8: ... the beat waiting through the reset was taken 262 cycles after rst_n rose, not in the first allowed cycle (261)
          fail final/test=resets,seed=18: ... (the same)

The rtl item is the pending row of route-02, whose cause (a layout older than
the RTL) is gone; the row was removed. The scan outputs of route-02 all have
port buffers now, but seven inputs came out of placement with none. The flow
now buffers and holds every port after the clock tree (c1cd918); a trial build
of that commit left no port without a buffer or inverter in its netlist, which
a whole run has not yet confirmed.

The IR drop rose from route-02 (4.7% and 8.4%), and its worst points moved to
the top row of the 9 um channel between the table's data SRAMs, where port
buffers of the ``ins_`` pins stand. The grid was not changed, and its
strapping of the channel's short rows has not been checked.

The gate-level reset test fails on the routed netlist only, one cycle late,
with every start state; the synthesized netlist passes it. Its cause has not
been found.

lock, size, placement, design, grid, equiv, crossings, lvs, bench, coverage,
parasitics, slack, corners, power, macros, routing, exceptions, constrained,
clocks and sdc passed. drc, mutants, record and goals had not finished when
this record was written.
