Cluster placement
=================

Run cluster-place-1 took nc_cluster from the RTL at commit 60ec7e9 through
detailed placement with ``make cluster-report`` (8 threads), with the flow as
committed in c96d65e. Only comment and case-analysis lines of the cluster's
constraints changed after the run, in the branch that the flow does not read.

Synthesis
---------

The first synthesis with the stock settings missed 980 ps by 734 ps before
placement, because the stock adder map and ABC's generic pass turned the
accumulator's saturating add and the generator's step into ripple chains. An
empty adder map with ``SYNTH_ARGS = -noabc`` and ABC's speed script gave
+36 ps before placement. ``ABC_AREA = 1`` gave +64 ps for 15% more cells, so
the speed script was kept.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - cells (synthesis, without the 16 banks)
     - 26,000
     - 59,171
   * - flops
     - 
     - 6,973
   * - logic area
     - 3,200 um2
     - 7,075 um2
   * - cells placed
     - 
     - 56,753 (2,581 buffers)
   * - Vt mix
     - SLVT under 10%
     - LVT 36.7%, RVT 63.3%, SLVT 0%

The cell count is 2.3 times the estimate. The per-lane command FIFOs (75 bits
by four entries in every lane, about 8,400 cells) and the four-slot fire
arithmetic (about 600 cells a lane) are the largest parts. LANES stays at 8,
because the workload needs 24 updates a cycle and the bench measures 30.26 at
eight lanes: at six lanes the peak is 24 and the sustained rate below it.

Floorplan
---------

The width is set for a starting utilization of 52% with the real logic area,
so the core is 92.29 um wide instead of the plan's 70. Each bank starts on a
multiple of 2.16 um, where the rows and the M4 pitch meet, so that every bank
pin lies on a track. A column is then 311.04 um tall. Rows stop 2.16 um
beside a bank and 1.08 um above and below it.

Placement
---------

.. code-block:: text

   Startpoint: g_lane[2].u_lane/u_acc/fire_leak[3]$_DFFE_PP_
   Endpoint: g_lane[2].u_lane/u_acc/spike_mask[0]$_DFF_P_
                         901.8   data arrival time
                         926.7   data required time
                          24.9   slack (MET)

The worst path is the fire walk: the leak register drives about 55 loads
through three buffers (about 200 ps), then the shift, the subtraction and the
threshold compare take about 600 ps. The next paths end at the accumulator's
write data, after the saturating add. Both have to be shortened in the RTL
before the raise to 943 ps. Hold before the tree misses by 13 ps at the state
banks' write data pins, which the tree stage repairs.

The placed cluster, with each lane's cells in their own color (lane 0 at the
bottom left, lane 4 at the bottom right), is ``nc_cluster_placed.png``. Every
lane's logic sits beside its own banks without regions.
