Run 25: resolved hand-off constraints, read back against sign-off
==================================================================

The constraints put every port delay on the register clock pin nearest the
mean clock arrival. They do it through ``at_mean_arrival`` from the helper of
the sign-off installation, which the chip's timer does not have, so the
constraint files could not be handed off as they are. ``make view-sdc`` now
writes them resolved, one file for each level, mode and corner, in a session
with that corner alone. Each file is then read back in a plain timer session
with the Liberty files, netlist and SPEF that sign-off timed, and the slack of
every endpoint is compared with the sign-off run's. ``make views`` runs both and
collects the 12 files in place of the constraint sources.

We ran ``make views THREADS=4`` at commit 1064b17 in a fresh clone whose
``build`` held the results of run 22 (the release layouts and their sign-off
runs), since ``build/signoff`` of the working checkout was being rewritten by a
new sign-off run at the time. Earlier runs of the same scripts on those
results, from the working checkout, gave the same figures.

Writer
------

For every clock of the 12 cases the writer took the register that the sign-off
run recorded. Two inputs were needed for that, beyond the netlist and SPEF:

- The LEF of the cells, memories and tile. The helper leaves memories and tiles
  out of the mean by their layout class. A session without LEF counts the 16
  clock pins of the tile's memories as registers and took
  ``u_front.u_staging.entry[1][1049]$_DFFE_PP_/CLK`` at the tile in func mode at
  SS, where sign-off took ``g_lane[0].u_lane.carry8_u_j[1][15]$_DFFE_PP_/CLK``.
  The router's timer, with the LEF, took
  ``g_lane[0].u_lane.g_mul[2].u_mul.two[6]$_DFFE_PP_/CLK``, so the writer runs
  in OpenROAD, as sign-off's own session does.
- The Liberty files of sign-off's session. Sign-off reads copies of the kit's
  flop libraries in which the open-gate fall arc of every clock gate has no
  ``when`` condition. With the kit's own files every clock of all six shift
  cases took another register (at the tile in shift mode at SS,
  ``g_lane[1].u_lane.g_mul[5].u_mul.sum[3]$_DFF_P_/CLK``). The func cases
  took sign-off's registers with either set.

Every written file also equals the sign-off run's own resolved constraints
(``effective.sdc`` of each timing folder) line for line, once its times are
read in ps rather than ns. This comparison was made once by hand and is not
part of the check. The tile's func file holds the case analysis on
``scan_en``, the two global derates and the six per-cell derates of the three
memories, 412 driving cells, 145 loads, 820 input and 290 output delays and the
two setup false paths of the scan ports. The cluster's func file holds both
clocks, 366 driving cells, 348 loads, 722 input and 696 output delays, the three
max delays with ``-ignore_clock_latency`` and five false paths.

Readback
--------

The check times every endpoint, setup and hold, with on-chip variation and with
recovery, removal and gated clock checks, as sign-off does. Sign-off lists the
worst path of each endpoint, so a port path is one whose worst path starts or
ends at a port. Port paths must match by start point, end point and check, to
the printed 0.000001 ns. Other endpoints must come within 1 ps, because where
an endpoint's worst paths tie within a few femtoseconds the path search can
keep another start point than sign-off's session did.

.. list-table::
   :header-rows: 1

   * - level, mode
     - SS port paths (setup, hold)
     - TT
     - FF
     - other endpoints
   * - tile, func
     - 1,086 (531, 555)
     - 1,086 (531, 555)
     - 1,086 (531, 555)
     - 86,180 each
   * - tile, shift
     - 1,108 (553, 555)
     - 1,110 (555, 555)
     - 1,110 (555, 555)
     - 86,134, 86,132, 86,132
   * - cluster, func
     - 1,312 (603, 709)
     - 1,314 (605, 709)
     - 1,314 (605, 709)
     - 40,169, 40,167, 40,167
   * - cluster, shift
     - 1,372 (663, 709)
     - 1,374 (665, 709)
     - 1,374 (665, 709)
     - 40,169, 40,167, 40,167

