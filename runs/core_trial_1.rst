Top trial on an early cluster abstract
======================================

Run core-trial-1 took nc_core from synthesis through placement, the clock
tree and global route at 4 threads, in a scratch work area, while the cluster
was still in detailed routing. Its cluster views were written from the
cluster's tree stage (``4_cts.odb`` of run cluster-full-1) with placement
estimates, one session a corner, so its figures are estimates and the run
only looked for faults in the top's own steps. The scripts were those of the
working tree after commit f781b86, before this record's commit.

The first attempt stopped repairing after the tree at -175 ps. The path came
from ``test_mode``, which the flow's SDC left free, through the reset
bypass mux into the register port's reset synchronizer, whose first stage
has a one-period bound:

::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_regport/u_reg_reset_sync/stage1$_DFF_P_
                         372.4 1007.1 v input external delay
                               1096.6   data arrival time
                               -151.1   slack (VIOLATED)

No sign-off mode has this path, because both hold ``test_mode`` constant. The
flow's branch of the SDC now holds ``test_mode`` at 0 and leaves only
``scan_en`` free, and gives the scan ports a shift period as well.

With that change the run reached global route with no overflow (8.0% of
tracks, M7 0.2%), hold met with its 10 ps margin, and setup at -62.7 ps:

::

   Startpoint: cluster_rst_n$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cluster3 (rising edge-triggered flip-flop clocked by clk)
                       648.4  648.4   clock network delay (propagated)
        1   20.9   21.3   91.4  913.5 v rebuffer3862/Y (BUFx12f_ASAP7_75t_L)
                 129.5   42.3  955.7 v u_cluster3/rst_n (nc_cluster)
                       -237.6  893.1   library setup time
                               -62.7   slack (VIOLATED)

One register at x = 85 um drove all four clusters' ``rst_n`` through a chain
of buffers along the strip, and each cluster's pin fans out to its 6,973
flops, which its view shows as 238 ps of setup. Four registers written in
the RTL were merged back into one by synthesis (checked on the top's
netlist). The flow now copies the register and its inverter for clusters 1
to 3 after global placement (``flow/nc_core/reset_clone.tcl``), each below
its cluster's pin, before the chains are stitched.

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt
     - second attempt
   * - top flop latency, slow, mean
     - 583 ps
     - 583 ps
   * - cluster clock pins, slow
     - 162 to 208 ps
     - 162 to 208 ps
   * - setup after the tree's repair
     - -151.1
     - -2.9
   * - setup at global route
     - stopped
     - -62.7, TNS -115.4
   * - hold at global route
     - 
     - +10.0
   * - overflow
     - 
     - 0

The top's flops stand about 400 ps behind the clusters' clock pins, because
the tree builder balances them against the cluster's insertion delay from its
view. Detailed routing was not run.
