# viljandi-nc

viljandi-nc is the sparse neuron-update core of an edge neuromorphic inference
chip, in ASAP7. It takes spike events from the chip's event mesh, adds each
event's payload times the nonzero weights of its row into INT16 membrane
potentials, and returns the spikes of each fire phase to the mesh. The core is
a shared top, `nc_core`, and four identical hardened clusters, `nc_cluster`,
of eight lanes each. Every lane owns a 256x64 weight bank and a 128x64 state
bank and retires one nonzero weight a cycle, so the core peaks at 32 updates a
cycle. There are 67 memories in all.

![Routed nc_core of release 1.3, with its four clusters as hardened blocks (run clean17-1)](runs/nc_core_1_3_clean17.png)

The current release is 1.3. From it, a fire at a layer's leak of 15 keeps
the potential (`u = v`), and the ID register reads 0x4E43_0101 (document
"Interface of nc_core"). The change is an ECO on release 1.2's routed
databases in both steppings, at 980 ps (1.02 GHz) and at 943 ps (1.06 GHz):
a hand patch of 307 cells in each cluster and six at the top, with the RTL,
model, cases and bench as the patch `eco/release_1_3.patch`. Release 1.2
(commit 686901e) stays as it was, and `make signoff` builds it first. Both
levels are signed off in both steppings: `signoff run --release` gave
SIGNOFF PASS with release true at each, with the shift constraints that
leave `scan_en` free (runs shiftrelease-1 and shiftrelease-2). The
document "Releases" gives every release and how to rebuild it.

## Targets and results

The figures are from run clean17-1, one `make signoff` from a clean clone of
commit 0101ed8 at 8 threads with an empty build folder, which built release
1.2 in both steppings and the ECO on each, and passed all 37 steps (record
"Release 1.3: the clean build and the release").

| target | specification | 980 ps | 943 ps | run |
|---|---|---|---|---|
| core clock, setup at SS and hold at FF | 1.02 GHz, then 1.06 GHz by ECO | nc_cluster +7.57 / +13.02 ps; nc_core +31.74 / +6.46 ps; flat +7.57 / +6.46 ps | nc_cluster +5.70 / +10.04 ps; nc_core +12.90 / +6.46 ps; flat +5.84 / +6.46 ps | clean17-1 |
| cluster hold at the fast corner | at least 10 ps | +13.02 ps | +10.04 ps | clean17-1 |
| instances the ECO touches | 4% of a cluster's (2,256), 6% of the top's own (1,101) | cluster 334, top 6 | cluster 391, top 7 | clean17-1 |
| repair buffers a cluster | at most 7,000 | 6,929 | 6,941 | clean17-1 |
| power on the workload, typical | within 1% of release 1.2 | cluster 82.55 mW (1.2: 82.51); core 349.56 mW (349.42) | cluster 84.83 mW (84.80); core 359.35 mW (359.20) | clean17-1 |
| cluster power apart from the memories | at most 15.39 mW | 12.34 mW | 12.88 mW | clean17-1 |
| top's own flops and clock network | at most 7.73 mW | 2.92 mW | 3.03 mW | clean17-1 |
| cluster clock skew | at most 43 ps | 40.3 ps, insertion 308.1 ps | 40.3 ps | clean17-1 |
| port skew at the top, slow corner | 49 ps, 47.15 ps at 943 ps | 44.5 ps, insertion 525.5 ps | 44.7 ps | clean17-1 |
| clock slew, typical | 60 ps | cluster 34.9 ps, top 31.2 ps | same | clean17-1 |
| static IR drop, worse rail | 3% (1.0% cluster, 2.0% top) | cluster 0.30%, top 1.78% | cluster 0.31%, top 1.85% | clean17-1 |
| sustained throughput, 75% sparsity | 24 updates a cycle | 30.26 (49,435 cycles) | same RTL | clean17-1 (bench) |
| peak throughput | 4 x lanes a cycle | 32 | 32 | |
| ingress to first decoded weight | 12 cycles | 10 | 10 | clean17-1 (latency) |
| SLVT share | at most 28% | 0% at both levels | cluster 1.86%, top 0.20% | clean17-1 (targets) |
| cluster starting utilization | 52% | 52.13% of the synthesized netlist | same | clean17-1 |
| cluster cells, estimate | about 26,000 | 56,710 placed | 56,722 placed | clean17-1 |
| top cells, estimate | about 14,000 | 18,365 placed of its own | 18,365 | clean17-1 |
| memories | 16 a cluster, 3 at the top | 67 | 67 | |
| cluster outline | about 70 x 306 um | 87.534 x 315.36 um | same | clean17-1 |
| block outline | near square, aspect at most 1.2 | 381.024 x 358.992 um, aspect 1.061 | same | clean17-1 (targets) |
| channels between clusters | 12 um at most | 10.002 um | same | clean17-1 (targets) |
| routing layers | clusters M1 to M6, top M1 to M7 | held by sign-off's routing check | same | clean17-1 |
| scan chains | full scan | 4 a cluster; at the top 17 of 1,879 to 1,881 flops and one of 125 on `reg_clk`; shift passes | same | clean17-1 (scan) |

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

