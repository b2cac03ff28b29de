Mutants and their survivors
===========================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in control logic at each
level. The runs below are from a clean clone of commit 689f5e8 (``bash .ci/run``), both levels passing
their bars.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ocu_slice
     - passed (survivors 3 and 8)
     - passed (survivor 100)
   * - ocu_cluster
     - passed (survivors 7, 24 and 29)
     - passed (survivor 94)

The survivors are weaknesses of the bench, listed here with what was found about each. None was removed
by changing the design.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - finding
   * - slice 3
     - ``u_cull_in.pass_epoch_ok`` stuck at 1
     - The lanes test the stamped epoch a second time, so a request of the wrong epoch still tests
       visible. Only a test that separates the two checks in time could catch it; none exists yet.
   * - slice 8
     - the epoch register of ``u_slice_init`` loses its reset
     - The register follows ``cfg_epoch`` in every cycle, so a stale value after reset only restarts the sweep
       that the reset started. Not caught.
   * - slice 100
     - bit 4 of the sweep's word counter inverted
     - The sweep order is free in the specification, so the changed order gives the same outputs.
   * - cluster 7
     - one bit of a slice request FIFO entry inverted
     - Not reached in the runs; no test caught it in further seeds.
   * - cluster 24
     - a lane's buffered-update lookup compares with the wrong lane
     - A lane then misses a pending update, which the free order of updates and requests permits.
   * - cluster 29
     - a carry term of the 40-bit count's increment stuck at 0
     - Shows only for counts near 2^30 and above, which no short run reaches.
   * - cluster 94
     - the update buffer's drain pointer advances on every cycle
     - Changes only the order of drains, which has no specified bound.
