Static drop in the strip
========================

Run core-signoff-1 read a static drop of 2.74% on VDD and 4.18% on VSS at the
top, against its 2.0% share of the budget. Both worst points are the supply
pins of the strip's memories, which draw 6.3 mW (event queue) and 3.6 mW
(layer table) each through an area of a few um by a few tens of um:

::

   drop/VDD  2.7387 % (at most 2), 19.2 mV at u_event_queue/u_ram (159.376, 16.08)
   drop/VSS  4.1779 % (at most 2), 29.2 mV at u_layer_table/u_ram (156.193, 32.976)

Where the drop arises
---------------------

The drop was split by OpenROAD's ``analyze_power_grid`` on the same database,
with the sign-off's layer resistances, its instance power and its feed points,
which gave the same worst drops as the sign-off (19.2 and 29.2 mV). The layers
were then made ideal from the top down, one group at a time, and each step's
fall in the worst drop is that group's part:

.. list-table:: Worst drop by part of the path, grid of run core-signoff-1, mV
   :header-rows: 1

   * - part
     - layers made ideal
     - VDD
     - VSS
   * - feed point to M9
     - M9, V9
     - 3.4
     - 9.9
   * - M9 to M7
     - V8, M8, V7
     - 2.3
     - 1.5
   * - M7 down to M5 over the strip
     - M7, V6, M6, V5
     - 8.8
     - 12.4
   * - M5 to the memory pins
     - (rest)
     - 4.8
     - 5.4
   * - total
     -
     - 19.2
     - 29.2

Note that M7 to M9 are no better than the layers below them in sign-off:
every layer from M4 up reads 0.38 to 0.49 ohm a square. The 1.6 um straps of
M8 and M9 at a pitch of 21.6 um, M7 at 10.88 um and the memories' 0.12 um M5
straps at 2.16 um therefore carried a memory's whole current over tens of um.

VSS is half again worse than VDD mainly because of where its bumps fall. The
VDD array has a row at y = 25 um, inside the strip and 9 um from the event
queue's pins, while the VSS array's nearest row is at y = 50 um, north of the
strip (a row at y = 0 would straddle the die's edge and is not counted). The
VSS current of both memories therefore runs 20 to 35 um up the M9 straps,
which is the 9.9 mV of its first part against 3.4 mV on VDD. The rails' M7
straps add to it: the VDD ones at x = 155.5 um cross the event queue, while
the nearest VSS ones (x = 154.5 and 165.4 um) pass beside it.

Bump model
----------

``scripts/bump_sources.tcl`` now takes each bump as its pad. The pad stays
where the array puts it, and every M9 strap of its rail that crosses it whole
is fed along the overlap at points at most 2 um apart. The earlier script moved
each bump onto the nearest strap of its rail and fed that one strap at four
points. The block assumes these values, which the chip's bump map must meet:

.. list-table:: Bump array assumed by nc_core
   :header-rows: 1

   * - parameter
     - value
   * - bump pitch, each rail, both directions
     - 50 um
   * - pad size
     - 16 um
   * - VDD bump centres
     - (25 + 50 i, 25 + 50 j) um from the die's origin
   * - VSS bump centres
     - (50 i, 50 j) um, pads wholly on the die
   * - feed points along each strap under a pad
     - at most 2 um apart

The script stops if a pad crosses no strap of its rail, so the grid must keep
each rail's M9 pitch below the pad size less the strap width.

Grid change
-----------

``flow/nc_core/pdn.tcl`` changes the upper mesh over the whole die and the
memories' straps. M2 to M4 and the core's M5 and M6 straps are unchanged.

.. list-table:: Supply straps of nc_core, width / pitch in um
   :header-rows: 1

   * - layer
     - before
     - after
   * - M9 (vertical, block pins)
     - 1.6 / 21.6
     - 1.6 / 5.4
   * - M8 (horizontal)
     - 1.6 / 21.6
     - 1.2 / 5.4
   * - M7 (vertical)
     - 0.544 / 10.88
     - 0.544 / 5.44
   * - M5 over each strip memory
     - 0.12 / 2.16
     - 0.216 / 1.08

M8 and M9 stay below the deck's maximum width of 2 um (M8.W.5, M9.W.5), and
the M6 to M7 and M8 to M9 connections keep their cut pitches. An own M7 in the
memories' grid was tried and read worse on VSS (1.95% against 1.81% in the
same trial grid), because pdngen then cuts the core's M7 straps around each
memory. The memories' M5 straps are counted (7 pairs over each register file,
13 over the layer table) so that they stay 0.4 um inside a memory's west edge
and 1.0 um inside its east edge, about as before. With straps up to the edges,
M5 wires of 80 nets at the memories' pins would have had to move.

