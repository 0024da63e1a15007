Release 1.1: hold repair and power
==================================

Release 1.0 met timing with 11,977 repair buffers in each cluster, 18% of its
67,325 placed instances without fill and taps. Release 1.1 keeps the RTL,
ports, pins, memories, outline, clocks, modes and limits of release 1.0 and
changes how the tree step repairs hold. Its wire estimate is fitted to the
extraction of the 1.0 routed cluster, its margin follows from what that fit
leaves, and the scan chains are ordered by clock leaf once the tree is built.
Figures are in ps at the fast corner unless a line says otherwise.

Counts on the 1.0 databases
---------------------------

Run count-1 rebuilt release 1.0 with ``make core-final`` at commit cb5eaca on
8 threads, into a build folder of its own. Every stage repeated the records of
release 1.0: the tree step's repair added 9,326 instances, the setup ECO left
+5.67 ps of setup and +12.43 ps of hold, and the top had 3,070 repair buffers.
The counting scripts (scripts/repair_count.tcl, scripts/hold_classes.tcl,
scripts/hold_compare.py and scripts/power_breakdown.tcl, which ``make count``
runs on a built level) then read the saved database of each stage.

A buffer's stage is the first database that holds it, and its cause follows
from its name and its loads. Placement's buffers are named ``place*``, its
port buffers ``input*`` and ``output*``, and the repair's hold buffers
``hold*``. A hold buffer counts for a bank input when a bank pin is among the
loads behind it, for a port when an output port is among them or its chain
starts at an input port, for a scan link when its loads are scan inputs
alone, and between registers otherwise. A hold path's class is named the same
way from its endpoint and startpoint.

Repair buffers
--------------

.. list-table:: Repair buffers by stage and cause (runs count-1 and count-2)
   :header-rows: 1

   * - stage and cause
     - nc_cluster 1.0
     - nc_cluster 1.1
     - nc_core 1.0
     - nc_core 1.1
   * - placement, slew and setup
     - 2,413
     - 2,416
     - 1,132
     - 1,124
   * - placement, port buffers
     - 162
     - 162
     - 322
     - 322
   * - tree step, bank input hold
     - 818
     - 599
     - 13
     - 0
   * - tree step, scan link hold
     - 4,955
     - 603
     - 640
     - 139
   * - tree step, register hold
     - 3,279
     - 1,408
     - 34
     - 3
   * - tree step, port hold
     - 275
     - 239
     - 615
     - 573
   * - tree step, setup
     - 3
     - 0
     - 0
     - 0
   * - global route, hold (bank, scan, register, port)
     - 63 (1, 25, 36, 1)
     - 33 (0, 13, 19, 1)
     - 312 (2, 179, 37, 94)
     - 46 (0, 39, 5, 2)
   * - global route, setup
     - 9
     - 15
     - 2
     - 23
   * - repair buffers in all
     - 11,977
     - 5,475
     - 3,070
     - 2,230
   * - placed instances without fill and taps
     - 67,325
     - 60,823
     - 23,048
     - 22,208

The clock tree's own 675 buffers in a cluster and 280 at the top, and the
scan ports' buffers, are not repair buffers and are left out.

Hold by stage
-------------

Each stage is timed as the flow timed it when it repaired: the tree step with
its placement estimate (the M5 estimate in 1.0, the fitted one in 1.1), global
route with the global routes (routed again from the saved database for 1.0,
read in the stage itself for 1.1), and the routed database with its extracted
parasitics. The table gives the worst slack of each class and, after the
slash, the count of endpoints under 10 ps.

.. list-table:: nc_cluster, fast corner (runs count-1 and count-2)
   :header-rows: 1

   * - class
     - 1.0 tree step
     - 1.0 global route
     - 1.0 routed
     - 1.1 tree step
     - 1.1 global route
     - 1.1 routed
   * - scan link (6,969)
     - 24.74 / 0
     - 25.01 / 0
     - 12.43 / 0
     - 14.96 / 0
     - 15.14 / 0
     - 14.29 / 0
   * - bank input (1,744)
     - 24.63 / 0
     - 23.99 / 0
     - 22.06 / 0
     - 15.03 / 0
     - 15.45 / 0
     - 14.78 / 0
   * - register to register
     - 25.03 / 0
     - 25.00 / 0
     - 20.42 / 0
     - 15.34 / 0
     - 15.37 / 0
     - 14.71 / 0
   * - port
     - 25.82 / 0
     - 26.80 / 0
     - 15.39 / 0
     - 15.22 / 0
     - 16.54 / 0
     - 11.00 / 0