The layout runs outside CI. `make signoff` builds every level from a clean
checkout: release 1.2's base and 943 ps revision, then release 1.3's ECO on
each (`eco/`, `flow/eco/`), and runs `signoff run` at both levels for all
four with the project's own checks (`flow/signoff.mk`): flat timing, scan
shift, four-state, latency, targets and bump feed points. At 8 threads it
took 5 h 19 min (run clean17-1). A stage reruns only when the hash of its inputs
changes, so `build/` may be a link to a cache folder. `make handoff`,
`make handoff-raise`, `make handoff-eco` and `make handoff-eco-raise` write
the views of "Integration of nc_core".

## Open items

`signoff/pending` is empty.

- No `make signoff` has run from start to end on the shift constraints
  that leave `scan_en` free. Run clean18-1 started one from a clean clone of
  commit 1aac0b0, and runs shiftbuild-1 to shiftbuild-3 finished it on the
  same build folder at later commits, where `make` reran only the stages
  whose inputs had changed (record "Shift-mode timing of the registers
  behind clock gates"). Its steps `nc_cluster` and `nc_cluster_raise` kept
  clean18-1's failure of the `record` check, and the reruns after the
  renewal passed (shiftrerun-1). The figures in the table above are
  clean17-1's.
- Cluster setup at 980 ps is +7.57 ps, 2.63 ps less than release 1.2's
  +10.20 ps, because the patch's decode and gated sign sit in front of the
  fire arithmetic's shifter. The top's hold at the fast corner is +6.46 ps,
  0.15 ps less than release 1.2's on paths that the ECO did not touch, and
  port skew is 44.5 ps against 49 ps. All pass with little margin.
- The cluster has twice the estimated cells (the lanes' command FIFOs,
  four-slot fire arithmetic and the synthesis recipe), so it is 87.53 um
  wide instead of 70.
- The top's repair buffers grew from 2,230 (release 1.1) to 4,202, because
  the builder put the top's clock gates and its other registers and
  memories on two trees that share only the clock port (record "Release
  1.2: the top's repair buffers"). The fix waits for the next new base.
- The base's flow constraints (`constraints/nc_core_func.sdc`, the branch
  under `SCAN_CONTROLS_FREE`) give every `scan_out` port ten cycles for
  setup and nine for hold. Each chain's last flop also drives `scan_out` in
  functional mode, where sign-off and flat timing give it 40% of one period,
  so the base's placement, repair and ECO stages never repair those paths
  against their real budget. The delivered base passes because its chain
  ends are short (+49.33 ps at `scan_out[14]`). The 943 ps revision's
  constraints keep one cycle. The base is frozen, and `make` rebuilds it as
  released, so the two lines go when the base is next laid out.
- Release 1.2's top keeps its routing ECO, which stops the router after one
  iteration. The router's count of about 477 spacing violations on a
  reloaded top is the clock nets' non-default rules, which the full check
  and sign-off do not apply. The ECO takes the rules off before it routes.
- Releases 1.0 and 1.1 stay OPEN at nc_core on the mutant bar (25 of 30
  against 26). A lane gate's enable stuck at 1 survives, since a gate held
  open changes no port. The mutant check gives each proof a fixed 20 s of
  CPU whatever `patience` says (run mutants-core-12).
- Without the specification's lock beside the checkout, sign-off uses the
  committed copies of its limits in `signoff/`.
