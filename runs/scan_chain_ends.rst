Scan chain ends and the top's hold tables
=========================================

Release 1.1 orders each scan chain by clock leaf once the tree is built
(flow/common/scan_leaf_order.tcl). The order kept each chain's ports and
length but not its last flop, and in cluster 3 chain 3 came to end on
``add_word[15]`` of lane 4's accumulator, far from the ``scan_out[3]``
buffer. The top's worst setup path at 980 ps became that chain's way out
to ``scan_out[15]``, at +3.50 ps where release 1.0 had +21.41 ps (run
core-signoff-7).

Keeping the first and last flop
-------------------------------

The order now keeps each segment's first and last flop in place and sorts
only the flops between them, with the kept flops' leaves at the ends of the
sweep. The script's own check stops the run if either end flop has moved.
The toy test (``bash tests/scan_order/run.sh``, in CI) checks the ends after
the order, and its bad input, two of chain 1's flops swapped after the
order, fails that case as it must.

Run trial3-1 took the cluster of run clean-signoff-2 from its placement
through the tree, routing and the views with the new order, at 8 threads.
Its detailed route was stopped twice by the machine running out of memory
beside other runs, and ran to its end the third time from the same global
route. The order reported::

   Scan leaf order: 4 segments, 6973 flops, 3066 -> 627 links across leaves, 5669 re-stitched, 0 scan buffers removed
   Scan leaf order: 8 first and last flops kept in place, 0 segments too short to re-order

Each chain's way out of the cluster, timed at the slow corner on the global
route database with the tree step's fitted wire estimate (latest arrival at
the port, ps):

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - port
     - release 1.1 (clean-signoff-2), last flop
     - trial3-1
     - last flop
   * - ``scan_out[0]``
     - 506.2, ``fire_threshold[3]``
     - 486.0
     - ``fire_threshold[2]``
   * - ``scan_out[1]``
     - 437.7, ``pin_lane[1]``
     - 478.9
     - ``pin_data[0]``
   * - ``scan_out[2]``
     - 453.8, ``fire_leak[1]``
     - 453.8
     - ``fire_leak[1]``
   * - ``scan_out[3]``
     - 530.3, ``add_word[15]``
     - 477.4
     - ``add_word[22]``

The latest of the four falls from 530.3 to 486.0 ps, and chain 3's, the one
behind the top's worst path, by 52.9 ps. Chain 1 comes out 41.2 ps later,
because release 1.1's order had happened to end it on a flop nearer its
port. The kept flops are the ones that the stitch by location put beside
each port, as in release 1.0.

The trial's cluster was then routed and its views written, one corner a
session, by the flow (``make cluster-abstract``). The top's routed database
of clean-signoff-2 was timed at the slow corner with those views in place of
release 1.1's, with the flow's extraction and the functional constraints read
after it, as sign-off reads them. The same reading with release 1.1's views
gives +3.50 ps to ``scan_out[15]``, equal to sign-off (run core-signoff-7).
Setup slack at 980 ps, ps:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - port
     - cluster chain
     - release 1.1 views
     - trial3-1 views
   * - ``scan_out[12]``
     - cluster 3, chain 0
     - +7.09
     - +41.12
   * - ``scan_out[13]``
     - cluster 3, chain 1
     - +86.89
     - +2.27
   * - ``scan_out[14]``
     - cluster 3, chain 2
     - +143.08
     - +139.66
   * - ``scan_out[15]``
     - cluster 3, chain 3
     - +3.50
     - +75.36
   * - ``scan_out[8]`` to ``[11]``
     - cluster 2
     - +33.32, +113.36, +100.23, +18.33
     - +67.43, +21.65, +96.82, +91.68

