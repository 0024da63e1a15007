Release 1.2: the clean build and the release
============================================

Run clean15-1 built release 1.2 from a clean checkout at 8 threads, with an
empty build folder. ``make cluster-abstract`` ran first at commit 1f81097
(83 minutes) and ``make core-route`` after it (62 minutes), while the
routing ECO stage was written. At commit f92199d, which adds that stage and
changes no input of the stages already built (every stamp equal), ``make
signoff`` then took the top from its finish stage to GDS and ran every
sign-off step of both bins. The cluster's final database, LEF and timing
views and the top's routed database before its finish stage are equal, byte
for byte, to those of build14-1 (``cmp``).

Steps of ``make signoff``
-------------------------

.. list-table:: Steps of ``make signoff`` in run clean15-1
   :header-rows: 1
   :widths: 22 8 70

   * - step
     - result
     - figures
   * - build_cluster
     - pass
     - up to date
   * - build_core
     - pass
     - routing ECO: 2 violations removed, none new
   * - nc_cluster
     - pass
     - SIGNOFF PASS, setup +10.20 ps, hold +13.32 ps
   * - nc_cluster_raise
     - pass
     - SIGNOFF PASS at 943 ps, setup +2.49 ps, hold +10.00 ps, frozen: 1,027 resized, none added, removed or moved
   * - nc_core
     - FAIL
     - 30 checks pass; ``routing`` fails only on the stale row nc_core:routing of ``signoff/pending``: setup +31.73 ps, hold +6.61 ps, port skew 44.4 ps
   * - nc_core_raise
     - FAIL
     - 31 checks pass; ``routing`` fails only on the stale row nc_core_raise:routing: setup +8.73 ps, hold +6.61 ps, frozen: 35 resized
   * - flat_timing
     - pass
     - setup +10.20 ps (inside u_cluster0), hold +19.51 ps slow, +6.61 ps fast, in both modes
   * - flat_raise
     - pass
     - setup +8.73 ps (inside the top), hold +19.51 / +6.61 ps
   * - scan_cluster
     - pass
     - 4 chains of 1,743 or 1,744 flops
   * - scan_core, scan_raise
     - pass
     - 17 chains of 1,879 to 1,881 flops
   * - fourstate, latency
     - pass
     - no control output unknown after reset; latency 10 cycles
   * - targets, targets_raise
     - pass
     - SLVT share, starting utilization, aspect, channels, insertion and spread, pin order
   * - bump_sources
     - pass
     - equal to the committed file

Rounds to 943 ps
----------------

One round a level (``raise1``) closed the 943 ps revision by Vt swaps alone,
so no cell moved and the routing stands. Setup at the slow corner, hold at
the fast corner unless named, in ps.

