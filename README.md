# viljandi-nc

viljandi-nc is the sparse neuron-update core of an edge neuromorphic inference
chip, in ASAP7. It takes spike events from the chip's event mesh, adds each
event's payload times the nonzero weights of its row into INT16 membrane
potentials, and returns the spikes of each fire phase to the mesh. The core is
a shared top, `nc_core`, and four identical hardened clusters, `nc_cluster`,
of eight lanes each. Every lane owns a 256x64 weight bank and a 128x64 state
bank and retires one nonzero weight a cycle, so the core peaks at 32 updates a
cycle. There are 67 memories in all.

![Routed nc_cluster (run cluster-full-2): banks along both edges, each lane's cells in its own color, shared and repair cells in grey](runs/nc_cluster_routed.png)

nc_cluster is **signed off** at 1.02 GHz: run cluster-signoff-4 gave SIGNOFF
PASS on the layout of run cluster-full-2 (commit 814d035), and its release run cluster-release-1 (commit d010ef9) read release true.
nc_core is **not signed off** at 1.02 GHz on one item: its whole sign-off run
core-signoff-5 on the layout of run core-full-2 (commit a433947) gave SIGNOFF
OPEN, with 30 checks passed, among them slack, clocks, electrical, IR, LVS,
DRC, levels, equivalence and the RTL match, and the mutant bar open at 25 of
30 against 26 (`signoff/pending`).

The 1.06 GHz (943 ps) revision is made by one ECO round of Vt swaps at each
level on these layouts (runs cluster-raise-3 and core-raise-3: 1,434 cells in
the cluster and 25 at the top to SLVT, nothing added, moved or rerouted).
nc_cluster's revision is **signed off** at 943 ps: run
cluster-raise-signoff-4 (commit 0a151b8) gave SIGNOFF PASS, DRC and LVS on
the round's GDS among its checks, and its release run cluster-raise-release-2
read release true. nc_core's revision is **not signed off** on one item: run
core-raise-signoff-3 (commit 19a3f47) gave SIGNOFF OPEN with 30 checks
passed, timing, IR, macros, DRC and LVS among them, and the mutant bar open
at 25 of 30 as at the base (`signoff/pending`). Since commit a96bf6e the
top's round holds the round's cluster view in its database
(flow/raise/block_views.tcl); run core-raise-signoff-2 before it had failed
the macros check on that. Flat timing of the revision passes at 943 ps
in both modes at both corners (run flat-raise-2).

## Targets and results

The cluster's figures are from run cluster-signoff-4 and the top's from run
core-signoff-5 (runs/signoff.rst), the project's own checks from the runs
named there, all on the layouts of runs cluster-full-2 and core-full-2.

| target | specification | base, 980 ps | 943 ps revision | run |
|---|---|---|---|---|
| core clock | 1.02 GHz (980 ps), then 1.06 GHz (943 ps) by ECO, at SS 0.63 V 100 C, setup and hold at SS and FF | nc_cluster: setup +5.67 ps, hold +12.4 ps; nc_core: setup +21.4 ps, hold +2.2 ps; flat: setup +5.67 ps, hold +1.38 ps, no unconstrained endpoint | nc_cluster: setup +6.71 ps, hold +12.4 ps; nc_core: setup +10.06 ps, hold +2.21 ps; flat: setup +7.19 ps, hold +1.38 ps, no unconstrained endpoint | cluster-signoff-4, core-signoff-5, flat-timing-4; cluster-raise-signoff-4, core-raise-signoff-3, flat-raise-2 |
| sustained throughput, 75% sparsity | 24 updates a cycle | 30.26 | same RTL | bench `+case=workload`, every sign-off run |
| peak throughput | 4 x lanes a cycle | 32 (8 lanes a cluster) | same | |
| ingress to first decoded weight, every lane | 12 cycles | 10 | same | latency probe |
| cluster starting utilization | 52% | 52.05% of the synthesized netlist (53.82% after the scan swap) | same | target check |
| cluster cells, estimate | about 26,000 | 59,171 at synthesis, 67,309 placed (54,168 logic) | 1,434 of them swapped to SLVT | cluster-signoff-4, cluster-raise-3 |
| top cells, estimate | about 14,000 | 23,200 placed of its own with 3,070 repair buffers, 80,721 instances with fill | 25 of them swapped to SLVT | core-signoff-5, core-raise-3 |
| memories | 16 a cluster, 3 at the top, 67 in all | 67 | 67 | |
| SLVT share | at most 28%, under 10% in the base | 0% at both levels (LVT and RVT only) | cluster 2.13%, top 0.11%, 1.97% of the core's cells with four clusters | targets-raise-1, core-raise-3 |
| ECO round size | at most 4% of a cluster's instances, 6% of the top's own | | cluster 1,434 resized of 67,325 (2.13%), top 25 of 23,207 (0.11%), nothing added, removed, moved or rerouted | cluster-raise-3, core-raise-3 |
| cluster outline | about 70 x 306 um | die 92.286 x 315.36 um (29,103 um2), core 92.286 x 311.04 um (28,705 um2) | same | cluster-signoff-4 |
| block outline | near square, aspect 1.2 at most | die 400.032 x 358.992 um (143,608 um2), aspect 1.114 | same | target check |
| channels between clusters | 12 um at most | 10.002 um | same | target check |
| clock insertion and skew, slow corner | reported | cluster 273.7 ps mean, 32.4 ps skew; top flops 441.6 ps mean, 73.1 ps spread (target check) | same tree | cluster-signoff-4, core-signoff-5 |
| clock slew at the typical corner | 60 ps | cluster 23.1 ps; top 51.9 ps | same tree | cluster-signoff-4, core-signoff-5 |
| routing layers | clusters M1 to M6, top M1 to M7, M8 and M9 power | held by sign-off's routing check | same | cluster-signoff-4, core-signoff-5 |
| static IR drop | 3% per rail (1.0% cluster, 2.0% top) | cluster 0.29% VDD, 0.33% VSS; top 1.16% VDD, 1.46% VSS with the clusters drawn at their power | cluster 0.30% VDD, 0.34% VSS; top 1.19% VDD, 1.50% VSS | cluster-signoff-4, core-signoff-5 |
| power on the workload | | nc_cluster 87.9 mW, 70.2 mW of it the banks' estimates; the core with four clusters 377.0 mW | nc_cluster 90.5 mW at 943 ps, 2.12 mW of it leakage; the core with four clusters 388.0 mW | cluster-signoff-4, core-signoff-5 |
| scan chains | | 16 chains of 1,880 or 1,881 flops through the clusters, the top's own 1,882 and 125; shift passes through every chain | same connectivity | scan-core-2, scan-cluster-2 |

The cell counts are 2.3 and 1.7 times the estimates, which made the cluster
92.29 um wide instead of 70 and the block 400 um wide instead of 324. The count
comes from what the lanes must hold (a 75-bit four-entry command FIFO in each
of the 32 lanes, four-slot fire arithmetic) and from the synthesis recipe that
closes timing. The cluster keeps eight lanes, because at six the peak would
equal the required sustained rate.

## RTL freeze

The RTL is frozen at commit 60ec7e9, the last commit that changed `rtl/`. The
full layout pass, the four-state run and the review table called for no RTL
change. The one fault that the pass found in the design's own structure, one
register driving every cluster's reset across the strip, is mended in the
flow, because synthesis merges copies of a register written in the RTL
(run core-trial-1). From here on an RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` has behavioural models of the memories |
| `tb/`, `tests/` | the self-checking testbench, its case files (`tests/cases/`, written by `model/gen_cases.py`, with the bad inputs of the own checks), the latency probe, the four-state run, the scan shift simulation and fault patches |
| `model/` | the reference model and the throughput estimate (`python3 model/perf.py`) |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the 943 ps revision's in `constraints/raise/` |
| `flow/` | the ORFS configuration and hook scripts of both levels, the GDS merge, the raise rounds (`flow/raise/`) and the hand-off targets |
| `scripts/` | the floorplan check, flat timing, the target checks, the bump feed points, the pin plan and its check, and the IR map |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | the interface specification, the plan, the design review, the integration notes and the pin plan |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |

## Tools

You need the ASAP7 kit and OpenROAD-flow-scripts as installed under
`$PDK_ROOT` and `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. The sign-off tool is
the installed `signoff` command. Only its `SIGNOFF PASS` counts as signed off.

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
  (`bash tests/block_views/run.sh`, with its two bad views)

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

Each stage keeps a hash of its inputs under `build/flow/stamps` and runs again
only when their content changes. `build/` may be a link to a cache folder. A
whole build takes about three and a half hours at 8 threads, most of it in the cluster's
detailed routing (85 minutes in run cluster-full-2).

## Open items

Every miss stands in `signoff/pending` with its figure and cause, and
runs/signoff.rst has the sign-off runs. In short:

- `nc_core:mutants` and `nc_core_raise:mutants`: 25 of 30 mutants are caught,
  against 26, in both revisions (same RTL and bench). No sequence at the
  core's ports reaches the five survivors; two of them (a lane clock gate
  held open, a state bank's inverted write clock) were caught by checks bound
  inside the design, which the bench may not use, so they were taken out
  (runs/signoff.rst).
- In a checkout without the specification's lock beside it, as in run
  clean-signoff-1, sign-off reads its lock check as not applicable; the limits
  that the configurations include are the committed copies in `signoff/`.

## Clean checkout

Run clean-signoff-1 is `make signoff` in a fresh clone with an empty build
folder (commit a96bf6e; started on ae95179 and started again after the
cluster's build, whose stages were then up to date by their stamps). Every
step passed except nc_core_raise, which failed on a pending row that the
round of commit a96bf6e had made stale; commit 19a3f47 drops the row, and run
core-raise-signoff-3 on the same build reads OPEN on the mutant bar alone. It
took 1 h 47 min after the restart. Every figure of the targets table that a
step of it gives is equal to the figure in the table (runs/signoff.rst,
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
