Releases
========

nc_core is released as a commit from which ``make signoff`` builds both
levels in both bins, the base at 980 ps and the 943 ps revision made from it
by one ECO round of Vt swaps a level, and runs their sign-off. From release
1.3 on, the same command also makes each release's late change by ECO on
both bins' routed databases and signs it off. A level is
signed off only when the ``signoff`` command gives SIGNOFF PASS, and a
release run is ``signoff run --release`` on the same build.

.. list-table:: Releases
   :header-rows: 1
   :widths: 8 10 47 35

   * - release
     - commit
     - what changed
     - runs
   * - 1.3
     - 0101ed8
     - a fire at a leak of 15 keeps the potential, and ID reads 0x4E43_0101,
       by ECO on release 1.2's routed databases in both bins: a hand patch
       of 307 cells a cluster and six at the top, a hold repair on the
       extraction and a setup round by Vt; both levels signed off and
       released in both bins
     - eco-func-1 to -18, findpatch-base-1, eco-base-3, eco-raise-3,
       ecotop-2, ecotop-raise-2, signoff-eco-4, signoff-eco-raise-3,
       signoff-core-eco-2, signoff-core-eco-raise-2,
       cluster-eco-release-1, cluster-eco-raise-release-1,
       core-eco-release-1, core-eco-raise-release-1, clean17-1,
       handoff-eco-2, handoff-eco-raise-2
   * - 1.2
     - 686901e
     - register clock gates in the clusters (104) and at the top (52), the
       cluster 87.534 um wide, the block 381.024 um wide, a new pin plan,
       every gate on one level with a balancing step after the tree, the
       top's own tree steps, a 15 ps cluster margin, hold Vt ECOs and the
       top's routing ECO; both levels signed off and released in both bins
     - duty-1, duty-top-1, function-core-1, function-cluster-1, trial12-1,
       probe13-6, signoff13-1, count14-1, build14-1, eco15-6, group15-1,
       clean15-1, cluster-release-4, cluster-raise-release-4,
       core-release-1, core-raise-release-1, handoff-base-6,
       handoff-raise-6
   * - 1.1
     - e09d797
     - hold repair at its cause: the tree step's repair estimate fitted to
       extraction and a 15 ps cluster margin, scan chains ordered by clock
       leaf at both levels, per-level margins of the ECO rounds; RTL, bench
       and the specification's limits unchanged
     - count-1, fit-1, hold-trial-1 to -3, cluster-full-3, core-full-3,
       count-2, cluster-signoff-6, cluster-release-3,
       cluster-raise-signoff-6, cluster-raise-release-3, core-signoff-7,
       core-raise-signoff-4, flat-timing-5, flat-raise-4, full-signoff-1,
       clean-signoff-2
   * - 1.0
     - 19a3f47
     - first release: RTL, flow, ECO rounds to 943 ps, sign-off
       configurations
     - cluster-signoff-4, cluster-release-1, cluster-raise-signoff-4,
       cluster-raise-release-2, core-signoff-5, core-raise-signoff-3,
       flat-timing-4, flat-raise-2, clean-signoff-1

