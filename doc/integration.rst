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
(1.06 GHz) is made from it by ECO. These notes describe release 1.2, which
gates the clocks of the registers that seldom load and keeps the ports, pin
order, clocks and modes of release 1.1. Both levels have passed sign-off in
both revisions, with release true (runs cluster-release-4,
cluster-raise-release-4, core-release-1 and core-raise-release-1 on the
build of run clean15-1).

Most figures below come from run clean15-1 and the release runs on its
build. Some were read on earlier builds of release 1.2 whose databases
clean15-1 repeats, and those name their run. The cluster of clean15-1 equals
the cluster of run signoff13-1 (sign-off runs cluster-signoff-13 and
cluster-raise-signoff-13). The top's routed database equals that of run
build14-1 (sign-off runs rec14-3 and rec14-4) up to the routing ECO, which
clean15-1 then ran to remove two violations beside the event queue memory.

Hand-off views
--------------

``make handoff`` writes the base revision's views to ``build/handoff/base/``
from the final databases of both levels, and ``make handoff-raise`` writes the
943 ps revision's to ``build/handoff/raise/`` from the rounds' databases.
Both were written from the build of run clean15-1 and its rounds (runs
handoff-base-6 and handoff-raise-6), and both pin plans equal
``doc/pin_plan.csv``.
``SHA256SUMS`` in each folder lists its files.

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
     - scan shift, with ``scan_en`` and ``test_mode`` at 1

``clk`` enters at the middle of the band and its tree is built inside the
block. Each cluster's clock pin is delayed by tree buffers in series until
the cluster's registers meet the mean arrival of the top's registers (15
buffers for the four pins in run build14-1). Register leaves that come more
than half a buffer before their clock's mean are delayed the same way,
because the top's port registers must stand within 49 ps of that mean. Each
memory clock pin is driven by a buffer of its own, hung where it is clocked
no later than the registers of its leaf. ``reg_clk`` is balanced on its own.

