Release 1.2: the clock tree on one gate level
=============================================

The release 1.2 trial (run record "Release 1.2: cluster trial") hung each
lane's twelve group gates below the lane's gate, and the stock tree builder
spread the registers over 72.0 ps at the tree step and 65.7 ps in sign-off.
These runs trace the probe that moved the gates, try the cluster with every
gate on one level, and add a balancing step after the tree. Every run starts
from the trial's placed database (``3_place.odb`` of trial12-1), builds the
tree with the flow's settings and hooks at 8 threads, and reads arrivals at
the slow corner on the repair's fitted wire estimate (clock 0.0193 kohm and
0.12 fF a um), midway between early and late, as the port budgets read them.

Where the builder puts a gate
-----------------------------

Run ctsexp-6 moved the 96 group gates onto their lane gate's place, ran a
detailed placement, and built the tree alone. It did change the arrivals, but
through the detailed placement and not the move: the placement flipped 1,666
registers and 12,740 other cells back from the placer's mirroring (run
trace-8), and the same move without it matches the unmoved run in every
arrival (trace-7). The builder then puts every gate back where it wants it,
whatever its placed location:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run (lane 1's fire and first word gate)
     - fire gate after the tree
     - path wire from the lane gate
     - lane gate to the fire gate's CLK
   * - trace-1, as placed
     - (27.701, 101.249)
     - 72.8 um
     - 145.2 ps
   * - trace-3, both gates moved 35 um
     - (27.701, 101.249)
     - 72.8 um
     - 145.2 ps
   * - trace-4, their 84 registers moved 35 um
     - (62.701, 101.249)
     - 108.3 um
     - 160.5 ps

The builder takes a gate's location from the sinks of its output net: it
places the gate on the first buffer of that net's tree, at the centre of the
sinks' bounding box (the FIFO slot 0 push gate of lane 1 lands at (27.323,
127.439), the box's centre, where the registers' centroid is (28.08,
133.64)). A gate can therefore only be moved by moving its registers, or
after the tree is built.

Every gate on one level
-----------------------

The probe connects each group gate's clock pin to the net that feeds its
lane's gate and ANDs the lane gate's enable net into its enable (an
AND2x2 beside the gate, 96 in all, run probe13-1 and its report run
probe13-2), then builds the tree alone. With the gates' insertion delay
counted, as the stock builder does, the spread grows to 111.3 ps. The builder
puts the 112 gates on a macro tree of their own and evens out their subtrees
with delay buffers on shared branches, so gates of one branch get one delay
whatever their subtree: group gates' clock pins range from 220.6 to 338.0 ps.

A balancing step of the project's own (``flow/common/tree_balance.tcl``)
follows the tree. It groups the registers by the gate above them (or the
trunk), and then by leaf net, and brings each group to one target, the mean
arrival of all the registers before the step. An early group gets BUFx12
buffers in series ahead of its gate's clock pin or its leaf's registers. A
late group is hung higher on its own branch, on the net that leaves it
nearest the target, and never on a gate's output. Unloaded buffers are then
removed. On the stock tree it reached 61.0 ps (run probe13-5): raised gates
piled onto the few delay buffers of the macro tree (25 gates on one), whose
long wires made them late again.

Built with ``-no_insertion_delay``, the tree takes the gates as plain sinks
beside the trunk's 348 registers. Every group then lies below the target by
its gate's subtree (trunk 239.1 ps, group gates' registers about 303 ps, lane
gates' 354 to 362 ps, packer 397 to 405 ps), and the step has mostly to add
delay (run probe13-6):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - slow corner, ps
     - stock, one level (probe13-1)
     - stock and balancing (probe13-5)
     - plain sinks and balancing (probe13-6)
   * - all 6,973 registers
     - 299.3 to 410.6, spread 111.3
     - 323.0 to 384.0, spread 61.0
     - 305.8 to 332.3, spread 26.5
   * - trunk (348)
     - 339.7 to 363.4
     - 339.7 to 363.4
     - 305.6 to 329.1
   * - below the lane gates (2,560)
     - 306.8 to 348.0
     - 327.1 to 350.0
     - 321.3 to 335.3
   * - below the group gates (3,728)
     - 299.3 to 410.6
     - 323.0 to 384.0
     - 306.1 to 332.3
   * - below the packer's gates (337)
     - 367.9 to 376.7
     - 347.2 to 353.4
     - 306.9 to 313.1
   * - lane gates' clock pins
     - 185.7 to 220.1
     - 200.7 to 222.0
     - 198.9 to 204.2
   * - group gates' clock pins
     - 220.6 to 338.0
     - 240.1 to 309.3
     - 231.8 to 262.7
   * - buffers added by the step
     - -
     - 46
     - 111

