# viljandi-nc

viljandi-nc is the sparse neuron-update core of an edge neuromorphic inference
chip, in ASAP7. It takes spike events from the chip's event mesh, adds each
event's payload times the nonzero weights of its row into INT16 membrane
potentials, and returns the spikes of each fire phase to the mesh. The core is
a shared top, `nc_core`, and four identical hardened clusters, `nc_cluster`,
of eight lanes each. Every lane owns a 256x64 weight bank and a 128x64 state
bank and retires one nonzero weight a cycle, so the core peaks at 32 updates a
cycle. There are 67 memories in all.

![Routed nc_core of release 1.2, with its four clusters as hardened blocks (run clean16-1)](runs/nc_core_1_2_clean16.png)

The current release is 1.2 (commit 686901e). It gives the register groups
that seldom load clock gates of their own (104 in each cluster, 52 at the
top) and keeps release 1.1's function, ports, pin order, memories, clocks,
modes, bench and the specification's limits. Both levels are signed off in
both bins, at 980 ps (1.02 GHz) and, after one ECO round of Vt swaps at each
level, at 943 ps (1.06 GHz). `signoff run --release` gave SIGNOFF PASS with
release true at every level and bin (runs cluster-release-4,
cluster-raise-release-4, core-release-1 and core-raise-release-1). The
document "Releases" gives every release and how to rebuild it.

Release 1.3 is in progress. It keeps the potential at a leak of 15 and reads
0x4E43_0101 from the ID register, as an ECO on both released steppings
(`eco/release_1_3.patch`, `flow/eco/`). The cluster ECO signs off in both
steppings (runs signoff-eco-4 and signoff-eco-raise-3), and so does the top's (runs
signoff-core-eco-2 and signoff-core-eco-raise-2). Release 1.2 stays the current release until one `make signoff`
from a clean clone builds both steppings with their ECOs (see the open items
and the document "Releases").

## Targets and results

The figures are from run clean16-1 (`make signoff` from a clean clone of
commit dd91eb9, the release's code, at 8 threads with an empty build
folder), which gave every figure of run clean15-1 again, the release runs on
clean15-1's build and the counts of runs count14-1 and group15-1 (record
"Release 1.2: the clean build and the release").

