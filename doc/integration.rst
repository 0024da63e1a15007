Integration of nc_core
======================

nc_core is the sparse neuron-update core of the chip's event mesh, built in
ASAP7 as one hard block of 381.024 by 358.992 um. It holds four hardened
clusters (``nc_cluster``, 87.534 by 315.36 um each) in one row along its north
edge and a strip of its own logic and three memories below them. The mesh
router abuts its south edge, and the register host and the test controller
reach its west edge. Every signal pin is on those two edges, and the supplies
enter from above through M9.

The block is delivered in two revisions with the same floorplan, pins and
clock structure. The base runs at 980 ps (1.02 GHz), and a revision at 943 ps
(1.06 GHz) is made from it by ECO. These notes describe release 1.3. It is
release 1.2's routed block in both revisions with one functional change made
by ECO, a fire at a leak of 15 that keeps the potential and a new ID (see
Changes in release 1.3). The ports, pin order, outlines, clocks, modes and
scan chains are those of release 1.2. Both levels have passed sign-off in
both revisions with release true, with the shift constraints that leave
``scan_en`` free (see Scan and test, runs shiftrelease-1 and
shiftrelease-2).

The figures below come from run clean17-1, one ``make signoff`` from a clean
checkout that built release 1.2 and its ECO in both revisions. A figure
named by a step (``nc_core_eco``, ``flat_eco`` and so on) is that step's.
The steps ending in ``_raise`` are the 943 ps revision's.

Hand-off views
--------------

``make handoff-eco`` writes the base revision's views to
``build/handoff/eco/`` from the ECO's final databases of both levels, and
``make handoff-eco-raise`` writes the 943 ps revision's to
``build/handoff/eco_raise/``. Both were written with the shift
constraints that leave ``scan_en`` free, from the builds of runs
shiftbuild-1 and shiftbuild-3 (runs handoff-shift-1 and handoff-shift-2),
and both pin plans equal ``doc/pin_plan.csv``. ``make handoff`` and
``make handoff-raise`` still write release 1.2's views to
``build/handoff/base/`` and ``build/handoff/raise/``. ``SHA256SUMS`` in each
folder lists its files.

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
     - pin centres, um
     - pins, in order
   * - south, router band
     - M5
     - x = 164.892 to 215.772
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
``rst_n`` sit near the middle of the south edge (x = 190.428 and 190.620).
The router's pins must meet the band at the same x on M5. Every port, with
its edge, layer, order and position, is in ``doc/pin_plan.csv``, which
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
     - scan shift and capture, with ``test_mode`` at 1

``clk`` enters at the middle of the band and its tree is built inside the
block. Each cluster's clock pin is delayed by tree buffers in series until
the cluster's registers meet the mean arrival of the top's registers.
Register leaves that come more than half a buffer before their clock's mean
are delayed the same way, because the top's port registers must stand
within 5% of the period of that mean. Each memory clock pin is driven by a
buffer of its own, hung where it is clocked no later than the registers of
its leaf. ``reg_clk`` is balanced on its own. The ECO's lists of touched
instances name no clock-tree cell at either level, so both trees are release
1.2's.

.. list-table:: Clock arrival, routed, base revision
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slow
     - typical
     - fast
   * - mean arrival at the top's ``clk`` registers (``nc_core_eco``)
     - 525.5 ps
     - 390.5 ps
     - 314.4 ps
   * - port skew at the top (the specification's limit 49 ps, 47.15 ps at
       943 ps; ``nc_core_eco``, ``nc_core_eco_raise``)
     - 44.5 ps, 44.7 ps at 943 ps
     - 42.2 ps
     - 41.4 ps
   * - mean arrival at the ``reg_clk`` registers (``nc_core_eco``)
     - 131.6 ps
     - 97.4 ps
     - 77.9 ps
   * - the top's 4,070 flops (``targets_eco``)
     - 522.0 to 610.5 ps, mean 560.6 ps
     -
     -
   * - the top's three memories (``targets_eco``)
     - 569.3 to 575.9 ps
     -
     -
   * - the four cluster clock pins (``targets_eco``)
     - 267.3 to 299.4 ps
     -
     -
   * - cluster insertion after its pin (``nc_cluster_eco``)
     - 308.1 ps
     - 231.7 ps
     - 188.7 ps
   * - cluster skew, the specification's limit 43 ps (``nc_cluster_eco``)
     - 40.3 ps
     -
     -

