Top to GDS
==========

Run core-full-1 took nc_core from synthesis to GDS with ``make core-final``
at 8 threads on commit fe817a4's scripts, against the views of the cluster of
run cluster-full-1, written from its final database and SPEF through the built
tree, one session a corner. The views give the cluster's clock tree as 224 to
296 ps at the slow corner.

After global placement the flow copied the cluster reset register for
clusters 1 to 3 and stitched the top's two chains:

::

   Reset clone: u_cluster1/rst_n from cluster_rst_n$_DFF_P__copy1
   Reset clone: u_cluster2/rst_n from cluster_rst_n$_DFF_P__copy2
   Reset clone: u_cluster3/rst_n from cluster_rst_n$_DFF_P__copy3
   Scan stitch: chain 16 on clk, 4074 flops
   Scan stitch: chain 17 on reg_clk, 125 flops

The tree builder balanced the top's flops against the clusters' insertion
delay, so they stand about 270 ps behind the clusters' clock pins:

.. list-table:: Clock arrival after repair, ps
   :header-rows: 1

   * - clock pins
     - slow min / mean / max
     - fast min / mean / max
   * - flops (4,203, with the 125 on reg_clk)
     - 105.1 / 436.1 / 477.8
     - 62.5 / 260.5 / 284.6
   * - memories (5)
     - 462.5 / 476.9 / 487.1
     - 273.4 / 285.0 / 293.2
   * - cluster clock pins (4)
     - 152.1 / 168.6 / 185.8
     - 93.9 / 110.0 / 126.8

.. list-table:: Timing by stage, ps
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
   * - tree, after repair (1,483 instances added)
     - +63.1
     - 0
     - +9.1
   * - global route, after repair (126 hold buffers)
     - +3.1
     - 0
     - +9.5
   * - final report, OpenRCX parasitics
     - +14.3
     - 0
     - +3.1

Global route found no overflow (8.0% of tracks) and no antenna violation.
Detailed routing took 47 minutes and ended with no violation, 188,065 um of
wire. The top holds 25,216 instances of its own (4,203 flops, 13,399 logic,
3,079 repair buffers, 350 clock buffers, 252 clock inverters, 1,711 taps) and
55,603 fill cells, with 3,331 um2 of standard cells. The flow's GDS step of this
run merged the cluster's layout from before its ECO; the GDS that sign-off
reads is merged again with the ECO's layout (``make core-final``).
