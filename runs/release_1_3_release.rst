Release 1.3: the clean build and the release
============================================

Run clean17-1 is one ``make signoff`` from a fresh clone of commit 0101ed8,
at 8 threads with an empty build folder (``build`` a link to a folder of its
own). It built release 1.2 in both bins from its sources, then release 1.3's
ECO on each bin's routed databases, and ran all 37 steps: sign-off of both
levels in both bins and in both ECO configurations, and the project's own
checks on each. It started at 20:20 and ended at 01:40 the next day (5 h 19 min, 3,150 min of user time).

Commit 0101ed8 changes only ``flow/signoff.mk`` after the ECO's last flow
change: the raise's cluster ECO now waits for the base's. Each of them
routes the whole cluster in one session of about 20 GB, and with the top's
detailed route and the two cluster sign-off runs beside them the build
machine's 48 GB would run out. The two ECO routes alone took up to 40 GB in
runs eco-base-2 and eco-raise-2, and the router was killed by the kernel's
out-of-memory killer in runs ecoroute-2 and ecoroute-3 while sign-off runs
shared the machine (record "Release 1.3: the ECO stage on the routed
cluster"). Even so, memory fell to 1.2 GB free at 22:07, while the base's
cluster ECO routed (20.3 GB), the top's detailed route grew (7.1 GB) and both
cluster sign-off runs ran. From 22:16 a watch outside the build paused the
flow's own OpenROAD sessions (never a sign-off or check process) whenever
less than 4 GB was free and resumed them above 8 GB. It paused one session
(process 9225) once, for 34 s at 23:36. The flow's
stages have no time limit, and the databases came out equal to those of
run clean16-1, which ran without pauses (see below).

Steps
-----

.. code-block:: text

   build_cluster        pass  nc_cluster abstract, fast: done in 47 s
   build_core           pass  nc_core GDS: done in 42 s
   bump_sources         pass  bump sources match
   nc_cluster           pass  SIGNOFF PASS nc_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   nc_core              pass  SIGNOFF PASS nc_core: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   flat_timing          pass  flat timing PASS
   scan_cluster         pass  scan shift PASS
   scan_core            pass  scan shift PASS
   fourstate            pass  fourstate PASS
   latency              pass  - Verilator: cpu 0.007 s on 1 threads; allocated 7 MB
   targets              pass  Targets: PASS (nc_cluster, nc_core, latency)
   cluster_raise_build  pass  nc_cluster raise1 views, fast: done in 60 s
   raise_build          pass  nc_core raise1: done in 333 s
   nc_cluster_raise     pass  SIGNOFF PASS nc_cluster_raise: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   nc_core_raise        pass  SIGNOFF PASS nc_core_raise: 31 passed; not applicable: lock, antenna, rebuilt
   flat_raise           pass  flat timing PASS
   scan_raise           pass  scan shift PASS
   targets_raise        pass  Targets: PASS (nc_cluster, nc_core, only slvt)
   eco_synth            pass  nc_core eco synth: done in 21 s
   eco_cluster          pass  nc_cluster eco views, fast: done in 41 s
   eco_core             pass  nc_core eco: done in 2843 s
   nc_cluster_eco       pass  SIGNOFF PASS nc_cluster_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   nc_core_eco          pass  SIGNOFF PASS nc_core_eco: 31 passed; not applicable: lock, antenna, rebuilt
   flat_eco             pass  flat timing PASS
   scan_eco             pass  scan shift PASS
   fourstate_eco        pass  fourstate PASS
   latency_eco          pass  latency probe PASS
   targets_eco          pass  Targets: PASS (nc_cluster, nc_core, only slvt aspect channels clock pins)
   eco_raise_cluster    pass  nc_cluster eco_raise views, fast: done in 59 s
   eco_raise_core       pass  nc_core eco_raise: done in 2896 s
   nc_cluster_eco_raise pass  SIGNOFF PASS nc_cluster_eco_raise: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   nc_core_eco_raise    pass  SIGNOFF PASS nc_core_eco_raise: 31 passed; not applicable: lock, antenna, rebuilt
   flat_eco_raise       pass  flat timing PASS
   scan_eco_raise       pass  scan shift PASS
   fourstate_eco_raise  pass  fourstate PASS
   latency_eco_raise    pass  latency probe PASS
   targets_eco_raise    pass  Targets: PASS (nc_cluster, nc_core, only slvt aspect channels pins)

Release 1.2 and the ECO against the earlier builds
--------------------------------------------------

Every figure that sign-off reports for the eight configurations equals that
of the earlier runs: release 1.2's steps equal clean16-1's (and so
clean15-1's), and the ECO's steps equal the release runs
cluster-eco-release-1, cluster-eco-raise-release-1, core-eco-release-1 and
core-eco-raise-release-1 on clean16-1's build.

.. list-table:: Sign-off in run clean17-1 against the earlier runs, ps, mW and %
   :header-rows: 1

   * - configuration
     - verdict
     - setup
     - hold
     - power
     - drop
     - earlier run
     - figures
   * - nc_cluster
     - PASS
     - +10.20
     - +13.32
     - 82.51
     - 0.30
     - clean16-1
     - all equal
   * - nc_cluster_raise
     - PASS
     - +2.49
     - +10.00
     - 84.80
     - 0.31
     - clean16-1
     - all equal
   * - nc_core
     - PASS
     - +31.73
     - +6.61
     - 349.42
     - 1.78
     - clean16-1
     - all equal
   * - nc_core_raise
     - PASS
     - +8.73
     - +6.61
     - 359.20
     - 1.85
     - clean16-1
     - all equal
   * - nc_cluster_eco
     - PASS
     - +7.57
     - +13.02
     - 82.55
     - 0.30
     - cluster-eco-release-1
     - all equal
   * - nc_cluster_eco_raise
     - PASS
     - +5.70
     - +10.04
     - 84.83
     - 0.31
     - cluster-eco-raise-release-1
     - all equal
   * - nc_core_eco
     - PASS
     - +31.74
     - +6.46
     - 349.56
     - 1.78
     - core-eco-release-1
     - all equal
   * - nc_core_eco_raise
     - PASS
     - +12.90
     - +6.46
     - 359.35
     - 1.85
     - core-eco-raise-release-1
     - all equal

The results were also compared file by file with clean16-1's build and its
ECO stages (``cmp``, and where that differed, again with the dates of SPEF
and GDS headers and the source paths of Yosys attributes left out):

.. list-table:: Results of run clean17-1 against clean16-1's build and ECO stages, files a folder
   :header-rows: 1

   * - level and variant
     - byte-equal
     - equal apart from dates, paths or line order
     - differ
   * - nc_cluster/base
     - 38
     - 9
     - 0
   * - nc_cluster/raise1
     - 13
     - 6
     - 0
   * - nc_cluster/eco
     - 20
     - 4
     - 0
   * - nc_cluster/eco_raise
     - 18
     - 6
     - 0
   * - nc_core/base
     - 36
     - 7
     - 0
   * - nc_core/raise1
     - 11
     - 4
     - 0
   * - nc_core/eco
     - 15
     - 4
     - 0
   * - nc_core/eco_raise
     - 15
     - 4
     - 0

Release 1.2's final databases and views are therefore release 1.2's build
byte for byte, and so are the ECO's, so the release runs, which read
clean16-1's build, judged the same databases. Sign-off hashes the files that each
run reads. In every ECO configuration they equal those of the release run
except the ECO's GDS and the patched RTL's synthesized netlist, which
differ only in header dates and source paths.

What was not run
----------------

- The lock check reads as not applicable in every step, because the clone
  stood where the specification's lock is not beside it. ``signoff lock``
  passes on the same commit where the lock is (27 files).
- ``make handoff-eco`` and ``make handoff-eco-raise`` are not steps of
  ``make signoff``. They ran on this build afterwards as runs handoff-eco-2
  and handoff-eco-raise-2 (2 minutes each, every stage up to date). Both
  pin plans equal ``doc/pin_plan.csv``, and every view equals the one that
  runs handoff-eco-1 and handoff-eco-raise-1 wrote from clean16-1's build,
  apart from the GDS and SPEF header dates (and so the ``SHA256SUMS``
  lists).
- The picture ``runs/nc_core_1_3_clean17.png`` was written afterwards from
  this build's ECO top by ``flow/common/placement_picture.tcl``, with the
  Makefile's ``picture`` recipe and ``FLOW_VARIANT=eco``.