.. list-table:: Rounds raise1 of release 1.2, before and after (run clean15-1)
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - base at 943 ps
     - raise1
   * - nc_cluster setup WNS / TNS
     - -26.80 / -1,081.98
     - +2.49 / 0 (judged one corner a session; +9.23 with both loaded)
   * - nc_cluster hold, slow / fast
     - +39.62 / +13.32
     - +26.07 / +10.00
   * - nc_cluster instances touched
     -
     - 1,027 resized (1,083 swapped to SLVT, 56 swapped back for hold), none
       added, removed or moved: 1.82% of 56,416 without fill and taps
       (budget 4%)
   * - nc_core setup WNS / TNS (the round's cluster views)
     - -5.27 / -5.73
     - +8.73 / 0
   * - nc_core hold, slow / fast
     - +19.51 / +6.61
     - +14.82 / +6.61 (judged one corner a session)
   * - nc_core instances touched
     -
     - 35 resized (Vt swaps), none added, removed or moved: 0.19% of 18,366
       without fill and taps (budget 6%)
   * - flat, func: setup; hold slow / fast
     - not run at 943 ps
     - +8.73; +19.51 / +6.61
   * - flat, shift: setup; hold slow / fast
     - not run
     - +4,322.90; +19.51 / +6.61
   * - SLVT share
     - 0
     - cluster 1.82%, top 0.19%

Sign-off of both rounds checks each against its [frozen] table and proves
it equal to the 1.2 RTL (``equiv``).

Release runs
------------

Each ran ``signoff run --release`` with its own ``--out`` on the build of
clean15-1: cluster-release-4 from the checkout of clean15-1 (commit
f92199d), the other three from a clone of commit 686901e, whose empty
``signoff/pending`` is the only difference, with its build folder linked to
the same build.

.. list-table:: Release runs on the build of clean15-1
   :header-rows: 1
   :widths: 30 25 45

   * - run
     - level
     - verdict
   * - cluster-release-4
     - nc_cluster
     - SIGNOFF PASS, release true (29 checks)
   * - cluster-raise-release-4
     - nc_cluster_raise
     - SIGNOFF PASS, release true (30 checks)
   * - core-release-1
     - nc_core
     - SIGNOFF PASS, release true (31 checks; drc 2,806 s, mutants 2,077 s)
   * - core-raise-release-1
     - nc_core_raise
     - SIGNOFF PASS, release true (32 checks)

The top's figures in these runs equal those of its ``make signoff`` step,
and ``record`` passes against runs/signoff.csv.

Hand-off
--------

``make handoff`` and ``make handoff-raise`` at commit 686901e on the build
of clean15-1 (runs handoff-base-6 and handoff-raise-6) wrote both bins'
views. Every stage was up to date, the pin plan check passed (387 signal
ports, 264 pins on the south edge in the plan's order, every south pin on
M5 at the die's edge) and both pin plans equal ``doc/pin_plan.csv``.

Second clean build (run clean16-1)
----------------------------------

Run clean16-1 built release 1.2 again, from a fresh clone of commit dd91eb9
at 8 threads with an empty build folder, so that the released databases
could be rebuilt on a new build machine. The first ``make signoff`` (00:02
to 02:42) built both clusters and the top up to its routing ECO, and passed
nc_cluster, nc_cluster_raise, scan_cluster and cluster_raise_build. It was
then stopped by a process kill aimed at another run, whose pattern matched
the routing ECO's script, and its build_core step failed at the routing
ECO's judge. A second ``make signoff`` in the same clone and build folder
(03:03 to 04:17, 74 minutes) kept every stamped stage, built the top from
its routing ECO on and ran every step again:

.. code-block:: text

   build_cluster        pass  nc_cluster abstract, fast: up to date
   build_core           pass  nc_core GDS: done in 34 s
   nc_cluster           pass  SIGNOFF PASS nc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   nc_core              pass  SIGNOFF PASS nc_core: 31 passed; not applicable: frozen, antenna, rebuilt
   flat_timing          pass  flat timing PASS
   nc_cluster_raise     pass  SIGNOFF PASS nc_cluster_raise: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nc_core_raise        pass  SIGNOFF PASS nc_core_raise: 32 passed; not applicable: antenna, rebuilt
   targets_raise        pass  Targets: PASS (nc_cluster, nc_core, only slvt)

Every other step (bump sources, scan at both levels and in the raise, four
state, latency, targets, flat timing at 943 ps) passed too. Both top steps
pass with an empty pending list, which clean15-1's did not.

.. list-table:: clean16-1 against clean15-1 and the release runs
   :header-rows: 1

   * - figure
     - clean15-1 and release runs
     - clean16-1
   * - nc_cluster setup and hold, 980 ps
     - +10.20, +13.32 ps
     - +10.20, +13.32 ps
   * - nc_cluster setup and hold, 943 ps
     - +2.49, +10.00 ps
     - +2.49, +10.00 ps
   * - nc_core setup and hold, 980 ps
     - +31.73, +6.61 ps
     - +31.73, +6.61 ps
   * - nc_core setup and hold, 943 ps
     - +8.73, +6.61 ps
     - +8.73, +6.61 ps
   * - cluster skew, insertion, clock slew
     - 40.2, 308.0, 34.9 ps
     - 40.2, 308.0, 34.9 ps
   * - top port skew, insertion, clock slew
     - 44.4, 525.5, 31.2 ps
     - 44.4, 525.5, 31.2 ps
   * - IR drop, cluster and top, 980 ps
     - 0.30%, 1.78%
     - 0.30%, 1.78%
   * - power, cluster and core, 980 ps
     - 82.51, 349.42 mW
     - 82.51, 349.42 mW
   * - power, cluster and core, 943 ps
     - 84.80, 359.20 mW
     - 84.80, 359.20 mW
   * - top cells, placed
     - 18,359
     - 18,359
   * - top mutants, all and control
     - not in this record
     - 26 of 30, 19 of 20

The top's ``scan_out`` setup was read again on clean16-1's databases with
``scripts/port_slack.tcl`` (runs portslack16-1 and -2): +50.59 ps at 980 ps
and +28.39 ps at 943 ps, both at ``scan_out[14]`` from
``u_cluster3/scan_out[2]``. The databases of clean15-1 were gone from the
build machine, so clean16-1's were not compared with them byte for byte.
No release run was repeated on clean16-1's build.
