Release 1.3: the ECO stage on the routed cluster
=================================================

The leak-15 ECO is a stage of its own on each released database,
``flow/eco/eco.mk`` with ``flow/eco/eco.tcl``, in two sessions. The patch
session finds the patch on the source's netlist (``flow/eco/find_patch.py``),
adds its cells, places each at the middle of the cells that it connects and
legalizes them with every source cell locked, blocks M4 in front of every
macro pin that no wire reaches, and routes the changed nets on the source's
global routes. The hold session extracts the patched routing, repairs setup
and then hold to +10 ps in a cluster (3 ps at the top, as the raise rounds),
legalizes and routes the repair's cells, and fills the rows. The change
count of the raise rounds then holds the ECO to 4% of a cluster's
instances and 6% of the top's own, and the flow's final report and GDS
follow. At the top the patch is the ID read's five cells. These runs worked
on copies of the base cluster of run clean16-1, at four threads.

First patch session
-------------------

Run ecoroute-1 added the 196 cells of run findpatch-base-1 and legalized
them without moving any other cell. The cluster has no macro pin without a
wire, so no blockage was placed. The router then took about 20 minutes an
iteration over the whole cluster and did not converge:

.. code-block:: text

   eco: 196 cells added
   eco: 0 M4 blockages in front of macro pins without a net
   eco: 350 nets to route
   [INFO DRT-0199]   Number of violations = 1394.
   [INFO DRT-0199]   Number of violations = 723.
   [INFO DRT-0199]   Number of violations = 705.

The run was stopped in its fourth iteration.

The router's count on a reloaded routed database
------------------------------------------------

The top's routing ECO of release 1.2 stops its router after one iteration,
because the router counts about 477 spacing violations on the reloaded top
that the full check does not show. The routing ECO stage of run clean16-1
left both lists on the same database: the router's own after its iteration
(``6_route_eco_drc.rpt``) and the full check's (``6_route_eco_before.rpt``).

.. list-table:: Violations on the routed top of clean16-1
   :header-rows: 1

   * - list
     - count
     - kinds
     - layers
   * - router, after its iteration
     - 479
     - Metal Spacing only
     - M1 170, M2 306, M4 3
   * - full check
     - 156
     - EOL keep-out 102, Metal Spacing 27, EOL spacing 12, corner spacing
       10, minimum width 5
     - M2 74, M3 66, M4 2, M5 14

Of the router's 479, 476 name a clock net (``clknet_*`` and the tree's delay
nets), 393 of them against VDD or VSS, all on M1 and M2 beside the pins. The
three on M4 are the violations beside the event queue memory that the
stage exists to mend. The clock nets carry the tree's non-default rules
(double spacing), 228 of them in a cluster. Reloaded, the router holds every
clock net's pin access to that rule, against the rails and neighbours, while
the full check and sign-off's DRC check the technology's rules only. The
cluster's 705 after ecoroute-1's third iteration fit the same cause.

The patch session now takes the non-default rules off every net before it
routes. The clock nets keep their wires, which were routed with the rules,
and none of them is routed again, since the ECO changes no clock net. The
release 1.2 top's routing ECO stays as it is, since the base is frozen.

The top's patch and hold sessions
---------------------------------

Run ecotop-1 took the top of clean16-1 through both sessions and the final
report, with release 1.2's cluster views, since the clusters' ECO had not
run. It is a test of the stage, not the top of release 1.3.

.. code-block:: text

   eco: non-default rules taken off 129 clock nets
   eco: 5 cells added
   eco: 6 M4 blockages in front of macro pins without a net
   eco: 21 nets to route
   [INFO DRT-0199]   Number of violations = 51.
   ...
   [INFO DRT-0199]   Number of violations = 2.

With the rules off, the router's first iteration counted 51 violations,
where release 1.2's routing ECO counted 479 on the same database. Two were
left after 64 iterations, both Metal Spacing on M4 between a wire of
``queue_read_data[55]`` or ``[62]`` and the session's own blockages in front
of the event queue memory's unused pins. Those wires were laid by the base's
routing ECO, and the blockages are removed once the router ends, so neither
is a shape of the layout. Sign-off's check of an ECO database has not run.

The hold session read +31.74 ps of setup and +6.46 ps of hold on the
extracted patched top (both corners loaded), repaired nothing against the
top's 3 ps margin and filled the rows. The change count then gave:

