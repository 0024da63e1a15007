Clock raise to 943 ps
=====================

The 1.06 GHz revision is made from the routed 1.02 GHz base by
ECO rounds, the cluster first and then the top on the round's cluster views.
Each round is the flow variant ``raiseN`` of its level (``make cluster-raise``,
``make cluster-raise-views``, ``make core-raise``, from flow/raise/raise.mk),
run on a copy of the level's ``6_final.odb``, its SPEF and its
``route.guide``. The RTL, the base's scripts and the base's constraints stay
as they are, so that ``make`` still rebuilds the base.

The revision's constraints are in constraints/raise. They differ from the
base's in the period (943 ps) and in what follows from it: the top's ingress
and egress budgets (38% and 40%, 358 ps and 377 ps) and its one-period bounds
on the register port crossings. The cluster's port budgets stay at 300 ps in
and 400 ps out, because the outside of each port (the top's register, 150 um
of buffered wire and the skew between the trees) does not change with the
period, so the 37 ps come off the inside. Shift mode runs at 10 ns in both
revisions and reads the base's files.

Base at 943 ps
--------------

Run raise-base-1 timed the routed databases of runs cluster-full-1 and
core-full-1 with the revision's constraints, on their own SPEF, one corner a
session (flow/raise/level_timing.tcl), and flat with
``scripts/flat_timing.sh --constraints constraints/raise``. Times are in ps.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold WNS
   * - nc_cluster
     - slow
     - -31.96
     - -2,424.0
     - 211
     - +0.02
   * - nc_cluster
     - fast
     - +229.86
     - 0
     - 0
     - +1.97
   * - nc_core, cluster views
     - slow
     - -22.67
     - -203.3
     - 31
     - +21.29
   * - nc_core, cluster views
     - fast
     - +210.79
     - 0
     - 0
     - +4.85
   * - flat, func
     - slow
     - -31.96
     - -10,119.0
     - 
     - -8.78
   * - flat, func
     - fast
     - +208.70
     - 0
     - 
     - -8.73

The flat hold misses are the scan links inside u_cluster0 that the base
already lists as a miss at 980 ps, and the period does not change them.

In the cluster, 167 of the 211 failing endpoints are ``u_acc/write_data``
bits of the lanes, 25 are ``u_acc/spike_mask`` bits, 11 lie in one lane FIFO
and 8 in the spike packer and the owed counters. The paths run about 20 cells
deep from ``add_location[0]`` or ``fire_leak[*]``, in LVT and RVT, with
about 40 ps of clock skew against them. Two nets stand out: the QN of
``add_location[0]`` (an SDFHx1 with 10.5 fF and 113 ps of clock-to-output)
and ``fire_leak[0]`` through one BUFx6f to 69 loads (207 ps of slew at the far
pin). At the top, 16 endpoints are ``u_broadcast/cmd_data`` bits from
``idle_seen``, and 15 are ``u_egress/buffer_write_data`` bits from
``data_word``, whose path crosses the strip as a buffered wire (80 ps of wire
into one BUFx2) with 64 ps of skew against it.

The cells on the failing paths are well inside one round's budget:

.. list-table::
   :header-rows: 1

   * - level
     - cells on failing paths
     - instances of the base, without fill and taps (with)
     - budget
   * - nc_cluster
     - 1,208 (849 LVT, 359 RVT)
     - 62,211 (148,455)
     - 4%, 2,488
   * - nc_core
     - 115 (83 LVT, 32 RVT)
     - 23,505 own, the cluster and memory macros included (80,819)
     - 6%, 1,410

Neither level uses SLVT in the base.

The round
---------

A round loads the base with the raise constraints (read as after the tree, so
that the port budgets count from it) and both corners' Liberty with SLVT, and
reads the base's SPEF at each corner. It then swaps every cell on a path
within 5 ps of failing setup to its SLVT twin, clock gates aside. A twin has
the same footprint and pins, so the base's placement, routing and parasitics
stay exact. A swapped cell that then lies on a path within 3 ps of failing
hold returns to its base flavour and is kept out of later passes. Only if
setup or hold still fails does the round go on to sizing and buffering:
fill out, ``repair_timing`` for setup and then hold, legalization with every
other cell locked, new wires for every net whose pins changed, detailed
routing with a retry on DRT-1231, and fill again. A round ends with the flow's
final report and GDS, and flow/raise/count_changes.tcl compares its database
with the base and stops the stage when the touched instances (added, removed,
resized including Vt swaps, and moved) exceed the level's budget of the
instances without fill and taps, or when SLVT exceeds 28% of the cells.

