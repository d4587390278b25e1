Runs
====

Every run that decided something is listed here, failed ones too. Setup
figures are at SS (0.63 V, 100 C) in the functional mode with 5% derate and
35 ps uncertainty. Before the clock tree they use ideal clocks and placement
parasitics. Cells exclude taps, end caps and fill. Hold, overflow and DRC are
given once the stage that produces them has run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - place-01
     - 5b5519a
     - global and detailed placement
     - −68.9
     - −484.5
     - not run
     - not run
     - not run
     - 78,180
     - 52.0% at floorplan, 53.4% placed
     - `place-01-four-engines.rst`
   * - place-02
     - 5b5519a with ``SHA_ENGINES`` = 3
     - global and detailed placement
     - −68.5
     - −696.6
     - not run
     - not run
     - not run
     - 71,252
     - 52% at floorplan
     - `place-02-three-engines.rst`
   * - place-03
     - c61b7f2
     - global and detailed placement
     - +1.8
     - 0.0
     - not run
     - not run
     - not run
     - 70,307
     - 52% at floorplan
     - `place-03-timing-met.rst`
   * - route-01
     - ca31d4e placement, flow scripts of 5b0171b in trial
     - GDS and views; own checks
     - +49.0 (final report)
     - 0.0
     - +9.6 FF after the ECO
     - 122 tracks over the adjusted capacity, none over the real
     - 2
     - 88,111
     - 54.9%
     - `route-01-first-gds.rst`
   * - route-02
     - 2dea7ad (RTL of ad38161)
     - GDS and views; sign-off stopped after 56 minutes
     - +62.9 (sign-off, func SS)
     - 0.0
     - +5.9 (sign-off, FF)
     - 154 tracks over the adjusted capacity, none over the real
     - 0
     - 80,967
     - 53.0%
     - `route-02-signoff.rst`
   * - route-03
     - 06770d4
     - GDS and views; sign-off and own checks
     - +65.9 (sign-off, func SS)
     - 0.0
     - +8.9 (sign-off, FF)
     - 219 tracks over the adjusted capacity, none over the real
     - 0
     - 82,915
     - 53.2%
     - `route-03-signoff.rst`
   * - route-04
     - c1cd918
     - GDS; sign-off stopped after structure, equiv and rtl failed
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `route-04-port-buffers.rst`
   * - route-05
     - 5c30701
     - GDS, views; whole sign-off (FAIL: drc, record; open: ir, gatesim, electrical)
     - +65.9 (sign-off, func SS)
     - 0.0
     - +8.9 (sign-off, FF)
     - as route-03
     - 0 router, 263 deck markers
     - 82,915
     - 53.2%
     - `route-05-signoff.rst`
   * - route-06
     - 4df5857 (RTL of ee0b73c)
     - GDS, views; whole sign-off (FAIL: gatesim with the bench before its fix, faults on the own floorplan check; ir, drc, electrical failed only on rows that no longer failed)
     - +69.0 (sign-off, func SS)
     - 0.0
     - +6.6 (sign-off, FF)
     - 56 tracks over the adjusted capacity, none over the real
     - 0 router, 0 deck markers beyond the stock classes
     - 81,183
     - 51.5% at floorplan
     - `route-06-grid-and-port-buffers.rst`
   * - hold-01
     - de3843f, from route-05's placement
     - clock tree and global route
     - +39.3 (global route)
     - 0.0
     - +2.9 (global route, FF)
     - below route-05's
     - not run
     - 76,455
     - not read
     - `hold-01.rst`
   * - route-07
     - feabde0
     - GDS; sign-off slack and electrical
     - +61.2 (sign-off, func SS)
     - 0.0
     - +4.1 (sign-off, FF)
     - not read
     - not run
     - 76,310
     - 51.5% at floorplan
     - `route-07-hold-and-channels.rst`
   * - route-08
     - b1e14b0, clean clone
     - GDS, views; whole sign-off (FAIL: clocks, slew at TT on the install secret's registers)
     - +61.2 (sign-off, func SS)
     - 0.0
     - +4.1 (sign-off, FF)
     - not read
     - 0 router, 0 deck markers beyond the stock classes
     - 76,310
     - 52.4% routed
     - `route-08-signoff.rst`
   * - route-09
     - 9d5b432, clean clone
     - GDS, views and own checks; the sign-off command refused ``--record`` with ``--release``
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - `route-09-sram-clocks.rst`
   * - route-10
     - 5cad6d6, clean clone (release 1.0)
     - GDS, views; whole sign-off at the release bars and own checks
     - +86.2 (sign-off, func SS)
     - 0.0
     - +5.8 (sign-off, FF)
     - 31 tracks over the adjusted capacity, none over the real
     - 0 router, 0 deck markers beyond the stock classes
     - 75,370
     - 52.3% routed
     - `route-10-release.rst`
   * - eco1-01
     - 4ff396c, on the route-10 database (release 1.1)
     - functional ECO to GDS and views; sign-off with ``--record`` of design, bench, goals, size, placement, routing, slack, power, exceptions, constrained and sdc; own checks
     - +86.1 (sign-off, func SS); new logic +138.9
     - 0.0
     - +3.1 (sign-off, FF); new logic +12.9
     - 2 gcell edges 2 tracks over the adjusted capacity, none over the real
     - 0 router
     - 75,632 (481 added, 219 removed, 0 moved)
     - 52.3% routed
     - `eco1-01-identity-remove.rst`
   * - hold-02
     - route-10's final database (release 1.0, rebuilt at f96170d)
     - the flow's hold timing against sign-off's, endpoint by endpoint at FF; a trial ECO, not finished
     - not read
     - not read
     - flow within 0.28 ps of sign-off at every endpoint
     - not run
     - not run
     - 75,370
     - 52.3% routed
     - `hold-02-flow-and-signoff-hold.rst`
   * - clock-01
     - trials v1 to v3 while the 1.2 RTL was completed
     - GDS; hold report and own clock check
     - +46.9 (flow, func SS, v3)
     - 0.0
     - +4.0 (flow, FF, v3)
     - not read
     - not read
     - 72,473 (v3)
     - not read
     - `clock-01-sram-gates-and-insertion.rst`
   * - route-11
     - e45ca89
     - GDS and views; hold report and own clock check
     - +63.9 (flow, func SS)
     - 0.0
     - +2.2 (flow, FF)
     - 26 gcell edges over the adjusted capacity, none over the real
     - 0 router
     - 72,473 (4,155 hold buffers)
     - not read
     - `route-11-first-pass.rst`
   * - route-12
     - 6e2151c (release 1.2, recorded)
     - GDS and views; whole sign-off with ``--record`` and own checks
     - +54.2 (sign-off, func SS)
     - 0.0
     - +1.9 (sign-off, FF)
     - 26 gcell edges over the adjusted capacity, none over the real
     - 0 router, 0 deck markers beyond the stock classes
     - 69,872 (1,515 hold buffers, 650 spare cells)
     - 49.9% at the floorplan, 51.6% routed
     - `route-12-port-delay-cells.rst`
   * - route-13
     - ae5dfab, clean clone (release 1.2)
     - GDS, views; whole sign-off at the release bars, own checks and the IR drop with every SRAM active
     - +54.2 (sign-off, func SS)
     - 0.0
     - +1.9 (sign-off, FF)
     - 26 gcell edges over the adjusted capacity, none over the real
     - 0 router, 0 deck markers beyond the stock classes
     - 69,872, equal to route-12
     - 49.9% at the floorplan, 51.6% routed
     - `route-13-release.rst`
   * - eco2-01
     - 62856ef (release 1.3, recorded)
     - metal-only ECO on route-12, GDS and views; whole sign-off of ``ste-eco2`` with ``--record``, own checks and the IR drop with every SRAM active
     - +54.2 (sign-off, func SS)
     - 0.0
     - +2.1 (sign-off, FF)
     - not run (incremental route of 9 nets)
     - 0 router
     - 69,872, equal to route-12 (3 spare cells used)
     - 49.9% at the floorplan, 51.6% routed
     - `eco2-01-remove-wait.rst`
   * - eco2-02
     - 00bde46, clean clone (release 1.3); own checks again at b28d774
     - 1.2 and the ECO rebuilt, GDS, views; both sign-offs at the release bars side by side, own checks, both IR drops with every SRAM active
     - +54.2 (sign-off, func SS, both)
     - 0.0
     - +1.9 (1.2), +2.1 (ECO) (sign-off, FF)
     - as route-12 and eco2-01
     - 0 router, 0 deck markers beyond the stock classes
     - 69,872, both layouts equal to route-12 and eco2-01
     - 49.9% at the floorplan, 51.6% routed
     - `eco2-02-release.rst`
   * - grade-01
     - 506c053 (the 1.3 RTL), flow at 1.050 ns
     - GDS; sign-off slack and electrical at both grades
     - +48.3 at 1.050 ns, +167.4 at 1.176 ns (sign-off, func SS)
     - 0.0
     - +2.1 (sign-off, FF)
     - 18 gcell edges over the adjusted capacity, all with free tracks
     - not run
     - 69,221, SLVT 9.38%
     - 48% at the floorplan, 52% routed
     - `grade-01-first-build.rst`
   * - grade-02
     - 202de3e RTL, flow of grade-01
     - GDS; sign-off slack and electrical at both grades
     - +50.5 at 1.050 ns, +144.0 at 1.176 ns
     - 0.0
     - +2.1
     - not read
     - not run
     - 57,643 synthesized
     - 52% placed
     - `grade-02-rtl-fixes.rst`
   * - grade-03
     - 202de3e RTL, a6e6638 flow (RTL freeze of 1.4)
     - GDS, views; whole sign-off of both grades with ``--record``, own checks of both grades
     - +83.8 at 1.050 ns, +199.5 at 1.176 ns (sign-off, func SS)
     - 0.0
     - +2.1 (sign-off, FF), +16.0 (SS)
     - 38 gcell edges over the adjusted capacity, all with free tracks
     - sign-off drc and lvs passed
     - 69,700, SLVT 5.99%
     - 48% at the floorplan, 52% routed
     - `grade-03-record.rst`
   * - grade-04
     - e3073ef, clean clone (release 1.4)
     - rebuilt to GDS and views; both sign-offs at the release bars in turn, own checks of both grades, both IR drops with every SRAM active
     - +83.8 at 1.050 ns, +199.5 at 1.176 ns (sign-off, func SS)
     - 0.0
     - +2.1 (sign-off, FF)
     - as grade-03
     - sign-off drc and lvs passed
     - 69,700, layout equal to grade-03
     - 48% at the floorplan, 52% routed
     - `grade-04-release.rst`
   * - compact-01
     - 9585b47, ``LAYOUT=ste-compact``
     - GDS, views; sign-off slack and electrical, own checks (four-state reset failed)
     - +63.7 at 1.050 ns (sign-off, func SS)
     - 0.0
     - +1.5 (sign-off, TT)
     - 55 gcell edges over the adjusted capacity, all with free tracks
     - 0 after detailed routing
     - 70,446
     - 59% at the floorplan, 61% placed
     - `compact-01-attempt-a.rst`
   * - compact-02
     - 28ad037, ``LAYOUT=ste-compact``
     - GDS, views; whole sign-off of ``ste-compact`` with ``--record``, own checks
     - +68.2 at 1.050 ns (sign-off, func SS)
     - 0.0
     - +1.2 (sign-off)
     - as compact-01
     - sign-off drc and lvs passed
     - 69,955, SLVT 6.73%
     - 59.2% at the floorplan, 61.2% routed
     - `compact-02-record.rst`
   * - compact-03
     - 0f7483a, clean clone (release 1.5)
     - both layouts rebuilt to GDS and views; the three sign-offs at the release bars in turn, own checks of both layouts, the three IR drops with every SRAM active
     - +83.8 and +199.5 (1.4), +68.2 (ste-compact), at their periods
     - 0.0
     - +2.1 (1.4), +1.2 (ste-compact)
     - as grade-03 and compact-02
     - sign-off drc and lvs passed
     - layouts equal to grade-03 and compact-02
     - as grade-03 and compact-02
     - `compact-03-release.rst`
   * - mend-01
     - 39336af RTL (release 1.6)
     - both layouts rebuilt to GDS and views; whole sign-offs of ``ste-952mhz``, ``ste`` and ``ste-compact`` with ``--record``, own checks of both layouts
     - +72.0 and +182.5 (1.4 block), +59.4 (ste-compact), at their periods (sign-off, func SS)
     - 0.0
     - +1.9 (1.4 block, FF), +2.0 (FF) (ste-compact)
     - 25 and 29 gcell edges over the adjusted capacity, none short of tracks
     - 0 after detailed routing; sign-off drc and lvs passed
     - 69,545 (SLVT 7.44%) and 69,818 (SLVT 7.36%)
     - 50.0% and 59.3% at the floorplan, 51.6% and 61.2% routed
     - `mend-01-record.rst`
   * - mend-02
     - 03eae9b, clean clone (release 1.6)
     - both layouts rebuilt to GDS and views; the three sign-offs at the release bars in turn, own checks of both layouts, the three IR drops with every SRAM active
     - +72.0 and +182.5 (1.4 block), +59.4 (ste-compact), at their periods
     - 0.0
     - +1.9 (1.4 block), +2.0 (ste-compact)
     - as mend-01
     - sign-off drc and lvs passed
     - layouts equal to mend-01
     - as mend-01
     - `mend-02-release.rst`