| target | specification | base, 980 ps | 943 ps revision | run |
|---|---|---|---|---|
| core clock | 1.02 GHz (980 ps), then 1.06 GHz (943 ps) by ECO, at SS 0.63 V 100 C, setup and hold at SS and FF | nc_cluster: setup +10.20 ps, hold +13.32 ps; nc_core: setup +31.73 ps, hold +6.61 ps; flat: setup +10.20 ps, hold +6.61 ps, no unconstrained endpoint | nc_cluster: setup +2.49 ps, hold +10.00 ps; nc_core: setup +8.73 ps, hold +6.61 ps; flat: setup +8.73 ps, hold +6.61 ps, no unconstrained endpoint | clean16-1; clean15-1, cluster-release-4, cluster-raise-release-4, core-release-1, core-raise-release-1 |
| cluster hold at the fast corner | at least 10 ps in its own sign-off | +13.32 ps | +10.00 ps | clean16-1 |
| repair buffers a cluster | at most 7,000 | 6,924 | none added | count14-1 |
| cluster power apart from the memories, workload at 980 ps, typical | at most 15.39 mW | 12.31 mW (clock network 4.32, flops 4.27, logic 2.99, repair buffers 0.73) | | count14-1 |
| top's own flops and clock network | at most 7.73 mW | 2.92 mW (clock network 2.08, flops 0.84) | 3.03 mW | rec14-3 |
| cluster clock skew | at most 43 ps in its sign-off | 40.2 ps, insertion 308.0 ps | same tree | clean16-1 |
| sustained throughput, 75% sparsity | 24 updates a cycle | 30.26 | same RTL | bench `+case=workload`, every sign-off run |
| peak throughput | 4 x lanes a cycle | 32 (8 lanes a cluster) | same | |
| ingress to first decoded weight, every lane | 12 cycles | 10 | same | latency probe |
| cluster starting utilization | 52% | 52.13% of the synthesized netlist (53.99% after the scan swap) | same | clean16-1 (targets) |
| cluster cells, estimate | about 26,000 | 51,520 at synthesis, 56,400 placed (48,010 logic) | 1,027 of them swapped to SLVT | clean16-1 |
| top cells, estimate | about 14,000 | 13,626 at synthesis, 18,359 placed of its own with 4,202 repair buffers | 35 of them swapped to SLVT | clean16-1, count15-1 |
| memories | 16 a cluster, 3 at the top, 67 in all | 67 | 67 | |
| SLVT share | at most 28%, under 10% in the base | 0% at both levels (LVT and RVT only) | cluster 1.82%, top 0.19% | clean16-1 (targets_raise) |
| ECO round size | at most 4% of a cluster's instances, 6% of the top's own | | cluster 1,027 resized of 56,416 (1.82%), top 35 of 18,366 (0.19%), nothing added, removed, moved or rerouted | clean16-1 |
| cluster outline | about 70 x 306 um | die 87.534 x 315.36 um (27,605 um2), core 27,227 um2 | same | clean16-1 |
| block outline | near square, aspect 1.2 at most | die 381.024 x 358.992 um (136,785 um2), aspect 1.061 | same | clean16-1 (targets) |
| channels between clusters | 12 um at most | 10.002 um | same | clean16-1 (targets) |
| clock insertion and skew at the top, slow corner | reported | port skew 44.4 ps (limit 49), insertion 525.5 ps; top flops 521.9 to 610.5 ps (target check) | same tree | clean16-1 |
| clock slew at the typical corner | 60 ps | cluster 34.9 ps; top 31.2 ps | same tree | clean16-1 |
| routing layers | clusters M1 to M6, top M1 to M7, M8 and M9 power | held by sign-off's routing check | same | clean16-1, core-release-1 |
| static IR drop | 3% per rail (1.0% cluster, 2.0% top) | cluster 0.30%; top 1.78% on the worse rail with the clusters drawn at their power | cluster 0.31%; top 1.85% | clean16-1 |
| power on the workload | | nc_cluster 82.5 mW, 70.2 mW of it the banks' estimates; the core with four clusters 349.4 mW | nc_cluster 84.8 mW; the core 359.2 mW | clean16-1 |
| scan chains | | 4 chains a cluster of 1,743 or 1,744 flops; 17 at the top of 1,879 to 1,881 flops through the clusters and the top's own segments; shift passes through every chain | same connectivity | clean16-1 (scan_cluster, scan_core, scan_raise) |
| top's setup to `scan_out` | | worst +50.59 ps (`scan_out[14]`) | +28.39 ps | portslack16-1, portslack16-2 on clean16-1 |

## Building and testing

You need the ASAP7 kit and OpenROAD-flow-scripts under `$PDK_ROOT` and
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make. The project's sign-off is the
machine's `signoff` command, and only its SIGNOFF PASS counts as signed off.

