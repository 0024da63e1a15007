Runs
====

Every layout run that reached a stage worth recording. Timing is at the slow
corner for setup and the fast corner for hold, in ps, with 30 ps of setup and
8 ps of hold uncertainty and 5% OCV. Runs before clock tree synthesis use
ideal clocks. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 14 9 10 9 9 6 16

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - cluster-place-1
     - nc_cluster
     - c96d65e
     - detailed placement
     - +24.9
     - 0
     - -13 (bank pins, before the tree)
     - -
     - -
     - core 92.29 x 311.04 um, 53.2% placed
   * - core-place-1
     - nc_core
     - c96d65e
     - detailed placement
     - +59.8
     - 0
     - not run (see record)
     - -
     - -
     - die 400.03 x 358.99 um, aspect 1.11
   * - cluster-cts-trial
     - nc_cluster
     - c96d65e
     - global route
     - -73.7
     - -3500
     - repaired with 4,971 buffers
     - 0
     - -
     - as cluster-place-1
   * - cluster-cts-trial-2
     - nc_cluster
     - d016437
     - global route
     - +0.28
     - 0
     - 0, with 4,487 hold buffers
     - 0
     - -
     - cells 15,903 um2, 55%
   * - cluster-full-1
     - nc_cluster
     - d2fedac
     - GDS
     - +5.0
     - 0
     - +0.02 (sign-off, slow corner)
     - 0
     - 0
     - die 92.286 x 315.36 um, 62,195 cells, 55.4%
   * - core-trial-1
     - nc_core
     - f781b86 with the SDC of d9d909e
     - global route
     - -62.7
     - -115.4
     - +10.04, in both modes
     - 0
     - -
     - as core-place-1
   * - core-full-1
     - nc_core
     - fe817a4
     - GDS
     - +14.3
     - 0
     - +4.8 (sign-off, fast corner)
     - 0
     - 26 (sign-off, M6.AUX.3)
     - die 400.032 x 358.992 um, 25,216 instances
   * - cluster-eco-1
     - nc_cluster
     - fe817a4
     - GDS (ECO, not taken)
     - +5.1 (flow)
     - 0
     - -11.9 (flow)
     - -
     - 0
     - as cluster-full-1, 17 buffers added
   * - cluster-full-2
     - nc_cluster
     - a0dc5ba
     - GDS, with the setup ECO
     - +5.67 (flow, after 13 Vt swaps; -4.57 before)
     - 0
     - +11.53 (flow)
     - 0
     - 0
     - as cluster-full-1, 70,790 cells without fill, 57%
   * - core-trial-2
     - nc_core
     - 6787fba with the grid of the record "Static drop in the strip"
     - global route
     - +29.4 (tree step)
     - 0
     - +9.96 (tree step)
     - 0
     - -
     - views and databases of cluster-full-1
   * - core-full-2
     - nc_core
     - a0dc5ba, 4c1c2c2 for the slew ECO
     - GDS, with the slew ECO
     - +21.41 (flow)
     - 0
     - +1.15 (flow)
     - 0
     - 0
     - 80,721 instances with fill, 85% with the clusters
   * - cluster-raise-3
     - nc_cluster
     - a433947
     - 943 ps round, GDS and views
     - +6.70 (round, slow alone)
     - 0
     - +12.43 (round, fast alone)
     - -
     - 0 (sign-off)
     - as cluster-full-2; 1,434 Vt swaps
   * - core-raise-3
     - nc_core
     - a433947
     - 943 ps round, GDS
     - +10.72 (round, slow alone)
     - 0
     - +2.21 (round, fast alone)
     - -
     - -
     - as core-full-2; 25 Vt swaps
   * - hold-trial-1
     - nc_cluster
     - cb5eaca with the leaf order, M5 estimate, margin 10
     - global route
     - +9.20 (tree step)
     - 0
     - +10.05 (global route)
     - 0
     - -
     - 943 tree-step and 52 global-route repair instances
   * - hold-trial-3
     - nc_cluster
     - e09d797 without the leaf order
     - tree step
     - -
     - -
     - +14.97 (tree step)
     - -
     - -
     - 4,413 tree-step repair instances
   * - hold-trial-2, cluster-full-3
     - nc_cluster
     - e09d797 (fitted estimate, margin 15, leaf order)
     - GDS, with the setup ECO
     - +11.17 (flow, after 5 Vt swaps; +4.43 before)
     - 0
     - +14.29 (flow)
     - 0
     - 0
     - 60,823 instances without fill and taps, 5,475 repair buffers, cell
       area 7,824.8 um2
   * - core-full-3
     - nc_core
     - e09d797
     - GDS
     - +3.50 (sign-off)
     - 0
     - +2.60 (sign-off)
     - 0
     - 0
     - 22,208 instances without fill and taps, 2,230 repair buffers
   * - clean-signoff-2
     - both
     - 1fb0942, clean checkout
     - GDS at both levels and bins, sign-off
     - +11.18 / +3.50 (sign-off)
     - 0
     - +11.91 / +2.60 (sign-off)
     - 0
     - 0
     - the figures of cluster-full-3 and core-full-3, equal in every step
   * - trial3-1
     - nc_cluster
     - 1fb0942 with the first and last flops kept
     - views (abstract)
     - +9.20 (flow, no Vt swap needed)
     - 0
     - -
     - 0
     - 0
     - 2,859 tree-step hold buffers (2,849 in 1.1); top's ``scan_out[15]``
       +75.36, ``scan_out[13]`` +2.27 on its views
   * - trial12-1
     - nc_cluster
     - release 1.2 RTL, width 87.534 um, margin 15
     - GDS, with the setup ECO
     - +12.54 (sign-off subset)
     - 0
     - +9.43 (sign-off subset)
     - 0
     - -
     - 55,494 instances without fill and taps, 6,338 repair buffers, skew
       65.7 ps, 11.70 mW apart from the memories
   * - cluster-raise-4, core-raise-4
     - both
     - e09d797 with the rounds' margins of 1.0
     - 943 ps round, GDS
     - +7.27 / +5.41 (round); flat -6.97
     - 0
     - +9.24 (cluster, sign-off) / +2.60
     - -
     - -
     - 1,494 and 111 Vt swaps
   * - cluster-raise-5, core-raise-5
     - both
     - e09d797
     - 943 ps round, GDS
     - +7.27 / +5.41 (round); flat +5.41
     - 0
     - +10.09 (cluster, sign-off) / +2.60 (round)
     - -
     - -
     - 1,442 and 42 Vt swaps
   * - eco-base-2
     - nc_cluster
     - 528ad88
     - leak-15 ECO, third round, GDS
     - +6.88 (flow); sign-off slack passes
     - 0
     - +13.29
     - -
     - 0
     - 262 touched; equivalence fails (32 spike masks)
   * - eco-raise-2
     - nc_cluster
     - 528ad88
     - leak-15 ECO at 943 ps, third round, GDS
     - +5.19 (flow)
     - 0
     - +9.97 (flow)
     - -
     - 0
     - 312 touched
   * - eco-base-3
     - nc_cluster
     - cb8734f
     - leak-15 ECO with marks by load, third round, GDS
     - +7.57 (flow and sign-off)
     - 0
     - +13.02
     - -
     - 0
     - 334 touched; equivalence passes (signoff-eco-3)
   * - eco-raise-3
     - nc_cluster
     - cb8734f
     - leak-15 ECO at 943 ps with marks by load, third round, GDS
     - +5.84 (flow)
     - 0
     - +10.04 (flow)
     - -
     - 0
     - 391 touched
   * - ecotop-2
     - nc_core
     - 5aae529
     - leak-15 ECO of the top (ID read), GDS
     - +31.74 (flow); sign-off +31.74
     - 0
     - +6.46 (flow); sign-off +6.46
     - -
     - 0
     - 6 touched
   * - ecotop-raise-2
     - nc_core
     - 5aae529
     - leak-15 ECO of the top at 943 ps, GDS
     - +12.90 (flow); sign-off +12.90
     - 0
     - +6.46 (flow); sign-off +6.46
     - -
     - 0
     - 7 touched
   * - clean17-1
     - both
     - 0101ed8
     - one ``make signoff`` from a clean clone: release 1.2 in both bins and the leak-15 ECO on each, GDS and every step
     - cluster +7.57 / +5.70, top +31.74 / +12.90 (sign-off, 980 / 943 ps)
     - 0
     - cluster +13.02 / +10.04, top +6.46
     - -
     - 0
     - 37 steps pass; databases equal to clean16-1's and the ECO's
   * - clean18-1
     - both
     - 1aac0b0
     - ``make signoff`` from a clean clone with the shift constraints that leave ``scan_en`` free; stopped after release 1.2's top build (the base's cluster ECO route was killed for memory)
     - cluster +10.20 / +2.49 (sign-off, 980 / 943 ps)
     - 0
     - cluster +13.32 / +10.00, in both modes
     - -
     - 0
     - both clusters fail only ``record`` (``timed_endpoints`` 38,857, recorded 31,772)
   * - shiftrerun-1
     - nc_cluster
     - 1aac0b0
     - sign-off of nc_cluster and nc_cluster_raise on clean18-1's build after record-1 and record-2
     - +10.20 / +2.49 (980 / 943 ps)
     - 0
     - +13.32 / +10.00, in both modes
     - -
     - 0
     - SIGNOFF PASS at both; 38,857 timed endpoints
   * - shiftbuild-1
     - both
     - 0a991f9
     - on clean18-1's build: release 1.2's top from its routing ECO to GDS, the 943 ps top, the base's ECO at both levels, the own checks and three hand-offs; the 943 ps cluster's ECO killed for memory
     - top +31.73 / +8.73 (sign-off, 980 / 943 ps); flat +10.20 / +8.73
     - 0
     - top +6.61 at both; flat +6.61 in both modes
     - -
     - 0
     - ECO touched 334 cluster and 6 top instances, as in clean17-1
   * - shiftbuild-2
     - both
     - 0a991f9
     - the 943 ps cluster's ECO from its start, its views, then the 943 ps top's ECO
     - +5.70 (sign-off)
     - 0
     - +10.04, in both modes
     - -
     - 0
     - ECO touched 391 cluster instances, as in clean17-1; the top's ECO stopped unfinished with the session
   * - shiftsignoff-1
     - nc_core
     - 0a991f9
     - sign-off of nc_core and nc_core_raise after record-3 and record-4
     - +31.73 / +8.73 (980 / 943 ps)
     - 0
     - +6.61 at both, in both modes
     - -
     - 0
     - SIGNOFF FAIL at both on ``crossings`` alone (446 shift-mode crossings from the resets); 22,517 timed endpoints
   * - shiftsignoff-2
     - nc_core
     - 075b42a
     - sign-off of nc_core and nc_core_raise again, with the shift-mode crossing entry
     - +31.73 / +8.73 (980 / 943 ps)
     - 0
     - +6.61 at both, in both modes
     - -
     - 0
     - SIGNOFF PASS at both; 22,517 timed endpoints
   * - shiftrelease-1
     - both
     - 075b42a
     - ``signoff run --release`` of release 1.3's four configurations
     - cluster +7.57 / +5.70 (980 / 943 ps)
     - 0
     - cluster +13.02 / +10.04, in both modes
     - -
     - 0
     - SIGNOFF PASS, release true, at both clusters; nc_core_eco stopped unfinished with the session (25 checks passed, none failed)
   * - shiftbuild-3
     - nc_core
     - d32bd7c
     - on shiftbuild-2's build: the 943 ps top's ECO from its start, GDS, its own checks and hand-off
     - +12.92 (flow); flat +5.84
     - 0
     - +6.46 (flow); flat +6.46 in both modes
     - -
     - 0
     - ECO touched 7 top instances, as in clean17-1; own checks pass
   * - shiftrelease-2
     - nc_core
     - d32bd7c
     - ``signoff run --release`` of nc_core_eco and nc_core_eco_raise, after record-8
     - +31.74 / +12.90 (980 / 943 ps)
     - 0
     - +6.46 at both, in both modes
     - -
     - 0
     - SIGNOFF PASS, release true, at both; 22,517 timed endpoints

