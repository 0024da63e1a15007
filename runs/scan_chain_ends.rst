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
