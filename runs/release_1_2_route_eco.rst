Release 1.2: the top's routing ECO
==================================

Runs eco15-1 to eco15-5 and eco15-check-1 and -2 ran
``flow/nc_core/route_eco.tcl`` (the stage "nc_core routing ECO" of
``flow/nc_core/targets.mk``) through the flow's ``make run`` at the commit
under test, each on its own copy of the routed top of run build14-1
(``6_1_fill.odb`` after the hold ECO, its constraints and ``route.guide``),
with that build's cluster views.

The violations
--------------

Sign-off's ``routing`` check failed the top of build14-1 in both bins on two
M4 end-of-line keep-out violations (runs rec14-3 and rec14-4). Read from the
routed database:

- The event queue memory (``u_event_queue/u_ram``, fakeregfile_64x64,
  mirrored) has its pins on its right edge at x 154.028 to 154.052 um, 24 nm
  squares on M4 at a 96 nm pitch. ``rdata_out[56]`` to ``[61]`` drive nets
  with no other pin (``queue_read_data[56]`` to ``[61]``, unused bits), so
  those nets have no wire.
- ``queue_read_data[62]`` leaves its pin at y 8.220 um on M4, drops on M3 to
  y 8.076 um and climbs to M5 by a via at x 154.092 um, 40 nm from the
  memory's edge. The router patched that via's M4 pad out to x 154.051 um
  (``RECT ( -41 -12 -23 12 )``), between the pins of ``rdata_out[60]`` and
  ``[61]``. The line end at 154.051 um lies in the keep-out of both pins.
- The router's own check passed it, and its full check
  (``drt::check_drc`` over the whole die) finds both, with 154 other
  markers, every one of which names one net alone or lies away from a macro
  pin; sign-off judges none of those.

The stage
---------

The stage chooses every violation of the full check that names two or more
nets and lies within 1 um (``ROUTE_ECO_REACH``) of a macro pin of one of
them. The routed nets of those lose their wires; an M4 routing blockage over
each violation's box grown by 64 nm (``ROUTE_ECO_HALO``) keeps the router
from the same shape; the router routes them again on the base's global
routes without the fill; the blockages go and the fill comes back. A judge
then runs the full check again: no chosen violation may be left and no
violation that the first check did not find may come, and only then does the
routed database replace the top's. The final report then extracts it again.
Blocking the violations' boxes alone was not enough (run eco15-5): the
stage also blocks the front of every pin that no wire reaches on each macro
beside a chosen violation.

Runs
----

eco15-1
  One session, the fill in place, the router to 64 iterations. The router
  counted 552 violations (M1 and M2 spacing) after its first and its second
  iteration, and stopped in its third on a pin without access point
  (DRT-1231, ``u_ingress/g_backlog[1].events[111]`` SI).
eco15-2
  The fill removed first. 478 after the first iteration; stopped by hand in
  the second.
eco15-3
  The router stopped after iteration 1. The judge found both violations
  where they were. The router had not read the design again: it kept the
  copy that the first full check had read in the same session, with the old
  wire and without the blockages, and routed that. The stage now runs each
  step (find, repair, judge) in a session of its own.
eco15-check-1, eco15-check-2
  The judge on the unrepaired database (``ROUTE_ECO_CHECK_ONLY`` in the
  one-session script of eco15-check-1, ``ROUTE_ECO_ODB=6_1_fill.odb`` in the
  step of eco15-check-2): both fail with "2 violations left beside macro
  pins, 0 new". That is the check's own test on a bad input.
eco15-4
  Three sessions; the router read the design again (20,065 instances
  without the fill) and still counted 477 violations after iteration 0 (M1
  170, M2 306, M4 1) and 479 during iteration 1. The full check finds 27
  metal spacing markers on the whole die, so the router's workers count
  something on the reloaded routing that the full check does not. It was
  stopped; the router now stops after iteration 1
  (``ROUTE_ECO_END_ITER``) and the judge decides.
eco15-5
  The three sessions, the router stopped after iteration 1 (477, then 479
  by its workers' count), with a blockage over each violation's box alone.
  The judge failed: the router had built the same patch two pins lower,
  between the pins of ``rdata_out[58]`` and ``[59]`` (x 154.051 um, y 7.86
  and 7.91 um), which the first check had not found, so "2 violations left
  beside macro pins, 2 new". The router's habit, a via about 40 nm from the
  memory's edge with its pad patched out to the edge, is what the blockage
  must stop, not one place.
eco15-6
  As eco15-5, with a blockage also in front of each of the memory's pins
  that no wire reaches (the six pins of ``rdata_out[56]`` to ``[61]``), each
  grown by 64 nm across the edge and by one M4 width along it. The judge
  passed: "2 violations removed, none new; the full check finds 154,
  against 156 before". 21 min 25 s at 8 threads (find step not counted;
  it takes about 4 min).

The stage as committed is that of eco15-6: find, repair and judge in
sessions of their own, the router stopped after iteration 1, 64 nm of halo
and 1 um of reach, then the final report.

In the clean build (run clean15-1) the stage chose the same two violations,
blocked the same boxes and ended with "2 violations removed, none new; the
full check finds 154, against 156 before", in 1,749 s with sign-off runs
beside it. Sign-off's ``routing`` check then passes at nc_core and
nc_core_raise (runs core-release-1 and core-raise-release-1).

What was not done: the cause of the router's 477 worker violations on the
reloaded routing was not found, and the stage was not tried on any other
database than this top's.
