Cell counts and the number of lanes
===================================

Synthesis at the slow corner, with every register kept under its name, gave
these counts. The cluster's count is the spine alone, since the tiles enter it
as hardened macros.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - cells
     - registers
     - planned cells
   * - tile, first synthesis, two lanes
     - d05b00b
     - 104,586
     - 27,714
     - 70,000
   * - tile, after the area changes, two lanes
     - 4ceef15
     - 85,338
     - 20,583
     - 70,000
   * - tile, one lane (trial, not kept)
     - 4ceef15
     - 71,418
     - 17,652
     - 70,000
   * - spine (``fc_cluster`` without tiles)
     - 4ceef15
     - 18,087
     - 9,022
     - 25,000
   * - cluster in all, two lanes
     - 4ceef15
     - 359,439
     -
     - 305,000

One lane comes nearest the tile's planned 70,000 cells, but it cannot reach
the specification's sustained rate of 1.7 triplets a cycle, since four tiles
of one lane peak at 1.0. The locked goal states the rate for four tiles of two
lanes, so ``LANES`` stays at 2 and the tile is 22% over its planned size. The
sign-off command fits about 110,000 synthesized cells in one level on this
machine, and the tile's 85,338 leave room for scan, the clock tree and repair.

The first synthesis was 49% over plan. The registers were the cause: 27,714
against the plan's 12,000 to 15,000. The second pass took the multipliers to
a two-stage Booth form ending in carry-save, seven multipliers a lane in a
17-cycle schedule (from 27), ten-entry lane output buffers (from 16), scatter
requests held at their sources instead of in queues, a banked neighbor FIFO
and narrower front-end pipelines. Every run of the testbench stayed bit-exact,
and the workload rate went from 1.9217 to 1.9226 triplets a cycle.