Records
-------

- cluster-place-1: the cluster's floorplan, synthesis recipe and placement
  (record "Cluster placement").
- core-place-1: the top's floorplan, pin plan, grid and placement with the
  cluster abstract (record "Top placement").
- cluster-cts-trial: the stock clock tree on the placed cluster (record
  "Stock clock tree trial").
- cluster-cts-trial-2: the project's clock tree step on the placed cluster
  (record "Project clock tree trial").
- cluster-full-1: the cluster from scan stitching to GDS (record "Cluster to
  GDS").
- core-trial-1: the top through global route on early cluster views (record
  "Top trial on an early cluster abstract").
- core-full-1: the top from synthesis to GDS (record "Top to GDS").
- cluster-eco-1: bank clock buffers by ECO on the routed cluster (record
  "Bank clock ECO").
- cluster-full-2: the cluster from the clock tree to GDS, with the banks on
  buffers of their own and the setup ECO, and its sign-off runs
  cluster-signoff-3 and cluster-signoff-4 (SIGNOFF PASS) (record "Cluster
  clock tree for the banks").
- core-trial-2, core-full-2: the top through global route on the old cluster,
  then from synthesis to GDS on the cluster of cluster-full-2, with its slew
  ECO, and its sign-off runs core-signoff-2 to core-signoff-4 (record "Top on
  the new cluster").
- core-ir-1: the top's drop on a redrawn grid with bumps as pads (record
  "Static drop in the strip").
- raise-base-1, cluster-raise-1, core-raise-1: the base at 943 ps and the first
  raise round at both levels, on the databases of cluster-full-1 and
  core-full-1 (record "Clock raise to 943 ps").
- cluster-signoff-1, cluster-signoff-2, core-signoff-1 and flat-timing-1: the
  whole sign-off runs and the project's own checks on them (record "Sign-off
  runs").
- cluster-raise-3, core-raise-3, flat-base943-1, flat-raise-2, scan-raise-1,
  targets-raise-1: the 943 ps rounds judged one corner at a time, flat timing
  of the base and of the rounds at 943 ps, and the rounds' scan and SLVT
  checks (record "Clock raise to 943 ps", section "Rounds judged one corner
  at a time").
- core-signoff-5, cluster-release-1, cluster-raise-signoff-3 and -4,
  cluster-raise-release-1 and -2, core-raise-signoff-2: whole sign-off runs of
  this round of work (record "Sign-off runs").
- clean-signoff-1, core-raise-signoff-3, handoff-base-4, handoff-raise-3:
  make signoff from a clean checkout and the 943 ps top's sign-off after the
  stale row was dropped (record "Sign-off runs", section "Clean checkout").
- count-1, fit-1: release 1.0 rebuilt and counted (repair buffers by stage
  and cause, hold by path class at each stage, power by group and unit), and
  the fit of the tree step's estimate to extraction (record "Release 1.1:
  hold repair and power").
- hold-trial-1 to -3, cluster-full-3, core-full-3, count-2, full-signoff-1:
  the trials of the fitted estimate and the leaf order, the release 1.1 build
  and its count, and ``make signoff`` in its build folder (same record).
- cluster-raise-4 and -5, core-raise-4 and -5, flat-raise-3 and -4,
  scan-raise-3, targets-raise-3: the 943 ps rounds of release 1.1 (same
  record, section "Rounds to 943 ps").

- clean-signoff-2: ``make signoff`` from a clean checkout of release 1.1
  (commit 1fb0942, 8 threads, 169 minutes); every step passes with the
  release's figures (record "Sign-off runs", section "Clean checkout").
- trial3-1, holdtrace-1: the release 1.1 cluster with each chain's first and
  last flop kept by the leaf order, routed, with the top timed on its views,
  and the top's hold table read with the parasitics before the constraints
  (record "Scan chain ends and the top's hold tables").
- mutants-core-12, proofs-1, core-signoff-8, core-raise-signoff-5: the top's
  mutant check with ``patience`` set, its survivors' proofs run by hand for
  1,800 s of CPU each, and both revisions of the top signed off again with the
  new configurations (record "Sign-off runs", section "Mutant proofs at
  nc_core").
- duty-1, duty-top-1, cells-1, synth-1, synth-2, area-1, estimate-top-1,
  function-1 to -3, gatesim-1: the estimate of release 1.2's register gates
  and the first checks of each half (record "Release 1.2: clock gating
  estimate").
- function-core-1, function-cluster-1: bench, coverage and mutants of both
  halves together at both levels (same record, section "Both levels
  together").
- trial12-1, ctsexp-1 to -6, count12-1, trial12-signoff, pins-12-1: the 1.2
  cluster through routing, its tree settings, hold by class, repair count,
  sign-off subset and the pin plan on its outline (record "Release 1.2:
  cluster trial").
- gatesim12-1, scan12-1: the bench on the trial cluster's netlists and the
  scan shift through its chains (record "Release 1.2: clock gating
  estimate", section "Both levels together").
- scanend-1 to -15: the stitch that ends each chain on the nearest flop that
  drives no port and a single pin, on its toy, on the global placement of
  trial12-1 and through ``make ci-flow`` (record "Scan chain ends and the
  top's hold tables", section "Ending on a flop with one load").
- trace-1 to -16: where the tree builder puts a clock gate, the undoing of
  run ctsexp-6's move by its detailed placement, and lane 1's slew net
  through the stages (record "Release 1.2: the clock tree on one gate
  level", sections "Where the builder puts a gate" and "Lane 1's slew").
- rtl13-1 to -5: the function step at both levels, the four-state run, the
  latency probe and synthesis of the cluster with every gate on the free
  clock (record "Release 1.2: the clock tree on one gate level").
- probe13-1 to -6: the trial's placed cluster with every gate on one level,
  the stock builder, the balancing step and the builder with the gates as
  plain sinks (record "Release 1.2: the clock tree on one gate level",
  sections "Every gate on one level" and "Enable setup before repair").
- signoff13-1 (with cluster-signoff-13, cluster-raise-signoff-13,
  core-signoff-13 and core-raise-signoff-13 inside it), fit13-1, heco-1,
  probetop-1, port13-base and port13-raise: the first build of release 1.2
  at both levels (record "Release 1.2: first build of both levels").
- port-1, port-bad-1: the port slack report on release 1.1's top, and on a
  port pattern that matches nothing, which stops it with an error.
- probetop2-1 to -6: the top's tree alone on the placed top of signoff13-1
  with the common balancing step, a shortened register chain, delayed
  cluster pins, regrouped leaves and early leaves (record "Release 1.2: the
  top's clock tree", section "Probes").
- rec14-1, rec14-2: sign-off of both cluster bins with ``--record`` on the
  build of signoff13-1 (same record, section "Cluster figures recorded").
- count14-1: ``make count-cluster`` on the cluster of signoff13-1: repair
  buffers, hold by class at each stage, insertion by gate level and power
  by group (record "Release 1.2: counts on the built cluster").
- build14-1, rec14-3, rec14-4, eco14-1: the top rebuilt with its own tree
  steps in the clone of signoff13-1, its 943 ps round, the project's checks
  on both bins, sign-off with ``--record`` at nc_core and nc_core_raise, and
  a reroute probe of the two routing violations (record "Release 1.2: the
  top's clock tree", section "The top's rebuild").
- eco15-1 to eco15-6, eco15-check-1 and -2: the top's routing ECO stage
  (``flow/nc_core/route_eco.tcl``) on copies of the routed top of
  build14-1, and its judge on the unrepaired database, which fails (record
  "Release 1.2: the top's routing ECO").
- group15-1: ``scripts/group_saving.py`` on the sign-off power tables of
  clean-signoff-2 (release 1.1) and rec14-1, rec14-3 (release 1.2) (record
  "Release 1.2: counts on the built cluster", section "Saving by group").
- clean15-1, cluster-release-4, cluster-raise-release-4, core-release-1,
  core-raise-release-1, handoff-base-6, handoff-raise-6: release 1.2 built
  from a clean clone, its ``make signoff``, the release runs and the
  hand-off (record "Release 1.2: the clean build and the release").
- count15-1: ``make count-core`` on the top of clean15-1 (record "Release
  1.2: counts on the built cluster", section "The top's count").
- topbuf-1 to -6: the top's repair buffers by stage and class on the tree
  database of clean16-1, and the clock terms of the paths they repair
  (record "Release 1.2: the top's repair buffers").
- eco-func-1 to -14: the function of release 1.3's patched copy at both
  levels, the new leak case on release 1.2's RTL and on a leak-14 decode,
  coverage and mutants (record "Release 1.3: function of the leak ECO").
- findpatch-base-1, findpatch-raise-1, findpatch-fault-1,
  firepaths-base-1, firepaths-raise-1: the leak-15 patch found on the
  routed cluster netlists of both steppings of clean16-1, the search's check
  on a leak-14 decode, and the fire paths' slack before the change (record
  "Release 1.3: reading the netlist for the leak-15 change").
- clean16-1, portslack16-1, portslack16-2: release 1.2 built again from a
  fresh clone of commit dd91eb9, in two ``make signoff`` commands on one
  build folder, every step passing, and the top's ``scan_out`` setup read on
  its databases (record "Release 1.2: the clean build and the release",
  section "Second clean build").
- ecoroute-1 to -4, ecohold-1 to -5, ecotop-1: release 1.3's ECO patch session on copies of
  clean16-1's base cluster and top, its hold session, and the router's own count on the
  reloaded top read against the full check (record "Release 1.3: the ECO
  stage on the routed cluster").
- ecoroute-5, ecohold-6 to -17, eco-base-1, eco-raise-1, signoff-eco-1: round 2 of
  release 1.3's cluster ECO (the decode and gates sized into the patch, the hold session's
  repair on the extraction, the extraction moved out of the hold session), the third round by
  Vt, and sign-off's equivalence finding on the accumulate path (record "Release 1.3: the ECO
  stage on the routed cluster", sections "Round 2" to "Sign-off's equivalence in
  signoff-eco-1").
- eco-base-2, eco-raise-2, signoff-eco-2: both steppings' cluster ECO with the fire-qualified
  marks, each in one ``make`` command; base sign-off passes slack and fails equivalence on
  the spike masks (same record, section "The fire flop in the marks").
- findfault-2, findfault-3, eco-base-3, eco-raise-3, signoff-eco-3, markfault-1 to -3,
  eco-func-15 to -18: marks by load, the patch search's check on every kind of cycle and its
  faults, both steppings' cluster ECO, and the bench's new writes after a fire at a leak of 15
  (record "Release 1.3: the ECO stage on the routed cluster", section "Marks by load", and
  record "Release 1.3: function of the leak ECO").
- ecosignoff-1, ecosignoff-2, signoff-eco-3, signoff-eco-4, signoff-eco-raise-2, signoff-eco-raise-3,
  cluster-eco-release-1, cluster-eco-raise-release-1, core-eco-release-1, core-eco-raise-release-1, signoff-core-eco-1, signoff-core-eco-raise-1,
  ecotop-2, ecotop-raise-2, signoff-core-eco-2, signoff-core-eco-raise-2, handoff-eco-1,
  handoff-eco-raise-1: the ECO steps of ``make signoff``, sign-off and release runs of the cluster
  ECO, the top's ID patch qualified by the decode state, and the top's sign-off and hand-off
  (record "Release 1.3: the ECO stage on the routed cluster", sections "Sign-off of the cluster
  ECO" and "The top's ECO on the clusters' ECO views").
- fourstate-net-base-1, latency-net-base-1, fourstate-net-raise-1, latency-net-raise-1: the
  four-state run and the latency probe on release 1.2's netlists, and their failures on bad
  inputs (record "Release 1.3: the project's checks on gate-level netlists").
- clean17-1, handoff-eco-2, handoff-eco-raise-2: one ``make signoff`` from a clean clone of
  commit 0101ed8 that builds release 1.2 in both bins and release 1.3's ECO on each and passes
  all 37 steps, compared with clean16-1's build and the release runs, and the hand-off of both
  revisions' ECO views from its build (record "Release 1.3: the clean build and the release").
- clean18-1, clean18-2, record-1 to record-2, shiftrerun-1, gated-1 to gated-4: the shift
  constraints that leave ``scan_en`` free, the probe of the registers behind clock gates, the
  clean build that took them and the record renewals (record "Shift-mode timing of the
  registers behind clock gates").
- shiftbuild-1, shiftbuild-2, record-3 to record-7, shiftsignoff-1, shiftsignoff-2, xcheck-1,
  shiftrelease-1, handoff-shift-1: the rest of the build on the new shift constraints, the
  record renewals of the tops and ECO configurations, the tops' shift-mode crossings and their
  entry, the sign-off and release runs, and the hand-off views (same record, section
  "Sign-off").
- shiftbuild-3, record-8, shiftrelease-2, handoff-shift-2: the 943 ps top's ECO, its record
  renewal, own checks and hand-off, and the release runs of both tops' ECO (same record,
  section "Sign-off").
