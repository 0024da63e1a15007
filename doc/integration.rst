Integration of nc_core
======================

nc_core is the sparse neuron-update core of the chip's event mesh, built in
ASAP7 as one hard block of 400.032 by 358.992 um. It holds four hardened
clusters (``nc_cluster``, 92.286 by 315.36 um each) in one row along its north
edge and a strip of its own logic and three memories below them. The mesh
router abuts its south edge, and the register host and the test controller
reach its west edge. Every signal pin is on those two edges, and the supplies
enter from above through M9.

The block is delivered in two revisions with the same layout, pins and clock
structure: the base at 980 ps (1.02 GHz) and a revision at 943 ps (1.06 GHz)
made from it by ECO. Neither revision has passed sign-off yet. The open items
are listed at the end of this page.

Hand-off views
--------------

``make handoff`` writes the base revision's views to ``build/handoff/base/``
from the final databases of both levels. The 943 ps revision's views will go
to ``build/handoff/raise/`` the same way. ``SHA256SUMS`` in each folder lists
its files.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - content
   * - ``nc_core.gds``
     - layout, with the cluster's layout merged in
   * - ``nc_core.lef``
     - abstract: pins, and an obstruction over the whole block on M1 to M9
   * - ``nc_core_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models through the built clock tree, one session a corner,
       without the constraints' input drivers
   * - ``nc_core.v``
     - netlist, with the four clusters as instances of ``nc_cluster``
   * - ``nc_core.spef``
     - parasitics of the top's own nets
   * - ``nc_core_func.sdc``, ``nc_core_shift.sdc``
     - constraints by mode, as sign-off reads them, with every value resolved
   * - ``nc_cluster.lef``, ``nc_cluster_*.lib``, ``nc_cluster.gds``
     - the cluster's abstract, timing models and layout
   * - ``nc_cluster.v``, ``nc_cluster.spef``
     - the cluster's netlist and parasitics, for flat timing
   * - ``nc_core_pin_plan.csv``
     - the pin plan, written from the revision's database

The corners are SS 0.63 V 100 C (slow), TT (typical) and FF (fast). The kit's
extraction rules hold one RC model, so one SPEF serves all three corners. The
constraint files name the register that each port budget counts from (see
Timing at the ports), so they apply to the netlist and not to the timing
model.

Placing the core
----------------

Place the core with its south edge against the router and unmirrored,
because the band's order from west to east is the router's port order. The
block's LEF obstructs every routing layer over its whole area, so the chip
routes no signal across it and reaches each pin at the edge. The pins are
0.024 um wide and reach 0.288 um into the block, and they take every fourth
track, 0.192 um apart.

.. list-table::
   :header-rows: 1
   :widths: 20 12 30 38

   * - edge
     - layer
     - span, um
     - pins, in order
   * - south, router band
     - M5
     - x = 174.396 to 225.276
     - ingress (``mesh_in_credit``, ``mesh_in_valid``, ``mesh_in_vc``,
       ``mesh_in_flit``), ``clk`` and ``rst_n``, egress
       (``mesh_out_flit``, ``mesh_out_valid``, ``mesh_out_credit``)
   * - west
     - M4
     - y = 4.332 to 27.948
     - register port (``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``), then test
       (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)

Buses run lowest bit first, west to east on the south edge and south to north
on the west edge, and one free slot separates two groups. ``clk`` and
``rst_n`` sit at the middle of the south edge (x = 199.932 and 200.124). The
router's pins must meet the band at the same x on M5. Every port, with its
edge, layer, order and position, is in ``doc/pin_plan.csv``, which
``scripts/pin_plan.tcl`` writes from the final database and
``scripts/check_pin_plan.tcl`` holds to the flow's pin order.

Inside the die, a margin of 0.432 um on the west, north and east edges and of
2.16 um on the south edge holds no cells. The strip's memories stand beside
the band and not in front of it, so the band's wires enter the strip
directly.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - period
     - use
   * - ``clk``
     - 980 ps, 943 ps in the raise
     - every register of the mesh ports, the clusters and the strip
   * - ``reg_clk``
     - 10 ns
     - the register port's own side, asynchronous to ``clk``
   * - both, shift
     - 10 ns
     - scan shift, with ``scan_en`` and ``test_mode`` at 1

