Run 01: the tile does not fit the plan's outline
=================================================

The first synthesis of the whole tile gave 104,586 cells, 27,714 of them
registers, and 16,214 um2 of cells against the plan's estimate of 9,200 um2.
Global placement in the plan's 150 by 210 um outline stopped at once::

   [INFO LPN-0111] In region top-level: the cells, with padding, take 18550.62 um^2,
   and the rows have 17397.15 um^2 beside taps, fixed cells and blockages
   [ERROR GPL-0301] Utilization 106.630 % exceeds 100% in region top-level.

Flip-flops are 48% of the cell area (26,558 registers, 7,744 um2), about
twice the plan's 12,000 to 15,000 a tile. The lanes' pipelined multipliers,
their 16-entry output buffers, the scatter's forwarding registers and the
front end's FIFO and staging buffer carry most of them.

Fix: the tile grows to 182 by 242 um. With the macros counted, as the plan
counts them, the tile then starts at 62% (16,214 + 10,674 um2 of a
43,114 um2 core inside the 44,044 um2 die), near the 63% target. The extra width goes to the logic region
between the accumulator columns and the tables. The cluster grows with it, to
about 402 by 512 um (aspect 1.27).

.. list-table::
   :header-rows: 1

   * - figure
     - 150 x 210 um
     - 182 x 242 um
   * - rows free of macros (um2)
     - 17,397
     - 29,904 placed at 69% (run 02)
   * - placement
     - failed (GPL-0301)
     - WNS +16.9 ps, TNS 0

The RTL is being reduced in parallel, since the sign-off command fits about
110,000 synthesized cells in one level on this machine.