Clock slew at the typical corner is 31.2 ps at the top and 34.9 ps in the
cluster in both revisions, against the specification's 60 ps. The timing
models carry the delays of every corner. You must treat ``clk`` and
``reg_clk`` as asynchronous. Every crossing between them is a two-flop
synchronizer or held data inside the block, which the block's own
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
VSS. Both are M9 straps 1.6 um wide, 5.4 um apart on each rail, which run
from south to north over the die and are the block's supply pins in its
LEF. Their
positions are not listed in any run record, so take them from the hand-off
LEF. Below them the block's own grid runs on M8
(1.2 um wide, 5.4 um pitch), M7 (5.44 um), M6 and M5 (5.4 um) and the M1
and M2 rails, and M7 crosses each cluster's M6 supply pins. Over each of the
strip's memories, M5 straps 0.216 um wide at a pitch of 1.08 um pick up the
memory's M4 supply rails.

The static drop is shared between the levels, 1.0% inside a cluster and 2.0%
in the top's grid, so that the two add to the 3% of the specification on each
rail. The top's figure assumes bumps that the chip places over the M9 straps,
as ``scripts/bump_sources.tcl`` models them:

.. list-table:: Bump array assumed by nc_core
   :header-rows: 1
   :widths: 45 55

   * - parameter
     - value
   * - bump pitch, each rail, both directions
     - 50 um
   * - pad size
     - 16 um square
   * - VDD bump centres
     - (25 + 50i, 25 + 50j) um from the die's origin
   * - VSS bump centres
     - (50 + 50i, 50 + 50j) um from the die's origin
   * - pads counted
     - only those that lie wholly on the die
   * - feed points
     - along every M9 strap of the pad's rail that crosses the pad whole, at
       most 2 um apart

The script stops if a pad crosses no strap of its rail, so each rail's M9
pitch must stay below the pad size less the strap width. The feed points are
in ``signoff/nc_core_bumps.toml``, and run clean17-1 found them equal to
those written from its floorplan (step ``bump_sources``). A different bump
map changes the top's figure, and you must run the drop again with it.

.. list-table:: Static drop at the typical corner on the workload
   :header-rows: 1
   :widths: 25 15 30 30

   * - level
     - the specification's limit
     - 980 ps, VSS and VDD
     - 943 ps, VSS and VDD
   * - nc_cluster
     - 1.0%
     - 0.30% (2.07 mV) and 0.27%
     - 0.31% (2.15 mV) and 0.28%
   * - nc_core's own grid, with the clusters at their sign-off power
     - 2.0%
     - 1.78% (12.5 mV) and 1.31%
     - 1.85% (12.9 mV) and 1.35%

The figures are from steps ``nc_cluster_eco``, ``nc_cluster_eco_raise``,
``nc_core_eco`` and ``nc_core_eco_raise``. Sign-off draws each cluster at
its M6 supply pins with the power figure of the cluster's own sign-off run,
read from that run's report. The top must therefore be signed off after the
cluster's run has ended, as ``make signoff`` does.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The figures below are sign-off's, on the bench's sustained workload (75%
weight sparsity, 30.26 updates a cycle) at the typical corner, with the
activity of a simulation without cell delays. The kit's memories are
placeholders whose Liberty gives some power of its own, and sign-off adds the
specification's estimate for each memory on top of it. Both parts go into the
power and into the drop.

.. list-table:: The specification's power estimate for each memory
   :header-rows: 1
   :widths: 30 30 15 25

   * - memory
     - macro
     - count
     - estimate, mW a memory
   * - weight bank
     - ``fakeram_256x64``
     - 32
     - 1.1
   * - state bank
     - ``fakeregfile_128x64``
     - 32
     - 1.6
   * - event queue, spike buffer
     - ``fakeregfile_64x64``
     - 2
     - 0.7
   * - descriptor table
     - ``fakeram7_64x28``
     - 1
     - 0.7

.. list-table:: Power by level, mW
   :header-rows: 1
   :widths: 28 12 12 28 20

   * - level
     - total
     - memories
     - other cells
     - 943 ps
   * - nc_cluster, one copy
     - 82.55
     - 70.21
     - 12.34 (clock network 4.43, flops 4.27, logic 3.64)
     - 84.83
   * - nc_core's own cells, without the clusters
     - 19.37
     - 16.21
     - 3.16 (clock network 2.08, flops 0.84, logic 0.24)
     - 20.02
   * - nc_core with its four clusters
     - 349.56
     -
     -
     - 359.35