The spread of 26.5 ps is within the 36.7 ps that the tree step is judged
against (43 ps less the 6.3 ps that release 1.1 gained between its tree step
and sign-off), and below release 1.1's 26.7 ps at the same step. The mean
insertion is 320.4 ps, where the trial read about 440 ps. At the fast corner
the registers lie between 186.8 and 207.4 ps.

``report_clock_skew`` on the same estimate reads 177.7 ps of setup skew,
because it counts the gating checks: its worst pair launches at
``spine_valid[1]`` (344.9 ps) and captures at lane 6's gate clock pin
(186.5 ps). It is not a skew between registers, and the sign-off skew is
read from the full build.

The flow now builds the cluster's tree this way (``CTS_ARGS`` and
``TREE_BALANCE`` in ``flow/common/cts.mk``). The top keeps the stock builder,
which balances its hardened clusters by their insertion delay.

Enable setup before repair
--------------------------

Worst setup slack at the gates' enables after the tree and before any repair,
in ps. The 943 ps column times the same database with the period changed.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - gates
     - probe13-1, 980
     - probe13-1, 943
     - probe13-6, 980
     - probe13-6, 943
   * - lane gates (8)
     - -61.31
     - -104.12
     - -46.73
     - -84.00
   * - group gates (96)
     - -41.93
     - -84.74
     - -53.28
     - -90.55
   * - packer gates (8)
     - met
     - met
     - +492.32
     - +455.32

The worst of each is in lane 1 (its lane gate, and its FIFO slot 0 push gate
in probe13-6). A gate's enable is checked at its clock pin, which sees the
clock one subtree earlier than the registers that launch the enable, about
130 ps for a lane gate and 80 ps for a group gate. The trial's two levels
read -44.7 ps before repair and +0.67 ps after it at 980 ps, so the repair at
the tree step has about as much to do as on the trial. At 943 ps these paths
are what the rounds have to win back.

Lane 1's slew
-------------

The trial's sign-off failed its electrical check on 81 pins of
``g_lane[1].u_lane/net5217`` at 348.2 ps against 320 ps. The net is one
branch of the buffer tree on ``head[0]``, bit 0 of lane 1's FIFO head
pointer, driven by ``place5218`` (BUFx5), with 99 loads in the FIFO's read
multiplexers and 76.3 um of routed wire. It is a data net. No design repair
saw the miss, because it came after the last one:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - stage (run)
     - loads
     - estimate
     - worst slew, ps
     - pins over
   * - placement, after repair (trace-10)
     - 60
     - placement
     - 155.9
     - 0
   * - tree step (trace-11)
     - 60
     - placement
     - 152.6
     - 0
   * - global route, before its timing repair (trace-14)
     - 60
     - global route
     - 198.7
     - 0
   * - global route, written (the stage's report)
     - 99
     - global route
     - 337.4
     - 45
   * - routed (trace-9, and sign-off)
     - 99
     - extraction
     - 348.2
     - 81

The global-route stage repairs slew first and timing after. Its timing repair
removed eight buffers, among them ``place5217`` (BUFx2), whose 40 loads then
joined net5217. Every lane has the same pointer tree (380 to 385 inputs on
``head[0]``), and only lane 1 lost a branch buffer. Repairing slew again on
that state inserts one buffer and brings the branch to 177.1 ps (trace-16).
The global-route hook now runs the design repair again after the stage's
timing repair, with an incremental global route around it.

What was not run
----------------

The balancing step has been run only on the trial's placed database, with the
AND gates of the probe rather than the RTL's own. The RTL change that puts
every gate on one level (each group gate on the free clock with the lane's
``accept || busy`` in its enable) was synthesized but not placed here. The
routed result of the slew repair, and the sign-off skew of the new tree, come
from the full build.