.. list-table:: nc_core 1.0, fast corner (run count-1)
   :header-rows: 1

   * - class
     - tree step
     - global route
     - routed
   * - scan link (4,181)
     - 9.99 / 1
     - 6.03 / 16
     - 2.35 / 87
   * - memory input (186)
     - 10.20 / 0
     - 0.77 / 7
     - 7.75 / 7
   * - cluster input (340)
     - 38.42 / 0
     - 37.89 / 0
     - 39.57 / 0
   * - register to register
     - 15.59 / 0
     - 9.26 / 1
     - 6.78 / 2
   * - port
     - 7.28 / 13
     - 10.72 / 0
     - -2.18 / 3

Ports are timed here by the level's own constraints, read again with the
built tree, and not by sign-off's port budgets and drivers. The top's worst
port path reads -2.18 ps here and +2.21 ps in sign-off (run core-signoff-5),
which times the ports by its own settings.

.. list-table:: nc_core 1.1, fast corner (run count-2)
   :header-rows: 1

   * - class
     - tree step
     - global route
     - routed
   * - scan link (4,181)
     - 10.19 / 0
     - 10.01 / 0
     - 4.83 / 23
   * - memory input (186)
     - 10.94 / 0
     - 16.12 / 0
     - 12.56 / 0
   * - cluster input (340)
     - 37.86 / 0
     - 41.54 / 0
     - 35.94 / 0
   * - register to register
     - 10.32 / 0
     - 12.49 / 0
     - 15.70 / 0
   * - port
     - 10.25 / 0
     - 10.86 / 0
     - -9.04 / 88

At the top the port class reads -9.04 ps here, where sign-off's worst hold of
the top is +2.60 ps (run core-signoff-6) and flat timing's worst is +2.48 ps in
shift mode. The difference lies in how the port budgets are counted from the
clock's arrival in this session; it was not traced further. The scan links
are the class that the count names at the top: 178 buffers instead of 819,
and 23 endpoints under 10 ps instead of 87.

What moves between the estimate and extraction
----------------------------------------------

Run fit-1 timed the 1.0 routed cluster twice more, with the tree step's
estimate in place of the extracted parasitics, and compared each hold
endpoint within 40 ps of failing. Each endpoint's loss (estimated slack less
extracted slack) splits into its launch clock, its data path, its capture
clock and its hold check.

::

   hold compare: corner fast, endpoints under 40 ps in the first table, ps
   class      count loss mean     p90     p99     max   launch     data  capture    check
   bank        1402     -2.07    1.24    3.94    9.45   -33.39    +1.28   -35.64    +1.46
   register    1783     -0.82    0.55    3.17   10.39   -30.41    +0.03   -31.71    +0.52
   scan        6596      0.02    0.85    3.02   15.07   -32.18    +1.59   -32.19    +1.61
     loss  15.07  launch -33.38  data  -6.80  capture -28.40  check  +3.30  scan  g_lane[1].u_lane/u_acc/add_word[17]$_DFF_P_/SI

The routed clock reaches every leaf about 32 ps sooner than the M5 estimate
says, so the average skew barely moves, but leaves gain by different amounts,
up to 10 ps apart. Chains of hold buffers run up to 8 ps faster routed than
estimated, because the estimate gives their short wires 0.173 fF a um. Both
effects made the estimate's hold up to 15 ps too good on single endpoints,
while its mean was no better than extraction's. Global route's estimate, read
in the same way, was up to 14.4 ps too good, almost all of it on scan links
across leaves.

The fit set the estimate's wire parasitics for the clock and for signals
separately, reading each candidate's full endpoint table against the same
extraction:

