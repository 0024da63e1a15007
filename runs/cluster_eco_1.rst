Bank clock ECO
==============

Run cluster-eco-1 ran ``make cluster-eco`` (commit fe817a4) on the routed
cluster of run cluster-full-1, to clear the clock slew miss of run
cluster-signoff-1 (81 ps at the typical corner on 25 flop clock pins, limit
60). The five slow leaves were the ones on which the tree hook had hung bank
clock pins after the tree was built.

The ECO took the fill out, gave the bank clock pins of each of the 17 leaf
nets that carry them a BUFx12 of their own, legalized the 17 buffers with
every other cell locked, destroyed the wires of the 17 leaf nets and routed
them and the new nets again. Detailed routing took 39 minutes, from 194
violations to none in six passes; with the final report and GDS the stage
took 56 minutes.

.. list-table:: Before and after, on the flow's final databases
   :header-rows: 1

   * - figure
     - cluster-full-1
     - cluster-eco-1
   * - worst clock pin slew, typical corner
     - 80.9 ps, 25 pins over 60
     - 36.4 ps, none over 60
   * - setup WNS (flow report)
     - +5.04
     - +5.11
   * - hold WNS (flow report)
     - -0.21
     - -11.94
   * - hold WNS, fast corner alone
     - 
     - -9.54, at bank write data and mask pins
   * - instances
     - 65,676
     - 65,677 with 17 buffers added and fill placed again

The buffers delay each bank's clock by about 20 ps, and the banks' inputs were
already the design's hold-critical endpoints, with 50 ps of hold in the
memories' views:

::

   Startpoint: g_lane[4].u_lane/u_acc/bank_write_slots[2]$_SDFF_PN1_
   Endpoint: g_lane[4].u_lane/u_state_bank/u_ram
    155.91  155.91   clock network delay (propagated)
              237.83   data arrival time
    214.52  214.52   clock network delay (propagated)
     50.00  247.37   library hold time
              -9.54   slack (VIOLATED)

The ECO's result is therefore not taken, and sign-off stays on the database
of run cluster-full-1 with the slew miss listed in signoff/pending. The next
round has two ways: repair hold in the same ECO before the touched nets are
routed again, or hang the bank pins one level higher in the tree hook itself,
so that the buffers' delay is not added on top of the leaf. The second needs
the cluster's tree, routing and finish again (about two hours at 8 threads).