All 12 pass. The 14,646 port paths equal sign-off's exactly, with no path on
one side only. The worst difference at another endpoint is 0.000007 ns, at the
tile in shift mode at FF (``u_front.u_fetch.u_distance0.difference[71]$_DFF_P_/D``),
and the three tile shift cases are the only ones above zero. A typical line::

   PASS: readback tile func SS: 1086 port paths (531 setup, 555 hold) equal sign-off's, worst difference 0.000000 ns; 86180 other endpoints within 0.001 ns, worst 0.000000 ns

The check reads sign-off's Liberty list. With the kit's own flop libraries in
its place (``--liberty stock``) the six func cases give the same figures, but
no shift case passes. The timer then carries no clock through the clock gates,
so 50,440 of the tile's endpoints and 36,457 of the cluster's lose their
clock. Most port paths are lost with them: all 1,108 at the tile at SS, 1,368
of 1,372 at the cluster at SS, and 26 of 1,110 at the tile at FF. The MANIFEST
of the views says so.

The writer took about 53 s for each tile case and 20 s for each cluster case,
and the readback about 48 s and 18 s, most of it the timer reading the SPEF and
timing the design. The whole ``make views`` took 13 min 28 s at 4 threads,
beside a sign-off run of the cluster. It then refused to collect, because the
testbench has changed since run 22 (``tb/tb_cluster.sv differs from the
cluster sign-off run's input``). With ``VIEWS_ALLOW_OPEN=1`` it collected 41
files, marked NOT SIGNED OFF, the 12 resolved files among them in place of the
four constraint sources. It refused again, even so, with one report's result
changed to FAIL, with a line added to one resolved file after its readback, and
with one report removed.

Failing inputs
--------------

The check was run on three damaged copies of written files, from the working
checkout, with ``SIGNED`` the sign-off folder of run 22's build and
``STA="sta -exit -no_init -no_splash -threads 4"``. The first moves the
reference pin of one input delay (``wr_addr[6]``, max) to another register, the
second lowers one delay by 10 ps, and the third names a register that does not
exist::

   sed '/-max .*{wr_addr\[6\]}/s/carry8_u_j\[1\]\[15\]/u_buffer.entries[8][40]/' \
     build/sdc/tile/fc_tile_func_SS.sdc > moved.sdc
   python3 scripts/check_view_sdc.py tile func SS --sdc moved.sdc --signoff $SIGNED --report moved.txt

   sed '/-max .*{step_start}/s/^set_input_delay 390\./set_input_delay 380./' \
     build/sdc/cluster/fc_cluster_func_SS.sdc > delay.sdc
   python3 scripts/check_view_sdc.py cluster func SS --sdc delay.sdc --signoff $SIGNED --report delay.txt

   sed '/-max .*{step_start}/s/buffer_flit\[0\]\[119\]/buffer_flit[0][999]/' \
     build/sdc/cluster/fc_cluster_func_SS.sdc > nopin.sdc
   python3 scripts/check_view_sdc.py cluster func SS --sdc nopin.sdc --signoff $SIGNED --report nopin.txt

Each exited with status 1::

   FAIL: readback tile func SS: 2 port paths differ by more than 0.000001 ns, worst 0.001560 ns at hold (hold) wr_addr[6] to u_port.core_wr_addr[6]$_DFF_P_/D, see moved.txt
   FAIL: readback cluster func SS: 1 port paths differ by more than 0.000001 ns, worst 0.010000 ns at setup (setup) step_start to u_sequencer.start_in$_DFF_P_/D, see delay.txt
   FAIL: readback cluster func SS: the timer ended with status 1 (and 2 more), see nopin.txt

The moved pin shifts both checks of the port, setup by 0.000814 ns and hold by
0.001560 ns. The third report adds ``the timer: Error 130: nopin.sdc line 735,
pin  not found``. A missing SDC gives ``FAIL: readback cluster func SS: missing
absent.sdc``.

Not checked
-----------

- The chip's own timer. The readback runs in OpenSTA, with the analysis
  settings that sign-off uses; a session without on-chip variation or the
  recovery and gated clock checks was not tried.
- Shift mode with the kit's own flop libraries, which fails as above. The
  hand-off names the sign-off run's copies instead of mending that.
- Start points at endpoints between registers, which are compared only by
  their slack.
- A whole ``make signoff`` followed by ``make views`` in one clean checkout.
  ``make views`` ran on run 22's results instead.