Every way of running ``repair_timing`` on the routed base that was tried
failed, which matters for any round that has to size or buffer. With the
global router opened incrementally, the resizer builds each
changed net from its global route, and the routed database keeps none:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'g_lane\[3\].u_lane/u_acc/place6954/Y' and net 'g_lane\[3\].u_lane/u_acc/net6953'
   at grid (25365, 227145): found route to 1 pins, expected 17

With the router never started, it crashed in the router's callback on the
first resized cell (``grt::GlobalRouter::addDirtyNet`` from
``odb::dbInst::swapMaster``). With the base's ``route.guide`` read first, it
made three moves and stopped with RSZ-0074 on another placement buffer's net.
The round therefore reads ``route.guide`` and sets dont_touch on any net that
the resizer cannot build, with its cells. A trial of that path with the swap
pass left out (run cluster-raise-try-1) showed that this does not serve: the
resizer built ``g_lane[1].u_lane/u_acc/net7058`` from its global route again
after dont_touch, so the round now stops there with an error. Legalization,
new wires, detailed routing with the DRT-1231 retry and fill follow in the
script but have not run. A round that needs sizing or buffering therefore
needs another way of estimating the changed nets first.

Round raise1 on the cluster
---------------------------

Run cluster-raise-1 took round raise1 on a copy of run cluster-full-1's
databases, at 3 threads.
One swap pass closed setup, and a second found nothing left:

::

   raise1 extracted     slow setup WNS   -31.96 TNS   -2424.03  hold WNS     0.02 TNS      0.00
   raise1 extracted     fast setup WNS   226.29 TNS       0.00  hold WNS     1.97 TNS      0.00
   raise1: swap pass 1: 270 endpoints under the setup margin, 1444 cells swapped to SLVT, 10 swapped back for hold
   raise1: swap pass 2: 0 endpoints under the setup margin, 0 cells swapped to SLVT, 0 swapped back for hold
   raise1 swapped       slow setup WNS     7.21 TNS       0.00  hold WNS     0.02 TNS      0.00
   raise1 swapped       fast setup WNS   226.25 TNS       0.00  hold WNS     1.97 TNS      0.00
   raise1: the swaps close timing, so no cell moves and the routing stands

The 1,434 swapped cells are 291 scan flops and 1,143 gates and buffers, 1,016
of them from LVT and 418 from RVT, 1,267 of them in the lanes' accumulators.
No cell was added, removed or moved, and no wire changed. The stage took 727 s
with the final report and GDS.

.. list-table:: Cluster before and after, from the final SPEF of each
   :header-rows: 1

   * - figure
     - base at 943
     - raise1
   * - setup WNS / TNS, slow
     - -31.96 / -2,424.0
     - +7.21 / 0
   * - setup WNS, fast
     - +229.86
     - +229.84
   * - hold WNS, slow / fast
     - +0.02 / +1.97
     - +0.02 / +1.97
   * - touched instances
     - 
     - 1,434 resized (Vt swaps), 2.31% of 62,211 (budget 2,488)
   * - SLVT
     - 0
     - 1,434 of 62,195 cells, 2.31% (cap 28%)

Run cluster-raise-signoff-1 was ``signoff run --only timing`` at 2 threads,
on a copy of signoff/nc_cluster_raise.toml with [files] and [frozen] on the
copies of the base and the round. It passed slack, corners, parasitics, electrical, sdc, constrained
and exceptions, with 7.2 ps of setup slack and 0.024 ps of hold slack at
943 ps. It failed clocks only, on the base's own clock slew at the bank
leaves (80.9 ps at the typical corner, limit 60), which the round does not
touch. Run cluster-raise-logic-1, ``--only equiv,rtl,frozen``, passed all
three, and frozen counted 1,434 cells resized, none added, removed or moved,
and no net rerouted.