``scan_out[15]`` is restored, from +3.50 to +75.36 ps. The top's worst port
path moves to ``scan_out[13]`` at +2.27 ps, 1.23 ps under release 1.1's
worst. Chain 1's kept last flop is ``pin_data[0]``, a port register of the
packer, an SDFHx1 whose output also runs to its own pin: it drives 13.6 fF
with a 180 ps edge, so the way out takes 224.6 ps inside the cluster (QN at
131.8 ps, the ``scan_out1_buffer`` at 92.1 ps). Keeping the stitch's last
flop is therefore not enough on its own. The next build should end each chain
on a flop with no other load beside its port, or give the chain end a buffer
of its own at the flop. This is listed as open.

Ending on a flop with one load
------------------------------

The stitch (flow/common/scan_stitch.tcl) now ends each chain on the flop
nearest its ``scan_out`` pin that drives no port and exactly one functional
pin besides the scan path. It walks the stripe as before, then takes that flop
out of its place and puts it last. A synchronizer is judged by its second
stage and moves with both stages. The distance runs from the cell's centre to
the pin's centre along x and y. A chain with no such flop stops the stitch
with an error. The top's own chains 16 and 17 end the same way. The leaf
order keeps the last flop in place and is unchanged.

A first version took only a flop with no functional load, and it stopped
every chain of the trial cluster (runs scanend-5 and scanend-6). Every one of
the cluster's 6,973 flops drives at least one functional pin at global
placement, and so does every one of the 4,199 flops of the top's placement in
clean-signoff-2 (runs scanend-7 and scanend-8), because synthesis removes a
flop whose output drives nothing. In the cluster 4,852 flops drive a single
pin, 2,998 of them an INVx1. One load is therefore the least that a chain can
end on.

The toy test (``make ci-scan-order``, in CI) stitches two chains of twelve
flops and a synchronizer, then orders them by leaf. The walk would end chain
0 on ``f0_0_1``, which drives the output ``pin_data`` and one inverter, and
chain 1 on the synchronizer, whose first stage drives only its second stage
and lies nearest ``scan_out[1]``. Two flops of each chain drive one inverter
and every other flop drives two. The bad input puts one of chain 1's
single-load flops on a port and gives the other a second inverter. Run
scanend-10 passed::

   Scan stitch: chain 0 ends on f0_2_0, 22.5 um from scan_out[0], with one other load f0_2_0_load/A (INVx1_ASAP7_75t_R)
   Scan stitch: chain 1 ends on f1_0_1, 12.8 um from scan_out[1], with one other load f1_0_1_load/A (INVx1_ASAP7_75t_R)
   scan stitch test: port_end: pass (chain 0 ends on f0_2_0, which drives f0_2_0_load/A scan_out0_buffer/A)
   scan stitch test: synchronizer_end: pass (chain 1 ends on f1_0_1, which drives f1_0_1_load/A scan_out1_buffer/A)
   scan stitch test: synchronizer: pass (u_sync/stage1 at place 11, ahead of u_sync/stage2)
   scan stitch test: leaf_order: pass (ok, the chains end on f0_2_0 and f1_0_1)
   scan stitch test: loaded: FAIL, as expected (error: scan stitch: every flop of chain 1 drives a port or more than one functional pin, so none can end it at scan_out[1])
   scan stitch test: PASS

Run scanend-11 ran the same toy against three wrong stitches, and each exits
with 1:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - stitch
     - cases failed
   * - release 1.2, no end chosen
     - 5
   * - a port not counted as a load
     - 4, among them ``port_end``
   * - a synchronizer judged by its first stage
     - 3, among them ``synchronizer_end``

Run scanend-3 had undone the stitch on the global placement of trial12-1.
Release 1.2's stitch on that database gives the trial's four ends again
(scanend-12), and the new stitch gives the ends below (scanend-13). The new
stitch was followed by ``global_connect``, the rest of the hook, which took
0.1 s and left no supply pin open. Run scanend-9 then built the cluster from
synthesis through ``make cluster-gplace`` in an empty build folder, with
``NUM_CORES=4``, and its stitch chose the same four flops. The rest of ``make
ci-flow`` passed on its result (scanend-15)::

   CI checks: passed
   pass  6973 of 6973 scan flops on the chains
   pass  chain lengths 1743 to 1744
   Floorplan check: passed