.. code-block:: text

   base instances: 68249, 18366 without fill and taps; budget 6% of the latter: 1101 (6% of all: 4094)
   touched: 5 (0.03% of 18366), added 5, removed 0, resized 0 (Vt swaps included), moved 0
   count changes PASS

The flow's final report gave +31.74 ps of setup. The GDS of this top was not
written.

The cluster's patch session with the rules off
-----------------------------------------------

Run ecoroute-4 repeated the patch session at 8 threads with the machine to
itself. The router went from 750 violations to 70, 51 and none in four
iterations, where ecoroute-1 had stood at 705 after three:

.. code-block:: text

   eco: non-default rules taken off 228 clock nets
   [INFO DRT-0199]   Number of violations = 750.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 0.
   eco: patched

The cluster's hold session
--------------------------

Extracted, the patched cluster misses setup by 164 ps at the slow corner.
Every worst path starts at a leak flop, whose output now also drives the
lane's leak-15 decode:

.. code-block:: text

   eco extracted  slow setup WNS  -164.35 TNS   -8748.47  hold WNS    39.62 TNS      0.00
   eco extracted  fast setup WNS   296.26 TNS       0.00  hold WNS    13.30 TNS      0.00

   fire_leak[1]$_DFF_P_/QN (SDFHx1)       fanout 11  13.6 fF  slew 138.9  120.1 ps
   eco_lane7_not_leak15_or/Y (OR4x2)      fanout 11  13.1 fF  slew  94.7  144.7 ps
   eco_lane7_slot1_sign_gated_nand/Y      fanout  9   9.0 fF  slew 147.7  109.2 ps
   ... the slot's leak arithmetic and threshold test ...
   g_lane[7].u_lane/u_acc/spike_mask[1]$_DFF_P_/D   arrival 1399.8, required 1235.5, slack -164.3

The decode and the gated sign add about 250 ps in front of the shifter's
data inputs, where the leak flops reached the shifter's select inputs
directly, and the new cells are unsized. The hold session's repair needs
global routes for the nets it changes, and five runs found the limits of
that:

.. list-table:: Hold session runs on the patched cluster of ecoroute-4
   :header-rows: 1

   * - run
     - how the repair was given routes
     - result
   * - ecohold-1
     - the patch session's guides, window open
     - RSZ-0074 on a leak flop's output: its route reaches 1 pin of 13
   * - ecohold-2
     - no routing window during the repair
     - the resizer crashed in global routing's callback on its first Vt
       swap (signal 11)
   * - ecohold-3
     - the window open, placement estimates, the parasitics read again
     - RSZ-0074 again
   * - ecohold-4
     - each patch cell's net reconnected in the window and its global
       route built again
     - repair met setup on the estimate (table below), but the router then
       lost the pins of nets that the ECO did not change (179
       ``checkConnectivity`` breaks) and crashed
   * - ecohold-5
     - the failing net set dont_touch with its cells, as the raise round
       does
     - ODB-0373: the resizer tried to connect to the dont_touch net

.. list-table:: Round 1 at 980 ps on the base cluster, slow corner setup and fast corner hold, ps
   :header-rows: 1

   * - state
     - WNS
     - TNS
     - hold
     - instances touched
   * - released base (run clean16-1, sign-off)
     - +10.20
     - 0
     - +13.32
     - 0
   * - patched and routed (ecoroute-4, flow's extraction)
     - -164.35
     - -8,748.47
     - +13.30
     - 196 added
   * - after setup repair (ecohold-4, placement estimates for changed nets)
     - +1.24
     - 0
     - +13.30
     - 196 + 11 added, 46 sizing moves on 29 cells, 4 clones, 5 pin swaps

The repair's figure is an estimate on unrouted changes, and its changes were
not routed. The round's count, the extraction after its routing and its
sign-off did not run.

Runs that did not finish
------------------------

Runs ecoroute-2 and ecoroute-3 repeated the patch session with the rules
off. The router needs about 20 GB on the cluster, and both runs were ended
by the machine's out-of-memory killer during the router's first iteration,
while the clean build's sign-off runs shared the machine.

Not run yet: the detailed routing of the cluster's repair, the cluster's
change count, final report, GDS and views, the 943 ps stepping's ECO, the
top's ECO on the clusters' ECO views, and every check of an ECO database
(equivalence with the patched RTL's synthesis, which ``make
cluster-eco-synth core-eco-synth`` wrote, the netlist bench, four-state,
latency and scan runs, and sign-off). The next step is to put the patch's
timing into its cells (a decode a slot, or a buffered one, and sized
gates), so that the hold session needs no setup repair.