Round raise1 on the top
-----------------------

Run core-raise-1 took the top's round raise1 on a copy of run core-full-1's
databases, with the views of run cluster-raise-1 (``CLUSTER_ABSTRACT``), at 1
thread. One
swap pass of 129 cells (96 from LVT, 33 from RVT, 39 of them scan flops), in
``u_egress`` (75) and ``u_broadcast`` (54), closed setup:

::

   raise1 extracted     slow setup WNS   -22.67 TNS    -203.30  hold WNS     8.55 TNS      0.00
   raise1 extracted     fast setup WNS   363.77 TNS       0.00  hold WNS     4.04 TNS      0.00
   raise1: swap pass 1: 37 endpoints under the setup margin, 129 cells swapped to SLVT, 0 swapped back for hold
   raise1 swapped       slow setup WNS     7.57 TNS       0.00  hold WNS     8.55 TNS      0.00
   raise1 swapped       fast setup WNS   391.79 TNS       0.00  hold WNS     4.04 TNS      0.00

.. list-table:: Top before and after, one corner a session, on the cluster's views
   :header-rows: 1

   * - figure
     - base at 943
     - raise1
   * - setup WNS / TNS, slow
     - -22.67 / -203.3
     - +7.57 / 0
   * - setup WNS, fast
     - +210.79
     - +210.85
   * - hold WNS, slow / fast
     - +21.29 / +4.85
     - +18.67 / +4.12
   * - touched instances
     - 
     - 129 resized (Vt swaps), 0.55% of 23,505 (budget 1,410)
   * - SLVT
     - 0
     - 129 of 23,498 cells, 0.55% (cap 28%)

The base's column is timed on the base cluster's views and the round's on the
round's, which explains the small change in hold.