.. list-table::
   :header-rows: 1
   :widths: 8 20 22 8 20 14 8

   * - chain
     - release 1.2 last flop
     - its other loads
     - um
     - new last flop
     - its load
     - um
   * - 0
     - lane 0's ``add_word[62]``
     - 5 (AOI21x1, NAND2x1, AND3x1, INVx1, XNOR2x2)
     - 49.1
     - lane 0's ``oldest_sum[14]``
     - ``_2867_/A``, INVx1
     - 42.1
   * - 1
     - ``pin_addr[4]``
     - 1 (INVx1)
     - 20.7
     - ``pin_data[9]``
     - ``_703_/A``, INVx1
     - 15.4
   * - 2
     - lane 4's ``fire_leak[3]``
     - 2 (BUFx6f with 68 pins, INVx3 with 23)
     - 26.4
     - ``pin_data[62]``
     - ``_650_/A``, INVx1
     - 6.6
   * - 3
     - lane 4's ``add_word[0]``
     - 5 (XOR2x2, two AND2x2, two NAND2x1)
     - 20.5
     - lane 4's ``oldest_sum[2]``
     - ``_3105_/A``, NAND2x1
     - 23.0

Each new load lies 0.3 to 1.5 um from its flop. The two ``pin_data`` flops
feed the D pins of ``spine_data[73]`` and ``spine_data[126]`` through their
inverters, and no port. Chain 3's new end lies 2.5 um further from its pin
than the old one, which drove five pins. The links of chains 0 to 3 change
by +9.1, -4.3, +5.1 and +3.6 um, on 2,395 to 2,561 um.

The top's stitch was not run. On the top's placement of clean-signoff-2, 499
of chain 16's 1,882 flops and 80 of chain 17's 125 drive no port and a single
pin (scanend-14).
Chain 17 already ends on one of them, ``reg_rdata[29]``, 10.9 um from its
pin. The nearest for chain 16 lies 82.6 um from ``scan_out[16]``, where the
present end lies 38.6 um away and drives two pins. The rule sets no limit on
the distance, so that end would move about 44 um further from its pin.

No timing was run on the new ends. The setup of the cluster's and the top's
``scan_out`` paths is measured on the next full build.

Setting the order in one place
------------------------------

``SCAN_LEAF_ORDER`` is set for both levels in flow/common/cts.mk (1 for
nc_cluster and nc_core). The top's own file no longer overrides it.

The top's hold tables
---------------------

Release 1.1's count gave the top's port class -9.04 ps at the fast corner on
the routed database, where sign-off gave +2.60 ps and flat timing +2.48 ps.
Run holdtrace-1 read the routed top of run clean-signoff-2 with the count's
script twice:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - reading
     - port class, worst
     - endpoints under 10 ps
   * - constraints read before the parasitics (release 1.1)
     - -9.04 ps
     - 88
   * - parasitics first, then the constraints
     - +2.60 ps
     - 6

The path is ``scan_in[7]`` to ``u_ingress/spare_value[1][11]/SI`` in both
readings, with the same required time (298.97 ps) and a launch 11.64 ps
earlier in the first. The constraints (constraints/nc_core_func.sdc) set
each port's budget from ``at_mean_arrival``, which picks the register
nearest the mean clock arrival as the reference pin. The count's script read
the constraints right after loading the database and only then the routed
parasitics, so the register was chosen on unloaded wires, and on the routed
wires it is 11.6 ps earlier than the mean. Sign-off and flat timing read the
parasitics first. The constraints are right. The count's script was wrong
(finding R20 of the design review) and now loads the parasitics of its stage
before it reads the constraints. The tree step's and global route's own
tables were not affected, since the flow has estimated the parasitics before
their hooks read the constraints. The other classes read the same in both
readings.