`bash .ci/run` runs `make ci`: nc_cluster through global placement with its
floorplan, scan and `--early` checks, and beside it `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the patched bench of
release 1.3, the latency probe, the four-state run, the top's `--early`
check and the script tests, each with its bad inputs.

The layout runs outside CI. `make cluster-abstract` and `make core-final`
take both levels to GDS, `make core-raise` makes the 943 ps revision by ECO,
and `make handoff` and `make handoff-raise` write the views of "Integration
of nc_core". `make signoff` builds every level from a clean checkout and runs
`signoff run` at both levels in both bins with the project's own checks
(`flow/signoff.mk`): flat timing, scan shift, four-state, latency, targets
and bump feed points. A stage reruns only when the hash of its inputs
changes, so `build/` may be a link to a cache folder. At 8 threads the build
takes about three hours. Release 1.3's targets are `make eco-source`,
those of `flow/eco/eco.mk`, `make handoff-eco` and `make handoff-eco-raise`.

## Open items

`signoff/pending` is empty, so release 1.2 has no open sign-off item.

- Run clean16-1 passed every step, but in two `make signoff` commands. The
  first was stopped during the top's routing ECO by a process kill aimed at
  another run, and the second, in the same clone and build folder, rebuilt
  the top from that stage. No uninterrupted `make signoff` has run at this
  commit. clean15-1's databases are no longer on the machine, so the two
  builds were compared by their sign-off figures, which are all equal, and
  not byte for byte.
- The top's routing ECO stops its router after one iteration. Its count of
  about 477 spacing violations on the reloaded top is the clock nets'
  non-default rules held against their neighbours (476 of 479 name a clock
  net), which the full check and sign-off do not apply (record "Release
  1.3: the ECO stage on the routed cluster").
- Top hold is +6.61 ps at the fast corner in both bins
  (`u_ingress/word0[57]` to `u_ingress/event_fire`), and port skew 44.4 ps
  against 49 ps. Both pass with little margin.
- The top's repair buffers grew from 2,230 (release 1.1) to 4,202, nearly
  all hold buffers at the tree step, because the builder put the top's
  clock gates and its other registers and memories on two trees that share
  only the clock port (record "Release 1.2: the top's repair buffers"). The
  fix waits for the next new base.
- The cluster has twice the estimated cells (the lanes' command FIFOs,
  four-slot fire arithmetic and the synthesis recipe), so it is 87.53 um
  wide instead of 70. The gated groups save 5.84 mW a cluster against
  6.62 mW estimated (run group15-1).
- Releases 1.0 and 1.1 stay OPEN at nc_core on the mutant bar (25 of 30
  against 26, record "Sign-off runs"). Release 1.2 meets it (26 of 30 and
  19 of 20, run clean16-1) only because its text moved the draw. A lane
  gate's enable stuck at 1 survives, since a gate held open changes no port.
- The mutant check gives each proof a fixed 20 s of CPU whatever
  `patience` says (run mutants-core-12). Without the specification's lock
  beside the checkout, sign-off uses the committed copies of its limits in
  `signoff/`.
- Release 1.3 is not released, and 1.2 stays the current release. The
  cluster ECO adds 307 patch cells and a repair, then release 1.2's setup
  ECO by Vt, and touches 334 of 56,416 instances at 980 ps and 391 at
  943 ps. It signs off at both steppings: +7.57 ps setup and +13.02 ps hold
  at 980 ps, 2.63 ps less setup than release 1.2, and +5.70 ps and
  +10.04 ps at 943 ps, with power within 0.05% of release 1.2's (runs
  eco-base-3, eco-raise-3, signoff-eco-4, signoff-eco-raise-3). The top
  takes six cells for the ID read and signs off at +31.74 ps and +6.46 ps
  at 980 ps and +12.90 ps and +6.46 ps at 943 ps (runs ecotop-2,
  ecotop-raise-2, signoff-core-eco-2, signoff-core-eco-raise-2). Its
  fast-corner hold lost 0.15 ps against release 1.2 on paths that the ECO
  did not touch. `signoff run --release` passes with release true at both
  levels in both steppings (runs cluster-eco-release-1,
  cluster-eco-raise-release-1, core-eco-release-1, core-eco-raise-release-1).
  The ECO steps of `make signoff` pass on the build of clean16-1 (runs
  ecosignoff-1 and -2), and `make handoff-eco` and `make handoff-eco-raise`
  write both revisions' views with the pin plan checked. No `make signoff`
  from a clean clone has built the ECOs yet, so 1.3 is not released (record
  "Release 1.3: the ECO stage on the routed cluster").