.. list-table:: Loss left by each estimate on the 1.0 routed cluster, ps (run fit-1)
   :header-rows: 1

   * - clock kohm/um, fF/um
     - signal kohm/um, fF/um
     - scan p99 / max
     - register p99 / max
     - bank p99 / max
   * - M5 layer (tree step of 1.0)
     - 0.0323, 0.173
     - 3.02 / 15.07
     - 3.17 / 10.39
     - 3.94 / 9.45
   * - 0.008, 0.1716
     - 0.0323, 0.173
     - 4.31 / 12.12
     - 4.25 / 8.40
     - 3.50 / 6.96
   * - 0.0193, 0.12
     - 0.0323, 0.173
     - 2.84 / 13.65
     - 3.16 / 6.03
     - 2.64 / 7.94
   * - 0.0193, 0.12
     - 0.02, 0.09
     - 1.84 / 4.77
     - 0.92 / 2.82
     - 11.29 / 13.11
   * - 0.0193, 0.12
     - 0.0323, 0.09
     - 1.78 / 4.87
     - 0.93 / 2.50
     - -0.67 / 0.36

Nine clock settings (resistance 0.008 to 0.0193, capacitance 0.08 to 0.1716)
all left 11 to 17 ps on some scan link, so the clock's scale alone does not
remove the loss. The signal capacitance does. The last row is taken: clock
wires at 0.0193 kohm and 0.12 fF a um, signal wires at 0.0323 kohm and
0.09 fF a um. It leaves at most 4.87 ps, on a scan link, and the cluster's
margin is the 10 ps target plus that, rounded up to 15 ps
(flow/common/cts.mk). The tree is still built on the M5 estimate, and the
fitted one is set only for the repair and the port budgets.

On release 1.1, the tree step's own table against the extracted database
lost at most 5.13 ps on a scan link, 2.86 ps between registers and 2.28 ps at
the banks, and the fitted estimate on the final database at most 5.82, 3.20
and 1.88 ps (run count-2). Both are a little over the 4.9 ps of the fit, and
the routed hold of +14.29 ps stayed 4.3 ps above the target.

Scan chains by clock leaf
-------------------------

The chains are stitched by location after global placement, before the tree
exists, and 3,066 of the cluster's 6,973 scan links joined flops of two
different leaves. flow/common/scan_leaf_order.tcl, run by the tree step's hook
after the tree is built and before repair, orders each chain's flops by leaf,
keeping every chain's flops, ends and length and each synchronizer's two
stages together. It left 627 links across leaves, one or two a leaf, and made
the cluster's scan wire 13% longer (11,672 to 13,222 um of link length).

Three trials through the tree step showed the saving before the full build:

.. list-table:: Trials, nc_cluster tree step and global route
   :header-rows: 1

   * - run
     - estimate
     - margin
     - leaf order
     - tree step added
     - scan link hold buffers
     - global route added
   * - cluster-full-2 (1.0)
     - M5
     - 25
     - no
     - 9,326
     - 4,955
     - 72
   * - hold-trial-1
     - M5
     - 10
     - yes
     - 943
     - 121
     - 52
   * - hold-trial-3
     - fitted
     - 15
     - no
     - 4,413
     - 2,064
     - not run
   * - hold-trial-2
     - fitted
     - 15
     - yes
     - 2,849
     - 603
     - 48

At the fitted estimate and a 15 ps margin, the leaf order saves 1,461 scan
link buffers and 1,564 buffers in all at the tree step. A direct link inside
one leaf still holds by only 15 to 54 ps at the fast corner (18 ps on the
median), so at a 25 ps margin most links take a buffer whatever their order.
Run hold-trial-2 is the flow of release 1.1, and its build went on to GDS as
run cluster-full-3.

The top takes the leaf order too: on the 1.0 top's tree database it cut the
links across leaves from 1,912 to 463 in its 18 chains and segments, with
every chain checked from end to end (run count-1).

Release 1.1 to GDS
------------------

Run cluster-full-3 is the build of hold-trial-2 taken on with ``make
cluster-final`` at 8 threads (the tree step and global route ran a second
time after a comment in flow/common/cts.mk changed, with the same counts).
Detailed routing took 36 minutes, from 1,507 violations after the third pass
to none after the seventh. The setup ECO swapped 5 cells to LVT:

::

   setup ECO before   slow setup WNS     4.43 TNS      0.00  hold WNS    27.64 TNS      0.00
   setup ECO before   fast setup WNS   271.31 TNS      0.00  hold WNS    14.29 TNS      0.00
   setup ECO after    slow setup WNS    11.17 TNS      0.00  hold WNS    27.64 TNS      0.00

