grid-route-05: supply straps and IR drop of route-05
====================================================

The static IR drop of route-05 is 7.66% on VDD and 16.11% on VSS against a
limit of 3%, both worst in the top row of the 9 um channel between the data
SRAMs of bank 0, half 1. This record reads the supply grid of that run's final
DEF channel by channel to find why. Nothing was rebuilt. The maps and the
report were made from a copy of the build folder and sign-off output that
``make signoff`` left for route-05, with ``SIGNOFF_OUT`` and
``PICTURE_LAYOUT_DIR`` pointing at the copy::

  make ir-maps grid-channels PICTURE_RUN=route-05 SIGNOFF_OUT=... PICTURE_LAYOUT_DIR=...

The maps are drawn from the sign-off command's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` (one node for each instance, 278,293 on each rail) and
show the worst node in each 1.5 um square. The names of the SRAMs and channels
below are those of the floorplan picture, ``floorplan-route-05.png``.

.. image:: ir-VDD-route-05.png
   :width: 45%
   :alt: VDD static IR drop of route-05

.. image:: ir-VSS-route-05.png
   :width: 45%
   :alt: VSS static IR rise of route-05

.. list-table:: Worst nodes, route-05
   :header-rows: 1

   * - rail
     - worst
     - at (um)
     - instance
     - mean over the nodes
   * - VDD
     - 53.6 mV, 7.66%
     - (191.86, 345.33)
     - ``output1246``
     - 9.1 mV
   * - VSS
     - 112.8 mV, 16.11%
     - (191.97, 345.06)
     - ``FILLER_1269_3510`` and ``rebuffer2821`` alike
     - 8.9 mV

Straps and stacks
-----------------

Every channel that holds rows, and every row segment, has at least one M3
strap and one stack to M8 of each net, so the report flags no channel for a
missing strap or stack. Of the 40 gaps between SRAMs, or between an SRAM and
the core edge, 33 hold no row and are not judged. They are the gaps of under
1.1 um inside the SRAM groups (between the store's SRAMs, the banks, the backs
of the pairs, the tags and bank 1, and the key SRAMs) and the slivers at the
core edge. Reach is the farthest that a
rail lies from a stack, measured along the M3 strap that it meets. A regular
mesh puts no rail farther than 10.27 um (half the 20 um M8 pitch and half the
0.54 um rail pitch).

.. list-table:: Channels with rows, route-05
   :header-rows: 1

   * - channel (x, y in um)
     - between
     - width (um)
     - cells
     - VDD M3, stacks, reach (um)
     - VSS M3, stacks, reach (um)
   * - 189.57-198.56, 261.36-345.36
     - bank0 way0 half1 data, bank0 way1 half1 data
     - 8.98
     - 2182
     - 1, 4, 9.9
     - 1, 4, 17.9
   * - 146.10-155.09, 261.36-345.36
     - bank0 way0 half0 data, bank0 way1 half0 data
     - 8.98
     - 1532
     - 1, 4, 9.9
     - 1, 4, 17.9
   * - 189.57-198.56, 176.59-260.59
     - bank1 way0 half1 data, bank1 way1 half1 data
     - 8.98
     - 659
     - 1, 5, 10.0
     - 1, 4, 10.0
   * - 146.10-155.09, 176.59-260.59
     - bank1 way0 half0 data, bank1 way1 half0 data
     - 8.98
     - 663
     - 1, 5, 10.0
     - 1, 4, 10.0
   * - 171.81-198.56, 133.92-175.92
     - bank0 tags, bank1 tags
     - 26.75
     - 748
     - 2, 4, 10.0
     - 3, 4, 12.2
   * - 198.56-215.28, 96.24-133.92
     - key sram b, bank1 tags
     - 37.68
     - 6
     - 1, 1, 10.0
     - 2, 4, 10.0
   * - 2.16-18.88, 2.15-38.88
     - south core edge, lengths
     - 36.73
     - 0
     - 1, 2, 14.7
     - 2, 4, 9.9

No channel has an M5 strap, since the SRAM grid's M5 straps stay over the
SRAMs. The row segments flagged by the report are these::

  segment x (um)   y (um)          | rails  M3  S3 unfed reach  far | rails  M3  S3 unfed reach  far
                                   | VDD                              | VSS
    2.16-179.98      2.16-36.72    |    64  16  16     0  14.7    9 |    65  17  34     0   9.9    0
   37.42-127.33    174.69-345.60   |   317   8  72     0  10.0    0 |   317   8  64     0  18.4   16
  148.12-153.04    174.69-345.60   |   317   1   9     0  10.0    0 |   317   1   8     0  18.4   20
  191.59-196.51    174.69-345.60   |   317   1   9     0  10.0    0 |   317   1   8     0  18.4   20

Cause
-----

The M8 straps of each net are 20 um apart, VDD's at y 17.16 to 337.16 and
VSS's at y 7.16 to 327.16. The rows from y 337.4 to 345.6 are therefore up to
18.4 um of M3 away from a VSS stack, against 8.4 um for VDD. In the 9 um
channels, whose rows are 4.9 um long, that M3 is a single 0.09 um strap for
each net (about 200 squares over 18.4 um). The 10.8 um pitch of the core grid
puts one VDD strap and no VSS strap across these rows. VSS's strap there, at
x 194.05 and 149.34, is off that pitch and runs only from y 174.4 to 345.6,
which suggests that the grid generator added it for the channel, since
``flow/pdn.tcl`` asks for no such strap. The channel of bank 0, half 1 also
holds the densest logic of the table (2,182 cells, more than three times that
of bank 1), which explains why its top row is the worst of both rails. The
same channel carries a VDD M9 strap (x 197.16) but no VSS one (x 187.16 and
207.16 stand beside it). At the south edge VDD is the far net (rows up to
14.7 um from its first stack at y 17.16), but the VDD drop below y 40 um is at
most 11.3 mV (1.6%).

A fix, not yet tried, gives each net an M8 strap within half a pitch of the
north and south core edges and adds M3 straps of each net inside the 9 um
channels at a tighter pitch than the core grid. Its effect has to be measured
by a new sign-off IR run.

Not checked
-----------

The reach counts only the M3 strap that a rail meets. Current shared along the
M1 and M2 rails between straps, through the SRAMs' own grid or along M8 to the
M9 feed points (50 um apart on each M9 strap) is left to the sign-off solver,
whose figures are the only IR figures here. Why the VDD drop at the top of the
bank 0, half 1 channel (53.6 mV) is so much higher than elsewhere, with a reach
of only 8.4 um, has not been worked out beyond the cell density.