Run core-raise-signoff-1 was ``signoff run --only timing`` at 2 threads, on a
copy of signoff/nc_core_raise.toml pointed at both rounds. It passed slack,
corners, parasitics, constrained, exceptions and sdc, with 7.6 ps of setup
slack and 4.1 ps of hold slack. It failed electrical (0.50 ns of slew at the slow corner on
``u_clk_reset/_4_/B`` and ``_5_/A2``, the figure of the base's test_mode miss) and
clocks (67.2 ps of clock slew on 3 ``u_ingress/spare_value`` flops), both as in
the base's sign-off at 980 ps. Run core-raise-logic-1, ``--only equiv,rtl,frozen``,
passed all three, with 129 cells resized and none
added, removed or moved.

Flat timing
-----------

Run flat-raise-1 was ``scripts/flat_timing.sh --constraints constraints/raise``
on both rounds' netlists and SPEF, at 3 threads:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - unconstrained
   * - func, slow
     - +4.19
     - -8.78
     - 0
   * - func, fast
     - +210.04
     - -8.73
     - 0
   * - shift, slow
     - +4282.22
     - -8.78
     - 0
   * - shift, fast
     - +5167.63
     - -8.73
     - 0

The worst flat setup path now lies inside u_cluster0 (``u_fifo/head[0]`` to
``owed[12]``), 3 ps worse than the cluster alone, where the top's tree
reaches the cluster pin. The hold misses are the base's scan links inside
u_cluster0, unchanged by the rounds. The five shift-mode endpoints that the
base leaves unconstrained (the D pins of the cluster reset registers and of
the port reset synchronizer) are constrained in the rounds' netlists; the
cause was not looked into.

What was not run
----------------

The rounds ran on copies of the snapshot of runs cluster-full-1 and
core-full-1, not on the new base that ``make`` is building. The figures above
come from runs whose views and top round were started by hand from the
commands that ``make -n`` printed. Run raise-make-1 then ran ``make
core-raise`` at 3 threads, with the base, stamps and work folder set to
copies, through all three stages (the cluster's round in 641 s, its three
views in 297 s, the top's round in 330 s), on the final scripts, and gave the
same swaps and slack at both levels. Of sign-off, only timing, equiv, rtl and
frozen were run, at both levels. DRC and LVS were not run on either round's
GDS, which carry the SLVT cells' layouts (the merge read the SLVT GDS).

Rounds on the signed-off base
-----------------------------

Runs cluster-raise-2 and core-raise-2 ran ``make cluster-raise-views`` and
``make core-raise`` at 8 threads on the base of runs cluster-full-2 (SIGNOFF
PASS, run cluster-signoff-4) and core-full-2, on the scripts of commit
4c1c2c2. The shift-mode endpoints that the earlier section found constrained in
the rounds' netlists were constrained by the base's shift constraints from
commit 63c4884 on, which gives the reset ports a budget in shift mode.

The cluster's round swapped the same 1,434 cells as on the first base, and
closed setup in one pass:

::

   raise1 extracted     slow setup WNS   -31.33 TNS   -1850.17  hold WNS    25.63 TNS      0.00
   raise1 extracted     fast setup WNS   245.55 TNS       0.00  hold WNS    12.43 TNS      0.00
   raise1: swap pass 1: 269 endpoints under the setup margin, 1434 cells swapped to SLVT, 0 swapped back for hold
   raise1 swapped       slow setup WNS     6.70 TNS       0.00  hold WNS    25.63 TNS      0.00
   touched: 1434 (2.13% of 67325), added 0, removed 0, resized 1434 (Vt swaps included), moved 0
   cells: 67309, LVT 20728, RVT 45147, SLVT 1434 (2.13%, cap 28%)

The top's round read the base at -15.59 ps of setup at 943 ps, two endpoints,
and -2.18 ps of hold at the fast corner in the round's own timing (sign-off
found hold met on the base at 980 ps, run core-signoff-4). One swap pass of
25 cells closed setup at +10.72 ps, and hold repair added 4 buffers (+3.04 ps
at the fast corner), so the round went on to legalization and detailed
routing, the first time that this part of the script ran:

::

   raise1 extracted     slow setup WNS   -15.59 TNS     -16.48  hold WNS    12.86 TNS      0.00
   raise1 extracted     fast setup WNS   379.57 TNS       0.00  hold WNS    -2.18 TNS     -2.18
   raise1: swap pass 1: 2 endpoints under the setup margin, 25 cells swapped to SLVT, 0 swapped back for hold
   raise1 hold          fast setup WNS   385.88 TNS       0.00  hold WNS     3.04 TNS      0.00

Run cluster-raise-signoff-2 was ``signoff run -j 4
signoff/nc_cluster_raise.toml --only timing,equiv,rtl,frozen`` on the
cluster's round: all 11 checks passed (SIGNOFF PARTIAL, since the others were
left out), with setup +6.71 ps at 943 ps, hold +12.4 ps at the fast corner,
23.1 ps of clock slew, and no change to ports, logic, clock tree, pins, pin
order or outline against the base.

The top's round had to reach its fill step again after the fill fix of commit
b639302 (run core-raise-2); its cluster stages were stamped without running,
since the fix lies on a path that the cluster's round does not take.
Its detailed routing of the 8 changed nets runs the router's passes over the
whole top, about 10 minutes a pass, with 35 violations after the first; the
round was still routing at the end of the session, so the top's round has no
final database, views, flat timing or sign-off yet.

Rounds judged one corner at a time
----------------------------------

The top's hold miss of -2.18 ps in run core-raise-2 was not sign-off's. The
round loads both corners in one session, and the constraints' port budgets
then count from the register whose arrival lies nearest the mean at every
corner (``cluster_rst_n``, 232.06 ps at the fast corner), where sign-off,
with one corner loaded, takes the register nearest the fast corner's own mean
(``u_egress/slot_addr[0][14]``, 236.37 ps). The same path, ``scan_in[7]`` into
``u_ingress/flit_body[19]``, read +2.21 ps with the fast corner alone and
+2.13 ps with both corners read by hand. Commit a433947 therefore has the
round write the swapped database and judge it in a session of its own a
corner (flow/raise/judge.tcl), and repair only what fails there.

Runs cluster-raise-3 and core-raise-3 ran ``make core-raise`` at 8 threads
on commit a433947, on the base of runs cluster-full-2 and core-full-2. The
cluster's round made the same 1,434 swaps as run cluster-raise-2:

