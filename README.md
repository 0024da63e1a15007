# viljandi-nc

viljandi-nc is the sparse neuron-update core of an edge neuromorphic inference
chip, in ASAP7. It takes spike events from the chip's event mesh, adds each
event's payload times the nonzero weights of its row into INT16 membrane
potentials, and returns the spikes of each fire phase to the mesh. The core is
a shared top, `nc_core`, and four identical hardened clusters, `nc_cluster`,
of eight lanes each. Every lane owns a 256x64 weight bank and a 128x64 state
bank and retires one nonzero weight a cycle, so the core peaks at 32 updates a
cycle. There are 67 memories in all.

![Placed nc_cluster, each lane's cells in its own color](runs/nc_cluster_placed.png)

The design is **not signed off**. It has been taken through placement at both
levels; clock trees, routing and GDS are the next work, and the items that
are open are listed in `signoff/pending` and below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, base | 1.02 GHz (980 ps) at SS 0.63 V 100 C | placed, ideal clock: nc_cluster WNS +24.9 ps, nc_core +59.8 ps, TNS 0 at both | cluster-place-1, core-place-1, commit c96d65e |
| core clock, after ECO | 1.06 GHz (943 ps) | not started | |
| sustained throughput, 75% sparsity | 24 updates a cycle | 30.26 | bench `+case=workload`, commit 6722931 |
| peak throughput | 4 x lanes a cycle | 32 (8 lanes a cluster) | |
| ingress to first decoded weight, every lane | 12 cycles | 10 | latency probe, commit 6722931 |
| cluster starting utilization | 52% | 52.05% | cluster-place-1 |
| cluster cells, estimate | about 26,000 | 59,171 (synthesis, banks aside) | cluster-place-1 |
| top cells, estimate | about 14,000 | 21,299 placed (clusters aside) | core-place-1 |
| memories | 16 a cluster, 3 at the top, 67 in all | 67 | |
| SLVT share | at most 28%, under 10% in the base | 0% in nc_cluster (LVT 36.7%, RVT 63.3%) | cluster-place-1 |
| cluster outline | about 70 x 306 um | core 92.29 x 311.04 um | cluster-place-1 |
| block outline | near square, aspect 1.2 at most | 400.03 x 358.99 um, aspect 1.114 | core-place-1 |
| channels between clusters | 12 um at most | 10.002 um | core-place-1 |
| routing layers | clusters M1 to M6, top M1 to M7, M8 and M9 power | set in the flow, held by the floorplan check | |
| static IR drop | 3% per rail (1.0% cluster, 2.0% top) | not run | |

The cell counts are 2.3 and 1.5 times the estimates, which made the cluster
92.29 um wide instead of 70 and the block 400 um wide instead of 324. The count comes from
what the lanes must hold (a 75-bit four-entry command FIFO in each of the 32
lanes, four-slot fire arithmetic) and from the synthesis recipe that closes
timing. The cluster keeps eight lanes, because at six the peak would equal the
required sustained rate.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` has behavioural models of the memories |
| `tb/`, `tests/` | the self-checking testbench, its case files (`tests/cases/`, written by `model/gen_cases.py`), the latency probe and fault patches |
| `model/` | the reference model and the throughput estimate (`python3 model/perf.py`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the ORFS configuration and hook scripts of both levels |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | the interface specification, the plan and the design review |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |

## Tools

You need the ASAP7 kit and OpenROAD-flow-scripts as installed under
`$PDK_ROOT` and `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 and GNU make. The sign-off tool is the
installed `signoff` command. Only its `SIGNOFF PASS` counts as signed off.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run` with `--only lock,design,bench,coverage,mutants` at both
  levels
- the latency probe (`bash tests/latency/run.sh`)
- nc_cluster through global placement, with checks that fail on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply pin, and the floorplan and scan check
  (`scripts/check_floorplan.tcl`)
- `signoff run --early` on the placed cluster and on the top's netlist

Other targets: `make cluster-report` (nc_cluster through detailed placement,
with its timing report and picture), `make cluster-abstract`, `make core-report`
(nc_core through placement). Each stage keeps a hash of its inputs under
`build/flow/stamps` and runs again only when their content changes. `build/`
may be a link to a cache folder.

## Open items

- `nc_core:mutants`: 25 of 30 mutants are caught, against 26. The five
  survivors change logic that no input at the core's ports reaches (see
  `signoff/pending`). The cluster's own draw passes.
- Clock trees, scan stitching, routing, GDS and the full `signoff run` at both
  levels have not been run in the main flow. A trial of the stock clock tree
  on the placed cluster (run cluster-cts-trial) missed by 74 ps at global
  route. The project's own clock step (`flow/nc_cluster/cts.tcl`, run
  cluster-cts-trial-2, not yet in the main flow) met setup at global route
  with +0.28 ps and no overflow, but still took 4,487 hold buffers at the
  banks' inputs.
- Hold has not been judged at the top, and the sixteen cluster scan outputs
  are unconstrained until the chains are stitched (run core-place-1).
- The fire walk's leak path and the accumulator's saturating add are the
  cluster's worst placed paths, with 25 ps to spare at 980 ps. They must be
  shortened before the raise to 943 ps.
