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

The current release is 1.1 (commit e09d797). It keeps the RTL, ports, pins,
memories, outline, clocks, modes and limits of release 1.0 and repairs hold
at its cause, with 5,475 repair buffers in a cluster instead of 11,977 (the
run record "Release 1.1: hold repair and power").

nc_cluster is **signed off** at 1.02 GHz (980 ps): runs cluster-signoff-6
and cluster-release-3 on the layout of run cluster-full-3 gave SIGNOFF PASS,
the second with release true. nc_core is **not signed off** at 980 ps on one
item: its sign-off run core-signoff-7 on the layout of run core-full-3 gave
SIGNOFF OPEN, with 30 checks passed, and the mutant bar open at 25 of 30 against
26, with the same RTL and bench as release 1.0 (runs/signoff.rst).

The 1.06 GHz (943 ps) revision is made by one ECO round of Vt swaps at each
level on these layouts (runs cluster-raise-5 and core-raise-5: 1,442 cells in
the cluster and 42 at the top to SLVT, nothing added, moved or rerouted).
nc_cluster's revision is **signed off** at 943 ps: runs
cluster-raise-signoff-6 and cluster-raise-release-3 gave SIGNOFF PASS, the
second with release true, with hold +10.09 ps at the fast corner. nc_core's
revision is **not signed off** on the same item: run core-raise-signoff-4 gave
SIGNOFF OPEN with 31 checks passed and the mutant bar open at 25 of 30. Flat
timing of both revisions passes in both modes at both corners (runs
flat-timing-5 and flat-raise-4).

The head of the repository holds the RTL of release 1.2, which gates the
clocks of the registers that seldom load, with the cluster's width, the
block's outline and the pin plan derived again from its netlist. Release 1.2
is not built to sign-off and not released. Its bench, coverage and mutant
checks pass at both levels with every bench figure unchanged, and a trial of
its cluster through routing (run trial12-1) shows the clock tree as the next
work (section "Release 1.2 in progress"). To build release 1.1, check out its
commit (section "Rebuilding release 1.1").

## Targets and results

The figures are from release 1.1's runs at both levels (runs/signoff.rst and
the run record "Release 1.1: hold repair and power"): the cluster's from
cluster-signoff-6 and cluster-raise-signoff-6, the top's from core-signoff-7
and core-raise-signoff-4, flat timing from flat-timing-5 and flat-raise-4, on
the layouts of runs cluster-full-3 and core-full-3 and their rounds.

| target | specification | base, 980 ps | 943 ps revision | run |
|---|---|---|---|---|
| core clock | 1.02 GHz (980 ps), then 1.06 GHz (943 ps) by ECO, at SS 0.63 V 100 C, setup and hold at SS and FF | nc_cluster: setup +11.18 ps, hold +11.91 ps; nc_core: setup +3.50 ps, hold +2.60 ps; flat: setup +11.17 ps, hold +2.48 ps, no unconstrained endpoint | nc_cluster: setup +7.27 ps, hold +10.09 ps; nc_core: setup +5.41 ps, hold +2.60 ps; flat: setup +5.41 ps, hold +2.48 ps, no unconstrained endpoint | cluster-signoff-6, core-signoff-7, flat-timing-5; cluster-raise-signoff-6, core-raise-signoff-4, flat-raise-4 |
| cluster hold at the fast corner (release 1.1) | at least 10 ps in its own sign-off | +11.91 ps | +10.09 ps | cluster-signoff-6, cluster-raise-signoff-6 |
| repair buffers a cluster (release 1.1) | at most 7,000 | 5,475 (1.0: 11,977) | none added | count-2 |
| sustained throughput, 75% sparsity | 24 updates a cycle | 30.26 | same RTL | bench `+case=workload`, every sign-off run |
| peak throughput | 4 x lanes a cycle | 32 (8 lanes a cluster) | same | |
| ingress to first decoded weight, every lane | 12 cycles | 10 | same | latency probe |
| cluster starting utilization | 52% | 52.05% of the synthesized netlist (53.82% after the scan swap) | same | target check |
| cluster cells, estimate | about 26,000 | 59,171 at synthesis, 60,807 placed (54,168 logic) | 1,442 of them swapped to SLVT | cluster-signoff-6, cluster-raise-5 |
| top cells, estimate | about 14,000 | 22,360 placed of its own with 2,230 repair buffers | 42 of them swapped to SLVT | core-raise-5, count-2 |
| memories | 16 a cluster, 3 at the top, 67 in all | 67 | 67 | |
| SLVT share | at most 28%, under 10% in the base | 0% at both levels (LVT and RVT only) | cluster 2.37%, top 0.19%, 2.19% of the core's cells with four clusters | targets-raise-3, cluster-raise-5, core-raise-5 |
| ECO round size | at most 4% of a cluster's instances, 6% of the top's own | | cluster 1,442 resized of 60,823 (2.37%), top 42 of 22,367 (0.19%), nothing added, removed, moved or rerouted | cluster-raise-5, core-raise-5 |
| cluster outline | about 70 x 306 um | die 92.286 x 315.36 um (29,103 um2), core 92.286 x 311.04 um (28,705 um2) | same | cluster-signoff-6 |
| block outline | near square, aspect 1.2 at most | die 400.032 x 358.992 um (143,608 um2), aspect 1.114 | same | target check |
| channels between clusters | 12 um at most | 10.002 um | same | target check |
| clock insertion and skew, slow corner | reported | cluster 273.1 ps mean, 33.0 ps skew; top flops 444.6 ps mean, 53.1 ps spread (target check) | same tree | cluster-signoff-6, full-signoff-1 |
| clock slew at the typical corner | 60 ps | cluster 23.4 ps; top 40.0 ps | same tree | cluster-signoff-6, core-signoff-7 |
| routing layers | clusters M1 to M6, top M1 to M7, M8 and M9 power | held by sign-off's routing check | same | cluster-signoff-6, core-signoff-7 |
| static IR drop | 3% per rail (1.0% cluster, 2.0% top) | cluster 0.31%; top 1.46% on the worse rail with the clusters drawn at their power | cluster 0.33%; top 1.50% on the worse rail | cluster-signoff-6, core-signoff-7, cluster-raise-signoff-6, core-raise-signoff-4 |
| power on the workload | | nc_cluster 87.6 mW, 70.2 mW of it the banks' estimates; the core with four clusters 375.7 mW | nc_cluster 90.1 mW at 943 ps, 2.12 mW of it leakage; the core with four clusters 386.6 mW | cluster-signoff-6, core-signoff-7, cluster-raise-signoff-6, core-raise-signoff-4 |
| scan chains | | 16 chains of 1,880 or 1,881 flops through the clusters, the top's own 1,882 and 125, each ordered by clock leaf; shift passes through every chain | same connectivity | full-signoff-1, scan-raise-3 |

