Cluster to GDS
==============

Run cluster-full-1 took nc_cluster from its synthesized netlist (unchanged
since run cluster-place-1) through scan stitching, placement, the clock tree,
global and detailed routing, fill and GDS with ``make cluster-final`` at 8
threads, on the scripts of commit d2fedac. The first attempt stopped in the
tree step's own report (a missing bracket in the hook); the step was run again
from the placed database.

Scan and placement
------------------

::

   Scan stitch: chain 0 on clk, 1743 flops
   Scan stitch: chain 1 on clk, 1743 flops
   Scan stitch: chain 2 on clk, 1743 flops
   Scan stitch: chain 3 on clk, 1744 flops

Global placement took 382 s and detailed placement with its repair 352 s.

Clock tree
----------

The tree step put every flop within 54 ps of the others at the slow corner.
Repair after the tree, with the constraints read again, added 4,178
instances, almost all hold buffers at the banks' inputs, as in the second tree
trial.

.. list-table:: Clock arrival after repair, ps
   :header-rows: 1

   * - clock pins
     - slow min / mean / max
     - fast min / mean / max
   * - flops (6,973)
     - 301.4 / 326.0 / 355.5
     - 177.3 / 200.4 / 216.8
   * - banks (24)
     - 340.1 / 354.9 / 366.6
     - 214.6 / 220.2 / 226.2
   * - clock gates (8)
     - 186.1 / 194.2 / 202.2
     - 124.4 / 124.7 / 125.0

.. list-table:: Timing by stage, ps
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
   * - tree, before repair
     - -132.2
     - 
     - 
   * - tree, after repair
     - +1.8
     - 0
     - +9.9
   * - global route, after repair
     - +0.26
     - 0
     - +9.99

Global route took 808 s with no overflow (22.5% of tracks, M3 43.0%, M6
0.2%), 491,182 um of wire, and found no antenna violation. Its repair added 13
setup and 116 hold buffers.

Detailed route and finish
-------------------------

Detailed routing took 89 minutes (5,366 s with fill cells), from 18,844
violations after the first pass to none after the eighth:

.. list-table:: Router violations by pass
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 and 6
     - 7
   * - violations
     - 18,844
     - 2,110
     - 1,436
     - 41
     - 7
     - 6
     - 0

The router's antenna check found no violation, and 385,014 um of wire were
routed. The flow's final report, with parasitics extracted by OpenRCX and read
once for both corners, gave:

.. list-table:: Final report of the flow
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS
     - +5.04 ps, 0
   * - hold WNS, TNS
     - -0.21 ps, -0.21 ps (one endpoint, inside the 10 ps repair margin)
   * - instances
     - 65,676 (6,973 flops, 41,144 logic, 6,887 repair buffers, 651 clock
       buffers, 481 clock inverters, 8 clock gates, 3,465 taps, 16 banks)
   * - standard cell area
     - 8,023.6 um2, utilization 55.4% with the banks
   * - fill cells
     - 82,779

The GDS was written by the flow's KLayout merge, with the banks' views left
empty as the kit ships them.
