Release 1.2: cluster trial
==========================

Run trial12-1 takes the release 1.2 cluster, with the register clock gates
of the run record "Release 1.2: clock gating estimate", through the flow of
release 1.1 at its 15 ps hold margin, with each scan chain's first and last
flop kept in place by the leaf order. Synthesis ran at 4 threads and every
later stage at 8 (placement and the tree at 4), in a build folder of its own.
It answers three questions before the full build: the cluster's width at 52%,
the clock tree with a second gate level, and the hold lost between the tree
step's repair and extraction on that tree.

Outline
-------

Synthesis of the 1.2 cluster gives 51,484 cells and 6,295.2 um2, where
release 1.1 gave 59,171 and 7,075.3 um2. The 104 new gates replace about
3,900 hold multiplexers, and 780 um2 of cells leave, more than the 300 to
450 um2 that the plan expected, since the generator's counters, the packer's
readback word and the selects that synthesis had merged into the registers'
input logic went too. At the old width of 92.286 um the starting utilization
would be 49.33%, outside the 52 +- 1% that the target check holds.

The width is derived as in release 1.0. The synthesized cells and the sixteen
banks (7,865.1 um2) at 52% need a core of 27,231 um2, which at the column's
311.04 um is 87.549 um, and the nearest whole site gives 87.534 um (1,621
sites of 0.054 um, 52.01%). The top's outline follows from the abstract by
its usual rule:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.1
     - release 1.2 (trial12-1)
   * - cluster die
     - 92.286 x 315.36 um (29,103 um2)
     - 87.534 x 315.36 um (27,605 um2)
   * - starting utilization
     - 52.05%
     - 52.01%
   * - cluster pitch at the top
     - 102.288 um
     - 97.536 um
   * - channels between clusters
     - 10.002 um
     - 10.002 um
   * - block die
     - 400.032 x 358.992 um (143,608 um2)
     - 381.024 x 358.992 um (136,784 um2)
   * - aspect
     - 1.114
     - 1.061

Both die areas stay under the specification's goals (29,104 and 143,609
um2). The pin plan was written again from the top's floorplan on the trial's
abstract (run pins-12-1, ``scripts/pin_plan.tcl`` on ``2_floorplan.odb``) and
its check passes: 264 pins on the south edge and 123 on the west edge in the
plan's order, clk and rst_n centered at 190.524 um.

Clock tree
----------

The tree builder gives each lane's twelve gates a tree of their own below the
lane's gate, and it balances the lane's register tree against each gate's
clock plus the subtree below it. With the gates placed beside their groups,
the gates' tree takes 115 to 170 ps from the lane's gate, and every register
of the cluster then waits for it:

::

   clock latency flops   slow  pins  6973 min   274.4 mean   288.2 max   301.1   (1.1, clean-signoff-2)
   clock latency gates   slow  pins     8 min   151.5 mean   160.4 max   169.4
   clock latency flops   slow  pins  6973 min   369.2 mean   394.0 max   436.0   (1.2, trial12-1)
   clock latency gates   slow  pins   112 min   173.0 mean   309.2 max   359.6

These are the tree step's own lines, before repair, with its clock wire
estimate. By gate level on the tree step's result (``4_cts.odb``, M5
estimate):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - registers
     - count
     - slow-corner clock arrival, ps (min, mean, max)
   * - on the cluster's trunk (no gate)
     - 348
     - 405.7, 421.3, 431.2
   * - below a lane's gate
     - 2,560
     - 429.3, 440.6, 468.6
   * - below a group's gate
     - 4,065
     - 415.0, 445.2, 479.3
   * - the lanes' gates
     - 8
     - 207.7 to 260.4
   * - the groups' gates
     - 104
     - 340.1 to 397.9

The insertion delay grew by about 106 ps and the spread over the registers
from 27 to 67 ps at the tree step, against a budget of 43 ps (1.1's 33.0 ps
skew in sign-off plus 10). The tree step's setup before repair fell from
0 to -44.7 ps, most of it on the lane gates' enables, which now have about
200 ps less of the cycle than a register path. Repair met setup at the tree
step and at global route (+0.67 ps, ``g_lane[1].u_lane/u_clock_gate/u_icg/ENA``),
and hold repair at the tree step took 4,101 buffers where release 1.1 took
2,849.

Settings of the tree builder were tried on the trial's placed database
(runs ctsexp-1 to -5, the tree alone with the M5 estimate):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - setting
     - registers' slow-corner arrival
   * - as built
     - 405.7 to 477.8 ps, spread 72.0 ps
   * - ``-balance_levels``
     - unchanged
   * - ``-no_insertion_delay``
     - 213.7 to 456.0 ps: the trunk's registers are no longer balanced
   * - ``-macro_clustering_size 2 -macro_clustering_max_diameter 20``
     - 405.1 to 460.1 ps, spread 54.9 ps
   * - ``-macro_clustering_size 20 -macro_clustering_max_diameter 200``
     - the tree builder stopped with a crash