Run full-signoff-1 was ``make signoff`` in the build folder of the release's
flow, on top of cluster-full-3. Its build of the top is run core-full-3
(tree step 714 instances added, with the chains ordered by leaf: 1,889 links
across leaves before, 462 after). Its steps and the runs that followed:

.. list-table::
   :header-rows: 1

   * - step or run
     - result
   * - cluster-signoff-5 (step nc_cluster)
     - SIGNOFF FAIL on the record alone: the cell area, 7,824.8 um2, lay
       outside 2% of the recorded 8,299.1. Setup +11.18 ps, hold +11.91 ps,
       87.61 mW, drop 0.31%, skew 33.0 ps, clock slew 23.4 ps. The area was
       then recorded (``--only placement --record``, both cluster
       configurations)
   * - cluster-release-3, cluster-signoff-6
     - SIGNOFF PASS, release true; SIGNOFF PASS (cluster-signoff-6, 29 passed)
   * - core-signoff-6 (step nc_core)
     - SIGNOFF FAIL on levels, because the cluster's run of the same step had
       failed, and OPEN on the mutant bar. Setup +3.50 ps, hold +2.60 ps,
       375.68 mW, drop 1.457%, clock slew 40.0 ps
   * - core-signoff-7
     - SIGNOFF OPEN, 30 passed, open: mutants (after cluster-signoff-6); figures as core-signoff-6
   * - flat_timing, scan_cluster, scan_core, fourstate, latency, targets,
       bump_sources
     - pass (flat func setup +11.17 ps, func hold +4.83 ps, shift hold +2.48 ps
       at the fast corner)
   * - cluster-raise-4, core-raise-4, cluster-raise-signoff-5, flat-raise-3
     - the first rounds: the cluster's signed off at hold +9.24 ps, under the
       10 ps target, and flat timing failed at 943 ps (-6.97 ps, below)

The top's worst setup path at 980 ps is now the one from cluster 3's chain 3
to ``scan_out[15]`` (+3.50 ps against +21.41 ps in release 1.0). The leaf
order made an accumulator register (``g_lane[4].u_lane/u_acc/add_word[15]``,
12 loads) the last flop of that chain, so it drives the chain's port buffer
at the cluster's south edge from inside lane 4, 147 ps at a 210 ps slew. The
chain order keeps each chain's ends but not its last flop; keeping the last
flop of each chain in place would restore the margin, and is left for the
next build.

Rounds to 943 ps
----------------

The first rounds (runs cluster-raise-4 and core-raise-4, as in release 1.0)
left the cluster's hold at +9.24 ps, on a scan link inside one leaf whose two
flops the round had both swapped to SLVT (``u_acc/write_data[29]`` to
``[30]`` in lane 7), and flat timing failed at -6.97 ps on the path above.
The top's round had timed ``scan_out`` with the ten cycles of a shift period,
which the flow's constraints give it while ``scan_en`` is free, where sign-off
and flat timing give it one cycle in functional mode. Two changes followed:
the cluster's swaps go back when they leave a path under 10 ps, its own hold
target (flow/raise/raise.mk; the top keeps 3 ps), and the raise constraints of
the top keep ``scan_out`` at one cycle in the round. A trial round on a copy
of the cluster (the same round as cluster-raise-5) showed the cluster's
change first.

.. list-table:: Rounds raise1 of release 1.1, before and after (ps; setup at the slow corner, hold at the fast corner unless named)
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - base at 943 ps
     - raise1 (runs cluster-raise-5, core-raise-5)
   * - nc_cluster setup WNS / TNS
     - -25.83 / -1,993.69
     - +7.27 / 0
   * - nc_cluster hold WNS, slow / fast
     - +27.64 / +11.00
     - +25.60 / +10.09
   * - nc_cluster instances touched
     -
     - 1,442 resized (Vt swaps; 1,494 swapped and 52 swapped back for hold),
       none added, removed or moved: 2.37% of 60,823 without fill and taps
       (budget 4%)
   * - nc_core setup WNS / TNS (cluster views of each column)
     - -32.80 / -91.73
     - +5.41 / 0
   * - nc_core hold WNS, slow / fast
     - +5.31 / -9.04 (both corners in one session)
     - +17.06 / +2.60 (judged one corner a session)
   * - nc_core instances touched
     -
     - 42 resized (Vt swaps), none added, removed or moved: 0.19% of 22,367
       without fill and taps (budget 6%)
   * - flat, func: setup WNS / TNS; hold slow / fast
     - not run at 943 ps
     - +5.41 / 0; +14.32 / +4.83
   * - flat, shift: setup WNS; hold slow / fast
     - not run
     - +4,319.67; +15.46 / +2.48
   * - SLVT share
     - 0
     - cluster 2.37%, top 0.19%, 2.19% of the core's cells with four clusters

