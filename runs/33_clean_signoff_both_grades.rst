Run 33: both grades signed off from a clean checkout of one commit
==================================================================

Two fresh clones of commit b75699b (design files of 1a5e6c1; the later
commits change only the pending list and records), each with an empty build
folder, ran one after the other at 8 threads:

::

   make signoff GRADE=1600 THREADS=8     (tile_1600, cluster_1600, make checks GRADE=1600)
   make signoff THREADS=8                (tile, cluster, make checks)

A first attempt ran both clones at once and was stopped by the kernel's
out-of-memory killer during the two tile sign-offs (47 GB); the runs below
were started again from the same clones, whose flow results were kept.

Sign-off
--------

::

   tile_1600     SIGNOFF PASS tile_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   cluster_1600  SIGNOFF PASS cluster_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tile          SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   cluster       SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   cluster_1600  setup/func/SS 0.002529 ns, rx_flit[64] to u_inbound.flit_in[64]$_DFF_P_/D
                 hold/func/FF  0.00438 ns, u_inbound.buffer_flit[3][143]$_DFFE_PP_/QN to u_outbound.tx_flit[199]$_DFFE_PP_/SI
                 port_skew/func/SS/clk 0.017622 ns (at most 0.03125), u_inbound.flit_in[62]
                 drop/VDD 2.1559 %, drop/VSS 2.1659 % (at most 2.5)
                 mutants all 26 of 30, control 19 of 20; power 793.86 mW; 17,987 synthesized cells
   tile_1600     setup +10.4 ps, hold +9.9 ps, power 195.74 mW (the layout of run 30)
   tile          setup +19.5 ps, hold +10.9 ps, drop 0.30 %
   cluster       setup +19.8 ps, hold +9.3 ps, drop 1.88 %

Each record check passed against ``runs/signoff.csv`` (tile_1600 20 of 20
items). The 1.4 GHz grade's layouts are those of release 1.0:
``build/cluster/8_eco.def`` and ``build/tile/7_finish.def`` of the clean
clone equal release 1.0's byte for byte, and its figures are those of run 27.

Own checks
----------

``make checks GRADE=1600`` on the clone's results: scan shift and
four-state reset pass at both levels, SLVT 10.9% (tile) and 13.4% (spine),
floorplan with release 1.0's die box and pins, idle power 4.0% (9.13 of
228.74 mW), and flat timing passes: setup +5.9 ps at SS, hold +3.0 ps at FF
(``rx_flit[215]``), insertion 599.2 ps at SS, skew 53.6 ps at SS and 52.7 ps
at FF, tile port budgets met with +23.7 ps late (SS) and +1.1 ps early (FF)
at the worst pins. ``make checks`` on the 1.4 GHz grade: scan, reset, SLVT
(7.5%, 9.0%), floorplan, flat timing (setup +16.8 ps, hold +9.3 ps) and idle
power (4.0%, 8.44 of 213.68 mW) pass; both ``make`` runs ended with exit 0.

Not run here: ``signoff run --release`` at either grade.