A probe that moved the 96 lane-level group gates onto their lane gate's
location before the tree (run ctsexp-6, with a detailed placement after the
move) gave the same arrivals to 0.1 ps as the same script without the move
(registers 408.2 to 456.8 ps), so either the placement put the gates back or
the builder does not use their place. This was not traced.

None of the settings keeps the 1.1 skew. The plan asks for each gate to drive
its group through its own small subtree and for the tree to be balanced across
the gate levels, so that a gated group and the lane's other registers keep
the 1.1 skew. The stock builder does neither with a second gate level, so a
tree step of the project's own is needed before the full build.

Hold
----

Hold at the fast corner by path class, worst slack in ps (endpoints under
10 ps):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - class
     - tree step, 1.1
     - tree step, 1.2
     - global route, 1.1
     - global route, 1.2
   * - scan link
     - 14.96 (0)
     - 14.90 (0)
     - 15.14 (0)
     - 15.01 (0)
   * - bank input
     - 15.03 (0)
     - 14.99 (0)
     - 15.45 (0)
     - 15.40 (0)
   * - register to register
     - 15.34 (0)
     - 15.04 (0)
     - 15.37 (0)
     - 15.20 (0)
   * - port
     - 15.22 (0)
     - 15.02 (0)
     - 16.54 (0)
     - 19.05 (0)

The routed trial was read by the count's scripts (run count12-1, the fast
corner alone), and the hold lost between the estimate and extraction was
taken endpoint by endpoint over the endpoints within 40 ps of failing, as in
release 1.1:

::

   hold compare: corner fast, endpoints under 40 ps in the first table, ps
   class      count loss mean     p90     p99     max   launch     data  capture    check
   bank        1407     -7.14   -2.18   -0.02    2.37    -4.97    +4.45    -8.61    +0.95
   register    1356     -5.08    0.25    2.65    7.51    -2.38    +3.87    -4.09    +0.50
   scan        6939     -1.17   -0.01    1.89    9.21    -5.06    +1.58    -5.05    +0.41
     loss   9.21  launch  -9.90  data  +2.13  capture  +0.26  check  +1.18  scan     u_spike_packer/gather_word[5]$_DFF_P_/SI

The largest loss is 9.21 ps on a scan link, where the 1.0 tree left 4.9 ps,
and most of it lies in the launch clock, which the estimate puts up to 10 ps
late on the new gate levels. The routed worst by class is 12.78 ps on scan
links, 15.38 ps at the banks, 14.03 ps between registers and 9.43 ps at the
ports (``cmd_data[14]`` to ``pin_data[14]``), against 14.90, 14.68, 15.47 and
14.63 ps at the tree step. The cluster's margin is therefore set to the 10 ps
target plus 9.21 ps, rounded up to 20 ps (flow/common/cts.mk), for the full
build.

Repair buffers
--------------

The repair count of the routed trial (run count12-1) gives 6,338 repair
buffers, under the budget of 7,000, and 55,494 placed instances without fill
and taps (release 1.1: 5,475 and 60,823):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - cause
     - release 1.1
     - trial12-1
   * - placement's slew, setup and port buffers
     - 2,578
     - 2,126
   * - bank input hold
     - 599
     - 371
   * - scan link hold
     - 616
     - 1,301
   * - register to register hold
     - 1,427
     - 2,127
   * - port hold
     - 240
     - 387
   * - setup after placement
     - 15
     - 26

The hold buffers rose where the tree's spread grew: scan links and register
paths between the gate levels.

Sign-off checks on the trial
----------------------------

Run trial12-signoff is ``signoff run -j 4 --only
power,corners,parasitics,slack,clocks,electrical`` at nc_cluster on the
trial's routed database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (cluster-signoff-6)
     - trial12-1
   * - setup, slow corner
     - +11.18 ps
     - +12.54 ps
   * - hold, fast corner (target at least +10 ps)
     - +11.91 ps
     - +9.43 ps
   * - clock insertion, slow corner
     - 273.1 ps
     - 380.6 ps
   * - clock skew (budget 43 ps)
     - 33.0 ps
     - 65.7 ps
   * - clock slew, typical corner
     - 23.4 ps
     - 32.9 ps
   * - power on the workload, 980 ps, typical
     - 87.61 mW
     - 81.91 mW
   * - of it apart from the memories (budget 15.39 mW)
     - 17.39 mW
     - 11.70 mW
   * - sequential, clock network, combinational
     - 7.73, 5.92, 3.75 mW
     - 4.30, 3.83, 3.58 mW

The power budget is met on the trial, 5.69 mW below release 1.1 where the
estimate gave 6.62 mW. The electrical check fails: 81 pins in lane 1's
generator and lane logic see 348 ps at the slow corner against the 320 ps
limit, all on one net, which the flow's repair left. The hold target is
missed by 0.57 ps at the ports, at the 15 ps margin that the trial used, and
the skew is 22.7 ps over its budget.

What the trial decides
----------------------

The RTL, the width, the outline and the pin plan of release 1.2 stand, and
the cluster's margin for the full build is 20 ps. The full build waits for a
tree that keeps the skew within 43 ps with the second gate level and for the
slew on lane 1's net, so the rebuild of both levels, the 943 ps rounds and
sign-off of release 1.2 were not run.
