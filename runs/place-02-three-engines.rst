place-02: three engines, and the choice of SHA_ENGINES
=====================================================

The plan sets ``SHA_ENGINES`` after the first trial placement to the value
between 3 and 6 that brings the placed cell count nearest 50,000. The run of
place-01 was repeated with three engines on the same commit.

.. list-table::
   :header-rows: 1

   * - ``SHA_ENGINES``
     - cells after synthesis
     - cells placed
     - cycles per decision (workload)
     - engine cycles per decision
   * - 4
     - 68,587
     - 78,180
     - 502
     - 2,008
   * - 3
     - 62,182
     - 71,252
     - 672
     - 2,016

Three engines is the nearer to 50,000, and the throughput goal of 2,200 engine
cycles per decision holds at both counts, so ``SHA_ENGINES`` is 3 from commit
f8fcc42. No value above 4 was placed, since each engine adds about 6,800
cells. The cell count stays about 40% above the plan's estimate of 50,000;
the engines, the ticket lane and the scheduler's chain table were each found
larger than their estimates (the specification gives the unit figures).

Setup at SS missed by 68.5 ps (TNS −696.6 ps). Besides the AES lane of
place-01, the message schedule of two engines now fails::

  u_core.u_lane.u_aes.ring_stored[2][43]$_DFF_P_/D                 1112.65 1181.13  -68.48 (VIOLATED)
  u_core.g_engine[1].u_engine.u_schedule.window_stored[15][31]$_DFF_P_/D 1106.79 1150.74  -43.95 (VIOLATED)

The new schedule word is a four-operand sum behind the window's load mux. Part
of the sum is to be moved a cycle ahead in the RTL.

Not run: the clock tree, routing and every check after placement.
