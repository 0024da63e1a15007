# viljandi-nc

viljandi-nc is the sparse neuron-update core of an edge neuromorphic inference
chip, in ASAP7. It takes spike events from the chip's event mesh, adds each
event's payload times the nonzero weights of its row into INT16 membrane
potentials, and returns the spikes of each fire phase to the mesh. The core is
a shared top, `nc_core`, and four identical hardened clusters, `nc_cluster`,
of eight lanes each. Every lane owns a 256x64 weight bank and a 128x64 state
bank and retires one nonzero weight a cycle, so the core peaks at 32 updates a
cycle. There are 67 memories in all.

![Routed nc_cluster (run cluster-full-1): banks along both edges, each lane's cells in its own color, fill in grey](runs/nc_cluster_routed.png)

The design is **not signed off**. Both levels have been taken to GDS at
1.02 GHz and through the full `signoff run`: the cluster's verdict is SIGNOFF
OPEN with one miss, and the top's is SIGNOFF FAIL on misses that all stand in
`signoff/pending` with their figures (runs/signoff.rst). The clock raise to
1.06 GHz by ECO has not been started.

## Targets and results

The cluster's figures are from run cluster-signoff-2 and the top's from run
core-signoff-1 (runs/signoff.rst), the project's own checks from the runs
named there, all on the layouts of runs cluster-full-1 and core-full-1.

| target | specification | measured | run |
|---|---|---|---|
| core clock, base | 1.02 GHz (980 ps) at SS 0.63 V 100 C, setup and hold at SS and FF | nc_cluster: setup +5.0 ps, hold +0.02 ps; nc_core: setup +14.3 ps, hold +4.8 ps; flat: setup +5.0 ps, hold -8.8 ps | cluster-signoff-2, core-signoff-1, flat-timing-1 |
| core clock, after ECO | 1.06 GHz (943 ps) | not started | |
| sustained throughput, 75% sparsity | 24 updates a cycle | 30.26 | bench `+case=workload`, every sign-off run |
| peak throughput | 4 x lanes a cycle | 32 (8 lanes a cluster) | |
| ingress to first decoded weight, every lane | 12 cycles | 10 | latency probe |
| cluster starting utilization | 52% | 52.05% of the synthesized netlist (53.82% after the scan swap) | target check |
| cluster cells, estimate | about 26,000 | 59,171 at synthesis, 62,195 placed | cluster-signoff-2 |
| top cells, estimate | about 14,000 | 23,498 of its own placed | target check |
| memories | 16 a cluster, 3 at the top, 67 in all | 67 | |
| SLVT share | at most 28%, under 10% in the base | 0% at both levels (LVT and RVT only) | target check |
| cluster outline | about 70 x 306 um | die 92.286 x 315.36 um (29,103 um2), core 92.286 x 311.04 um (28,705 um2) | cluster-signoff-2 |
| block outline | near square, aspect 1.2 at most | die 400.032 x 358.992 um (143,608 um2), core 399.168 x 356.4 um, aspect 1.114 | target check |
| channels between clusters | 12 um at most | 10.002 um | target check |
| clock insertion and skew, slow corner | reported | cluster flops 291.7 ps mean, 53.6 ps spread; top flops 460.1 ps mean, 57.2 ps spread | target check |
| routing layers | clusters M1 to M6, top M1 to M7, M8 and M9 power | held by sign-off's routing check | cluster-signoff-2, core-signoff-1 |
| static IR drop | 3% per rail (1.0% cluster, 2.0% top) | cluster 0.30%; top 2.74% VDD, 4.18% VSS | cluster-signoff-2, core-signoff-1 |
| power on the workload | | nc_cluster 87.9 mW, 70.2 mW of it the banks' estimates; nc_core's own 25.9 mW | cluster-signoff-2, core-signoff-1 |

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
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the ORFS configuration and hook scripts of both levels, and the cluster's ECO |
| `scripts/` | the floorplan check, flat timing, the target checks and the bump feed points |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | the interface specification, the plan and the design review |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |

## Tools

You need the ASAP7 kit and OpenROAD-flow-scripts as installed under
`$PDK_ROOT` and `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. The sign-off tool is
the installed `signoff` command. Only its `SIGNOFF PASS` counts as signed off.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run` with `--only lock,design,bench,coverage,mutants` at both
  levels (coverage is 100% of lines and branches at the cluster and over 99%
  at the top, with no exclusion)
- the latency probe (`bash tests/latency/run.sh`) and the four-state run
  after reset (`bash tests/fourstate/run.sh`)
- nc_cluster through global placement, with checks that fail on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply pin, and the floorplan and scan check
  (`scripts/check_floorplan.tcl`), which traces every chain
- `signoff run --early` on the placed cluster and on the top's netlist

The layout targets run outside CI. `make cluster-final` takes nc_cluster to
GDS, `make cluster-abstract` writes its LEF and Liberty views, one session a
corner, and `make core-final` takes nc_core to GDS. `make cluster-eco` and
`make cluster-views` run the bank clock ECO on the routed cluster and write its
views, which are not taken yet. `make signoff` builds every level from a clean
checkout, runs `signoff run` at both levels, then the project's own checks, and
prints every verdict:

| check | command |
|---|---|
| flat timing, both netlists and each copy's parasitics, both modes and corners | `bash scripts/flat_timing.sh` |
| scan shift through every chain | `bash tests/scan/run.sh cluster`, `bash tests/scan/run.sh core` |
| no control output unknown after reset | `bash tests/fourstate/run.sh` |
| 12-cycle latency | `bash tests/latency/run.sh` |
| SLVT share, starting utilization, aspect, channels, clock insertion and skew, pin order | `bash scripts/check_targets.sh` |
| bump feed points equal to the floorplan's | part of `make signoff` (`make bump-sources` writes them) |

Each stage keeps a hash of its inputs under `build/flow/stamps` and runs again
only when their content changes. `build/` may be a link to a cache folder. A
whole build takes about three and a half hours at 8 threads, most of it in the cluster's
detailed routing (89 minutes).

## Open items

Every miss stands in `signoff/pending` with its figure, and runs/signoff.rst
has the sign-off runs. In short:

- nc_cluster: 25 flop clock pins see up to 80.9 ps of clock slew at the
  typical corner (limit 60), on leaves where the tree hook hangs bank clock
  pins. The ECO that gave those pins buffers of their own (`make cluster-eco`,
  run cluster-eco-1) cleared the slew and broke hold at the banks' inputs
  (-9.5 ps), so it is not taken.
- nc_core: the `test_mode` net has 0.50 ns of slew, because the flow's SDC
  holds it at 0 and repair left it unbuffered; 3 flop clock pins see 67.2 ps
  of clock slew; the static drop is 2.74% on VDD and 4.18% on VSS at the
  strip's memories against 2.0%; LVS, DRC and the levels check stop on the
  cluster's cell in the top's GDS, whose cause is not found yet; and DRC finds
  26 markers of 'M6 may not bend' over cluster 1.
- Flat timing: hold misses of up to 8.8 ps on scan links inside a cluster,
  which the cluster alone meets with 0.02 ps.
- `nc_core:mutants`: 25 of 30 mutants are caught, against 26. The five
  survivors change logic that no input at the core's ports reaches.
- The fire walk's leak path and the accumulator's saturating add are the
  cluster's worst paths (+5.0 ps at 980 ps). The raise to 943 ps has to find
  its 37 ps there by sizing and Vt swaps alone, since the RTL is frozen.
