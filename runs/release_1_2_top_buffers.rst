Release 1.2: the top's repair buffers
=====================================

The top of release 1.2 (nc_core with its four hardened nc_cluster blocks)
has 52 clock gates of its own, 50 on ``clk`` and 2 on ``reg_clk``. The top of
release 1.1 had none. The count of the 1.2 top (run count15-1) found 4,202
repair buffers against 2,230 in release 1.1 (run count-2). The runs below
trace that growth on run clean16-1, the clean build of release 1.2 at commit
dd91eb9. Its stage databases repeat count15-1's figure in every stage and
class (run topbuf-1), and they stand for the released top. Figures are in ps
at the fast corner unless a line says otherwise.

Repair buffers by stage
-----------------------

.. list-table:: nc_core repair buffers by stage and class (run count-2 for 1.1, runs count15-1 and topbuf-1 for 1.2)
   :header-rows: 1

   * - stage and class
     - 1.1
     - 1.2
     - change
   * - global placement and placement, slew and setup
     - 1,124
     - 788 (767 and 21)
     - -336
   * - global placement, port buffers
     - 322
     - 322
     - 0
   * - tree step, bank input hold
     - 0
     - 399
     - +399
   * - tree step, scan link hold
     - 139
     - 853
     - +714
   * - tree step, register hold
     - 3
     - 951
     - +948
   * - tree step, port hold
     - 573
     - 774
     - +201
   * - tree step, setup
     - 0
     - 5
     - +5
   * - global route, hold (bank, scan, register, port)
     - 46 (0, 39, 5, 2)
     - 109 (0, 55, 48, 6)
     - +63
   * - global route, setup
     - 23
     - 1
     - -22
   * - repair buffers in all
     - 2,230
     - 4,202
     - +1,972
   * - placed instances without fill and taps
     - 22,208
     - 18,207
     - -4,001

The growth is hold repair at the tree step, 2,262 buffers more (715 to
2,977), and every hold class grew there. Placement inserted 336 fewer buffers
for slew and setup on the smaller netlist, and global route 41 more in all.
The 925 tree buffers and the 20 scan port buffers are left out, as in release
1.1. The counts record of release 1.2 gives 1,109 buffers at global placement,
which includes those 20 scan port buffers. The total counts 1,089 there.

The top's two trees
-------------------

The stock builder counts a clock gate's insertion delay as it counts a
block's. It therefore hangs the 50 ``clk`` gates on its macro tree beside the
four cluster pins, below ``clkbuf_0_clk``, and puts the 483 ungated ``clk``
registers on its register tree behind 15 delay buffers (``delaybuf_61_clk`` to
``delaybuf_75_clk``). The memory hook then hangs the five memory clock pins on
the register tree as well, from ``clknet_1_1_0_clk_regs``. ``reg_clk`` is built
the same way. The two trees of a clock meet at its port and nowhere else.

.. list-table:: Clock sinks of the tree database by tree (run topbuf-2), and their fast-corner arrival midway between early and late, ps (run topbuf-4)
   :header-rows: 1

   * - tree
     - ``clk`` sinks
     - ``reg_clk`` sinks
     - ``clk`` arrival
   * - macro tree (``clkbuf_0_clk``, ``clkbuf_0_reg_clk``)
     - 50 gates, 3,587 gated registers, 4 cluster pins
     - 2 gates, 75 gated registers
     - gates' clock pins 220.6 to 286.0, gated registers 300.5 to 338.4,
       cluster pins 157.5 to 173.2
   * - register tree (``delaybuf_61_clk``, ``delaybuf_0_reg_clk``)
     - 483 registers, 5 memory clock pins
     - 52 registers
     - registers 301.9 to 368.9, memory clock pins 332.7 to 350.2

A gate's registers stand within 2.0 ps of each other on the median (16.7 ps
at most, below ``u_ingress/g_backlog[0]``'s gate), and the 50 groups' means
lie between 305.6 and 337.2 ps. On this database the earliest clock pins of
the count's insertion table, near 136 ps at the slow corner, are the 127
registers of ``reg_clk`` (136.4 to 140.0 ps, run topbuf-4).

