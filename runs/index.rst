====
Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - r01 synthesis, 8 windows
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 31,512 um2 with macros, 112,523 cells
   * - r02 synthesis, 4 windows
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 30,734 um2 with macros, 107,470 cells
   * - r03 first placement
     - detailed placement
     - -12.87 (func, SS, ideal clocks)
     - -12.87
     - not timed
     - not routed
     - not routed
     - 35,182 um2, 52%
   * - r04 placement, commit 7c84981
     - detailed placement
     - +59.7 (func), +180.3 (shift), SS, ideal clocks
     - 0
     - +11.1 (ideal clocks)
     - not routed
     - not routed
     - 33,230 um2, 52%