``clk`` enters at the middle of the band and its tree is built inside the
block. In run core-signoff-1 the mean arrival at the core's registers is
432 ps after the ``clk`` pin at the slow corner, 323 ps at the typical corner
and 262 ps at the fast corner, with 53.6 ps of skew. ``reg_clk`` arrives
after 98, 74 and 61 ps. The timing models carry these delays. You must treat
``clk`` and ``reg_clk`` as asynchronous. Every crossing between them is a
two-flop synchronizer or held data inside the block, which the block's own
constraints bound.

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer of their own domain. ``test_mode`` bypasses the
synchronizers in scan test.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - reset
     - shortest pulse
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - resets the ``clk`` domain, the mesh ports and the registers, but not
       the memories or the descriptor table
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - resets the register port's ``reg_clk`` side only

``rst_n`` must also reset the router's ports that face the core, so that both
sides of every credit counter start together. 16 ``clk`` cycles after
``rst_n`` rises, the core returns its initial credits, four pulses on
``mesh_in_credit[0]`` and eight on ``mesh_in_credit[1]``, one a cycle on each
bit, and from the first pulse on it accepts flits and counts
``mesh_out_credit``. The router must send its first ``mesh_out_credit`` pulse
no earlier than 16 cycles after ``rst_n`` rises. The mesh outputs can still
change in the first two ``clk`` cycles after ``rst_n`` falls, because the
reset reaches the registers through the synchronizer. The interface
specification (Interface of nc_core, section Resets) gives the rest.

Power
-----

The block has one supply, VDD (0.7 V at the typical corner), and ground,
VSS. Both are M9 straps 1.6 um wide that run from y = 2.151 to 358.569 um, 19
a rail, 21.6 um apart on each rail. The VSS straps stand at x = 4.432 + 21.6k um and the VDD straps at
x = 8.032 + 21.6k um (k = 0 to 18). Below them the block's own grid runs on M8
(21.6 um pitch), M7 (10.88 um), M6 and M5 (5.4 um) and the M1 and M2 rails,
and M7 crosses each cluster's M6 supply pins.

The static drop is shared between the levels, 1.0% inside a cluster and 2.0%
in the top's grid, so that the two add to the 3% of the specification on each
rail. The top's figure assumes bumps that the chip places over the M9 straps:
a bump every 50 um in both directions on each rail, centred at
(25 + 50i, 25 + 50j) um on VDD and (50 + 50i, 50 + 50j) um on VSS from the
die's origin, each with a 16 um pad that feeds every strap of its rail under
it. ``scripts/bump_sources.tcl`` writes these feed points. A different bump
map changes the top's figure, and you must run the drop again with it. Run
core-signoff-1 fed each pad at four points along each strap under it, an
earlier form of the same array.

.. list-table:: Static drop at the typical corner on the workload
   :header-rows: 1
   :widths: 25 15 25 35

   * - level
     - limit
     - measured
     - run
   * - nc_cluster
     - 1.0%
     - 0.25% VDD, 0.30% VSS (2.1 mV)
     - cluster-signoff-2
   * - nc_core's own grid
     - 2.0%
     - 2.74% VDD, 4.18% VSS (29.2 mV)
     - core-signoff-1, over the limit

Sign-off draws each cluster at the top with the power of the cluster's own
run, but only once its levels check has matched that run to the cluster cell
in the top's GDS. In run core-signoff-1 it had not (see Open items), so the
four clusters drew 0 W, and the top's figure holds the strip's load alone and
not the clusters' current through the top's M7 to M9.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The figures below are sign-off's, on the bench's sustained workload (75%
weight sparsity, 30.26 updates a cycle) at 980 ps, typical corner, with the
activity of a simulation without cell delays. The kit's memories are
placeholders whose Liberty gives some power of its own, and sign-off adds the
specification's estimate for each memory on top of it. Both parts go into the
power and into the drop.

.. list-table:: Memory power, mW a memory
   :header-rows: 1
   :widths: 22 18 10 14 16 20

   * - memory
     - macro
     - count
     - estimate
     - Liberty, on the workload
     - total in power and drop
   * - weight bank
     - ``fakeram_256x64``
     - 32
     - 1.1
     - 2.06 to 2.08
     - 3.17
   * - state bank
     - ``fakeregfile_128x64``
     - 32
     - 1.6
     - 3.98 to 4.04
     - 5.61
   * - event queue, spike buffer
     - ``fakeregfile_64x64``
     - 2
     - 0.7
     - 5.62
     - 6.32
   * - descriptor table
     - ``fakeram7_64x28``
     - 1
     - 0.7
     - 2.87
     - 3.57

.. list-table:: Power by level, mW
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - level
     - total
     - memories
     - of which estimates
     - run
   * - nc_cluster, one copy
     - 87.9
     - 70.2
     - 21.6
     - cluster-signoff-2
   * - nc_core, own cells and memories
     - 25.9
     - 16.2
     - 2.1
     - core-signoff-1
   * - nc_core with four clusters
     - 377.5
     - 297.0
     - 88.5
     - sum of the two runs