::

   raise1 swapped       slow setup WNS     6.70 TNS       0.00  hold WNS    25.63 TNS      0.00
   raise1 swapped       fast setup WNS   245.38 TNS       0.00  hold WNS    12.43 TNS      0.00
   raise1: judge slow setup WNS 6.70 TNS 0.00 hold WNS 25.63 TNS 0.00
   raise1: judge fast setup WNS 243.58 TNS 0.00 hold WNS 12.43 TNS 0.00
   raise1: the swaps close timing, so no cell moves and the routing stands

The top's round swapped 25 cells to SLVT (17 gates and buffers from RVT, 4
scan flops and 4 gates from LVT, in ``u_egress`` and ``u_broadcast``), and
the judgement found nothing left to repair, so no buffer was added and no wire
changed:

::

   raise1 extracted     slow setup WNS   -15.59 TNS     -16.48  hold WNS    12.86 TNS      0.00
   raise1 extracted     fast setup WNS   379.57 TNS       0.00  hold WNS    -2.18 TNS     -2.18
   raise1: swap pass 1: 2 endpoints under the setup margin, 25 cells swapped to SLVT, 0 swapped back for hold
   raise1 swapped       slow setup WNS    10.72 TNS       0.00  hold WNS    12.86 TNS      0.00
   raise1: judge slow setup WNS 10.72 TNS 0.00 hold WNS 17.02 TNS 0.00
   raise1: judge fast setup WNS 385.88 TNS 0.00 hold WNS 2.21 TNS 0.00
   raise1: the swaps close timing, so no cell moves and the routing stands
   touched: 25 (0.11% of 23207), added 0, removed 0, resized 25 (Vt swaps included), moved 0
   cells: 23200, LVT 6240, RVT 16935, SLVT 25 (0.11%, cap 28%)

The stages took 594 s (cluster round), 64 to 99 s a view, and 496 s (top
round, with its final report and GDS).

Flat timing at 943 ps, ``scripts/flat_timing.sh --constraints
constraints/raise``, ran on the base's netlists and SPEF (run
flat-base943-1) and on both rounds' (run flat-raise-2), at 4 threads.

.. list-table:: Round raise1, before and after (ps; setup at the slow corner, hold at the fast corner unless named)
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - base at 943 ps
     - raise1
   * - nc_cluster setup WNS / TNS
     - -31.33 / -1,850.17
     - +6.70 / 0
   * - nc_cluster hold WNS, slow / fast
     - +25.63 / +12.43
     - +25.63 / +12.43
   * - nc_cluster instances touched
     -
     - 1,434 resized (Vt swaps), none added, removed or moved: 2.13% of
       67,325 without fill and taps (budget 4%: 2,693), 0.93% of 154,437
       with them
   * - nc_core setup WNS / TNS (cluster views of each column)
     - -15.59 / -16.48
     - +10.72 / 0
   * - nc_core hold WNS, slow / fast
     - +12.86 / +2.21 (fast alone; -2.18 with both corners loaded)
     - +17.02 / +2.21
   * - nc_core instances touched
     -
     - 25 resized (Vt swaps), none added, removed or moved: 0.11% of 23,207
       without fill and taps (budget 6%: 1,392), 0.03% of 80,721 with them
   * - flat, func: setup WNS / TNS; hold slow / fast
     - -31.33 / -7,398.21; +14.14 / +2.35
     - +7.19 / 0; +17.07 / +2.35
   * - flat, shift: setup WNS; hold slow / fast
     - +4,367.69; +15.24 / +1.38
     - +4,367.69; +15.24 / +1.38
   * - SLVT share
     - 0
     - cluster 2.13%, top 0.11%, and 1.97% of the core's 292,436 cells
       with four clusters (cap 28% at every level)

Both flat runs leave no endpoint unconstrained in either mode. The worst flat
setup path after the round lies inside ``u_cluster2`` (lane 1's
``u_fifo/head[0]`` to ``u_spike_packer/hold_addr[1]``), 0.5 ps better than
the cluster alone. The worst hold paths are the top's scan links, which the
round does not touch. The scan shift test on both rounds' netlists passed
(run scan-raise-1, 18 chains, 32,091 scan flops), and the SLVT check of the
targets passed at both levels (run targets-raise-1). One round was enough;
no second round was needed.
