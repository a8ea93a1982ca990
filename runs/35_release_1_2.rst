Run 35: release runs of release 1.2 from a clean checkout
=========================================================

We cloned the project into a fresh folder beside the lock, with ``build`` an
empty folder of its own, and ran ``make -j2 cluster_1600_eco1 cluster_eco1``,
which builds both grades' tiles and released clusters and the ECO stage of
each. The tiles' release runs were made at commit dc96ddb. The ECO levels
then needed their rows in ``runs/signoff.csv``, which a release run compares
with and cannot write itself: ``--record`` runs of the figures' checks on the
same layouts, with the tiles' release runs beside them, wrote them, and the
ECO levels' release runs were made at commit fad255a, which adds only those
rows. The design files of both commits are the same.

Findings on the way
-------------------

- The first ``make -j2`` on the clean checkout synthesized the 1.6 GHz
  cluster before its tile's routed timing view existed. The synthesis reads
  that view but did not wait for it, so the cluster missed setup by 34 ps at
  global route and the flow stopped. Cluster synthesis now depends on the
  view (a371292), and the rebuilt layouts equal the working checkout's.
- The ECO level's target did not synthesize the patched RTL, which its
  sign-off compares with (dc96ddb).
- Two cluster runs side by side ran the machine out of memory: the kernel
  killed one run's main process and, twice, a mutant proof. That run was
  started again and held stopped while the other finished its mutants; its
  result and the other's mutant counts equal those of release 1.1.1. CI's
  two cluster mutant runs now go one after the other (fb7d4ae).

Layouts
-------

Every DEF and netlist of ``tile``, ``tile_1600``, ``cluster`` and
``cluster_1600`` in the clone equals, byte for byte, the one built at the
start of this work from the design files of release 1.1.1 (32 files), and
the ECO stage's DEF of each grade equals the working checkout's. The 1.6 GHz
cluster rebuilt here gives release 1.1.1's sign-off figures (setup +2.529 ps,
hold +4.380 ps).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - verdict
   * - ``tile``, ``--release``
     - dc96ddb
     - SIGNOFF PASS (29 passed; N/A: frozen, antenna, rebuilt, levels, faults)
   * - ``tile_1600``, ``--release``
     - dc96ddb
     - SIGNOFF PASS (29 passed; N/A: frozen, antenna, rebuilt, levels, faults)
   * - ``cluster_1600_eco1``, ``--record`` on the figures' checks
     - dc96ddb
     - rows written
   * - ``cluster_eco1``, ``--record`` on the figures' checks
     - dc96ddb
     - rows written
   * - ``cluster_1600_eco1``, ``--release``
     - fad255a
     - SIGNOFF PASS (31 passed, lock, levels, frozen, goals and record
       among them; N/A: antenna, rebuilt, faults)
   * - ``cluster_eco1``, ``--release``
     - fad255a
     - SIGNOFF PASS (31 passed, lock, levels, frozen, goals and record
       among them; N/A: antenna, rebuilt, faults)

The lock check passed in every run, since the lock stood beside the clone.

Own checks and figures that moved
---------------------------------

``make checks`` and ``make checks GRADE=1600`` on the clone's results: every
check passes at both grades. The "before" figures are release 1.1.1's (run
33; 1.4 GHz grade as run 27).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 GHz before
     - 1.4 GHz with the ECO
     - 1.6 GHz before
     - 1.6 GHz with the ECO
   * - cluster setup at SS, sign-off
     - +19.8 ps
     - +19.9 ps
     - +2.5 ps
     - +4.0 ps
   * - cluster hold at FF, sign-off
     - +9.3 ps
     - +9.3 ps
     - +4.4 ps
     - +4.4 ps
   * - flat setup at SS
     - +16.8 ps
     - +16.3 ps
     - +5.9 ps
     - +4.7 ps
   * - flat hold at FF
     - +9.3 ps
     - +9.3 ps
     - +3.0 ps
     - +4.0 ps
   * - clock insertion at SS, both levels
     - 588.3 ps
     - 591.3 ps
     - 599.2 ps
     - 599.2 ps
   * - clock skew at SS and FF, both levels
     - 31.7 ps, 25.5 ps
     - 34.7 ps, 26.7 ps
     - 53.6 ps, 52.7 ps
     - 53.6 ps, 52.8 ps
   * - tile port budgets, worst margins (late SS, early FF)
     - +30.1 ps, +18.1 ps
     - +30.1 ps, +18.1 ps
     - +23.7 ps, +1.1 ps
     - +23.7 ps, +1.1 ps
   * - idle power, share of full load
     - 4.0% (8.44 of 213.68 mW)
     - 4.0% (8.47 of 213.71 mW)
     - 4.0% (9.13 of 228.74 mW)
     - 4.0% (9.16 of 228.77 mW)
   * - static drop, cluster grid, VDD and VSS
     - 1.87%, 1.88%
     - 1.87%, 1.88%
     - 2.16%, 2.17%
     - 2.16%, 2.17%
   * - SLVT share, tile and spine
     - 7.5%, 9.0%
     - 7.5%, 9.0%
     - 10.9%, 13.4%
     - 10.9%, 13.4%
   * - scan flops traced, 54 chains
     - 91,348
     - 91,356
     - 91,348
     - 91,356
   * - cluster power at TT, workload
     - 690.1 mW
     - 690.2 mW
     - 793.9 mW
     - 793.9 mW

The floorplan check found the die box and all 716 pins of both ECO clusters
equal to release 1.0's, the four-state reset check found every control
output known on the patched RTL and on both changed netlists, and the scan
check returned every chain's pattern. The 1.4 GHz insertion and skew rose
because the inbound registers' leaf buffer loads a branch that also clocks
``u_inbound.read_ptr_data``; the latest register at FF is a new one,
``u_inbound.credits_out[1]``.

The ECO's own figures (sign-off ``frozen`` and ``goals``): 1.4 GHz 47 cells
added and 135 nets rerouted, 1.6 GHz 46 and 105, no start cell removed,
moved or resized in either.

Views
-----

``make views GRADE=1600`` in the clone collected 50 files into
``build/views_1600`` and ``make views`` 49 files into ``build/views``, both
from the release runs, each MANIFEST starting ``Both levels SIGNOFF PASS, and
the flat timing passes.`` and naming commit fad255a. Their 12 resolved SDC
files each read back with sign-off's slack at every port path (14,649 port
paths at 1.6 GHz, 14,646 at 1.4 GHz). The views carry the integration notes of fad255a; the
notes' figures of release 1.2 were written after, at f2bea61.

Not run
-------

- ``make signoff`` was not run as one command: its steps, the sign-off run of
  each level (here with ``--release``) and then ``make checks``, were run one
  by one, so that the record rows could be written between them and no two
  large runs met in memory.
- The frozen levels ``cluster`` and ``cluster_1600`` were not signed off
  again in full; their layouts equal release 1.1.1's.

CI
--

``.ci/run`` with ``CI=true`` and an empty ``HOME`` on a fresh clone of
fb7d4ae: 37 passed, 0 failed, in about 49 minutes, over the 30 that CI aims
at. The two cluster mutant runs, one after the other, took 1,243 s and
1,183 s of it. The ECO levels' steps: bench and coverage 67 s, unit bench
17 s, ECO stage 87 s and 74 s, equivalence 10 s each, floorplan 5 s and 6 s.