Release 1.1 had no gate at the top. Its registers and memories therefore
shared the register tree, and only the cluster pins stood on the macro tree.
This follows from its RTL and from the top's tree settings, which did not
change from release 1.0 (run core-full-2 hung the memories on
``clknet_4_2__leaf_clk_regs``). No 1.1 database was read.

Where the tree step's hold buffers go
-------------------------------------

Run topbuf-3 timed the tree database as the tree step's repair timed it, with
both corners loaded, the M5 clock estimate and the constraints read again
after the tree. It reads worst hold +9.12 ps and worst setup -0.02 ps, as the
step's own log does. For each of the 2,977 hold buffers it took the worst
fast-corner hold path through the buffer. A pair below names the trees that
hold the path's launch and capture clock pins.

.. list-table:: Tree step hold buffers by path pair and by the count's class (run topbuf-3)
   :header-rows: 1

   * - path pair
     - bank input
     - register
     - scan link
     - port
     - all
   * - into a memory, launched on the macro tree
     - 363
     - 658
     - 0
     - 0
     - 1,021
   * - into a memory, launched on the register tree
     - 36
     - 45
     - 0
     - 0
     - 81
   * - register to register, between the trees
     - 0
     - 163
     - 252
     - 0
     - 415
   * - register to register, between two gates
     - 0
     - 84
     - 576
     - 0
     - 660
   * - register to register, on the register tree
     - 0
     - 0
     - 13
     - 0
     - 13
   * - register to register, below one gate
     - 0
     - 0
     - 12
     - 0
     - 12
   * - input port to register
     - 0
     - 1
     - 0
     - 774
     - 775
   * - from or to a cluster pin
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     - 399
     - 951
     - 853
     - 774
     - 2,977

The count names a buffer by the loads behind it through further buffers
only. 703 buffers of its register class drive logic that feeds a memory's
write data or address, and 1,102 buffers in all serve paths into the three
memories. The scan links show the pattern most plainly. Buffers are counted
here by the endpoint of their worst path.

.. list-table:: Scan links of the tree step's hold table by pair (run topbuf-3)
   :header-rows: 1

   * - pair
     - links
     - links with a buffer
     - buffers
   * - below one gate
     - 3,137
     - 12
     - 12
   * - on the register tree
     - 472
     - 11
     - 13
   * - between two gates
     - 460
     - 365
     - 604
   * - between the trees
     - 106
     - 91
     - 273

Why these paths take buffers
----------------------------

Run topbuf-5 read the full clock paths of the worst hold path at the 1,008
buffered endpoints and at a sample of the others. Where launch and capture
share a stretch of tree, the clock reconvergence pessimism (CRPR) credit
gives back the derate on that stretch. Where they part at the port there is
no credit, and the constraints' early and late derates (0.95 and 1.05 on cells
and nets) stand in full. At the fast corner they move a clock pin about 6%
from its midway arrival each way, about 40 ps between launch and capture on
two paths of some 320 ps. The midway arrivals themselves agree within a few
ps on the median of these paths, so the buffers pay for derate rather than
for skew between the gated subtrees.

.. list-table:: Worst fast-corner hold paths after the tree step's repair, medians in ps (run topbuf-5, midway arrivals from runs topbuf-3 and topbuf-4)
   :header-rows: 1

   * - pair
     - endpoints
     - shared clock path
     - midway skew
     - late capture less early launch
     - CRPR credit
     - left after credit
   * - scan links below one gate, unbuffered
     - 150
     - 301.8
     - 0.0
     - 41.7
     - 41.5
     - 0.1
   * - scan links on the register tree, unbuffered
     - 150
     - 303.2
     - 0.0
     - 39.5
     - 39.2
     - 0.2
   * - between two gates, buffered
     - 420
     - 219.4
     - 0.8
     - 43.2
     - 28.7
     - 13.5
   * - between the trees, buffered
     - 213
     - the port
     - 2.0
     - 42.1
     - 0
     - 42.1
   * - into a memory from the macro tree, buffered
     - 155
     - the port
     - 24.4
     - 64.1
     - 0
     - 64.1
   * - input port to register, buffered
     - 172
     - none
     -
     - 44.2
     - 0
     - 44.2