Routing
-------

The top routes few signals on the changed layers. In the routed database of
run core-full-1 the strip holds 202 um of M7 and 3,656 um of M5, against
27,179 um of M4 and 14,208 um of M6, and 134 M6 wires cross the column of the
event queue and the layer table. Laid over that routing, the new straps meet
M5 wires of 24 nets over the memories and M7 wires of 7 nets, which the next
route must move. The M7 straps take 20% of M7 and the memories' M5 straps 40%
of M5 over the memories (11% before). PDN_TCL was run on the floorplan of the
snapshot (``2_3_floorplan_tapcell.odb``) as the flow's PDN step runs it, and
drew the same M9 as on the routed database, so ``make bump-sources`` gives the
same feed points once the floorplan is rebuilt. Routing with the new grid was
not run.

Result
------

For run core-ir-1 the routed database of run core-full-1 had its supply wires
removed and the grid redrawn by the new ``pdn.tcl`` with pdngen, and
``signoff run --only ir`` measured it with the regenerated feed points
(2,240 points on 105 pads). The configuration was that of run core-signoff-1
with only the database changed. Unlike that run, it drew each cluster at its
own run's power (see below), so it analysed 377 mW where core-signoff-1
analysed 25.9 mW:

::

   drop/VDD  1.1569 % (at most 2), 8.1 mV at u_layer_table/u_ram (156.193, 33.36)
   drop/VSS  1.4617 % (at most 2), 10.2 mV at u_layer_table/u_ram (156.193, 32.976)

The run's verdict is FAIL only because the pending row ``nc_core:ir:drop/*``
now covers nothing. The other figures below come from ``analyze_power_grid``
as in the split above, which gave the sign-off's worst drops to 0.1 mV.

.. list-table:: Static drop at the top, limit 2.0%
   :header-rows: 1

   * - grid, cluster power
     - VDD
     - VSS
   * - before, 0 W (core-signoff-1)
     - 2.74% (19.2 mV)
     - 4.18% (29.2 mV)
   * - before, 87.9 mW each
     - 2.97% (20.8 mV)
     - 4.81% (33.7 mV)
   * - after, 0 W
     - 1.04% (7.3 mV)
     - 1.44% (10.1 mV)
   * - after, 87.9 mW each (core-ir-1)
     - 1.16% (8.1 mV)
     - 1.46% (10.2 mV)

.. list-table:: Worst drop by part of the path, new grid, clusters at 87.9 mW, mV
   :header-rows: 1

   * - part
     - VDD
     - VSS
   * - feed point to M9
     - 1.8
     - 3.5
   * - M9 to M7
     - 2.4
     - 0.3
   * - M7 down to M5 over the strip
     - 0.3
     - 2.8
   * - M5 to the memory pins
     - 3.7
     - 3.6
   * - total
     - 8.1
     - 10.2

VSS is still the worse rail, for the bump rows described above. Both worst
points are now the layer table's pins.

``ir_strip_before.png`` (run core-signoff-1) and ``ir_strip_after.png`` (run
core-ir-1) show the drop at every cell and memory pin of the strip, VDD above
VSS, from 0 (dark blue) to 30 mV (dark red) on the same scale. The memories
are outlined and painted with the drop at their supply pins.

Cluster power
-------------

At each cluster's M6 pins the top's IR check draws the power figure
``power_mw`` of the cluster's own sign-off run, taken from that run's report:
87.894 mW for each copy, from run cluster-signoff-2 (verdict OPEN), written as
0.0879 W for ``u_cluster0`` to ``u_cluster3`` in the IR scripts of run
core-ir-1. The top's own power analysis gives the clusters 0 W, because their
Liberty views carry no power.

Run core-signoff-1 drew 0.0 W there, so its 25.9 mW left out 352 mW. The
files' times point to the cause: its IR scripts were written at 19:55:51,
while the cluster's run, started at 19:26, wrote its report only at 19:56:40.
A sign-off run empties its folder when it starts, so the top found no cluster
report. The top must
be signed off after the cluster's run has ended, as ``make signoff`` does.

Not checked
-----------

DRC, LVS and routing were not run with the new grid. pdngen reported 58 M6 to
M7 crossings without a via where an M7 strap of VDD overlaps the west edge of
cluster 2 by 16 nm (x = 205.008 um). It was not traced further.
