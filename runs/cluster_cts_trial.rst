Stock clock tree trial
======================

Run cluster-cts-trial took the placed database of cluster-place-1 through the
flow's stock clock tree (``do-4_1_cts``) and global route (``do-5_1_grt``), at
6 threads in a scratch copy, to see the tree and the routing demand before
the clock scripts are written. It took 32 minutes.

.. code-block:: text

   [INFO CTS-0036]  inserted 33 delay buffers
   [INFO RSZ-0046] Found 7686 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4971 hold buffers.
   cts final report_clock_skew
    475.74 source latency g_lane[0].u_lane/u_fifo/tail[0]$_SDFFE_PN0P_/CLK ^
   -217.86 target latency g_lane[0].u_lane/u_clock_gate/u_icg/CLK ^
   M3              733485        310216           42.29%             0 /  0 /  0
   Total          2934123        650797           22.18%             0 /  0 /  0
   global route report_wns
   wns max -73.70

The stock tree balanced the lanes' gated branches against the banks' clock
pins with a chain of ten BUFx24 delay buffers, which put the flops about 417
ps after the clock pin. The port budgets were still taken from the ideal
clock, so every input register missed hold by the insertion delay, and the
repair inserted 4,971 buffers. Setup then missed by 74 ps at global route.

Global routing had no overflow, with 22% of the tracks used and 42% on M3, so
the cluster's 52% utilization is not what limits it.

The trial decides the next stage. The clock tree step must take the banks'
clock pins off the macro tree and hang them on the register tree, estimate
clock wires on M5, and source the constraints again after the tree, so that
the port budgets count from the mean clock arrival (``SKIP_CTS_REPAIR_TIMING``
and a post-tree hook). None of this has been run yet.