The levels' figures are those of steps ``nc_cluster_eco``, ``nc_core_eco``
and their ``_raise`` twins. The top's own figures are the top's total less
four clusters, and its memories the macro power less four clusters. Release
1.2 took 82.51 mW a cluster and 349.42 mW for the core at 980 ps, and
84.80 mW and 359.20 mW at 943 ps, so the ECO adds 0.04% at each level in
both revisions.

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
(see Clocks and resets). Every mesh input is registered at the band and every
mesh output leaves a register. A router clocked at the ``clk`` pin would have
to hold each mesh input for most of the core's insertion delay, as the timing
models show. Balance the router's facing registers against the core's
insertion delay, which the models carry, rather than against the ``clk`` pin.

.. list-table:: Worst slack, ps
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - level
     - 980 ps setup, slow
     - 980 ps hold, slow / fast
     - 943 ps setup, slow
     - 943 ps hold, slow / fast
     - steps
   * - nc_cluster alone
     - +7.57
     - +39.62 / +13.02
     - +5.70
     - +27.52 / +10.04
     - ``nc_cluster_eco``, ``_raise``
   * - nc_core, clusters by their models
     - +31.74
     - +16.02 / +6.46
     - +12.90
     - +16.02 / +6.46
     - ``nc_core_eco``, ``_raise``
   * - flat, functional mode
     - +7.57
     - +19.43 / +6.46
     - +5.84
     - +19.56 / +6.46
     - ``flat_eco``, ``_raise``
   * - flat, shift mode
     - +4,308.75
     - +19.43 / +6.46
     - +4,308.50
     - +19.56 / +6.46
     - ``flat_eco``, ``_raise``

Flat timing reads both netlists and each copy's parasitics, and leaves no
endpoint unconstrained in either mode. The 980 ps shift-mode figures are
from step ``flat_eco`` of run shiftbuild-1, and the 943 ps ones from step
``flat_eco_raise`` of run shiftbuild-3, both with the shift constraints that
leave ``scan_en`` free. Its worst setup path lies inside a
cluster, from a lane's leak register to its spike mask (``fire_leak[1]`` to
``spike_mask[0]`` in ``u_cluster2``, lane 7, at 980 ps), through the ECO's
decode of a leak of 15. Its worst hold at the fast corner is the top's own
+6.46 ps, on a scan link inside the ingress
(``u_ingress/g_backlog[1].events[105]`` to ``g_backlog[0].events[96]``).
The cluster's own worst setup at 943 ps (+5.70 ps) is from ``rst_n`` to a
lane's clock gate, a path that flat timing times from the top's reset
synchronizer instead. The worst setup to a scan output is +49.33 ps at
980 ps and +27.13 ps at 943 ps, both at ``scan_out[14]`` (steps
``nc_core_eco`` and ``nc_core_eco_raise``).

The 943 ps revision is release 1.2's round of Vt swaps at each level with
the ECO on top of it. The ECO's changes, counted by sign-off against each
revision's frozen database, are these:

.. list-table:: Instances the ECO changes
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level and revision
     - added
     - removed
     - resized
     - moved
   * - nc_cluster, 980 ps
     - 313
     - 3
     - 18
     - 1
   * - nc_cluster, 943 ps
     - 325
     - 3
     - 63
     - 0
   * - nc_core, 980 ps
     - 6
     - 0
     - 0
     - 0
   * - nc_core, 943 ps
     - 6
     - 0
     - 1
     - 0

The cluster's bound is 2,256 instances (4% of 56,416) and the top's 1,101
(6% of its own 18,366). The 943 ps revision keeps release 1.2's threshold
swaps (1,027 cells a cluster, 35 at the top), and its SLVT share is 1.86%
in the cluster and 0.20% at the top (step ``targets_eco_raise``). The base
uses no SLVT cell.

Scan and test
-------------

Every flop is a scan flop, and the chains are stitched by location. In shift
mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1, and in
functional mode you must hold both at 0. ``test_mode`` is static and only
selects the reset bypasses. With it at 1, ``rst_n`` and ``reg_rst_n`` reach
the registers without their synchronizers, so hold both still through every
shift and capture.

``nc_core_shift.sdc`` holds ``test_mode`` at 1 and leaves ``scan_en`` free
with the input budget of the other ``clk`` ports. Every clock gate takes
``scan_en`` on its test enable, and OpenSTA passes no rising edge through a
gate whose test enable is a constant 1. Held at 1, ``scan_en`` would leave
every register behind a clock gate without a check in shift mode. Do not add
that case analysis when you time the block's shift mode.

