tanager_rob placement on the lane RTL
=====================================

The lanes of response_merge were rebuilt so that a lane holding two beats can be granted on
consecutive cycles, because a vault at full rate lost up to 10 Gb/s beside light traffic on
the other vaults. The first placement of that RTL (a clean clone of the repository, 4 threads,
``make rob_vault-dpl tanager_rob-abstract tanager_rob-dpl``) stopped at scan stitching::

    Error: scan.tcl, 129 FAIL: 16190 flops of core_clk need chains of 506, the limit is under 500

The top's core_clk flops had grown from 13,050 to 16,190, so the top now has 40 core_clk
chains (scan ports of 89 bits) in place of 32. The chains hold at most 405 flops.

The next placement missed setup by 255 ps on one path::

    port -> port   -255.2   6   fabric_rst_n / ahb_hreadyout

The reset synchronizer's output had been gated by its pin, to model a reset that is low from
time 0 in simulation. That made a combinational path from the reset pin to an AHB output,
which a bound of one core period less the 1,250 ps output budget cannot meet. The gate was
removed and the bench now lets both resets fall 0.1 ns after time 0, so the asynchronous clear
sees an edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Worst setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Worst path
   * - tanager_rob-place-5 (old lanes)
     - 37,596
     - +23.2
     - 0
     - +18.9
     - response_merge grant to last_grant, 19 cells
   * - tanager_rob-place-6 (new lanes)
     - 45,261
     - +11.6
     - 0
     - +15.6
     - rsp_ready to the header FIFO count, 15 cells

Placement is at SS with ideal clocks, scan flops, clock gates, 5% derates and uncertainty, and
the partition's views come from its placement, so the figures are estimates. Not checked in
this run: global route. On the old lanes a trial global route missed by 141 ps in the write
arbitration loop, and the new arbitration has not been routed yet. The top's 42,455 cells
without buffers and ties are over the size check's ceiling of 39,000 (1.5 times the locked
26,000).
