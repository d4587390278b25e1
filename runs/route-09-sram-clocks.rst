route-09: SRAM clocks of the resumption table
=============================================

Route-09 rebuilt every stage in a clean clone of commit 9d5b432 (the 3.6 um
M3 pitch, and the install secret's registers out of the data channels) with
``make signoff SIGNOFF_FLAGS="--record --release"``. The sign-off command
refused that pair of options before it judged anything::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's own checks ran beside it on the finished layout, and the clock
check failed::

  clock_report: clk insertion delay 356.2 ps at u_core.u_lookup.g_bank[0].g_way[1].g_half[1].u_data.u_macro/clk is over 350 ps

The tree step's own report showed the cause. Each SRAM gets a buffer of its
own, hung on the tree beside its nearest leaf or one of the cells above it
within 50 um of its clock pin. With the install secret's registers out of the
channels, no register stands near the table's half-1 data SRAMs, so their
nearest leaf had no tree cell above it within 50 um, and the buffer stayed
beside that leaf::

  post_cts: u_core.u_lookup.g_bank\[0\].g_way\[1\].g_half\[1\].u_data.u_macro clocked -86.1 ps early, 0 levels above the leaf, beside clkbuf_leaf_147_clk

Such an SRAM now reaches up to 160 um for the cells above its leaf, and gets a
second buffer beside its clock pin that drives the pin over a short wire. A
first try that took other cells of the tree within 90 um of the pin found
none that the clock reached before the leaf. With the second buffer, the
half-1 SRAMs were clocked 37 ps late at worst in the tree step's estimate
(against 87 ps), and the clock check on the routed layout read 348.3 ps of
insertion and 62.7 ps of skew at SS. The worst clock slew, 93.5 ps at SS, is
at an SRAM clock pin, which the sign-off's slew limit does not cover.

The layout of route-09 was not signed off. Route-10 is the release run.
