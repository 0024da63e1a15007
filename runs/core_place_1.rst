Top placement
=============

Run core-place-1 took nc_core through detailed placement with ``make
core-report`` (8 threads), with the flow as committed in c96d65e and the
cluster abstract written from the placed cluster of run cluster-place-1.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 400.032 x 358.992 um (143,608 um2), aspect 1.114
   * - core
     - 399.168 x 356.4 um
   * - cluster, from its abstract
     - 92.286 x 315.36 um, R0, pins south, at x = 0.432, 102.720, 205.008
       and 307.296 um
   * - channel between clusters
     - 10.002 um
   * - strip for the top
     - 41.04 um
   * - router band
     - M5, x = 174.396 to 225.276 um
   * - register and test pins
     - M4, west edge, y = 4.332 to 27.948 um

The cluster pitch is rounded up to the M5 pitch, so that every copy's pins
land on the top's tracks, which makes the channel 10.002 um. The event queue
and the descriptor table stand one above the other 10.8 um west of the band,
and the spike buffer 10.8 um east of it. The grid has straps of 0.544 um on M7
at a 10.88 um pitch and 1.6 um on M8 and M9 at 21.6 um. ``check_power_grid``
passes on both nets, and each cluster reaches the grid through 464 to 522 vias
from M6 to M7 on each net.

Placement
---------

.. code-block:: text

   Cells: 21299 (4200 flops, 1490 buffers, 2049 inverters), 3055 um2, utilization with the macros 84.4%
   wns max 0.0
   tns max 0.0
   Startpoint: u_egress/data_word$_SDFF_PN0_
   Endpoint: u_egress/buffer_write_data[2]$_DFFE_PP_
                         59.8   slack (MET)

The top's own logic is 21,299 cells against the estimate of 14,000, 72% RVT
and 28% LVT. The worst path is inside the egress, and the next is the cluster
reset pin at +62.5 ps. The abstract has an ideal clock, so the paths into the
clusters are timed to their pins only.

Unchecked and wrong
-------------------

Hold was not judged. The flow's branch of the functional constraints let the
multicycle hold on ``scan_en`` and ``test_mode`` count in ``clk`` cycles at
the ``reg_clk`` registers, which read as a hold miss of 81 ns. The hold
multicycle now counts in the capturing clock (``-end``). With that change, in
a scratch copy, hold missed by 11 ps at worst, at the spike buffer's address
pins, for the tree stage to repair. The change has not been run through the
flow yet.

The sixteen ``scan_out`` ports of the cluster chains are unconstrained while
the chains are not stitched. The abstract must be written again from the
cluster's clock tree or routed stage before the top's tree is built, because
its clock arc of 2.23 ns comes from the unbuffered clock net.
