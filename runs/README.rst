Runs
====

Each row is one run of the flow at full size. Times are in ps at the slow
corner (setup) and at the fast corner (hold), from the flow's own reports
after the stage named. Overflow is global routing's, DRC the router's
violation count after detailed routing, and area the cell area with the
utilization of the core (macros counted).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - 01
     - d05b00b
     - tile
     - placement failed
     -
     -
     -
     -
     -
     - 18,551 of 17,397 free
   * - 02
     - 85bcef9
     - tile
     - 7_finish
     - +13.9
     - 0
     - +1.6
     - 0
     - 0
     - 31,208 (72%)
   * - 03
     - 85bcef9
     - cluster
     - placement failed
     -
     -
     -
     -
     -
     -
   * - 04
     - 85bcef9
     - cluster
     - 4_place
     - -219.2
     - -5,204
     -
     -
     -
     -
   * - 05
     - 85bcef9
     - cluster
     - 7_finish
     - +36.1
     - 0
     - +3.0
     - 0
     - 0
     - 181,441 (88%)

Records of the runs that decided something are beside this table.
