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
clock structure: the base at 980 ps (1.02 GHz) and a revision at 943 ps (1.06 GHz)
made from it by ECO. These notes describe release 1.2, which gates the
clocks of the registers that seldom load and keeps the ports, pin order,
clocks and modes of release 1.1. Both levels have passed sign-off in both
revisions, with release true (runs cluster-release-4,
cluster-raise-release-4, core-release-1 and core-raise-release-1 on the
build of run clean15-1). The sections on timing, power, drop and scan below
still give release 1.1's figures with their runs, and they were not read
again for release 1.2. Release 1.2's figures are in the README's targets
table and in the run record "Release 1.2: the clean build and the release".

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
block. Each cluster's clock pin is driven by a BUFx12 of its own about 3 um
away, and each memory clock pin by a buffer of its own, hung where it is
clocked no later than the registers of its leaf. The mean arrival of ``clk``
at the core's registers and of ``reg_clk`` at the register port, at each
corner, and the skew are given by the sign-off runs in runs/signoff.rst
(release 1.1: run core-signoff-7). At the slow corner the check of the targets
on the layout of run core-full-3 (run full-signoff-1) reads 422.1 to
475.2 ps, with a mean of 444.6 ps, at the top's 4,076 ``clk`` flops and 169.7
to 188.7 ps at the four cluster clock pins. Inside the cluster, run
cluster-signoff-6 reads a mean arrival of 273.1, 206.5 and 169.1 ps after the
cluster's pin at the slow, typical and fast corners, with 33.0 ps of skew and
23.4 ps of clock slew at the typical corner (limit 60 ps). The timing models carry these delays. You must treat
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
VSS. Both are M9 straps 1.6 um wide that run from y = 2.151 to 358.569 um,
5.4 um apart on each rail. In the database of run core-full-2 the 74 VSS
straps have their west edges at x = 3.632 + 5.4k um (k = 0 to 73) and the 73
VDD straps at x = 6.332 + 5.4k um (k = 0 to 72). Below them the block's own
grid runs on M8 (1.2 um wide, 5.4 um pitch), M7 (5.44 um), M6 and M5 (5.4 um)
and the M1 and M2 rails, and M7 crosses each cluster's M6 supply pins. Over
each of the strip's memories, M5 straps 0.216 um wide at a pitch of 1.08 um
pick up the memory's M4 supply rails.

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
pitch must stay below the pad size less the strap width. A different bump map
changes the top's figure, and you must run the drop again with it.

.. list-table:: Static drop at the typical corner on the workload
   :header-rows: 1
   :widths: 25 15 25 35

   * - level
     - limit
     - measured
     - run
   * - nc_cluster
     - 1.0%
     - 0.31% on the worse rail (2.2 mV); 0.33% at 943 ps
     - cluster-signoff-6, cluster-raise-signoff-6
   * - nc_core's own grid, with the clusters at 87.6 mW each
     - 2.0%
     - 1.46% on the worse rail (10.2 mV); 1.50% at 943 ps, with the
       clusters at 90.1 mW
     - core-signoff-7, core-raise-signoff-4

Run core-ir-1 redrew the new grid on the routed database of run core-full-1
and fed it at 2,240 points on 105 pads. The top's figure on the layout of run
core-full-2, in its whole sign-off run core-signoff-4, is in runs/signoff.rst,
section "Run core-signoff-4".

Sign-off draws each cluster at its M6 supply pins with the power figure of the
cluster's own sign-off run, read from that run's report. The top must
therefore be signed off after the cluster's run has ended, as ``make
signoff`` does. Run core-signoff-7 draws 87.61 mW for each copy (run
cluster-signoff-6), and run core-raise-signoff-4 90.11 mW (run
cluster-raise-signoff-6).

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The figures below are sign-off's, on the bench's sustained workload (75%
weight sparsity, 30.26 updates a cycle) at 980 ps, typical corner, with the
activity of a simulation without cell delays. The kit's memories are
placeholders whose Liberty gives some power of its own, and sign-off adds the
specification's estimate for each memory on top of it. Both parts go into the
power and into the drop.

.. list-table:: Memory power, mW a memory, banks in run cluster-signoff-4 and the strip's memories in run core-signoff-4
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
     - 87.6
     - 70.2
     - 21.6
     - cluster-signoff-6
   * - nc_core with its four clusters
     - 375.7
     - 297.1
     - 88.5
     - core-signoff-7