.. list-table:: Clock arrival at the slow corner, routed
   :header-rows: 1
   :widths: 44 30 26

   * - figure
     - value
     - run
   * - port skew at the top (the specification's limit 49 ps)
     - 44.4 ps
     - clean15-1
   * - insertion delay at the top
     - 525.5 ps
     - rec14-3
   * - the top's gated registers
     - 129.6 to 554.8 ps, mean 517.6 ps
     - count15-1
   * - the top's other registers
     - 131.7 to 574.0 ps, mean 486.4 ps
     - count15-1
   * - the four cluster clock pins
     - 252.0 to 282.4 ps
     - count15-1
   * - the top's three memories
     - 536.7 to 543.0 ps
     - count15-1
   * - cluster insertion delay after its pin
     - 308.0 ps
     - cluster-signoff-13
   * - cluster skew (the specification's limit 43 ps)
     - 40.2 ps
     - cluster-signoff-13
   * - cluster registers: trunk, lane gates, group gates
     - 287.9 to 312.4, 299.9 to 328.1, 289.0 to 320.6 ps
     - count14-1

The earliest pins in the top's two register groups, near 130 ps, were not
traced. The ``reg_clk`` registers stood at 136.4 to 140.0 ps at the tree
step of run build14-1, and their routed arrival was not recorded. Clock slew at the typical corner is 31.2 ps at the top (run rec14-3)
and 34.9 ps in the cluster (run cluster-signoff-13), against the
specification's 60 ps. The arrivals at the typical and fast corners were not
recorded for release 1.2. The timing models carry the delays of every
corner. You must treat ``clk`` and ``reg_clk`` as asynchronous. Every
crossing between them is a two-flop synchronizer or held data inside the
block, which the block's own constraints bound.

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
positions in release 1.2's database are not listed in any run record, so
take them from the hand-off LEF. Below them the block's own grid runs on M8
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
pitch must stay below the pad size less the strap width. The feed points of
release 1.2 are in ``signoff/nc_core_bumps.toml``, and run clean15-1 found
them equal to those written from its floorplan. A different bump map changes
the top's figure, and you must run the drop again with it.

.. list-table:: Static drop at the typical corner on the workload
   :header-rows: 1
   :widths: 25 15 30 30

   * - level
     - the specification's limit
     - measured
     - run
   * - nc_cluster
     - 1.0%
     - 0.30% at 980 ps, 0.31% at 943 ps
     - cluster-signoff-13, cluster-raise-signoff-13
   * - nc_core's own grid, with the clusters at their sign-off power
     - 2.0%
     - 1.78% on VSS and 1.31% on VDD at 980 ps
     - rec14-3

The drop at the top at 943 ps is not in any run record of release 1.2, and
neither are the drops in mV. Sign-off draws each cluster at its M6 supply
pins with the power figure of the cluster's own sign-off run, read from that
run's report. The top must therefore be signed off after the cluster's run
has ended, as ``make signoff`` does. The cluster's run gives 82.51 mW at
980 ps and 84.80 mW at 943 ps (run clean15-1, and runs rec14-1 and rec14-2
on the same cluster).

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The figures below are sign-off's, on the bench's sustained workload (75%
weight sparsity, 30.26 updates a cycle) at 980 ps, typical corner, with the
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

Each memory's own Liberty figure was not recorded for release 1.2. Only the
memories' total at each level was.

.. list-table:: Power by level at 980 ps, mW
   :header-rows: 1
   :widths: 28 12 12 28 20

   * - level
     - total
     - memories
     - other cells
     - run
   * - nc_cluster, one copy
     - 82.51
     - 70.21
     - 12.31 (clock network 4.32, flops 4.27, logic 2.99, repair buffers
       0.73)
     - clean15-1, count14-1
   * - nc_core's own cells, without the clusters
     - 19.37
     - 16.21
     - clock network 2.02, flops 0.84, logic 0.17, repair buffers 0.13
     - count15-1
   * - nc_core with its four clusters
     - 349.42
     -
     -
     - rec14-3

At 943 ps the cluster takes 84.80 mW (run clean15-1) and the core 359.20 mW
(run rec14-4). The release runs' record check passes against the recorded
figures of the core. The breakdown by group and unit is in the run record
"Release 1.2: counts on the built cluster", sections "Power by group" and
"The top's count".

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

.. list-table:: Worst slack of the base at 980 ps, ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - level
     - setup, slow corner
     - hold, slow / fast corner
     - run
   * - nc_cluster alone
     - +10.20
     - not recorded / +13.32
     - clean15-1
   * - nc_core, clusters by their models
     - +31.73
     - not recorded / +6.61
     - clean15-1
   * - flat, functional mode
     - +10.20
     - +19.51 / +6.61
     - clean15-1 (``flat_timing``)
   * - flat, shift mode
     - not recorded
     - +19.51 / +6.61
     - clean15-1 (``flat_timing``)

Hold at the typical corner, and the slow-corner hold of each level alone at
980 ps, were not recorded for release 1.2. Flat timing reads both netlists
and each copy's parasitics, and leaves no endpoint unconstrained in either
mode. Its worst setup path lies inside ``u_cluster0``, at the cluster's own
figure, and its worst hold at the fast corner equals the top's own +6.61 ps.

The setup slack at the scan outputs of the released top is not given in any
run record. On the first build of release 1.2, whose top was then rebuilt
with its own tree steps, the worst was ``scan_out[10]`` at +125.12 ps at
980 ps and +103.14 ps at 943 ps (runs port13-base and port13-raise).

The 943 ps revision is made by one round of Vt swaps at each level on the
routed base. In run clean15-1 the rounds gave these figures:

.. list-table:: 943 ps revision, slow corner, ps
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - setup, base at 943 ps
     - setup, after the round
     - round
   * - nc_cluster
     - -26.80
     - +2.49
     - 1,027 cells resized (1,083 to SLVT, 56 back for hold), 1.82% of
       56,416 instances, none added, removed or moved; hold +26.07 (slow)
       and +10.00 (fast)
   * - nc_core, cluster views
     - -5.27
     - +8.73
     - 35 cells resized by Vt swaps, 0.19% of 18,366 instances, none added,
       removed or moved; hold +14.82 (slow) and +6.61 (fast), each corner
       judged in a session of its own
   * - flat, functional mode
     - not run
     - +8.73
     - hold +19.51 (slow) and +6.61 (fast); shift mode +4,322.90 setup and
       +19.51 / +6.61 hold

The cluster's +2.49 ps is judged one corner a session. With both corners
loaded in one session it reads +9.23 ps. Neither round adds, removes or
moves a cell or changes a wire, so the 943 ps revision has the base's
placement, routing, pins and clock tree. Only the threshold voltage of 1,027
cells in the cluster (in each of its four copies) and of 35 cells at the top
differs. Its sign-off runs are listed in the run record "Sign-off runs",
section "Release 1.2: clean build and release runs".

Scan and test
-------------

Every flop is a scan flop, and the chains are stitched by location. In shift
mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1, and in
functional mode you must hold both at 0. ``test_mode`` is static and only
selects the reset bypasses.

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
     - 136 to 138
     - 1,743 or 1,744
     - 1,879 to 1,881
   * - 16, the top's own (``scan_in[16]``, ``scan_out[16]``)
     - ``clk``
     - 1,880
     -
     - 1,880
   * - 17, the top's own (``scan_in[17]``, ``scan_out[17]``)
     - ``reg_clk``
     - not recorded
     -
     - not recorded

The chain lengths are those of run clean15-1 (steps ``scan_cluster`` and
``scan_core``), and the segments and chain 16 those of the scan balance in
run build14-1. The length of chain 17 was not recorded for release 1.2.

Each top segment is cut from the flops nearest its cluster's pins, and the
segments' fractional share is spread over each cluster's four chains. How
far each segment reaches from the ``scan_in`` pin that feeds it was not
measured for release 1.2. ``test_mode`` is buffered from its pin to the
clusters and both reset synchronizers by the flow's repair. The SDFH scan
flop of ASAP7 has only an inverted output, so every stage inverts, and a
chain's output is true or inverted with the parity of its length.

Each chain is ordered by clock leaf once the tree is built, with its flops,
length, first flop and last flop kept, so the order of flops inside a chain
is the layout's and not a stitch by location. The stitch ends each chain on
the flop nearest its ``scan_out`` pin that drives no port and exactly one
functional pin besides the scan path (run record "Scan chain ends and the
top's hold tables"). A shift simulation from the all-zero and the all-one
state passed through every chain of both levels and of the 943 ps
revision's top (run clean15-1, steps ``scan_cluster``, ``scan_core`` and
``scan_raise``).

Estimates
---------

The kit's memories have typical-only timing views, which the constraints
derate by 10% instead of 5%, and their power is their Liberty figure plus the
specification's estimate. Every timing path through a memory, every power
figure and every drop figure on this page therefore rests on typical-only
memory models and is an estimate. At the top, the clusters are timed through
their timing models, and each cluster enters the top's power and drop as the
total of its own sign-off run, drawn at its supply pins.


Changes from release 1.1
------------------------

Release 1.2 gates the clock of the registers that seldom load, in the
clusters and at the top, to save power. The outlines change, and you must
place the block again:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.1
     - release 1.2
   * - ``nc_cluster`` die
     - 92.286 x 315.36 um
     - 87.534 x 315.36 um
   * - ``nc_core`` die
     - 400.032 x 358.992 um
     - 381.024 x 358.992 um
   * - cluster pitch, channels
     - 102.288 um, 10.002 um
     - 97.536 um, 10.002 um
   * - south-edge band, pin centres
     - x = 174.396 to 225.276 um, ``clk`` at 199.932 um
     - x = 164.892 to 215.772 um, ``clk`` at 190.428 um, in the same order
       and pitch
   * - ports, pin order, layers, clocks and modes
     - as listed above
     - unchanged

The pin plan (``doc/pin_plan.csv``) is the one of release 1.2, written from
the top's floorplan and checked against both revisions' routed databases by
``make handoff`` (runs handoff-base-6 and handoff-raise-6). Release 1.1's
pin plan is the file at its release commit.

Changes in release 1.3
----------------------

Release 1.3 is not released yet, and release 1.2 above is the one to
integrate. Its change is made by ECO on release 1.2's routed databases in
both revisions, so the outlines, ports, pin plan, clocks, modes and scan
chains stay as in release 1.2. Two things change for the chip:

- A fire at a leak of 15 keeps the potential (``u = v``) in both revisions,
  where release 1.2 gives v + 1 for a negative potential (document
  "Interface of nc_core", section "Fire"). Leaks 0 to 14 are unchanged.
- The ID register reads 0x4E43_0101 instead of 0x4E43_0100.

``make handoff-eco`` and ``make handoff-eco-raise`` write the ECO's views
of each revision to ``build/handoff/eco/`` and ``build/handoff/eco_raise/``
in the same form as release 1.2's. They were written from the ECO databases
of runs ecotop-2 and ecotop-raise-2 (runs handoff-eco-1 and
handoff-eco-raise-1), and both pin plans equal ``doc/pin_plan.csv``.

.. list-table:: Release 1.3's ECO against release 1.2, ps and mW
   :header-rows: 1

   * - figure
     - 980 ps
     - 943 ps
   * - cluster setup, hold (sign-off)
     - +7.57, +13.02 (1.2: +10.20, +13.32)
     - +5.70, +10.04 (1.2: +2.49, +10.00)
   * - top setup, hold (sign-off)
     - +31.74, +6.46 (1.2: +31.73, +6.61)
     - +12.90, +6.46 (1.2: +8.73, +6.61)
   * - flat setup, hold
     - +7.57, +6.46 (1.2: +10.20, +6.61)
     - +5.84, +6.46 (1.2: +8.73, +6.61)
   * - cluster power on the workload
     - 82.55 (1.2: 82.51)
     - 84.83 (1.2: 84.80)
   * - core power on the workload
     - 349.56 (1.2: 349.42)
     - 359.35 (1.2: 359.20)

The cluster figures are from runs signoff-eco-4 and signoff-eco-raise-3,
the flat ones from the ``flat_eco`` and ``flat_eco_raise`` steps of run
ecosignoff-2, and the top's from runs signoff-core-eco-2 and signoff-core-eco-raise-2.

Open items
----------

No sign-off item is open in release 1.2, but two margins are small. The
top's hold at the fast corner is +6.61 ps in both revisions, on a path
inside the top (``u_ingress/word0[57]`` to ``u_ingress/event_fire``), and
the port skew at the top is 44.4 ps against the specification's 49 ps (run
clean15-1). Both are judged with the clusters' own timing views, and flat
timing across the whole core passes with the same +6.61 ps.