One round a level was enough. The scan shift test on both rounds' netlists
passed (run scan-raise-3), and so did the SLVT check (run targets-raise-3).
Sign-off of the rounds: run cluster-raise-signoff-6 gave SIGNOFF PASS (30
checks, setup +7.27 ps, hold +10.09 ps, 90.11 mW, drop 0.33%),
cluster-raise-release-3 release true, and core-raise-signoff-4 SIGNOFF OPEN (31 passed, open: mutants; setup +5.41 ps, hold +2.60 ps, 386.57 mW, drop 1.50%).


Power
-----

Sign-off's power check writes each instance's power on the workload at
980 ps, typical corner (power/instances.tsv). scripts/power_breakdown.tcl adds
these up by group and by unit. Memories count at their Liberty power plus the
specification's estimates (1.1 mW a weight bank, 1.6 mW a state bank, 0.7 mW a
top memory). Repair buffers, the clock network and memories stay in their
group in the unit table, because repair puts many buffers at the top of the
hierarchy.

.. list-table:: nc_cluster power on the workload by group, mW (run count-1 on release 1.0, run cluster-signoff-5 on release 1.1)
   :header-rows: 1

   * - group
     - release 1.0
     - release 1.1
   * - memories (Liberty plus estimates)
     - 70.22
     - 70.22
   * - flops
     - 7.67
     - 7.73
   * - clock network (tree buffers, clock gates, memory clock buffers)
     - 5.74
     - 5.74
   * - combinational logic
     - 2.83
     - 2.94
   * - repair buffers
     - 1.50
     - 0.98
   * - apart from the memories
     - 17.73
     - 17.39
   * - in all
     - 87.95
     - 87.61

.. list-table:: nc_cluster logic and flops by unit, release 1.1, mW
   :header-rows: 1

   * - unit
     - in all
     - of it flops
   * - accumulator (8 lanes)
     - 5.23
     - 3.28
   * - lane FIFO
     - 2.17
     - 2.11
   * - generator
     - 2.15
     - 1.45
   * - packer
     - 0.64
     - 0.64
   * - spine and cluster ports
     - 0.43
     - 0.24
   * - lane control
     - 0.05
     - 0.01

At the top (runs count-1 and core-signoff-6), the top's own 25.24 mW (1.0:
25.24 mW) is 16.21 mW of memories, 5.19 mW of flops (egress 2.24, ingress
1.80, broadcast 0.86, register port 0.29), 3.54 mW of clock network, 0.17 mW
of logic and 0.13 mW of repair buffers (1.0: 0.14 mW). The four clusters add
their own runs' power.

Outside the memories the largest group is the cluster's flops, 7.7 mW, 44%
of the 17.4 mW. Each lane's one clock gate is open whenever the lane holds
work, which is nearly all of the workload, so every flop of a busy lane takes
its clock: the accumulator's pipeline and forwarding registers (3.3 mW), the
FIFO's four 75-bit entries (2.1 mW), which load only on a push, and the
generator's (1.5 mW). Gating the registers that load on an enable, in groups
by enable (the FIFO entries, the accumulator's forwarding slots, the packer's
buffer), would remove most of their clock power and that of the leaves that
feed them; the clock network's 5.7 mW would fall with it. That change needs
RTL or synthesis work and is not part of release 1.1.

What was not run
----------------

Release 1.1 was not built by ``make signoff`` from a clean checkout; run
full-signoff-1 ran it in the build folder that the trials had filled, with
every stage's stamp matching its inputs. The base at 943 ps was not timed
flat. The comparison of the estimate with extraction covers the cluster only;
the top kept its 1.0 estimate. The counts of repair buffers by cause rest on
the buffers' names and loads, as described above, and were not checked
against the repair's own logs beyond their totals (9,326 and 2,849 at the
tree step, 63 and 33 hold buffers at global route).
