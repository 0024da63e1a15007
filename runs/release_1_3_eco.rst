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

Runs that did not finish
------------------------

Runs ecoroute-2 and ecoroute-3 repeated the patch session with the rules
off. The router needs about 20 GB on the cluster, and both runs were ended
by the machine's out-of-memory killer during the router's first iteration,
while the clean build's sign-off runs shared the machine. The hold session,
the change count, the views, the top's ECO, the synthesis of the patched RTL
and the ECO's sign-off have not run.
