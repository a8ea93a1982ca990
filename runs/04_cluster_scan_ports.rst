Runs 04 and 05: the cluster's scan-port budgets
================================================

Run 04 placed with a worst slack of -219 ps. The 40 worst paths all ran
between a tile's scan pin and a cluster scan port, for example::

   Startpoint: u_tile_se (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[13] (output port clocked by clk)
   u_tile_se/scan_out[3] (fc_tile)   613.43  324.06
   ... seven repeaters across the die ...
   output external delay            -290.00  399.00
   slack (VIOLATED)                 -219.15

The functional-mode constraints gave the scan ports the flit links' 290 ps.
In functional mode the chains carry no data and the tester samples nothing,
so the scan ports are now held to the cycle alone there. Shift mode keeps its
own budgets at 100 MHz.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
   * - 04, scan ports at 290 ps
     - -219.2
     - -5,204
   * - 05, scan ports held to the cycle
     - +47.9 at placement, +36.1 after routing
     - 0

Run 05 then went through clock tree, routing and GDS with no router
violation and a hold slack of +3.0 ps.