At 943 ps the cluster takes 90.1 mW and the core 386.6 mW (runs
cluster-raise-signoff-6 and core-raise-signoff-4). The breakdown by group and
unit is in the run record "Release 1.1: hold repair and power", section "Power".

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
     - hold, slow / typical / fast corner
     - run
   * - nc_cluster alone
     - +11.18
     - +27.6 / +20.1 / +11.9
     - cluster-signoff-6
   * - nc_core, clusters by their models
     - +3.50
     - fast +2.60
     - core-signoff-7
   * - flat, functional mode
     - +11.17
     - +17.40 / not run / +4.83
     - flat-timing-5
   * - flat, shift mode
     - +4,318.80
     - +14.51 / not run / +2.48
     - flat-timing-5

Flat timing reads both netlists and each copy's parasitics, and leaves no
endpoint unconstrained in either mode. Its worst setup path lies inside
``u_cluster0`` (lane 6's accumulator), at the cluster's own figure, and its
worst hold paths are scan links inside the top. The top's own worst setup
path, timed with the clusters' models, runs from cluster 3's last scan flop
to ``scan_out[15]`` (the run record "Release 1.1: hold repair and power").

The 943 ps revision is made by one round of Vt swaps to SLVT at each level on
the base of runs cluster-full-3 and core-full-3:

.. list-table:: 943 ps revision, slow corner, ps
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - setup, base at 943 ps
     - setup, after the round
     - round
   * - nc_cluster
     - -25.83
     - +7.27
     - cluster-raise-5: 1,442 cells to SLVT (2.37% of 60,823 instances),
       none added or moved, hold +25.60 (slow) and +10.09 (fast)
   * - nc_core, cluster views
     - -32.80
     - +5.41
     - core-raise-5: 42 cells to SLVT (0.19% of 22,367 instances), none
       added or moved, hold +17.06 (slow) and +2.60 (fast), each corner
       judged in a session of its own
   * - flat, functional mode
     - not run
     - +5.41
     - flat-raise-4, hold +14.32 (slow) and +4.83 (fast); shift mode
       +4,319.67 setup and +2.48 hold

Neither round adds, removes or moves a cell or changes a wire, so the 943 ps
revision has the base's placement, routing, pins and clock tree; only the
threshold voltage of 1,442 cells in the cluster (in each of its four copies)
and of 42 cells at the top differs.
Its sign-off runs are in runs/signoff.rst.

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
     - 137
     - 1,743 or 1,744
     - 1,880 or 1,881
   * - 16, the top's own (``scan_in[16]``, ``scan_out[16]``)
     - ``clk``
     - 1,882
     -
     - 1,882
   * - 17, the top's own (``scan_in[17]``, ``scan_out[17]``)
     - ``reg_clk``
     - 125
     -
     - 125

Each top segment is cut from the flops nearest its cluster's pins. The top has
few flops east of cluster 3's pins, so in run core-full-2 (release 1.0) three segments end
47 to 89 um from the ``scan_in`` pin that they feed. ``test_mode`` is buffered from its pin
(a BUFx16f) to the clusters and both reset synchronizers. The SDFH scan flop
of ASAP7 has only an inverted output, so every stage inverts, and a chain's
output is true or inverted with the parity of its length.

Since release 1.1 each chain is ordered by clock leaf once the tree is built,
with its flops, ends and length kept, so the order of flops inside a chain is
the layout's and not a stitch by location. From the next build each chain
also keeps its first and last flop, the ones beside its ports. A shift
simulation from the all-zero and the all-one state passed through the four
chains of run cluster-full-3 and through all 18 chains of run core-full-3
(run full-signoff-1, 32,091 scan flops, with chains 0 to 16 holding 1,880 to
1,882 flops), and through both rounds' netlists (run scan-raise-3).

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
   * - south-edge band
     - centered at 200.016 um
     - centered at 190.524 um, in the same order and pitch
   * - ports, pin order, layers, clocks and modes
     - as listed above
     - unchanged

The pin plan (doc/pin_plan.csv) is the one of release 1.2, written from the
top's floorplan and checked against both revisions' routed databases by
``make handoff`` (runs handoff-base-6 and handoff-raise-6). Release 1.1's
pin plan is the file at its release commit.

Open items
----------

No sign-off item is open in release 1.2. Two margins are small: the top's
hold at the fast corner is +6.61 ps in both revisions, on a path inside the
top (``u_ingress/word0[57]`` to ``u_ingress/event_fire``), and the port skew
at the top is 44.4 ps against 49 ps (run clean15-1). Both are judged with
the clusters' own timing views, and flat timing across the whole core
passes with the same +6.61 ps.