Midway skew is the capture pin's midway arrival less the launch pin's. What is
left after the credit must be covered by the data path, beside the hold time,
the 8 ps uncertainty and the repair's 10 ps target. A BUFx2 of the repair
adds 11 to 15 ps on the paths read, and a scan link between the trees took
three on average (273 buffers on 91 links). Two scan links of the ingress
backlog show the difference. The first leaves backlog entry 2 for the port
register ``flit_body[47]`` on the register tree, with midway arrivals of
323.25 and 322.88 ps, and took three buffers:

::

   10.35   10.35 ^ clk (in)
   18.96   29.31 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
   12.10  251.71 ^ u_ingress/g_backlog[2].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
    0.35  302.47 ^ u_ingress/g_backlog[2].events[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          370.38   data arrival time
    7.66    7.66 ^ clk (in)
   17.53   25.19 ^ delaybuf_61_clk/Y (BUFx12_ASAP7_75t_L)
    1.54  342.64 ^ u_ingress/flit_body[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    8.00  350.64   clock uncertainty
    0.00  350.64   clock reconvergence pessimism
    6.08  356.72   library hold time
          13.66   slack (MET)

The second runs from ``g_backlog[2].events[6]`` to ``events[12]`` below the
same gate. Its clocks read 303.8 ps early and 345.4 ps late, much as the
first's, but the credit is 41.5 ps and it holds by 17.4 ps with no buffer.

Into the memories
~~~~~~~~~~~~~~~~~

The 1,102 buffers on memory paths stack three terms. The memories' inputs
have a library hold time of 50 ps, the memory clock pins stand at or after
the registers that write them, and most of those registers are gated on the
macro tree, where their paths take no credit. The memory hook aims each pin
at its nearest leaf, and the tree step's log reads those leaves late, 573.4
to 592.6 ps at the slow corner against the ``clk`` registers' mean of
539.5 ps:

::

   tree top after        clk      registers  4070 min  508.3 mean  539.5 max  591.1 spread  82.9 ps
   tree: memory pin u_spike_buffer/u_ram/wclk on memory_clknet_3, fed from clknet_1_1_0_clk_regs (leaf registers at 592.6 ps)

.. list-table:: Memory paths and their writers at the fast corner, midway arrivals in ps (runs topbuf-3 and topbuf-4)
   :header-rows: 1

   * - memory pin
     - arrival
     - launching group
     - group mean
     - buffers
   * - ``u_spike_buffer/u_ram/wclk``
     - 332.7
     - egress stage register (``u_egress/u_stage_gate``)
     - 307.8
     - 488
   * - ``u_event_queue/u_ram/wclk``
     - 332.9
     - ingress staging head (``u_ingress/u_stage_gate``)
     - 332.4
     - 367
   * - ``u_layer_table/u_ram/clk``
     - 350.2
     - register port table access (``u_regport/u_table_gate``)
     - 315.2
     - 145
   * - any of the three
     -
     - other gates (21) and the register tree (81)
     -
     - 102

Release 1.1 had no bank input buffer and 3 register buffers at the tree
step, and its memory input class held there at +10.94 ps (run count-2), with
the memories on the tree of the registers that write them.

Input ports
~~~~~~~~~~~

The 775 port buffers sit on 172 input-port endpoints, 168 of them on the
register tree. The budgets take their reference from
``u_ingress/g_backlog[1].events[37]`` on the macro tree, whose midway arrival
lies 4.4 ps before the median of those port registers. The paths still keep
44.2 ps, because an input delay with a reference pin gets no CRPR credit in
this timer. All 317 input-port paths read showed 0, including those whose
capture register sits below the reference's own gate with 267 ps of shared
clock. Release 1.1's port paths were timed by the same budgets and timer
and took no credit either, which fits its 573 port buffers. The rise to 774
agrees with the deeper tree, since the derate grows with insertion. The tree
step of clean16-1 puts the registers at a mean of 527.5 ps at the slow
corner, where the record of release 1.1 gives 419.7 ps. The rise was not
measured on 1.1.

What is not the cause
~~~~~~~~~~~~~~~~~~~~~

The top's repair target and estimate are the same in both releases, 10 ps
on the M5 clock estimate (``flow/common/cts.mk``). The cluster views'
clock-to-output does not enter, since no tree step buffer lies on a path
from or to a cluster pin (1,240 register endpoints launched by a cluster and
340 cluster inputs, none buffered). The gated subtrees' own insertion is not
the cause either. Between two gates and between the trees the midway skew of
the buffered paths is 0.8 and 2.0 ps on the median, and only the memories
stand apart by their arrival.

Global route
~~~~~~~~~~~~

Run topbuf-6 matched the 109 hold buffers of global route with that stage's
hold table. Its 55 scan link buffers split 18 between the trees, 23 between
two gates, 7 on the register tree and 7 below one gate, and its 6 port
buffers are on input ports. Of its 48 register buffers, 2 lie between the
trees and 46 drive logic, which was not traced to an endpoint.

Fix
---

The buffers follow from the split of each clock into two trees, not from the
repair. A top tree on which the gates, the ungated registers and the
memories share one trunk down to their leaves' parents would give these
paths their CRPR credit. One way is to build the top as the cluster is built,
with the gates as plain sinks beside the registers, and leave the cluster
pins to the top's own block step in ``flow/nc_core/tree_top.tcl``. The
memories would then be hung from the branch of the group that writes them.
Neither was tried, and the top's port skew and the clusters' alignment would
have to be read again on any such tree.

Runs
----

Every session read copies of run clean16-1's databases at one thread and
used at most 0.8 GB.

.. list-table::
   :header-rows: 1

   * - run
     - what it did
   * - topbuf-1
     - ``scripts/repair_count.tcl`` on the six stage databases of clean16-1,
       which gave 4,202 buffers with every stage and class as in count15-1
   * - topbuf-2
     - listed, with OpenDB alone, the 2,977 hold buffers first seen in the
       tree database against the placed one, classed as the count classes
       them, and every clock sink with its gate and the buffer below its
       clock's port
   * - topbuf-3
     - timed the tree database as the tree step's repair timed it and took
       the worst fast-corner hold path through each tree step hold buffer,
       with the midway arrivals at its launch and capture pins
   * - topbuf-4
     - read, in the same setting, the midway arrival at every register,
       gate, memory and cluster clock pin at both corners, and the port
       budgets' reference registers
   * - topbuf-5
     - reported, in the same setting, the full clock paths of the worst
       fast-corner hold path at the 1,008 buffered endpoints and at 1,383
       others, up to 150 of each class and pair
   * - topbuf-6
     - listed, with OpenDB alone, the 109 hold buffers first seen in the
       global route database against the tree database, with the endpoints
       behind them, and matched them with that stage's hold table

Runs topbuf-3 and -5 first ran with the fast corner alone. The port budgets
then took another reference register (``u_ingress/g_spare[5].value[27]``), so
both were run again with both corners loaded, as the tree step loads them.
The worst path through every buffer had the same endpoint and startpoint in
both. The figures above come from the second runs.

The hold tables of the flow and of the count give a register file's ``rclk``
arrival as the capture clock of its write pins, since
``flow/common/hold_classes.tcl`` looks for ``CLK``, ``clk`` or ``rclk``. On this
database ``rclk`` stands 7 to 11 ps after ``wclk``. The memory figures above
take the capture pin from each path's own report.

What was not run
----------------

No flow stage, sign-off or repair was run, and no fix was tried. Release 1.1
was not measured. Its side of the comparison is the record of count-2, and
the shape of its tree is inferred from its RTL and settings. The 336
fewer placement buffers, the 22 fewer setup buffers at global route and the
46 global route buffers behind logic were not traced. The routed database was
not read, and the 22.88 ps loss from the tree step's estimate to extraction
(run count15-1) is not split by pair. Why the derate moves a clock pin about
6% rather than 5% was not traced.

The base of release 1.2 is frozen. Any change to the top's tree or to its
repair therefore waits for the next new base, and that base is then signed
off in both bins.