The cell counts are 2.3 and 1.6 times the estimates, which made the cluster
92.29 um wide instead of 70 and the block 400 um wide instead of 324. The count
comes from what the lanes must hold (a 75-bit four-entry command FIFO in each
of the 32 lanes, four-slot fire arithmetic) and from the synthesis recipe that
closes timing. The cluster keeps eight lanes, because at six the peak would
equal the required sustained rate.

## Releases

| release | commit | what changed | runs |
|---|---|---|---|
| 1.0 | 19a3f47 | first release: RTL, flow, ECO rounds to 943 ps, sign-off configurations | cluster-signoff-4, cluster-release-1, cluster-raise-signoff-4, cluster-raise-release-2, core-signoff-5, core-raise-signoff-3, flat-timing-4, flat-raise-2, clean-signoff-1 |
| 1.2 (in progress) | head | register clock gates in the clusters (104) and at the top (52), the cluster 87.534 um wide, the block 381.024 um wide, a new pin plan, every gate on one level with a balancing step after the tree, a 15 ps cluster margin and a hold Vt ECO; built, the cluster passes sign-off but `record` in both bins, the top fails; not released | duty-1, duty-top-1, function-core-1, function-cluster-1, trial12-1, probe13-6, signoff13-1 |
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

### Rebuilding release 1.1