.. list-table:: Chains
   :header-rows: 1
   :widths: 34 12 16 18 20

   * - chains
     - clock
     - flops at the top
     - flops in a cluster
     - flops a chain
   * - 0 to 3 in each cluster
     - ``clk``
     -
     - 1,743 or 1,744
     - 1,743 or 1,744
   * - 0 to 15 at the top (``scan_in[k]``, ``scan_out[k]``), each a top
       segment ahead of cluster ``k / 4``, chain ``k mod 4``
     - ``clk``
     - the rest
     - 1,743 or 1,744
     - 1,879 to 1,881
   * - 16, the top's own (``scan_in[16]``, ``scan_out[16]``)
     - ``clk``
     - 1,880
     -
     - 1,880
   * - 17, the top's own (``scan_in[17]``, ``scan_out[17]``)
     - ``reg_clk``
     - 125
     -
     - 125

The cluster's chains are those of step ``scan_cluster`` of run clean17-1,
on release 1.2's cluster. The ECO adds no flop, and step ``scan_eco`` counts
6,973 scan flops in the ECO's cluster and 4,193 in the top, 32,085 in all.
The top's chains are those of steps ``scan_eco`` and ``scan_eco_raise``.

Each top segment is cut from the flops nearest its cluster's pins, and the
segments' fractional share is spread over each cluster's four chains. How
far each segment reaches from the ``scan_in`` pin that feeds it was not
measured. ``test_mode`` is buffered from its pin to the
clusters and both reset synchronizers by the flow's repair. The SDFH scan
flop of ASAP7 has only an inverted output, so every stage inverts, and a
chain's output is true or inverted with the parity of its length.

Each chain is ordered by clock leaf once the tree is built, with its flops,
length, first flop and last flop kept, so the order of flops inside a chain
is the layout's and not a stitch by location. The stitch ends each chain on
the flop nearest its ``scan_out`` pin that drives no port and exactly one
functional pin besides the scan path (run record "Scan chain ends and the
top's hold tables"). A shift simulation from the all-zero and the all-one
state passed through every chain of the cluster and of both revisions' ECO
tops (run clean17-1, steps ``scan_cluster``, ``scan_eco`` and
``scan_eco_raise``).

Estimates
---------

The kit's memories have typical-only timing views, which the constraints
derate by 10% instead of 5%, and their power is their Liberty figure plus the
specification's estimate. Every timing path through a memory, every power
figure and every drop figure on this page therefore rests on typical-only
memory models and is an estimate. At the top, the clusters are timed through
their timing models, and each cluster enters the top's power and drop as the
total of its own sign-off run, drawn at its supply pins.


Changes in release 1.3
----------------------

Release 1.3 is made by ECO on release 1.2's routed databases in both
revisions, so the outlines, ports, pin plan, clocks, modes and scan chains
stay as in release 1.2, and a chip placed with release 1.2 takes release
1.3 in the same place. Two things change for the chip's software and
verification:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - behaviour
     - release 1.2
     - release 1.3
   * - fire at a layer's leak of 15
     - ``u = v - (v >>> 15)``, which is ``v + 1`` for a negative potential
     - ``u = v``, the potential is kept
   * - fire at leaks 0 to 14
     - as in the interface specification
     - unchanged
   * - ID register
     - 0x4E43_0100
     - 0x4E43_0101

The interface specification (Interface of nc_core, sections Fire and
Register port) gives both rules. Software can tell the steppings apart by the
ID. The threshold test reads ``u`` as before. The bench's workload (leak 3)
gives the same figures as in release 1.2, 49,435 cycles and 30.26 updates
a cycle.

For timing, the cluster's worst setup falls from +10.20 ps to +7.57 ps at
980 ps and rises from +2.49 ps to +5.70 ps at 943 ps, and the top's hold
at the fast corner falls from +6.61 ps to +6.46 ps in both revisions. Power
rises by 0.04%. The timing models of both levels are written again from the
ECO's databases, so you must take the views of ``make handoff-eco`` and
``make handoff-eco-raise`` and not mix them with release 1.2's.

Release 1.2 changed the outlines from release 1.1 (cluster 87.534 um wide
instead of 92.286 um, block 381.024 um instead of 400.032 um, band from
x = 164.892 um). The document "Releases" lists every release.

Open items
----------

No sign-off item is open, but three margins are small. The top's hold at
the fast corner is +6.46 ps in both revisions, on a scan link inside the
ingress. The port skew at the top is 44.5 ps against the specification's
49 ps at 980 ps, and 44.7 ps against 47.15 ps at 943 ps. The cluster's
setup at 943 ps is +5.70 ps. All are judged with the clusters' own timing
views, and flat timing across the whole core passes with the same +6.46 ps
of hold.