Timing at the ports
-------------------

The router and the register host are taken to drive every input through a
BUFx4 and every output to see 5 fF. Both revisions use 30 ps of setup and
8 ps of hold uncertainty and 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - budget
     - base, 980 ps
     - raise, 943 ps
   * - mesh inputs, ``scan_en``, ``test_mode``, ``scan_in[16:0]``: input delay
       (38%)
     - 372 ps
     - 358 ps
   * - mesh outputs, ``scan_out[16:0]``: output delay (40%)
     - 392 ps
     - 377 ps
   * - register port, ``scan_in[17]``, ``scan_out[17]``: input and output
       delay of ``reg_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``rst_n``, ``reg_rst_n``
     - at most one ``clk`` period to the synchronizers, and no hold check
     - same

The delays count from the mean clock arrival at the core's own registers, so
the router's registers on the facing ports must be clocked at that arrival
(432 ps after ``clk`` at the slow corner in the base). Every mesh input is
registered at the band and every mesh output leaves a register. The base's
timing models show what a router clocked at the ``clk`` pin would see: each
mesh input must then hold for 251 to 294 ps after the edge at the slow corner
and 184 to 202 ps at the fast corner. Balance the router's facing registers
against the core's insertion delay, which the models carry, rather than
against the ``clk`` pin.

In run core-signoff-1 the base meets setup with +14.3 ps at the slow corner
and hold with +4.8 ps at the fast corner, with the clusters timed by their
models. Flat timing over both netlists and each copy's parasitics (run
flat-timing-1) gives setup +5.0 ps and hold -8.8 ps, which is open. The
943 ps revision has no sign-off figure yet.

Scan and test
-------------

Every flop is a scan flop, and the chains are stitched by location. In shift
mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1, and in
functional mode you must hold both at 0. ``test_mode`` is static and only
selects the reset bypasses.

.. list-table:: Chains
   :header-rows: 1
   :widths: 30 15 15 40

   * - ports
     - clock
     - flops a chain
     - through
   * - ``scan_in[k]``, ``scan_out[k]``, k = 0 to 15
     - ``clk``
     - 1,880 or 1,881
     - 137 of the top's flops, then chain k mod 4 of cluster k / 4 (1,743
       or 1,744 flops)
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk``
     - 1,882
     - the rest of the top's ``clk`` flops
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``reg_clk``
     - 125
     - the register port's flops

The SDFH scan flop of ASAP7 has only an inverted output, so every stage
inverts. A shift simulation through every chain passed on the layouts of runs
cluster-full-1 and core-full-1, which held all 4,074 of the top's ``clk``
flops in chain 16.

Estimates
---------

The kit's memories have typical-only timing views, which the constraints
derate by 10% instead of 5%, and their power is their Liberty figure plus the
specification's estimate. Every timing path through a memory, every power
figure and every drop figure on this page therefore rests on typical-only
memory models and is an estimate. At the top, the clusters are timed through
their timing models, and the top's drop leaves out their current.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - item
     - figure
     - run
   * - top's static drop
     - 2.74% VDD and 4.18% VSS against 2.0%, worst at the strip's event
       queue and descriptor table, without the clusters' current
     - core-signoff-1
   * - cluster cell in the top's layout
     - LVS and DRC report the ``nc_cluster`` cell as not drawn as in its
       library, so the connections were not traced, and the levels check
       finds no run of the cluster that judged this cell. The cause is not
       found.
     - core-signoff-1
   * - DRC over cluster 1
     - 26 markers of M6.AUX.3 (M6 may not bend) in the top's own shapes near
       (178.6, 278.2) um
     - core-signoff-1
   * - ``test_mode`` slew
     - 0.50 ns against 0.32 ns, on the unbuffered net from its pin to the
       clusters and both reset synchronizers
     - core-signoff-1
   * - clock slew
     - 80.9 ps against 60 ps on 25 flop clock pins in the cluster, 67.2 ps
       on 3 in the top, at the typical corner
     - cluster-signoff-2, core-signoff-1
   * - flat hold
     - -8.8 ps on scan links inside ``u_cluster0``, which the cluster alone
       meets with +0.02 ps
     - flat-timing-1
   * - mutants at the top
     - 25 of 30 caught against 26. The five survivors change logic that no
       input at the core's ports reaches.
     - core-signoff-1
   * - 943 ps revision
     - not signed off
     -
