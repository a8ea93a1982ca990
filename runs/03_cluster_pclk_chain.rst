Run 03: the spine's pclk chain stops placement
==============================================

Run 03 was the cluster's first run in the table, with the tile grown to 182
by 242 um. It is listed under commit 85bcef9, which also carries its fix. The
placement stage stopped while stitching the scan chains, after global
placement and before any timing repair::

   invalid command name "NULL"
       while executing "[$inst findITerm SI] connect $previous"

The stitch took the spine's pclk chain from every register clocked by
``pclk`` (``all_registers -clock pclk``). The scan swap after the floorplan
turns only plain ``DFFHQN`` flops into ``SDFH`` scan flops, and keeps each
synchronizer's first stage out of the swap. The reset synchronizers are built
of flops with an asynchronous reset (``DFFASRHQN``), which the swap does not
take either. None of these has an ``SI`` pin, so the pin lookup found nothing
and the connect call failed on the first of them. In today's spine three such
flops are on ``pclk``: the first stage of the APB acknowledge synchronizer and
both stages of the ``pclk`` reset synchronizer.

Fix (commit 85bcef9): the stitch takes only the swapped flops (masters
``SDFH*``) into the pclk chain. The constraints also stopped naming the pclk
chain by a fixed port index and take the last scan port instead, so that the
chain count can change.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04, stitch fixed
   * - stage reached
     - placement, stopped in the stitch
     - 4_place
   * - setup WNS (ps)
     -
     - -219.2
   * - setup TNS (ps)
     -
     - -5,204

Run 04's miss lay on the scan ports and is the subject of its own record.
The log of run 03 was not kept. The lines above were copied into the run
records when the run was made, and the chain lengths and register counts of
run 03 cannot be recovered.
