Release 1.2: counts on the built cluster
========================================

Run count14-1 is ``make count-cluster`` in the clone of signoff13-1, on
that build's cluster (unchanged since) and the power table of its sign-off
run rec14-1. Its summary and the estimate-to-extraction comparison are
``runs/count14/nc_cluster_summary.txt`` and
``runs/count14/nc_cluster_compare_estimate.txt``, copied from the run's
folder.

Repair buffers
--------------

6,924 repair buffers against at most 7,000: 1,958 for slew and setup and 162
port buffers at global placement, 2 at placement, 4,757 for hold at the tree
step (register 2,589, scan link 1,139, bank input 672, port 357), and 45 at
global route. The count leaves out the 951 clock tree buffers and the 8
scan port buffers. Release 1.1 had 2,849 hold buffers at the tree step; the
one-level tree and its 15 ps margin take 1,908 more.

Hold by path class
------------------

Fast corner, worst endpoint in ps, no endpoint under 10 ps at any stage:

=============  ======  ======  ========  ====
stage          scan    bank    register  port
=============  ======  ======  ========  ====
tree           14.86   14.70   15.67     16.39
global route   13.97   14.79   16.86     20.22
routed         13.32   13.53   16.00     21.62
=============  ======  ======  ========  ====

The routed row is after the hold Vt ECO (run heco-1). The largest loss from
the repair's estimate to extraction is 9.56 ps (a register endpoint) and
8.98 ps (a scan link), as fit13-1 read.

Insertion by gate level
-----------------------

Slow corner, routed: trunk registers 287.9 to 312.4 ps (mean 301.7), lane
gates' registers 299.9 to 328.1 (315.0), group gates' registers 289.0 to
320.6 (304.9), packer 289.6 to 298.8, memories 270.0 to 316.6, the gates'
clock pins 176.6 to 244.8. At the tree step the same groups read 10 to 20
ps later on the repair's estimate.

Power by group
--------------

Workload at 980 ps, typical, from sign-off's instance table: 82.513 mW over
133,838 instances, memories 70.206 mW, so 12.307 mW apart from the
memories against at most 15.39 mW (release 1.1: 17.39 mW). By group: clock
network 4.320 mW, flops 4.273, combinational logic 2.986, repair buffers
0.729. By unit: accumulator 5.231 mW (its flops 3.122), generator 1.228,
spine and cluster ports 0.365, packer 0.211, lane FIFO 0.176, lane control
0.048.

The largest group outside the memories is the clock network, 4.320 mW: 951
BUFx12 tree buffers and 112 gates that switch every cycle
ahead of the gates, where the registers below a closed gate draw nothing.
BUFx12 was chosen for the lowest insertion delay, and the balancing step
delays early groups with BUFx12 chains. Smaller leaf buffers where the slew
limit allows, and raising late groups instead of delaying early ones, would
recover part of it; neither was tried.

Saving by group
---------------

Run group15-1 is ``scripts/group_saving.py`` on sign-off's instance power
tables of release 1.1 (run clean-signoff-2) and release 1.2 (runs rec14-1
and rec14-3), with each level's routed netlist to trace the clock tree (``python3
scripts/group_saving.py`` with the four tables, cluster 1.1 and 1.2 and then
the top's, and ``--netlists`` with the four netlists in the same order). A
group's registers are matched by name in each release. A clock buffer
counts to a group whole when only that group's registers lie below it, and
a shared leaf is split by its sinks, which is how most of release 1.1's
leaf power is shared out. The multiplexers that left are the difference of
the group's own data cone between releases. The saving is release 1.1's
flops, leaves and multiplexers less release 1.2's flops, leaves and gate.

.. list-table:: Saving of the gated groups on the workload at 980 ps, typical (mW; run group15-1)
   :header-rows: 1

   * - group
     - gates
     - bits
     - estimate
     - measured
   * - FIFO pushed bits
     - 32
     - 1,568
     - 2.529
     - 2.283
   * - FIFO note bits
     - 32
     - 832
     - 1.316
     - 1.111
   * - ``word_buffer``
     - 16
     - 1,024
     - 1.550
     - 1.378
   * - ``fetch_addr``, ``fetch_left``
     - 8
     - 144
     - 0.190
     - 0.148
   * - ``fire_leak``, ``fire_threshold``
     - 8
     - 160
     - 0.255
     - 0.229
   * - record buffer
     - 7
     - 273
     - 0.630
     - 0.560
   * - ``hold_data``
     - 1
     - 64
     - 0.149
     - 0.133
   * - cluster, all groups
     - 104
     - 4,065
     - 6.619
     - 5.842
   * - top, all 52 groups (the largest: egress ``slot_*`` 2.601 / 2.268, ingress ``spare_*`` 1.144 / 1.017, broadcast ``cmd_*`` 0.622 / 0.422)
     - 52
     - 3,662
     - 7.352
     - 6.358

Every group saves what its flops were estimated to save, within 0.04 mW,
and less on the clock leaves: 2.352 mW against 3.215 in the cluster and
1.994 against 3.021 at the top, since each gated group keeps a small
subtree of its own below the gate. The clock cells that serve no one group
(the trunks to the gates and the balancing step's delays) grew by 0.819 mW
in the cluster and 0.493 mW at the top, so the levels' flops and clock
together fell by 4.94 mW and 5.83 mW, against 5.84 and 6.36 mW summed over
the groups. The full table, with flops, leaves, gates and multiplexers
apart, is the script's output. Cells that feed two groups' data pins fall
in neither group's cone, and the enable logic of release 1.2 (0.007 mW in
the cluster) is not counted. On a table with one group's rows removed the
script stops with "group 'hold_data' matches no register".

The top's count
---------------

Run count15-1 is ``make count-core`` on the top of run clean15-1, with the
power table of that run's nc_core step. Its summary and comparison are
``runs/count15/nc_core_summary.txt`` and
``runs/count15/nc_core_compare_estimate.txt``.

- Repair buffers: 4,202 (release 1.1: 2,230), of which 1,109 at global
  placement (767 slew and setup, 322 port, 20 scan port), 21 at placement,
  2,982 for hold at the tree step (register 951, scan link 853, port 774,
  bank input 399) and 110 at global route. The 925 tree buffers are not
  counted. Why the port and register classes grew from release 1.1 was not
  traced.
- Hold, fast corner, worst in ps: tree step scan 10.02, register 9.99,
  port 10.05, bank 9.12; routed, after the hold Vt ECO, scan 6.63,
  register 6.61, port 8.37, bank 8.40, with 51 endpoints under 10 ps. The
  top's repair aims at 10 ps on the tree step's estimate, and the largest
  loss to extraction is 22.88 ps (``u_ingress/event_op[26]``), so the
  top's routed hold sits at +6.61 ps, which passes sign-off.
- Insertion at the slow corner, routed: gated registers 129.6 to 554.8 ps
  (mean 517.6), trunk registers 131.7 to 574.0 (486.4), cluster pins 252.0
  to 282.4, memories 536.7 to 543.0. The earliest pins, near 130 ps, were
  not traced.
- Power by group: clock network 2.021 mW, flops 0.839 mW, logic 0.169 mW,
  repair buffers 0.131 mW.