Every release commit holds the same folders:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - folder
     - content
   * - ``rtl/``
     - SystemVerilog, one module per file, with behavioural models of the
       memories in ``rtl/macro_models/``
   * - ``tb/``, ``tests/``
     - the self-checking testbench, its case files (``tests/cases/``,
       written by ``model/gen_cases.py``, with the bad inputs of the
       project's own checks), the latency probe, the four-state run, the
       scan shift simulation and fault patches
   * - ``model/``
     - the reference model and the throughput estimate
       (``python3 model/perf.py``)
   * - ``constraints/``
     - SDC by level and mode (``func``, ``shift``), and the 943 ps
       revision's in ``constraints/raise/``
   * - ``flow/``
     - the ORFS configuration and hook scripts of both levels, the GDS
       merge, the raise rounds (``flow/raise/``) and the hand-off targets
   * - ``scripts/``
     - the floorplan check, flat timing, the target checks, the bump feed
       points, the pin plan and its check, the IR map, and the counts of
       repair buffers, hold by path class and power by group
       (``make count``)
   * - ``signoff/``
     - sign-off configurations, the specification's locked limits and the
       pending list
   * - ``doc/``
     - the interface specification, the plan, the design review, the
       integration notes, these release notes and the pin plan
   * - ``runs/``
     - the run table, a record of each run that decided something, and
       layout pictures

Release 1.3
-----------

Release 1.3 is commit 0101ed8, and its records and documents are completed
in the commits that follow it. It changes one rule after netlist freeze: a
layer's leak of 15 keeps the potential (``u = v``), and ID reads
0x4E43_0101. The change is made by ECO on release 1.2's routed databases in
both bins. Its RTL, model, cases and bench are the patch
``eco/release_1_3.patch``, which make applies to a copy, and the ECO itself
is ``flow/eco/``. Release 1.2's RTL, scripts and stages are unchanged, so
``make signoff`` at this commit builds release 1.2 first and then its ECO.

The cluster takes a hand patch of 307 cells: a decode of leak 15 for each
lane, the sign gated at its loads outside the accumulate path, and 106 mends
of nets that synthesis shared between the threshold test and the write
multiplexer, each marked for the registers that its loads reach. A hold
repair on the extraction and release 1.2's setup ECO by Vt follow. The top
takes six cells that read the new ID. The search for the patch and the
rounds are in the run records "Release 1.3: reading the netlist for the
leak-15 change" and "Release 1.3: the ECO stage on the routed cluster".

Verdicts of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Run clean17-1 is one ``make signoff`` from a clean clone of commit 0101ed8
at 8 threads with an empty build folder. It built release 1.2 in both bins
and the ECO on each, and every one of its 37 steps passed (record "Release
1.3: the clean build and the release").

.. list-table:: Verdicts of release 1.3
   :header-rows: 1
   :widths: 14 12 44 30

   * - level
     - bin
     - runs
     - verdict
   * - nc_cluster
     - 980 ps
     - clean17-1 (``nc_cluster_eco``), cluster-eco-release-1
       (``--release``), shiftrelease-1 (``--release``, new shift
       constraints)
     - SIGNOFF PASS; SIGNOFF PASS, release true
   * - nc_cluster
     - 943 ps
     - clean17-1 (``nc_cluster_eco_raise``), cluster-eco-raise-release-1,
       shiftrelease-1
     - SIGNOFF PASS; SIGNOFF PASS, release true
   * - nc_core
     - 980 ps
     - clean17-1 (``nc_core_eco``), core-eco-release-1, shiftrelease-2
     - SIGNOFF PASS; SIGNOFF PASS, release true
   * - nc_core
     - 943 ps
     - clean17-1 (``nc_core_eco_raise``), core-eco-raise-release-1,
       shiftrelease-2
     - SIGNOFF PASS; SIGNOFF PASS, release true
   * - flat
     - both
     - clean17-1 (``flat_eco``, ``flat_eco_raise``)
     - pass in both modes at both corners
   * - own checks
     - both
     - clean17-1 (``scan_eco``, ``fourstate_eco``, ``latency_eco``,
       ``targets_eco`` and their 943 ps twins)
     - pass

The release runs read the build of run clean16-1 and its ECO stages
(eco-base-3, eco-raise-3, ecotop-2, ecotop-raise-2), from a clone whose
design, flow and sign-off inputs equal those of commit 0101ed8.
Run clean17-1's databases and netlists equal those of that build byte for
byte. Its SPEF and GDS differ only in the dates of their headers, its
constraint files only in the order of two derate lines, and Yosys's files
only in source paths, so the release runs judged release 1.3's databases.

.. list-table:: ECO at both bins, slow corner setup and fast corner hold, ps
   :header-rows: 1

   * - level and bin
     - setup, release 1.2 to 1.3
     - hold, release 1.2 to 1.3
     - touched (budget)
     - power, mW (1.2)
   * - nc_cluster, 980 ps
     - +10.20 to +7.57
     - +13.32 to +13.02
     - 334 (2,256)
     - 82.55 (82.51)
   * - nc_cluster, 943 ps
     - +2.49 to +5.70
     - +10.00 to +10.04
     - 391 (2,256)
     - 84.83 (84.80)
   * - nc_core, 980 ps
     - +31.73 to +31.74
     - +6.61 to +6.46
     - 6 (1,101)
     - 349.56 (349.42)
   * - nc_core, 943 ps
     - +8.73 to +12.90
     - +6.61 to +6.46
     - 7 (1,101)
     - 359.35 (359.20)
   * - flat, 980 ps
     - +10.20 to +7.57
     - +6.61 to +6.46
     -
     -
   * - flat, 943 ps
     - +8.73 to +5.84
     - +6.61 to +6.46
     -
     -

Every figure is from run clean17-1, whose release 1.2 steps repeat every
figure of run clean16-1. The fire paths, from a lane's leak register
to its spike mask and write data, had +10.20 ps at 980 ps and +9.23 ps at
943 ps before the ECO, and +7.57 ps and +5.84 ps after it (flat timing).
The cluster at 943 ps gains setup because the ECO's repair round works on
every path below its margin, release 1.2's worst ones included.

Rounds of release 1.3
~~~~~~~~~~~~~~~~~~~~~

Each level takes three rounds in each bin, judged by the flow with both
corners loaded. The counts are the ECO stage's, against the released
database.

.. list-table:: Rounds of the cluster ECO, slow corner setup and fast corner hold, ps
   :header-rows: 1

   * - round
     - 980 ps (WNS, TNS, hold)
     - 943 ps (WNS, TNS, hold)
   * - before, release 1.2 (sign-off)
     - +10.20, 0, +13.32
     - +2.49, 0, +10.00
   * - 1, the patch: 307 added, 3 removed, routed and extracted
     - -19.35, -77.98, +13.17
     - -37.32, -221.56, +10.00
   * - 2, repair on the extraction, routed
     - -1.35, hold +13.02 (6 added, 12 resized)
     - +3.70, hold +11.03 (18 added, 27 resized)
   * - 3, setup ECO by Vt
     - +7.57, 0, +13.02 (7 cells to LVT)
     - +5.84, 0, +10.04 (5 to LVT, 32 to RVT for hold)
   * - after (sign-off)
     - +7.57, 0, +13.02
     - +5.70, 0, +10.04
   * - instances touched
     - 334: 313 added, 3 removed, 18 resized, 1 moved
     - 391: 325 added, 3 removed, 63 resized
   * - timing repair buffers (limit 7,000)
     - 6,929
     - 6,941

.. list-table:: Rounds of the top's ECO, slow corner setup and fast corner hold, ps
   :header-rows: 1

   * - round
     - 980 ps
     - 943 ps
   * - before, release 1.2 (sign-off)
     - +31.73, 0, +6.61
     - +8.73, 0, +6.61
   * - 1, the patch: 6 added, routed and extracted
     - +31.74, 0, +6.46
     - +8.75, 0, +6.46
   * - 2, repair
     - none
     - +12.92 (1 resized)
   * - 3, setup ECO by Vt
     - no swap
     - no swap
   * - after (sign-off)
     - +31.74, 0, +6.46
     - +12.90, 0, +6.46
   * - instances touched
     - 6: 6 added
     - 7: 6 added, 1 resized

Rebuilding release 1.3 and release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a fresh clone of commit 0101ed8 or later, ``make signoff`` builds both
releases in both bins and runs all 37 steps, as run clean17-1 did (5 h 19 min
at 8 threads). Release 1.2's databases are its first stages'
results, and the ECO stages take copies of them. In clean17-1 they equal
release 1.2's build of run clean16-1, and the frozen databases of every ECO
configuration equal them too.

Release 1.2 also stays buildable from its own commit: in a fresh clone,
``git checkout 686901e`` and then ``make signoff`` build release 1.2 alone
in both bins and run its sign-off (see Rebuilding release 1.2).

Notes on release 1.3
~~~~~~~~~~~~~~~~~~~~

- The top's fast-corner hold lost 0.15 ps against release 1.2 on paths
  that the ECO did not touch. The two extractions differ on 2,105 nets, and
  the router's rip-up of the violations' neighbours is the likely cause,
  which was not checked net by net.
- The top's patch and hold sessions each spend about 15 minutes on 63
  router iterations at two violations against the session's own blockages
  in front of the event queue memory's unused pins, which the session then
  removes.
- The cluster's worst setup at 980 ps is 2.63 ps below release 1.2's, on a
  fire path through the patch's decode.
- The verdicts above were reached with shift constraints that held
  ``scan_en`` at 1, which left every register behind a clock gate untimed in
  shift mode. Since commit 1aac0b0 the shift constraints leave it free, and
  since commit 075b42a the tops' configurations list the resets' shift-mode
  crossings (record "Shift-mode timing of the registers behind clock
  gates"). Under them, all four configurations pass ``signoff run
  --release`` with release true again (runs shiftrelease-1 and
  shiftrelease-2).

Release 1.2
-----------

Release 1.2 is commit 686901e, and its records and documents are completed
at commit dd91eb9. It gives the register groups that seldom load clock
gates of their own, 104 in each cluster and 52 at the top, and keeps the
function, ports, pin order, memories, clocks, modes, bench and the
specification's limits of release 1.1. The cluster is 87.534 um wide and the
block 381.024 um. On the workload, the cluster's power apart from the
memories falls from 17.39 mW to 12.31 mW, and the top's own flops and clock
network from 8.73 mW to 2.92 mW (run records "Release 1.2: counts on the
built cluster" and "Release 1.2: the clean build and the release").

The estimate that chose the groups is the run record "Release 1.2: clock
gating estimate", which is also the written reason for the RTL change. The
trial of its cluster is the record "Release 1.2: cluster trial", and the
build and release are the records "Release 1.2: the top's clock tree",
"Release 1.2: the top's routing ECO" and "Release 1.2: the clean build and
the release".

.. figure:: ../runs/nc_core_1_2_clean16.png
   :alt: Routed nc_core of release 1.2

   Routed nc_core of release 1.2 (run clean16-1), with its four clusters as
   hardened blocks and the strip's cells colored by unit. Release 1.3's
   top adds six cells to it.

Verdicts of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Both levels are signed off in both bins, at 1.02 GHz (980 ps) and at
1.06 GHz (943 ps) after one ECO round of Vt swaps at each level. Run
clean15-1 built every level from a clean checkout and ran ``make signoff``.
Every step passed but the top's two sign-off runs, which failed only on the
routing rows of ``signoff/pending`` that the top's own routing ECO had made
stale. Commit 686901e drops those rows, and ``signoff run --release`` on the
same build gave SIGNOFF PASS with release true at every level and bin. Flat
timing passes in both modes at both corners in both bins.

.. list-table:: Verdicts of release 1.2
   :header-rows: 1
   :widths: 12 12 46 30

   * - level
     - revision
     - run
     - verdict
   * - nc_cluster
     - base, 980 ps
     - clean15-1 (``nc_cluster`` step), cluster-release-4 (``--release``)
     - SIGNOFF PASS; SIGNOFF PASS, release true
   * - nc_cluster
     - 943 ps
     - clean15-1 (``nc_cluster_raise`` step), cluster-raise-release-4
       (``--release``)
     - SIGNOFF PASS; SIGNOFF PASS, release true
   * - nc_core
     - base, 980 ps
     - core-release-1 (``--release``, commit 686901e)
     - SIGNOFF PASS, release true
   * - nc_core
     - 943 ps
     - core-raise-release-1 (``--release``, commit 686901e)
     - SIGNOFF PASS, release true
   * - flat
     - both
     - clean15-1 (``flat_timing``, ``flat_raise``)
     - pass in both modes at both corners
   * - all
     - both
     - clean15-1 (``make signoff`` from a clean checkout)
     - every step passes but ``nc_core`` and ``nc_core_raise``, which fail
       only on the stale pending rows
   * - hand-off
     - both
     - handoff-base-6, handoff-raise-6 (``make handoff``, ``make
       handoff-raise``)
     - pin plan check PASS, both pin plans equal ``doc/pin_plan.csv``

.. list-table:: Work items of release 1.2
   :header-rows: 1
   :widths: 22 10 68

   * - item
     - state
     - figures and runs
   * - estimate by group
     - done
     - cluster 6.62 mW from 104 gates, top 7.35 mW from 52 gates (duty-1,
       duty-top-1); measured 5.84 and 6.36 mW (group15-1)
   * - RTL
     - done
     - 156 gates behind ``nc_clock_gate``, no hold multiplexers behind them
   * - bench, coverage, mutants
     - done
     - every bench figure unchanged (49,435 cycles, 30.26, latency 10);
       cluster 27 of 30 and 17 of 20, top 27 of 30 and 17 of 20
   * - clock tree of the cluster
     - met
     - every gate on one level and a balancing step: sign-off skew 40.2 ps
       against 43 ps, insertion 308.0 ps
   * - clock tree of the top
     - met
     - leaves regrouped, cluster pins delayed to the top's registers, early
       leaves delayed: port skew 44.4 ps against 49, clock slew 31.2 ps
       against 60
   * - hold margin and repair buffers
     - met
     - cluster hold +13.32 ps (+10.00 ps at 943 ps) against 10 ps, 6,924
       repair buffers against 7,000 (count14-1)
   * - power
     - met
     - cluster 12.31 mW apart from the memories against 15.39 mW
       (count14-1); top's flops and clock 2.92 mW against 7.73 mW
   * - routing
     - met
     - two M4 end-of-line violations beside the event queue memory removed
       by the routing ECO (eco15-6, clean15-1)
   * - release
     - done
     - every level and bin SIGNOFF PASS with release true

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Releases 1.1 and 1.2 side by side
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - register gates, cluster / top
     - 8 lane gates / none
     - 8 lane gates and 104 group gates / 52
   * - gated bits, cluster / top
     - none beyond the lane gates
     - 4,065 / 3,662
   * - cluster power apart from the memories
     - 17.39 mW
     - 12.31 mW
   * - cluster flops / clock network / repair buffers
     - 7.73 / 5.74 / 0.98 mW
     - 4.27 / 4.32 / 0.73 mW
   * - gated groups' saving, cluster / top (estimate)
     -
     - 5.84 / 6.36 mW (6.62 / 7.35)
   * - top's own flops and clock network
     - 8.73 mW (5.19 and 3.54)
     - 2.92 mW (0.84 and 2.08)
   * - power of the core with four clusters, 980 / 943 ps
     - 375.7 / 386.6 mW
     - 349.4 / 359.2 mW
   * - cluster cells at synthesis / placed / cell area
     - 59,171 / 60,807 / 7,824.8 um2
     - 51,520 / 56,400 / 7,372.2 um2
   * - top's own cells at synthesis / placed / cell area
     - 21,426 / 22,360 / 3,192.2 um2
     - 13,626 / 18,359 / 2,875.6 um2
   * - cluster die and starting utilization
     - 92.286 x 315.36 um, 52.05%
     - 87.534 x 315.36 um, 52.13%
   * - block die and aspect
     - 400.032 x 358.992 um, 1.114
     - 381.024 x 358.992 um, 1.061
   * - 980 ps: setup, cluster / top / flat
     - +11.18 / +3.50 / +11.17 ps
     - +10.20 / +31.73 / +10.20 ps
   * - 980 ps: hold, cluster / top / flat
     - +11.91 / +2.60 / +2.48 ps
     - +13.32 / +6.61 / +6.61 ps
   * - 943 ps: setup, cluster / top / flat
     - +7.27 / +5.41 / +5.41 ps
     - +2.49 / +8.73 / +8.73 ps
   * - 943 ps: hold, cluster / top / flat
     - +10.09 / +2.60 / +2.48 ps
     - +10.00 / +6.61 / +6.61 ps
   * - cluster clock skew and insertion, slow corner
     - 33.0 ps, 273.1 ps
     - 40.2 ps, 308.0 ps
   * - top port skew and insertion, slow corner
     - 24.8 ps, 416.9 ps
     - 44.4 ps, 525.5 ps
   * - clock slew, typical, cluster / top
     - 23.4 / 40.0 ps
     - 34.9 / 31.2 ps
   * - repair buffers, cluster / top
     - 5,475 / 2,230
     - 6,924 / 4,202
   * - ECO rounds: cells swapped to SLVT, cluster / top
     - 1,442 / 42
     - 1,027 / 35
   * - static IR drop, cluster / top, 980 ps
     - 0.31% / 1.46%
     - 0.30% / 1.78%

Release 1.1's figures are from runs clean-signoff-2 and count-2 and the
sign-off runs listed under release 1.1 below. Release 1.2's are from runs
clean15-1, count14-1, group15-1 and count15-1. The cluster's skew and repair
buffers grew with the gates, because every gated group has its own subtree,
and the tree's one gate level and its balancing step took 1,908 more hold
buffers at the tree step (record "Release 1.2: counts on the built
cluster"). The skew stays inside the specification's 43 ps. The top's
repair buffers nearly doubled, and why its port and register hold classes
grew was not traced. The bound of 7,000 repair buffers applies to a cluster.

The cluster's cell count is twice the estimate, which makes the cluster
87.53 um wide instead of 70 and the block 381 um wide instead of 324 (in
release 1.1 the count was 2.3 times the estimate, the cluster 92.29 um wide
and the block 400 um). The count comes from what the lanes must hold (a
75-bit four-entry command FIFO in each of the 32 lanes, four-slot fire
arithmetic) and from the synthesis recipe that closes timing. The cluster
keeps eight lanes, because at six the peak would equal the required
sustained rate.

Clean checkout of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run clean15-1 is release 1.2's build from a clean clone at 8 threads with an
empty build folder. It ran ``make cluster-abstract`` at commit 1f81097 (83
minutes), then ``make core-route`` (62 minutes), then ``make signoff`` at
commit f92199d (93 minutes). That commit adds the top's routing ECO stage
and changes no input of the stages already built. The steps and figures are
in the record "Release 1.2: the clean build and the release". The cluster's
final database and views and the top's routed database equal those of run
build14-1 byte for byte.

Run clean16-1 built release 1.2 again from a fresh clone of commit dd91eb9,
whose flow, RTL and sign-off inputs equal 686901e's, at 8 threads with an
empty build folder. Its first ``make signoff`` built both clusters and ran
their steps, and was stopped after 160 minutes during the top's routing ECO
by a process kill aimed at another run. A second ``make signoff`` in the
same clone and build folder took 74 minutes: the content stamps kept every
finished stage, the top was built from its routing ECO on, and every step
ran again and passed. Every sign-off figure of both levels and bins equals
clean15-1's (the targets table of the README). clean15-1's databases are no
longer on the build machine, so the two builds were not compared byte for
byte.

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

In a fresh clone, ``git checkout 686901e`` and then ``make signoff`` build
both levels in both bins and run their sign-off. This command was not run
at that commit. Run clean15-1 ran it at commit f92199d, and commit 686901e
differs from it, as far as the flow and sign-off read, only in dropping the
top's two stale routing rows from ``signoff/pending``. The release runs read
the build of clean15-1 from a clone of commit 686901e. Run clean16-1 ran ``make signoff`` at commit dd91eb9, which changes only
documents and records after 686901e, and every step passed.


Notes on release 1.2
~~~~~~~~~~~~~~~~~~~~

- Release 1.1's mutant survivors 5 and 11 are not drawn at release 1.2's
  head and would still survive. Survivor 93 is caught by the read-cycle
  checks (run s93-6, 26 of 30 and 19 of 20). Sign-off's proofs did not
  settle the five survivors of releases 1.0 and 1.1 (run proofs-1, record
  "Sign-off runs", section "Mutant proofs at nc_core").
- For a mutant proof longer than the check's fixed 20 s of CPU, run its
  ``.cmd`` by hand with a longer ``prlimit --cpu``, as run proofs-1 did. No
  verdict changed.
- Each scan chain ends on a flop with no other load, and the top's worst
  ``scan_out`` setup is +50.59 ps at ``scan_out[14]`` (980 ps) and +28.39 ps
  (943 ps), against +3.50 ps at ``scan_out[15]`` in release 1.1 (runs
  portslack16-1 and -2 on the build of clean16-1).
- Without the specification's lock beside the checkout (run
  clean-signoff-1), sign-off reads the lock check as not applicable and uses
  the committed copies of the specification's limits in ``signoff/``.
- The gated groups save 6.36 mW at the top against 7.35 mW estimated (run
  group15-1). The flops save as estimated, and each group's own subtree
  keeps part of the leaf power.
- With the shift constraints of commit 1aac0b0, which leave ``scan_en``
  free, and the tops' shift-mode crossing entry of commit 075b42a, all four
  configurations pass sign-off with every figure of the verdicts above:
  nc_cluster and nc_cluster_raise in run shiftrerun-1, nc_core and
  nc_core_raise in run shiftsignoff-2.

Release 1.1
-----------

Release 1.1 is commit e09d797, and its records are completed at commit
1fb0942. It adds the flow's hold repair (``flow/common/cts.mk``,
``flow/common/cts_hook.tcl``, ``flow/common/scan_leaf_order.tcl``), the
counting scripts, the rounds' per-level margins (``flow/raise/raise.mk``)
and a one-cycle ``scan_out`` in the raise constraints
(``constraints/raise/nc_core_func.sdc``). The RTL, the bench, the
specification's limits and the sign-off configurations are those of release
1.0. The cluster is 92.286 um wide and the block 400.032 um. The repair
buffers by stage and cause, hold by path class and power by group are in
the run record "Release 1.1: hold repair and power".

.. figure:: ../runs/nc_cluster_routed.png
   :alt: Routed nc_cluster of release 1.1

   Routed nc_cluster of release 1.1 (run cluster-full-3): banks along both
   edges, each lane's cells in its own color, shared and repair cells in
   grey.

Verdicts of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The verdicts rest on these runs (record "Sign-off runs" and the run record
"Release 1.1: hold repair and power"):

.. list-table:: Verdicts of release 1.1
   :header-rows: 1
   :widths: 12 12 46 30

   * - level
     - revision
     - run
     - verdict
   * - nc_cluster
     - base, 980 ps
     - cluster-signoff-6, cluster-release-3 (``--release``)
     - SIGNOFF PASS; SIGNOFF PASS, release true
   * - nc_cluster
     - 943 ps
     - cluster-raise-signoff-6, cluster-raise-release-3 (``--release``)
     - SIGNOFF PASS; SIGNOFF PASS, release true
   * - nc_core
     - base, 980 ps
     - core-signoff-7
     - SIGNOFF OPEN: mutant bar, 25 of 30 against 26
   * - nc_core
     - 943 ps
     - core-raise-signoff-4
     - SIGNOFF OPEN: mutant bar, 25 of 30 against 26
   * - flat
     - both
     - flat-timing-5, flat-raise-4
     - pass in both modes at both corners
   * - all
     - base
     - full-signoff-1 (``make signoff`` in the release's build folder)
     - the project's own checks pass; its sign-off and 943 ps steps were
       read again in the runs above (record "Sign-off runs")
   * - all
     - both
     - clean-signoff-2 (``make signoff`` from a clean checkout of commit
       1fb0942)
     - every step passes, with every figure equal to the release's
       recorded figures (record "Sign-off runs", section "Clean checkout")

The cluster is signed off and released in both revisions. The core is
**not signed off** in either revision, on the mutant bar alone, as in
release 1.0, and ``signoff run --release`` was not run at nc_core.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Releases 1.0 and 1.1 side by side
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.0
     - release 1.1
   * - cluster repair buffers: placement's slew, setup and port buffers
     - 2,575
     - 2,578
   * - cluster repair buffers: bank input hold
     - 819
     - 599
   * - cluster repair buffers: scan link hold
     - 4,980
     - 616
   * - cluster repair buffers: register to register hold
     - 3,315
     - 1,427
   * - cluster repair buffers: port hold
     - 276
     - 240
   * - cluster repair buffers: setup after placement
     - 12
     - 15
   * - cluster repair buffers in all
     - 11,977
     - 5,475
   * - cluster placed instances without fill and taps
     - 67,325
     - 60,823
   * - top repair buffers (scan link hold among them)
     - 3,070 (819)
     - 2,230 (178)
   * - cluster hold, fast corner: tree step / global route / routed /
       sign-off
     - +24.63 / +23.99 / +12.43 / +12.4 ps
     - +14.96 / +15.14 / +14.29 / +11.91 ps
   * - cluster power on the workload, apart from the memories (repair
       buffers)
     - 17.73 mW (1.50 mW)
     - 17.39 mW (0.98 mW)
   * - cluster cell area
     - 8,299.1 um2
     - 7,824.8 um2
   * - 980 ps: setup, cluster / top / flat
     - +5.67 / +21.41 / +5.67 ps
     - +11.18 / +3.50 / +11.17 ps
   * - 980 ps: hold, cluster / top / flat
     - +12.4 / +2.21 / +1.38 ps
     - +11.91 / +2.60 / +2.48 ps
   * - 943 ps: setup, cluster / top / flat
     - +6.71 / +10.06 / +7.19 ps
     - +7.27 / +5.41 / +5.41 ps
   * - 943 ps: hold, cluster / top / flat
     - +12.4 / +2.21 / +1.38 ps
     - +10.09 / +2.60 / +2.48 ps
   * - power of the core with four clusters, 980 / 943 ps
     - 377.0 / 388.0 mW
     - 375.7 / 386.6 mW

The counts are from runs count-1 (release 1.0, rebuilt) and count-2. Hold by
stage is from the same runs, at the fast corner alone: the tree step's own
estimate, global route, and the extracted database. The rest is from the
sign-off runs of each release. Flat hold is the worst of both modes, which
is shift mode at the fast corner in every column.

Clean checkout of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run clean-signoff-2 is ``make signoff`` in a fresh clone of commit 1fb0942
(release 1.1 and its records) with an empty build folder, at 8 threads.
Every step passed in 169 minutes, and every figure of release 1.1's tables
that one of its steps gives is equal to the recorded figure (record
"Sign-off runs", section "Clean checkout").

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 stays buildable from its records' commit. In a fresh clone,
``git checkout 1fb0942`` (the design, flow and configurations of e09d797
with the release's records) and then ``make signoff`` rebuild both of its
revisions and run its sign-off, as run clean-signoff-2 did. The head's
``make signoff`` builds release 1.2 instead. The integration notes at that
commit ("Integration of nc_core") describe release 1.1's outlines, a
92.286 um cluster and a 400.032 um block.

Release 1.0
-----------

Release 1.0 is commit 19a3f47: the RTL, the flow with its ECO rounds and the
sign-off configurations of both revisions. The design, flow and
configurations of the cluster are those of commit 0a151b8.

Verdicts of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

The verdicts rest on these runs (record "Sign-off runs"):

.. list-table:: Verdicts of release 1.0
   :header-rows: 1
   :widths: 12 12 46 30

   * - level
     - revision
     - run
     - verdict
   * - nc_cluster
     - base, 980 ps
     - cluster-signoff-4, cluster-release-1 (``--release``)
     - SIGNOFF PASS, release true
   * - nc_cluster
     - 943 ps
     - cluster-raise-signoff-4, cluster-raise-release-2 (``--release``)
     - SIGNOFF PASS, release true
   * - nc_core
     - base, 980 ps
     - core-signoff-5
     - SIGNOFF OPEN: mutant bar, 25 of 30 against 26
   * - nc_core
     - 943 ps
     - core-raise-signoff-3
     - SIGNOFF OPEN: mutant bar, 25 of 30 against 26
   * - flat
     - both
     - flat-timing-4, flat-raise-2
     - pass in both modes at both corners
   * - all
     - both
     - clean-signoff-1 (``make signoff``, commit a96bf6e)
     - every step passes but nc_core_raise, read again in
       core-raise-signoff-3

The cluster is signed off and released in both revisions. The core is
released with its open items and is **not signed off** in either revision,
because it misses the mutant bar. ``signoff run --release`` was not run at
nc_core, since neither revision's run is a pass there. The release's figures
are in the table "Releases 1.0 and 1.1 side by side" in section "Release
1.1".

Clean checkout of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run clean-signoff-1 is ``make signoff`` in a fresh clone with an empty build
folder (commit a96bf6e). It was started on ae95179 and started again after
the cluster's build, whose stages were then up to date by their stamps.
Every step passed except nc_core_raise, which failed on a pending row that
the round of commit a96bf6e had made stale. Commit 19a3f47 drops the row,
and run core-raise-signoff-3 on the same build reads OPEN on the mutant bar
alone. The run took 1 h 47 min after the restart. Every figure of release
1.0's targets that a step of it gives is equal to the recorded figure
(record "Sign-off runs", section "Clean checkout").

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 stays buildable from its commit. In a fresh clone, ``git
checkout 19a3f47`` and then ``make signoff`` rebuild both of its revisions
and run its sign-off, as run clean-signoff-1 did. Run count-1 rebuilt it
with ``make core-final`` at commit cb5eaca, which changes only records, and
every stage repeated its records.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 60ec7e9, the last commit that changed
``rtl/`` before the work on release 1.2. The full layout pass, the
four-state run and the review table (document "Design review") called for
no RTL change. The one fault that the
pass found in the design's own structure, one register driving every
cluster's reset across the strip, is mended in the flow, because synthesis
merges copies of a register written in the RTL (run core-trial-1). From then
on an RTL change needs a reason from a report, a review or a failing test,
recorded in ``runs/``. Release 1.2 changes the RTL for power, with the run
record "Release 1.2: clock gating estimate" as its reason.