Release 1.1 stays buildable from its records' commit. In a fresh clone,
`git checkout 1fb0942` (the design, flow and configurations of e09d797 with
the release's records) and then `make signoff` rebuild both of its revisions
and run its sign-off, as run clean-signoff-2 did in 169 minutes at 8
threads. The head's `make signoff` builds release 1.2 instead.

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
`make core-final` takes nc_core to GDS. `make cluster-raise`, `make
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

Each stage keeps a hash of its inputs under `build/flow/stamps` and runs again
only when their content changes. `build/` may be a link to a cache folder. On
a 15-core machine at 8 threads the cluster takes about an hour to GDS, 35
minutes of it in detailed routing (run cluster-full-3), and the top about 30
minutes.

## Open items

Every miss stands in `signoff/pending` with its figure and cause, and
runs/signoff.rst has the sign-off runs. In short:

- `nc_core:mutants` and `nc_core_raise:mutants`: 25 of 30 mutants are caught,
  against 26, in both revisions (same RTL and bench as release 1.0). No
  sequence at the core's ports reaches the five survivors. Sign-off's proofs
  do not replace them either: given 1,800 s of CPU each by hand (run
  proofs-1), three of the proofs show an output changing in the prover's
  model and four decide nothing, because register matching cannot use the
  invariants on which their reasons rest (runs/signoff.rst, section "Mutant
  proofs at nc_core").
- The top's worst setup path at 980 ps runs from cluster 3's last scan flop
  to `scan_out[15]` (+3.50 ps, against +21.41 ps in release 1.0), because
  the leaf order made an accumulator register the last flop of that chain.
  The flow now keeps each chain's first and last flop in place. On a trial
  with the cluster routed again (run trial3-1) that path reads +75.36 ps, but
  `scan_out[13]` falls to +2.27 ps, since chain 1's kept last flop is a port
  register of the packer with a second load. Ending each chain on a flop with
  no other load is the next fix (runs/scan_chain_ends.rst).
- Release 1.2 is built at both levels and not released. The cluster signs off
  in both bins (SIGNOFF PASS, runs rec14-1 and rec14-2). The top, rebuilt
  with its own tree steps (record "Release 1.2: the top's clock tree", run
  build14-1), passes every check in both bins but `routing`: two M4
  end-of-line keep-out violations between `queue_read_data[60]` to `[62]`
  beside the event queue memory's pins, which the router's own check passes
  (runs rec14-3 and rec14-4). Flat timing, scan shift, the four-state run,
  the latency probe and the target check pass in both bins. A scripted
  reroute of those nets on the routed top is the next fix; a probe of it
  (run eco14-1) did not finish its pin access in 25 minutes. The release
  build from a clean checkout, `--release` and the handoff wait for it.
- At the head, with release 1.2's RTL, the top's mutant bar is met (27 of 30
  and 17 of 20, run function-core-1), but only because the changed text moved
  the draw: two of release 1.1's survivors are no longer drawn and would
  still survive. The pending rows of the top's mutant bar were removed for
  that reason, and release 1.1's own runs stay OPEN on it.
- At nc_core, the release 1.1 survivors 5 and 11 are not drawn on the
  release 1.2 text at the head; 11 (a lane gate's enable stuck at 1) is drawn
  again on the one-level RTL and survives, since a gate held open changes no
  port. Survivor 93 is caught by the read-cycle checks in the errors run
  (run s93-6, 26 of 30 and 19 of 20).
- In a checkout without the specification's lock beside it, as in run
  clean-signoff-1, sign-off reads its lock check as not applicable; the limits
  that the configurations include are the committed copies in `signoff/`.

## Release 1.2 in progress

Release 1.2 gives the register groups that seldom load clock gates of their
own, to cut the clusters' power apart from the memories from 17.39 mW to at
most 15.39 mW and the top's own flops and clock network from 8.73 mW to at
most 7.73 mW. Its RTL, outline and pin plan are at the head. The estimate that
chose the groups is the run record "Release 1.2: clock gating estimate", and
the trial of its cluster is the run record "Release 1.2: cluster trial".

![Routed nc_cluster of the release 1.2 trial (run trial12-1), 87.534 um wide](runs/nc_cluster_1_2_trial.png)

| item | state | figures and runs |
|---|---|---|
| estimate by group | done | cluster 6.62 mW from 104 gates, top 7.35 mW from 52 gates (duty-1, duty-top-1) |
| RTL | done | 156 gates behind `nc_clock_gate`, no hold multiplexers behind them; synthesis 51,484 cluster cells (59,171) and 13,633 top cells (21,433) |
| bench, coverage, mutants | done | every bench figure unchanged (49,435 cycles, 30.26, latency 10); cluster 27 of 30 and 17 of 20, top 27 of 30 and 17 of 20 (function-cluster-1, function-core-1) |
| four-state run, latency probe | done | pass, worst lane 10 cycles |
| scan shift, bench on netlists | done | the trial cluster's netlists pass the bench from every start (gatesim12-1); both levels' shift passes in both bins, the top's chains within 2 flops (signoff13-1, build14-1) |
| outline and pin plan | done | cluster 87.534 x 315.36 um at 52.01%, block 381.024 x 358.992 um, aspect 1.061, channels 10.002 um; pin plan check PASS (pins-12-1) |
| hold margin | done | one gate level at 15 ps, loss 9.56 ps (fit13-1); the last two endpoints met by a Vt ECO, fast-corner hold +13.32 ps (heco-1) |
| clock tree of the cluster | met | every gate on one level and a balancing step: tree step 26.2 ps, sign-off skew 40.2 ps against 43 ps, insertion 308.0 ps (probe13-6, signoff13-1) |
| cluster power | met | 12.31 mW apart from the memories against 15.39 mW, clock network 4.32 mW the largest group (count14-1); 82.51 mW in all against 87.61 |
| top's flops and clock | met | 2.92 mW (clock network 2.08, flops 0.84) against 7.73 mW (rec14-3) |
| repair buffers | met | 6,924 in the cluster against 7,000 (count14-1) |
| both levels rebuilt, 943 ps rounds, sign-off | cluster PASS, top fails `routing` alone | cluster +10.20 / +13.32 ps and +2.49 / +10.00 ps at 943 ps (rec14-1, rec14-2); top +31.71 / +6.61 ps, port skew 44.4 ps, clock slew 31.2 ps, two M4 end-of-line violations (rec14-3, rec14-4); flat timing +10.20 / +6.61 ps (build14-1) |
| scan outputs at the top | met | worst +125.12 ps at 980 ps and +103.14 ps at 943 ps, against +3.50 ps in 1.1 (port13-base, port13-raise) |
| clock tree of the top | met | leaves regrouped, cluster pins delayed to the top's registers, early leaves delayed: port skew 44.4 ps against 49, clock slew 31.2 ps against 60 (build14-1, rec14-3); the scan outputs read +49.3 ps at 980 ps on this build (rec14-3) |
| release | not run | the top does not sign off (`routing`); 1.1 stays the current release |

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
