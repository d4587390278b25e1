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
