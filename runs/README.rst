Runs
====

Each row is one run of the flow at full size. Times are in ps at the slow
corner (setup) and at the fast corner (hold), from the flow's own reports
after the stage named (the last stage reached, unless the row says
otherwise). Overflow is global routing's, DRC the router's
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
   * - 06
     - 5bd7c33
     - tile
     - 7_finish
     - +9.5
     - 0
     - +7.4
     - 0
     - 0
     - 26,000 (60%)
   * - 07
     - 5bd7c33
     - cluster
     - global route failed
     - -57.8 at 5_cts
     - -117
     - +7.8
     - 2,821
     -
     -
   * - 08
     - 4ceef15
     - tile
     - 7_finish
     - +13.7
     - 0
     - +7.3
     - 0
     - 0
     - 26,886 (62%)
   * - 09
     - 4ceef15
     - cluster
     - 7_finish
     - -4.0
     - -4.0
     - +1.7
     - 0
     - 0
     - 181,507 (88%)
   * - 10
     - b3c85bc
     - tile
     - 7_finish
     - +10.9
     - 0
     - +6.2
     - 0
     - 0
     - 26,000 (60%)
   * - 10
     - b3c85bc
     - cluster
     - 7_finish
     - +4.9 (sign-off -16.8)
     - 0 (sign-off -349)
     - +8.8
     - 0
     - 0
     - 181,500 (88%)
   * - 11
     - 9af479b
     - cluster
     - 8_eco
     - +30.4
     - 0
     - +8.8
     - 0
     - 0
     - 181,500 (88%)
   * - 12
     - 2ef445a
     - cluster
     - 8_eco
     - +30.1 (sign-off +31.1)
     - 0 (sign-off 0)
     - +11.5 (sign-off +10.9)
     - 0
     - 0
     - 181,463 (88%)
   * - 13
     - 2ef445a
     - tile
     - 7_finish
     - +12.5 (sign-off +15.7)
     - 0
     - +7.5 (sign-off +3.7)
     - 0
     - 0
     - 27,109 (63%)
   * - 13
     - 2ef445a
     - cluster
     - 8_eco
     - +27.0 (sign-off +24.9)
     - 0 (sign-off 0)
     - +5.1 (sign-off +8.4)
     - 0
     - 0
     - 181,674 (88%)
   * - 14
     - c4b9e39
     - tile
     - synthesis, equivalence
     -
     -
     -
     -
     -
     - 23,680 (synthesis)
   * - 16
     - 94bc152
     - cluster
     - 8_eco
     - +4.1 (sign-off +27.3)
     - 0
     - +8.8 (sign-off +11.4)
     - 0
     - 0
     - 181,660 (88%)
   * - 18
     - d30c0bb
     - tile
     - 7_finish
     - +12.5
     - 0
     - +10.1
     - 0
     - 0
     - 27,169 (63%)
   * - 18
     - d30c0bb
     - cluster
     - 8_eco
     - +20.1
     - 0
     - +10.0
     - 411 at global route, cleared in detailed route
     - 0
     - 181,598 (88%)
   * - 19
     - 2968b6d
     - cluster
     - 8_eco
     - +32.9 (sign-off +29.2 at 3ab047e)
     - 0
     - +9.5 (sign-off +6.6 at 3ab047e)
     - 46 at global route, cleared in detailed route
     - 0
     - 181,626 (88%)
   * - 20
     - 656f1e5
     - tile, cluster
     - release runs of sign-off
     - +19.5, +19.8 (sign-off)
     - 0
     - +10.9, +9.3 (sign-off)
     -
     - 0
     - 16,297 and 5,329 standard cells (sign-off)
   * - 21
     - bb7eaf0
     - tile, cluster
     - sign-off mutant check on RTL
     -
     -
     -
     -
     -
     -
   * - 22
     - bb7eaf0
     - tile, cluster
     - make signoff from a clean checkout
     - +19.5, +19.8 (sign-off)
     - 0
     - +10.9, +9.3 (sign-off)
     -
     - 0
     - layouts equal to those of run 20
   * - 23
     - 1807ceb
     - tile, cluster
     - bench, coverage and mutant checks on RTL
     -
     -
     -
     -
     -
     -
   * - 24
     - e041c3f
     - tile, cluster
     - record runs of sign-off on the release layouts
     - +19.5, +19.8 (sign-off)
     - 0
     - +10.9, +9.3 (sign-off)
     -
     - 0
     - layouts equal to those of run 20
   * - 25
     - 1064b17
     - tile, cluster
     - resolved hand-off SDC read back against the release sign-off runs
     -
     -
     -
     -
     -
     - 14,646 port paths equal to sign-off's
   * - 26
     - e041c3f to c51b8ab
     - tile, cluster
     - DRC draws on the release layouts
     -
     -
     -
     -
     - 0 in every draw
     - 377 of 475 and 1,531 of 2,132 windows checked
   * - 27
     - c51b8ab
     - tile, cluster
     - release runs of sign-off from a clean checkout
     - +19.5, +19.8 (sign-off)
     - 0
     - +10.9, +9.3 (sign-off)
     -
     - 0
     - layouts equal to those of run 20
   * - 28
     - 55d0d8d
     - tile_1600, cluster_1600
     - release 1.0's RTL at 625 ps through the ECO stage
     - +6.2, -8.5
     - 0, -130.2
     - +10.1, +10.0
     -
     - 0
     - tile 26,700 (62%) placed, cluster 180,924 (88%) placed
   * - 29
     - d4b6ee1
     - tile, cluster, tile_1600, cluster_1600
     - floorplan check against release 1.0's pins
     -
     -
     -
     -
     -
     - 559 and 716 pins equal to release 1.0's

   * - 30
     - ebaa492
     - tile_1600, cluster_1600
     - sign-off of the 1.6 GHz grade, record runs
     - +10.4, +6.3 (sign-off)
     - 0
     - +9.9, +2.2 (sign-off); -10.4 flat (open)
     -
     - 0
     - tile 17,143 cells
   * - 31
     - ebaa492
     - tile, cluster
     - the 1.4 GHz grade rebuilt from release 1.1's design files
     - layouts equal to those of runs 24 and 27
     -
     -
     -
     -
     -
   * - 32
     - 1a5e6c1
     - cluster_1600
     - ECO stage with the link input registers' choice and a second round on
       sign-off's extraction
     - +2.5 (sign-off); +5.9 flat
     - 0
     - +4.4 (sign-off); +3.0 flat
     -
     - 0
     - 251 link input registers to a wider scan flop, 73 hold buffers added
   * - 33
     - b75699b
     - tile, cluster, tile_1600, cluster_1600
     - ``make signoff`` and ``make signoff GRADE=1600`` from a clean checkout
     - +19.5, +19.8; +10.4, +2.5 (sign-off)
     - 0
     - +10.9, +9.3; +9.9, +4.4 (sign-off); +3.0 flat at 1.6 GHz
     -
     - 0
     - SIGNOFF PASS at all four levels; 1.4 GHz layouts equal release 1.0's
   * - 34
     - 22a2ace
     - cluster_eco1, cluster_1600_eco1
     - credit overrun ECO on the released cluster databases (five trials)
     - -12.5 (router, 1.6 GHz, as at the start); +27.4 (router, 1.4 GHz)
     - -24.8; 0
     - +6.5; +10.0 (router)
     -
     - 0
     - 46 and 47 cells added; no start cell moved; no link input net rerouted
   * - 35
     - dc96ddb, fad255a
     - tile, tile_1600, cluster_eco1, cluster_1600_eco1
     - ``signoff run --release`` from a clean checkout, own checks, views
     - +19.5, +19.9; +10.4, +4.0 (sign-off)
     - 0
     - +10.9, +9.3; +9.9, +4.4 (sign-off); +4.0 flat at 1.6 GHz
     -
     - 0
     - SIGNOFF PASS at all four levels; release 1.1.1's layouts rebuilt byte for byte
   * - 36
     - bc13e8c
     - tile_eco2, tile_1600_eco2, cluster_eco2, cluster_1600_eco2
     - spare cell stage on release 1.2's routed databases (eight trials)
     -
     -
     -
     -
     - 0
     - 896, 992, 576 and 576 cells added; 25, 90, 24 and 32 start nets
       rerouted by the stage's count; no clock or port net changed; reach
       check PASS
   * - 37
     - 8e70bfd
     - tile_eco2, cluster_eco2, tile_1600_eco2, cluster_1600_eco2
     - sign-off runs in the working checkout (full at 1.4 GHz, partial at 1.6
       GHz), own checks of both grades, clean-checkout rebuild
     - +19.5, +20.2; +10.4, +3.9 (sign-off); +18.3, +7.0 flat
     - 0
     - +10.9, +9.3; +9.9, +4.4 (sign-off); +9.3, +4.1 flat
     -
     - 0
     - tile_eco2 SIGNOFF PASS; own checks pass at both grades; no release run
   * - 38
     - d3128c1
     - cluster_eco3, cluster_1600_eco3 (with tile_eco2, tile_1600_eco2)
     - 11_reset, full sign-off runs in the working checkout, own checks of
       both grades
     - +27.4, -12.6 (stage gate, router's extraction); +20.2, +3.9
       (sign-off); +17.6, +7.2 flat
     - 0; -25.4 at 1.6 GHz (listed)
     - +10.0, +6.5 (stage gate); +9.3, +4.5 (sign-off); +9.3, +3.4 flat
     -
     - 0
     - 101 cells added at each grade; tile_eco2, cluster_eco3 and
       tile_1600_eco2 SIGNOFF PASS; cluster_1600_eco3 SIGNOFF PASS;
       own checks pass at both grades; no release run

Records of the runs that decided something are beside this table.
