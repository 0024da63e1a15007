# viljandi-nc

viljandi-nc is the sparse neuron-update core of an edge neuromorphic inference
chip, in ASAP7. It takes spike events from the chip's event mesh, adds each
event's payload times the nonzero weights of its row into INT16 membrane
potentials, and returns the spikes of each fire phase to the mesh. The core is
a shared top, `nc_core`, and four identical hardened clusters, `nc_cluster`,
of eight lanes each. Every lane owns a 256x64 weight bank and a 128x64 state
bank and retires one nonzero weight a cycle, so the core peaks at 32 updates a
cycle. There are 67 memories in all.

![Routed nc_cluster of release 1.1 (run cluster-full-3): banks along both edges, each lane's cells in its own color, shared and repair cells in grey](runs/nc_cluster_routed.png)

The current release is 1.2 (commit 686901e). It gives the register groups
that seldom load clock gates of their own, 104 in each cluster and 52 at the
top, and keeps the function, ports, pin order, memories, clocks, modes,
limits and bench of release 1.1. The cluster is 87.534 um wide and the block
381.024 um. The cluster's power apart from the memories falls from 17.39 mW
to 12.31 mW on the workload, and the top's own flops and clock network from
8.73 mW to 2.92 mW (the run records "Release 1.2: counts on the built
cluster" and "Release 1.2: the clean build and the release").

Both levels are **signed off** in both bins, at 1.02 GHz (980 ps) and at
1.06 GHz (943 ps) after one ECO round of Vt swaps at each level. Run
clean15-1 built every level from a clean checkout and ran `make signoff`.
Every step passed but the top's two sign-off runs, which failed only on the
routing rows of `signoff/pending` that its own routing ECO had made stale.
Commit 686901e drops those rows, and `signoff run --release` on the same
build gave SIGNOFF PASS with release true at every level and bin: runs
cluster-release-4, cluster-raise-release-4, core-release-1 and
core-raise-release-1. Flat timing passes in both modes at both corners in
both bins.

To build release 1.1, check out its commit (section "Rebuilding release
1.1").

## Targets and results

The figures are from run clean15-1 (`make signoff` from a clean checkout,
commit f92199d) and the release runs on its build (record "Release 1.2: the
clean build and the release"), with the counts of runs count14-1 and
group15-1 on the same cluster.

| target | specification | base, 980 ps | 943 ps revision | run |
|---|---|---|---|---|
| core clock | 1.02 GHz (980 ps), then 1.06 GHz (943 ps) by ECO, at SS 0.63 V 100 C, setup and hold at SS and FF | nc_cluster: setup +10.20 ps, hold +13.32 ps; nc_core: setup +31.73 ps, hold +6.61 ps; flat: setup +10.20 ps, hold +6.61 ps, no unconstrained endpoint | nc_cluster: setup +2.49 ps, hold +10.00 ps; nc_core: setup +8.73 ps, hold +6.61 ps; flat: setup +8.73 ps, hold +6.61 ps, no unconstrained endpoint | clean15-1, cluster-release-4, cluster-raise-release-4, core-release-1, core-raise-release-1 |
| cluster hold at the fast corner | at least 10 ps in its own sign-off | +13.32 ps | +10.00 ps | clean15-1 |
| repair buffers a cluster | at most 7,000 | 6,924 | none added | count14-1 |
| cluster power apart from the memories, workload at 980 ps, typical | at most 15.39 mW | 12.31 mW (clock network 4.32, flops 4.27, logic 2.99, repair buffers 0.73) | | count14-1 |
| top's own flops and clock network | at most 7.73 mW | 2.92 mW (clock network 2.08, flops 0.84) | 3.03 mW | clean15-1 |
| cluster clock skew | at most 43 ps in its sign-off | 40.2 ps, insertion 308.0 ps | same tree | clean15-1 |
| sustained throughput, 75% sparsity | 24 updates a cycle | 30.26 | same RTL | bench `+case=workload`, every sign-off run |
| peak throughput | 4 x lanes a cycle | 32 (8 lanes a cluster) | same | |
| ingress to first decoded weight, every lane | 12 cycles | 10 | same | latency probe |
| cluster starting utilization | 52% | 52.13% of the synthesized netlist (53.99% after the scan swap) | same | clean15-1 (targets) |
| cluster cells, estimate | about 26,000 | 51,520 at synthesis, 56,400 placed (48,010 logic) | 1,027 of them swapped to SLVT | clean15-1 |
| top cells, estimate | about 14,000 | 13,626 at synthesis, 18,359 placed of its own with 4,202 repair buffers | 35 of them swapped to SLVT | clean15-1, count15-1 |
| memories | 16 a cluster, 3 at the top, 67 in all | 67 | 67 | |
| SLVT share | at most 28%, under 10% in the base | 0% at both levels (LVT and RVT only) | cluster 1.82%, top 0.19% | clean15-1 (targets_raise) |
| ECO round size | at most 4% of a cluster's instances, 6% of the top's own | | cluster 1,027 resized of 56,416 (1.82%), top 35 of 18,366 (0.19%), nothing added, removed, moved or rerouted | clean15-1 |
| cluster outline | about 70 x 306 um | die 87.534 x 315.36 um (27,605 um2), core 27,227 um2 | same | clean15-1 |
| block outline | near square, aspect 1.2 at most | die 381.024 x 358.992 um (136,785 um2), aspect 1.061 | same | clean15-1 (targets) |
| channels between clusters | 12 um at most | 10.002 um | same | clean15-1 (targets) |
| clock insertion and skew at the top, slow corner | reported | port skew 44.4 ps (limit 49), insertion 525.5 ps; top flops 521.9 to 610.5 ps (target check) | same tree | clean15-1 |
| clock slew at the typical corner | 60 ps | cluster 34.9 ps; top 31.2 ps | same tree | clean15-1 |
| routing layers | clusters M1 to M6, top M1 to M7, M8 and M9 power | held by sign-off's routing check | same | clean15-1, core-release-1 |
| static IR drop | 3% per rail (1.0% cluster, 2.0% top) | cluster 0.30%; top 1.78% on the worse rail with the clusters drawn at their power | cluster 0.31%; top 1.85% | clean15-1 |
| power on the workload | | nc_cluster 82.5 mW, 70.2 mW of it the banks' estimates; the core with four clusters 349.4 mW | nc_cluster 84.8 mW; the core 359.2 mW | clean15-1 |
| scan chains | | 4 chains a cluster of 1,743 or 1,744 flops; 17 at the top of 1,879 to 1,881 flops through the clusters and the top's own segments; shift passes through every chain | same connectivity | clean15-1 (scan_cluster, scan_core, scan_raise) |
| top's setup to `scan_out` | | worst +50.59 ps (`scan_out[14]`) | +28.39 ps | clean15-1 |

The cluster's cell count is twice the estimate, which makes the cluster
87.53 um wide instead of 70 and the block 381 um wide instead of 324 (in
release 1.1, 2.3 times, 92.29 um and 400 um). The count
comes from what the lanes must hold (a 75-bit four-entry command FIFO in each
of the 32 lanes, four-slot fire arithmetic) and from the synthesis recipe that
closes timing. The cluster keeps eight lanes, because at six the peak would
equal the required sustained rate.

## Releases

| release | commit | what changed | runs |
|---|---|---|---|
| 1.0 | 19a3f47 | first release: RTL, flow, ECO rounds to 943 ps, sign-off configurations | cluster-signoff-4, cluster-release-1, cluster-raise-signoff-4, cluster-raise-release-2, core-signoff-5, core-raise-signoff-3, flat-timing-4, flat-raise-2, clean-signoff-1 |
| 1.2 | 686901e | register clock gates in the clusters (104) and at the top (52), the cluster 87.534 um wide, the block 381.024 um wide, a new pin plan, every gate on one level with a balancing step after the tree, the top's own tree steps, a 15 ps cluster margin, hold Vt ECOs and the top's routing ECO; both levels signed off and released in both bins | duty-1, duty-top-1, function-core-1, function-cluster-1, trial12-1, probe13-6, signoff13-1, count14-1, build14-1, eco15-6, group15-1, clean15-1, cluster-release-4, cluster-raise-release-4, core-release-1, core-raise-release-1, handoff-base-6, handoff-raise-6 |
| 1.1 | e09d797 | hold repair at its cause: the tree step's repair estimate fitted to extraction and a 15 ps cluster margin, scan chains ordered by clock leaf at both levels, per-level margins of the ECO rounds; RTL, bench and limits unchanged | count-1, fit-1, hold-trial-1 to -3, cluster-full-3, core-full-3, count-2, cluster-signoff-6, cluster-release-3, cluster-raise-signoff-6, cluster-raise-release-3, core-signoff-7, core-raise-signoff-4, flat-timing-5, flat-raise-4, full-signoff-1, clean-signoff-2 |

### 1.0 and 1.1 side by side

| figure | release 1.0 | release 1.1 |
|---|---|---|
| cluster repair buffers: placement's slew, setup and port buffers | 2,575 | 2,578 |
| cluster repair buffers: bank input hold | 819 | 599 |
| cluster repair buffers: scan link hold | 4,980 | 616 |
| cluster repair buffers: register to register hold | 3,315 | 1,427 |
| cluster repair buffers: port hold | 276 | 240 |
| cluster repair buffers: setup after placement | 12 | 15 |
| cluster repair buffers in all | 11,977 | 5,475 |
| cluster placed instances without fill and taps | 67,325 | 60,823 |
| top repair buffers (scan link hold among them) | 3,070 (819) | 2,230 (178) |
| cluster hold, fast corner: tree step / global route / routed / sign-off | +24.63 / +23.99 / +12.43 / +12.4 ps | +14.96 / +15.14 / +14.29 / +11.91 ps |
| cluster power on the workload, apart from the memories (repair buffers) | 17.73 mW (1.50 mW) | 17.39 mW (0.98 mW) |
| cluster cell area | 8,299.1 um2 | 7,824.8 um2 |
| 980 ps: setup, cluster / top / flat | +5.67 / +21.41 / +5.67 ps | +11.18 / +3.50 / +11.17 ps |
| 980 ps: hold, cluster / top / flat | +12.4 / +2.21 / +1.38 ps | +11.91 / +2.60 / +2.48 ps |
| 943 ps: setup, cluster / top / flat | +6.71 / +10.06 / +7.19 ps | +7.27 / +5.41 / +5.41 ps |
| 943 ps: hold, cluster / top / flat | +12.4 / +2.21 / +1.38 ps | +10.09 / +2.60 / +2.48 ps |
| power of the core with four clusters, 980 / 943 ps | 377.0 / 388.0 mW | 375.7 / 386.6 mW |

The counts are from runs count-1 (release 1.0, rebuilt) and count-2, hold by
stage from the same runs (the tree step's own estimate, global route, and the
extracted database, each at the fast corner alone), the rest from the sign-off
runs of each release. Flat hold is the worst of both modes (shift mode at the
fast corner in every column).

### 1.1 and 1.2 side by side

| figure | release 1.1 | release 1.2 |
|---|---|---|
| register gates, cluster / top | 8 lane gates / none | 8 lane gates and 104 group gates / 52 |
| gated bits, cluster / top | none beyond the lane gates | 4,065 / 3,662 |
| cluster power apart from the memories | 17.39 mW | 12.31 mW |
| cluster flops / clock network / repair buffers | 7.73 / 5.74 / 0.98 mW | 4.27 / 4.32 / 0.73 mW |
| gated groups' saving, cluster / top (estimate) | | 5.84 / 6.36 mW (6.62 / 7.35) |
| top's own flops and clock network | 8.73 mW (5.19 and 3.54) | 2.92 mW (0.84 and 2.08) |
| power of the core with four clusters, 980 / 943 ps | 375.7 / 386.6 mW | 349.4 / 359.2 mW |
| cluster cells at synthesis / placed / cell area | 59,171 / 60,807 / 7,824.8 um2 | 51,520 / 56,400 / 7,372.2 um2 |
| top's own cells at synthesis / placed / cell area | 21,426 / 22,360 / 3,192.2 um2 | 13,626 / 18,359 / 2,875.6 um2 |
| cluster die and starting utilization | 92.286 x 315.36 um, 52.05% | 87.534 x 315.36 um, 52.13% |
| block die and aspect | 400.032 x 358.992 um, 1.114 | 381.024 x 358.992 um, 1.061 |
| 980 ps: setup, cluster / top / flat | +11.18 / +3.50 / +11.17 ps | +10.20 / +31.73 / +10.20 ps |
| 980 ps: hold, cluster / top / flat | +11.91 / +2.60 / +2.48 ps | +13.32 / +6.61 / +6.61 ps |
| 943 ps: setup, cluster / top / flat | +7.27 / +5.41 / +5.41 ps | +2.49 / +8.73 / +8.73 ps |
| 943 ps: hold, cluster / top / flat | +10.09 / +2.60 / +2.48 ps | +10.00 / +6.61 / +6.61 ps |
| cluster clock skew and insertion, slow corner | 33.0 ps, 273.1 ps | 40.2 ps, 308.0 ps |
| top port skew and insertion, slow corner | 24.8 ps, 416.9 ps | 44.4 ps, 525.5 ps |
| clock slew, typical, cluster / top | 23.4 / 40.0 ps | 34.9 / 31.2 ps |
| repair buffers, cluster / top | 5,475 / 2,230 | 6,924 / 4,202 |
| ECO rounds: cells swapped to SLVT, cluster / top | 1,442 / 42 | 1,027 / 35 |
| static IR drop, cluster / top, 980 ps | 0.31% / 1.46% | 0.30% / 1.78% |

Release 1.1's figures are from runs clean-signoff-2, count-2 and the
sign-off runs of the table above; release 1.2's from clean15-1, count14-1,
group15-1 and count15-1. The cluster's skew and repair buffers grew with the
gates: every gated group has its own subtree, and the tree's one gate level
and its balancing step took 1,908 more hold buffers at the tree step (record
"Release 1.2: counts on the built cluster"). The skew stays inside the 43 ps
budget of release 1.2. The top's repair buffers nearly doubled, and why its
port and register hold classes grew was not traced. The bound of 7,000
repair buffers applies to a cluster.

### Rebuilding release 1.1

Release 1.1 stays buildable from its records' commit. In a fresh clone,
`git checkout 1fb0942` (the design, flow and configurations of e09d797 with
the release's records) and then `make signoff` rebuild both of its revisions
and run its sign-off, as run clean-signoff-2 did in 169 minutes at 8
threads. The head's `make signoff` builds release 1.2 instead. Release 1.1's
hand-off notes describe its outlines (92.286 um clusters, a 400.032 um
block).

### Rebuilding release 1.0

Release 1.0 stays buildable from its commit. In a fresh clone, `git checkout
19a3f47` and then `make signoff` rebuild both of its revisions and run its
sign-off, as run clean-signoff-1 did. Run count-1 rebuilt it with `make
core-final` at commit cb5eaca, which changes only records, and every stage
repeated its records.

## RTL freeze

The RTL is frozen at commit 60ec7e9, the last commit that changed `rtl/`. The
full layout pass, the four-state run and the review table called for no RTL
change. The one fault that the pass found in the design's own structure, one
register driving every cluster's reset across the strip, is mended in the
flow, because synthesis merges copies of a register written in the RTL
(run core-trial-1). From here on an RTL change needs a reason from a report, a
review or a failing test, recorded in runs/. Release 1.2 changes the RTL for
power, with the run record "Release 1.2: clock gating estimate" as its
reason.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` has behavioural models of the memories |
| `tb/`, `tests/` | the self-checking testbench, its case files (`tests/cases/`, written by `model/gen_cases.py`, with the bad inputs of the own checks), the latency probe, the four-state run, the scan shift simulation and fault patches |
| `model/` | the reference model and the throughput estimate (`python3 model/perf.py`) |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the 943 ps revision's in `constraints/raise/` |
| `flow/` | the ORFS configuration and hook scripts of both levels, the GDS merge, the raise rounds (`flow/raise/`) and the hand-off targets |
| `scripts/` | the floorplan check, flat timing, the target checks, the bump feed points, the pin plan and its check, the IR map, and the counts of repair buffers, hold by path class and power by group (`make count`) |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | the interface specification, the plan, the design review, the integration notes and the pin plan |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |

## Tools

You need the ASAP7 kit and OpenROAD-flow-scripts as installed under
`$PDK_ROOT` and `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. The sign-off tool is
the installed `signoff` command. Only its `SIGNOFF PASS` counts as signed off.

One fault of the command stands. Its help says that `patience` multiplies
every time-out, but the mutant check starts each proof with a fixed 20 s of
CPU whatever the setting (run mutants-core-12). Where a longer proof is
needed, run the proof command from its `.cmd` file by hand with a longer
`prlimit --cpu`, as run proofs-1 did. That changed no verdict here.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`. It runs two branches
side by side and fails if either does:

- nc_cluster through global placement, with checks that fail on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply pin, the floorplan and scan check
  (`scripts/check_floorplan.tcl`), which traces every chain, and
  `signoff run --early` on the placed cluster
- `signoff run` with `--only lock,design,bench,coverage,mutants` at both
  levels, the latency probe (`bash tests/latency/run.sh`), the four-state run
  after reset (`bash tests/fourstate/run.sh`), `signoff run --early` on the
  top's netlist, the pin plan check with its two faults
  (`scripts/check_pin_plan.tcl`), the test of the top's GDS merge, and the
  test of the raise round's update of a block master
  (`bash tests/block_views/run.sh`, with its two bad views), and the test of
  the scan chain order by clock leaf on a small database
  (`bash tests/scan_order/run.sh`, with its three bad inputs)

The layout targets run outside CI. `make cluster-final` takes nc_cluster to
GDS, through a last setup ECO by Vt swaps on the routed database, `make
cluster-abstract` writes its LEF and Liberty views, one session a corner, and
`make core-final` takes nc_core to GDS, through a slew and a hold ECO by Vt
swaps and a routing ECO on the routed database (flow/nc_core/route_eco.tcl).
`make cluster-raise`, `make
cluster-raise-views` and `make core-raise` make the 943 ps revision by ECO on
the routed base (flow/raise). `make handoff` writes the base's hand-off views
to `build/handoff/base` (doc/integration.rst). `make signoff` builds every
level from a clean checkout, runs `signoff run` at both levels, then the
project's own checks, for the base and then for the 943 ps revision, and
prints every verdict:

| check | command |
|---|---|
| flat timing, both netlists and each copy's parasitics, both modes and corners | `bash scripts/flat_timing.sh` |
| scan shift through every chain | `bash tests/scan/run.sh cluster`, `bash tests/scan/run.sh core` |
| no control output unknown after reset | `bash tests/fourstate/run.sh` |
| 12-cycle latency | `bash tests/latency/run.sh` |
| SLVT share, starting utilization, aspect, channels, clock insertion and skew, pin order | `bash scripts/check_targets.sh` |
| bump feed points equal to the floorplan's | part of `make signoff` (`make bump-sources` writes them) |
| the 943 ps revision: sign-off at both levels, flat timing, scan shift, SLVT share | `signoff run signoff/nc_cluster_raise.toml`, `signoff run signoff/nc_core_raise.toml`, `bash scripts/flat_timing.sh --constraints constraints/raise ...` (see flow/signoff.mk) |

`make count` runs, on a built level, the count of repair buffers by stage and
cause, hold by path class at the tree step, after global route and on the
extracted database, the comparison of the tree step's estimate with
extraction, and power by group and unit from the sign-off run's instance
table (the run record "Release 1.1: hold repair and power").
`scripts/group_saving.py` compares each gated group's power between two
releases' sign-off tables with the estimate (run group15-1).

Each stage keeps a hash of its inputs under `build/flow/stamps` and runs again
only when their content changes. `build/` may be a link to a cache folder. On
a 15-core machine at 8 threads the cluster takes about 80 minutes to GDS
and its views, and the top about 100 minutes, of which 46 in detailed routing
and 29 in the routing ECO, with sign-off runs beside it (run clean15-1).

## Open items

`signoff/pending` is empty: release 1.2 has no open sign-off item.
runs/signoff.rst has the sign-off runs. Still open or worth knowing:

- Run clean15-1's `make signoff` did not end with every step passing: the
  top's two sign-off steps failed on the routing rows of `signoff/pending`,
  under which nothing failed any more once the routing ECO had run. Commit
  686901e drops the rows; the release runs on the same build pass. A second
  `make signoff` at that commit was not run.
- The top's routing ECO (`flow/nc_core/route_eco.tcl`) stops the router
  after its second iteration. On the reloaded routing the router's workers
  count about 477 M1 and M2 spacing violations that its own full check and
  sign-off's routing check do not show, and repair none of them, so the
  stage keeps its result only when the full check finds no chosen violation
  left and none new (record "Release 1.2: the top's routing ECO"). The cause
  of that count was not found.
- Top hold at the fast corner is +6.61 ps in both bins, inside the top
  (`u_ingress/word0[57]` to `u_ingress/event_fire`), and port skew 44.4 ps
  against 49 ps. Both pass, with little margin.
- The gated groups save 5.84 mW a cluster against the 6.62 mW estimated
  and 6.36 mW at the top against 7.35 mW (run group15-1). The flops save as
  estimated; each group's own subtree keeps part of the leaf power.
- Releases 1.0 and 1.1 stay OPEN at nc_core on the mutant bar (25 of 30
  against 26 in both revisions). No sequence at the core's ports reaches
  their five survivors, and sign-off's proofs did not settle them (run
  proofs-1; runs/signoff.rst, section "Mutant proofs at nc_core"). On
  release 1.2's text the bar is met (27 of 30 and 17 of 20), but only
  because the changed text moved the draw: release 1.1's survivors 5 and 11
  are not drawn at the head, and both would still survive. 11 (a lane
  gate's enable stuck at 1) is drawn again on the one-level RTL and
  survives, since a gate held open changes no port. Survivor 93 is caught
  by the read-cycle checks in the errors run (run s93-6, 26 of 30 and 19 of
  20).
- In release 1.1 the top's worst setup path at 980 ps ran to `scan_out[15]`
  (+3.50 ps), because a chain ended on a loaded register. Release 1.2 ends
  each chain on a flop with no other load; its worst is `scan_out[14]`,
  +50.59 ps at 980 ps and +28.39 ps at 943 ps (run clean15-1).
- In a checkout without the specification's lock beside it, as in run
  clean-signoff-1, sign-off reads its lock check as not applicable; the limits
  that the configurations include are the committed copies in `signoff/`.

## Release 1.2

Release 1.2 gives the register groups that seldom load clock gates of their
own. The estimate that chose the groups is the run record "Release 1.2:
clock gating estimate", the trial of its cluster the record "Release 1.2:
cluster trial", and the build and release the records "Release 1.2: the
top's clock tree", "Release 1.2: the top's routing ECO" and "Release 1.2:
the clean build and the release".

![Routed nc_core of release 1.2 (run build14-1, whose databases clean15-1 repeats up to the routing ECO), 381.024 um wide](runs/nc_core_1_2_build14.png)

| level | revision | run | verdict |
|---|---|---|---|
| nc_cluster | base, 980 ps | clean15-1 (`nc_cluster` step), cluster-release-4 (`--release`) | SIGNOFF PASS; SIGNOFF PASS, release true |
| nc_cluster | 943 ps | clean15-1 (`nc_cluster_raise` step), cluster-raise-release-4 (`--release`) | SIGNOFF PASS; SIGNOFF PASS, release true |
| nc_core | base, 980 ps | core-release-1 (`--release`, commit 686901e) | SIGNOFF PASS, release true |
| nc_core | 943 ps | core-raise-release-1 (`--release`, commit 686901e) | SIGNOFF PASS, release true |
| flat | both | clean15-1 (`flat_timing`, `flat_raise`) | pass in both modes at both corners |
| all | both | clean15-1 (`make signoff` from a clean checkout) | every step passes but `nc_core` and `nc_core_raise`, which fail only on the stale pending rows |
| hand-off | both | handoff-base-6, handoff-raise-6 (`make handoff`, `make handoff-raise`) | pin plan check PASS, both pin plans equal `doc/pin_plan.csv` |

| item | state | figures and runs |
|---|---|---|
| estimate by group | done | cluster 6.62 mW from 104 gates, top 7.35 mW from 52 gates (duty-1, duty-top-1); measured 5.84 and 6.36 mW (group15-1) |
| RTL | done | 156 gates behind `nc_clock_gate`, no hold multiplexers behind them |
| bench, coverage, mutants | done | every bench figure unchanged (49,435 cycles, 30.26, latency 10); cluster 27 of 30 and 17 of 20, top 27 of 30 and 17 of 20 |
| clock tree of the cluster | met | every gate on one level and a balancing step: sign-off skew 40.2 ps against 43 ps, insertion 308.0 ps |
| clock tree of the top | met | leaves regrouped, cluster pins delayed to the top's registers, early leaves delayed: port skew 44.4 ps against 49, clock slew 31.2 ps against 60 |
| hold margin and repair buffers | met | cluster hold +13.32 ps (+10.00 ps at 943 ps) against 10 ps, 6,924 repair buffers against 7,000 (count14-1) |
| power | met | cluster 12.31 mW apart from the memories against 15.39 mW (count14-1); top's flops and clock 2.92 mW against 7.73 mW |
| routing | met | two M4 end-of-line violations beside the event queue memory removed by the routing ECO (eco15-6, clean15-1) |
| release | done | every level and bin SIGNOFF PASS with release true |

## Clean checkouts

Run clean-signoff-1 is `make signoff` in a fresh clone with an empty build
folder (commit a96bf6e; started on ae95179 and started again after the
cluster's build, whose stages were then up to date by their stamps). Every
step passed except nc_core_raise, which failed on a pending row that the
round of commit a96bf6e had made stale; commit 19a3f47 drops the row, and run
core-raise-signoff-3 on the same build reads OPEN on the mutant bar alone. It
took 1 h 47 min after the restart. Every figure of the targets table that a
step of it gives is equal to the figure in the table (runs/signoff.rst,
section "Clean checkout").

Run clean-signoff-2 is `make signoff` in a fresh clone of commit 1fb0942
(release 1.1 and its records) with an empty build folder, at 8 threads. Every
step passed in 169 minutes, and every figure of the tables above that one of
its steps gives is equal to the figure in the table (runs/signoff.rst,
section "Clean checkout").

Run clean15-1 is release 1.2's build from a clean clone at 8 threads with
an empty build folder: `make cluster-abstract` at commit 1f81097 (83
minutes), `make core-route` (62 minutes), and `make signoff` at commit
f92199d (93 minutes), which adds the top's routing ECO stage and changes no
input of the stages already built. Its steps and figures are in the record
"Release 1.2: the clean build and the release". The cluster's final database
and views and the top's routed database equal build14-1's byte for byte.

## Release 1.0

Release 1.0 is commit 19a3f47: the RTL, the flow with its ECO rounds and
the sign-off configurations of both revisions. The design, flow and
configurations of the cluster are those of commit 0a151b8. It rests on these runs (runs/signoff.rst):

| level | revision | run | verdict |
|---|---|---|---|
| nc_cluster | base, 980 ps | cluster-signoff-4, cluster-release-1 (`--release`) | SIGNOFF PASS, release true |
| nc_cluster | 943 ps | cluster-raise-signoff-4, cluster-raise-release-2 (`--release`) | SIGNOFF PASS, release true |
| nc_core | base, 980 ps | core-signoff-5 | SIGNOFF OPEN: mutant bar, 25 of 30 against 26 |
| nc_core | 943 ps | core-raise-signoff-3 | SIGNOFF OPEN: mutant bar, 25 of 30 against 26 |
| flat | both | flat-timing-4, flat-raise-2 | pass in both modes at both corners |
| all | both | clean-signoff-1 (`make signoff`, commit a96bf6e) | every step passes but nc_core_raise, read again in core-raise-signoff-3 |

The cluster is signed off and released in both revisions. The core is
released with its open items listed above and is **not signed off** in
either revision: not on the mutant bar. `signoff run --release` was not run at
nc_core, since neither revision's run is a pass there.

## Release 1.1

Release 1.1 is commit e09d797: the flow's hold repair (flow/common/cts.mk,
flow/common/cts_hook.tcl, flow/common/scan_leaf_order.tcl), the counting
scripts, the rounds' per-level margins (flow/raise/raise.mk) and the raise
constraints' one-cycle `scan_out` (constraints/raise/nc_core_func.sdc), with
the RTL, bench, limits and sign-off configurations of release 1.0. It rests
on these runs (runs/signoff.rst and the run record "Release 1.1: hold repair and power"):

| level | revision | run | verdict |
|---|---|---|---|
| nc_cluster | base, 980 ps | cluster-signoff-6, cluster-release-3 (`--release`) | SIGNOFF PASS; SIGNOFF PASS, release true |
| nc_cluster | 943 ps | cluster-raise-signoff-6, cluster-raise-release-3 (`--release`) | SIGNOFF PASS; SIGNOFF PASS, release true |
| nc_core | base, 980 ps | core-signoff-7 | SIGNOFF OPEN: mutant bar, 25 of 30 against 26 |
| nc_core | 943 ps | core-raise-signoff-4 | SIGNOFF OPEN: mutant bar, 25 of 30 against 26 |
| flat | both | flat-timing-5, flat-raise-4 | pass in both modes at both corners |
| all | base | full-signoff-1 (`make signoff` in the release's build folder) | the project's own checks pass; its sign-off and 943 ps steps were read again in the runs above (runs/signoff.rst) |
| all | both | clean-signoff-2 (`make signoff` from a clean checkout of commit 1fb0942) | every step passes, with every figure equal to the tables' (runs/signoff.rst, section "Clean checkout") |

The cluster is signed off and released in both revisions. The core is
**not signed off** in either revision, on the mutant bar alone, as in
release 1.0, and `signoff run --release` was not run at nc_core.
