Run 31: the 1.4 GHz grade from the design files of release 1.1
==============================================================

Release 1.1 changes the shared flow scripts for the 1.6 GHz grade: the kit
script finds the grade's tile views and names the grade, and the cluster's
ECO stage takes grade-dependent settings and gains a step that runs only in
the 1.6 GHz grade. The RTL and the 1.4 GHz grade's constraints did not
change. We rebuilt the 1.4 GHz grade with ``make cluster`` at 8 threads into
an empty build folder at commit 00f3ab0, and its stages again at 5165535 and
at ebaa492, the commit of release 1.1's design files, where only the ECO
stage's script had changed.

Every rebuild gives the layouts that runs 24 and 27 signed off:

.. list-table::
   :header-rows: 1

   * - file
     - against the release layouts of 656f1e5
   * - ``build/tile/7_finish.def``, ``build/cluster/8_eco.def``
     - equal line for line, the date line aside
   * - ``build/tile/7_finish.v``, ``build/cluster/8_eco.v``
     - equal byte for byte
   * - ``build/tile/7_finish.gds``, ``build/cluster/8_eco.gds``
     - equal in every record but the library and structure dates

The sign-off runs of run 24 and the release runs of run 27 judged those same
files, so we did not run the sign-off command on the 1.4 GHz grade again.
Its configurations did not change either. A sign-off run of the 1.4 GHz
grade from a clean checkout of release 1.1 was not run.
