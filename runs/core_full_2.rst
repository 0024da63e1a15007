Top on the new cluster
======================

Run core-full-2 took nc_core from synthesis to GDS with ``make core-final`` at
8 threads, on the cluster views of run cluster-full-2 and the scripts of
commit a0dc5ba (the flow of commit 6787fba, the grid of 0db9450 and the merge
of 9c96d79). Trial core-trial-2 had taken the same scripts through global
route on the views and databases of run cluster-full-1 first (no overflow,
M7 at 0.3% of its tracks with the new straps).

What changed, and why
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - miss in core-signoff-1
     - cause
     - fix
   * - ``test_mode`` slew 0.50 ns at the slow corner
     - the flow's constraints hold ``test_mode`` at 0, so placement repair
       left the net from the west pin across the strip alone
     - flow/nc_core/resize.tcl frees it for placement repair, which
       buffered it (BUFx16f at the pin; 97 ps at the slow corner after
       placement)
   * - 67.2 ps of clock slew on three ingress flops (typical corner)
     - register groups of 30 within 50 um at the leaves
     - groups of 20 within 40 um (flow/nc_core/cts.mk)
   * - flat hold -8.8 ps inside u_cluster0
     - one BUFx12 drove clusters 0 and 1 over 105 um of M2 and M3, and
       clusters 2 and 3 likewise: 175 and 123 ps of slew at the far pins
       where the cluster's views assume a sharp edge
     - a BUFx12 3 um from each cluster's clock pin (the tree hook), clocks
       routed on M4 and above (flow/nc_core/global_route.tcl); the cluster
       repairs hold to 25 ps
   * - IR drop 2.74% VDD, 4.18% VSS
     - see the record "Static drop in the strip"
     - denser M7 to M9 and the memories' M5 straps, bumps as pads
   * - LVS, DRC and levels stop on the cluster's cell; 26 M6.AUX.3
     - both runs write a via cell of one name with different M6 pads, and
       the flow's merge joined them
     - flow/nc_core/gds_merge.py
   * - longest scan chain 4,074 flops
     - the top's clk flops formed one chain
     - 137 of them ahead of each cluster chain, chain 16 keeps 1,882

Clock tree
----------

The tree hook put each cluster's clock pin on a buffer of its own and each
memory clock pin on a buffer hung for its leaf's registers:

::

   tree: memory pin u_event_queue/u_ram/wclk on memory_clknet_0, fed from clknet_4_2__leaf_clk_regs (leaf registers at 473.1 ps)
   tree: block pin u_cluster0/clk on block_clknet_03857

.. list-table:: Clock arrival at the tree step, after repair, ps
   :header-rows: 1

   * - clock pins
     - core-full-1, slow min / mean / max
     - core-full-2, slow min / mean / max
   * - flops (4,203)
     - 105.1 / 436.1 / 477.8
     - 105.3 / 418.8 / 454.4
   * - memories (5)
     - 462.5 / 476.9 / 487.1
     - 385.3 / 417.0 / 440.6
   * - cluster clock pins (4)
     - 152.1 / 168.6 / 185.8
     - 171.1 / 177.1 / 183.2

The clusters' pins now lie within 12 ps of each other, against 34 ps before,
and the top's flops are clocked 17 ps earlier on the mean, since the new
cluster reaches its own flops sooner behind a sharp edge.

Scan
----

::

   Scan balance: chain 0 on clk, 137 flops ahead of u_cluster0/scan_in[0], last 12.0 um from it
   Scan balance: chain 12 on clk, 137 flops ahead of u_cluster3/scan_in[0], last 88.8 um from it
   Scan balance: chain 16 on clk, 1882 flops of its own

The top has few flops east of cluster 3's pins, so three of its segments end
47 to 89 um from the pin that they feed.

Routing
-------

Global route took 566 s with no overflow (8.1% of tracks) and 230,719 um of
wire; its repair added 312 hold buffers.
Detailed routing took 45 minutes, from 8,573 violations after the first pass
through 792, 456, 15 and 2 to none after the seventh, with 188,412 um of wire
and 237,419 vias. The flow's final report read +21.41 ps of setup and
+1.15 ps of hold, with 80,721 instances (55,803 fill cells, 3,070 repair
buffers, 275 clock buffers, 4,203 flops, 1,711 taps and 7 macros).

Slew ECO
--------

Run core-signoff-2 stopped at its electrical check, which found three egress
pins over the slew limit at the slow corner:

::

   fail slew/func/SS: 3 pins over; worst u_egress/_11143_/A3 0.3427 ns (at most 0.32), u_egress/_10298_/A 0.3317 ns (at most 0.32)

Each lies behind a BUFx2 or BUFx3 placement buffer in RVT whose net detailed
routing made longer than placement's estimate (``place3139``: 286.6 ps at its
output, 342.7 ps at the far pin). The new stage after the finish
(flow/nc_core/slew_vt.tcl) swaps the RVT driver of every net with a pin over
300 ps to LVT, on the routed database, and extracts it again:

::

   slew ECO: pass 1: 8 pins over 300 ps, 8 drivers to LVT
   slew ECO: pass 2: 1 pins over 300 ps, 0 drivers to LVT
   slew ECO: 8 drivers swapped, 1 pins left over 300 ps

The pin left over 300 ps is under 320, and its driver is LVT already.

Sign-off
--------

Run core-signoff-4 passed 27 checks, among them slack (+21.4 ps setup, +2.2 ps
hold at the fast corner), clocks (51.9 ps of slew at the typical corner),
electrical, IR (1.16% VDD, 1.46% VSS), LVS, DRC and levels, and failed equiv
and rtl on the clusters' scan_in pins that the balanced chains drive, now
``tool:`` rows (runs/signoff.rst).
