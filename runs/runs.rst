Runs
====

Each row is one run of the flow on the full design. Setup is at the slow
corner, hold at the slow corner with ideal clocks until the clock tree exists.
Overflow is the number of global-route gcell edges over capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001
     - uncommitted (LANES 16)
     - placement
     - -2.17
     - -179.57
     - -0.554
     - 3,074 edges (estimate)
     - not routed
     - 2,141,731 with scan
   * - 002
     - 06784ce
     - placement
     - -2.00
     - -103.53
     - -0.674
     - 2,040 edges (estimate)
     - not routed
     - 1,666,936 with scan
