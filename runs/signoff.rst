Sign-off runs
=============

Each run is a whole ``signoff run`` of one level, at 6 threads, on the
databases that the run named in its row built. The figures are sign-off's own,
from its ``report.json``; times are in ps unless a unit is given.

Run cluster-signoff-1
---------------------

``signoff run signoff/nc_cluster.toml`` on run cluster-full-1 (commit
d063c33), before the bank clock ECO. SIGNOFF FAIL in two checks, 26 passed:

::

   FAIL  clocks       8 of 10 items passed, 1131 s
           fail slew/func/TT: 80.931 ps (at most 60), g_lane[0].u_lane/u_acc/read_payload[6]$_DFF_P_/CLK; 25 of 6973 pins over
           fail slew/shift/TT: 80.931 ps (at most 60), g_lane[0].u_lane/u_acc/read_payload[6]$_DFF_P_/CLK; 25 of 6973 pins over
   ERROR record       0 of 1 items passed, 0 s

The 25 pins lie on five leaf nets of the lanes' gated branches, each of which
also drives bank clock pins that the tree hook hung there after the tree was
built (a session at the typical corner on the final database and SPEF):

::

   NET clknet_leaf_7_g_lane[0].u_lane/gated_clk  driver BUFx12  6 pins over  worst 80.9
   NET clknet_leaf_6_g_lane[1].u_lane/gated_clk  driver BUFx12  8 pins over  worst 71.2
   NET clknet_leaf_16_g_lane[3].u_lane/gated_clk driver BUFx12 10 pins over  worst 71.5
   NET clknet_leaf_41_g_lane[4].u_lane/gated_clk driver BUFx12  2 pins over  worst 62.7
   NET clknet_leaf_42_g_lane[6].u_lane/gated_clk driver BUFx12  2 pins over  worst 61.6

The fix is the bank clock ECO (``make cluster-eco``), which gives the bank
pins of every leaf that carries them a buffer of their own. ``record`` fails
until runs/signoff.csv is written by a run with ``--record``.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow / typical / fast (func)
     - +5.0 / +196.0 / +266.9
   * - hold slack, slow / typical / fast (func)
     - +0.02 / +1.4 / +2.0
   * - clock latency, skew, port skew
     - 271.3, 49.8, 14.2
   * - clock slew at the typical corner
     - 80.9 (limit 60)
   * - power on the workload
     - 87.9 mW (70.2 mW in the banks, from the specification's estimates)
   * - static IR drop
     - 0.30% (2.1 mV), limit 1.0%
   * - DRC
     - 0 violations in 64 of 320 windows; 19,090 markers in 14 rules that
       stock blocks break too
   * - routing, LVS, equivalence, RTL match, gate simulation, crossings
     - pass
   * - placed cells, cell area, utilization
     - 62,195, 7,922.6 um2, 55.35%
   * - coverage, mutants
     - 100% of lines and branches; 93.3% of all mutants and 85% of control
       mutants caught

Run cluster-signoff-2
---------------------

The same database, run again with ``--record`` once the slew miss stood in
signoff/pending (commit 7ffc665 with that row). SIGNOFF OPEN: 26 checks
passed, ``clocks`` is open on the pending row, and ``record`` wrote its 17
figures to runs/signoff.csv. Every figure above is unchanged.

The project's own checks (run flat-timing-1 and the others)
-----------------------------------------------------------

Run on the final databases of runs cluster-full-1 and core-full-1, with the
commands of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - flat timing, ``scripts/flat_timing.sh`` (run flat-timing-1)
     - FAIL
     - setup +5.04 (slow) and +230.9 (fast); hold -8.78 (slow) and -8.73
       (fast) in both modes, TNS -73.3 and -94.7; 5 endpoints unconstrained
       in shift mode
   * - scan shift, ``tests/scan/run.sh cluster``
     - PASS
     - chains of 1,743, 1,743, 1,743 and 1,744 flops, 6,973 in all
   * - scan shift, ``tests/scan/run.sh core``
     - PASS
     - 18 chains, 32,091 scan flops, chain 16 4,074 and chain 17 125
   * - four-state run, ``tests/fourstate/run.sh``
     - PASS
     - 176 control bits known on every edge for 454 cycles after reset
   * - latency probe
     - PASS
     - 10 cycles in every lane, limit 12
   * - targets, ``scripts/check_targets.sh``
     - PASS
     - SLVT 0% at both levels; utilization 52.05%; aspect 1.114; channels
       10.002 um; flop clock arrival at the slow corner 275.6 / 291.7 / 329.2
       in the cluster (skew 53.6) and 439.4 / 460.1 / 496.7 at the top (skew
       57.2); the band's 264 pins in the plan's order

Flat timing's hold misses are all scan links (QN to SI) inside ``u_cluster0``,
from lane FIFO flops to the spine and packer registers:

::

   func   slow    hold   1     -8.78    inside u_cluster0  u_cluster0/g_lane[4].u_lane/u_fifo/entries[225]$_DFFE_PP_/QN      u_cluster0/spine_data[121]$_DFF_P_/SI
   func   fast    hold   1     -8.73    inside u_cluster0  u_cluster0/g_lane[4].u_lane/u_fifo/entries[225]$_DFFE_PP_/QN      u_cluster0/spine_data[121]$_DFF_P_/SI

The cluster alone holds +0.02 ps on its worst hold path. Inside the top its
clock pin is driven by the top's tree instead of the constraints' BUFx4, which
is the likely cause of the missing 9 ps between its gated and ungated
branches; this was not traced further. The 10 ps hold margin of the cluster's
repair was used up by detailed routing. In shift mode
the D pins of the four cluster reset registers and of the port reset
synchronizer are unconstrained, because ``test_mode`` puts ``rst_n`` and
``reg_rst_n`` on them and the flat script has no bound for that path.

Run core-signoff-1
------------------

``signoff run signoff/nc_core.toml --record`` on run core-full-1, with the
cluster's views and GDS from run cluster-full-1 (commit 7ffc665). It took 78
minutes, 61 of them in DRC on 296 of the die's 1,476 windows. SIGNOFF FAIL:
23 checks passed, ir, drc, lvs, clocks, electrical and levels failed, and
mutants is open on its pending row. The failures:

::

   FAIL  electrical   7 of 13 items passed, 182 s
           fail slew/func/SS: 4 pins over; worst u_clk_reset/_4_/B 0.5018 ns (at most 0.32), u_clk_reset/_5_/A2 0.5016 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 698 s
           fail slew/func/TT: 67.246 ps (at most 60), u_ingress/spare_value[6][2]$_DFFE_PP_/CLK; 3 of 4203 pins over
   FAIL  lvs          1 of 3 items passed, 970 s
           fail gds/cells: 1 cells differ between the GDS and the database: nc_cluster is not drawn as in its library
           error run: the connections were not traced, since the cells differ
   FAIL  ir           0 of 2 items passed, 1032 s
           fail drop/VDD: 2.7387 % (at most 2), 19.2 mV at u_event_queue/u_ram (159.376, 16.08)
           fail drop/VSS: 4.1779 % (at most 2), 29.2 mV at u_layer_table/u_ram (156.193, 32.976)
   FAIL  drc          2 of 4 items passed, 4598 s
           fail gds/cells: 1 cells differ between the GDS and the database: nc_cluster is not drawn as in its library
           fail rule/M6.AUX.3: 26 of 'M6 may not bend' at (178.57, 278.22) in nc_core, (178.67, 278.22) in nc_core, (183.97, 278.22) in nc_core and 23 more; stock blocks have none
   FAIL  levels       0 of 1 items passed, 0 s
           fail nc_cluster: no run of its own has judged this GDS; see 'signoff help levels'

- The slew miss is the ``test_mode`` net, which runs from its west pin
  across the whole strip to the four clusters' pins and both reset
  synchronizers with no buffer. The flow's SDC holds ``test_mode`` at 0
  since run core-trial-1, and repair does not buffer a constant net. The
  fix is to buffer the net in the flow whatever its case analysis.
- The clock slew miss is at three ingress registers on the typical corner.
- LVS stops on the cluster's cell. The top's GDS holds an ``nc_cluster`` cell
  with the same 630,222 shapes, 154 child cells and outline as the cluster's
  own GDS (read with KLayout); the cause is not found yet.
- The drop is worst at the pins of the event queue and the layer table, the
  strip's memories, which the grid feeds through M5 straps over them only. The
  bump array (signoff/nc_core_bumps.toml) feeds M9 at 476 points.
- DRC found 26 markers of 'M6 may not bend' in the top's own shapes over
  cluster 1, and stops on the same cluster cell as LVS; ``levels`` fails for
  that cell too, although the cluster's run read the same GDS file. Neither
  cause was traced before this record.

Setup and hold pass in both modes at every corner: setup +14.3 ps at the slow
corner, hold +4.8 ps at the fast one, with the clusters timed by their views.
Placement, grid, routing, structure, crossings, equivalence, the RTL match,
gate simulation, bench, coverage, power, parasitics, corners, sdc,
exceptions, constrained, goals and faults (the latency and four-state
patches) pass. The top's mutant draw is open on its pending row. Power on the
workload is 25.9 mW for the top's own cells and memories, clock latency 432 ps
and skew 53.6 ps at its own registers, and 18 figures went to
runs/signoff.csv.

Run cluster-signoff-3 and cluster-signoff-4
-------------------------------------------

``signoff run -j 6 --record signoff/nc_cluster.toml`` on run cluster-full-2.
Run cluster-signoff-3 (commit a0dc5ba with the bench of 1566c8b) gave SIGNOFF
FAIL on two checks, 26 passed:

::

   FAIL  design       13 of 14 items passed, 83 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/nc_core_tb.sv:729 bind ICGx1_ASAP7_75t_L, tb/nc_core_tb.sv:730 bind fakeregfile_128x64
   FAIL  clocks       10 of 11 items passed, 841 s
           fail pending/slew/*: nothing fails under the pending row nc_cluster:clocks:slew/*: remove the row

The bench's bound checks were taken out and the slew row removed. Run
cluster-signoff-4 (commit 814d035) on the same layout gave SIGNOFF PASS, 28
checks passed; its figures are in runs/signoff.csv and in the record "Cluster
clock tree for the banks".

Runs core-signoff-2 and core-signoff-3
--------------------------------------

Both were stopped early. Run core-signoff-2 (commit 6561dd8, layout of run
core-full-2 before the top's slew ECO) failed electrical on three egress pins
(up to 342.7 ps at the slow corner, limit 320), which the slew ECO stage then
fixed (commit 4c1c2c2). Run core-signoff-3 on the ECO's database passed
electrical, slack, corners, crossings, bench and gatesim, and failed only on
pending rows that nothing failed any more; it was stopped so that the rows
could be taken out before the whole run.

Run core-signoff-4
------------------

``signoff run -j 10 --record signoff/nc_core.toml`` on run core-full-2 after
its slew ECO (commit 4c1c2c2, pending list of commit 4c1c2c2 with the rows
that nothing failed any more taken out). SIGNOFF FAIL, 27 checks passed,
mutants open:

::

   FAIL  equiv        5 of 6 items passed, 343 s
           fail macros: 16 of 685 macro inputs differ from the synthesised netlist: u_cluster3/scan_in[0], u_cluster3/scan_in[1], u_cluster3/scan_in[2], u_cluster3/scan_in[3], u_cluster2/scan_in[0] and 11 more
   FAIL  rtl          5 of 6 items passed, 1081 s
           fail macros: 16 of 685 macro inputs differ from the RTL: u_cluster3/scan_in[0], ...
   OPEN  mutants      1 of 2 items passed, 1020 s

The two failures are the clusters' scan_in pins that the top's balanced scan
segments now drive. ``[[inserted]]`` takes top-level ports only (a trial with
``u_cluster*/scan_in*`` in its list: "matches no port of the final netlist"),
so both stand in signoff/pending as ``tool:`` rows from commit b639302 on, and
a run with that list reads them as open. Every other check passed, among them
LVS, DRC (0 violations, 0 cells differing from the database) and levels
("nc_cluster build/signoff/nc_cluster/report.json says PASS").

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - core-signoff-1 (run core-full-1)
     - core-signoff-4 (run core-full-2)
   * - setup slack, slow corner
     - +14.3
     - +21.4
   * - hold slack, fast / slow corner
     - +4.8 (worst)
     - +2.2 / +17.0
   * - clock latency, skew, port skew (slow corner)
     -
     - 414.0, 66.1, 35.0
   * - clock slew at the typical corner
     - 67.2 on 3 pins (limit 60)
     - 51.9
   * - worst data slew at the slow corner
     - 502 (test_mode, limit 320)
     - 301.3
   * - static drop VDD / VSS (limit 2%)
     - 2.74% / 4.18%, clusters drawn at 0 W
     - 1.16% / 1.46% (8.1 / 10.2 mV), clusters drawn at their 87.9 mW
   * - power on the workload, with the four clusters
     - 25.9 mW (top alone)
     - 377.0 mW
   * - DRC, LVS, levels
     - stopped on the cluster's cell
     - pass
   * - mutants, all / control
     - 83.3% / 85%
     - 83.3% / 90%

Runs flat-timing-3 and flat-timing-4
------------------------------------

``bash scripts/flat_timing.sh`` at 3 threads on the final netlists and SPEF of
runs cluster-full-2 and core-full-2, before (flat-timing-3) and after
(flat-timing-4) the top's slew ECO, gave the same figures and PASS in both
modes at both corners, with no unconstrained endpoint:

::

   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  unconstrained  verdict
   func   slow    5.67       0.00       14.14     0.00      0              PASS
   func   fast    243.86     0.00       2.35      0.00      0              PASS
   shift  slow    4367.69    0.00       15.24     0.00      0              PASS
   shift  fast    5218.15    0.00       1.38      0.00      0              PASS

The worst hold paths lie inside the top (``scan_in[7]`` to the SI pin of an
ingress flop in shift mode); inside the clusters hold now holds with margin.
Scan shift passed at both levels on the same netlists (runs scan-core-2: 16
chains of 1,880 or 1,881 flops, 1,882 and 125; scan-cluster-2: 1,743 or 1,744),
and the target checks passed (run targets-2).

Retrying the tool rows
----------------------

The ``tool:`` rows ``nc_core:equiv:macros`` and ``nc_core:rtl:macros`` were
tried again with signoff 1.6d. ``u_cluster*/scan_in*`` in the ``ports`` of
``[[inserted]]`` still matches no port (run try-equiv-1). The tool's ``hold``
table takes instance pins as well as ports, so a copy of
signoff/nc_core.toml held ``u_cluster*/scan_in*`` at 0 beside ``scan_en``:
the clusters read those pins only under ``scan_en``, which the cluster's own
sign-off holds the same way. equiv passed 6 of 6 items (run try-equiv-2,
"compared only with scan_en = 0, u_cluster*/scan_in* = 0") and rtl 6 of 6
(run try-rtl-1). Commit a433947 puts that hold in both top configurations and
takes the two rows off the pending list.

Run core-signoff-5
------------------

``signoff run -j 4 signoff/nc_core.toml`` on the layout of run core-full-2
after its slew ECO, with the configuration and pending list of commit
a433947. SIGNOFF OPEN: 30 checks passed, mutants open (25 of 30, 83.3%; control
90%), frozen, antenna and rebuilt not applicable. Its figures equal those of
run core-signoff-4: setup +21.4 ps at the slow corner, hold +2.2 ps at the
fast corner, clock slew 51.9 ps at the typical corner, skew 66.1 ps, drop
1.16% VDD and 1.46% VSS, 377.0 mW on the workload, DRC 0 violations, LVS and
levels passed.

Run cluster-release-1
---------------------

``signoff run -j 4 --release signoff/nc_cluster.toml`` on the layout of run
cluster-full-2, commit d010ef9, the release bars applied. SIGNOFF PASS, 29
checks passed (frozen, antenna, rebuilt, levels and faults not applicable),
``"release": true`` in its report, and the record check passed all 19 figures
against runs/signoff.csv. Its figures equal run cluster-signoff-4's: setup
+5.67 ps, hold +12.4 ps, clock slew 23.1 ps, drop 0.33%, 87.9 mW, mutants
93.3%.

943 ps revision, nc_cluster
---------------------------

Three whole runs of ``signoff run -j 4 signoff/nc_cluster_raise.toml`` on
round cluster-raise-3:

- cluster-raise-signoff-3 (commit a433947): SIGNOFF FAIL, 27 checks passed;
  power and ir stopped because the workload ran at 980 ps while the mode is
  signed off at 943 ps ("pass the bench that period in power.workload"), and
  record found no row for the configuration. Commit d010ef9 passes the bench
  ``+period_ns=0.943`` in ``power.workload`` at both levels' raise
  configurations; ``--only power`` then passed (cluster-raise-power-1).
- cluster-raise-release-1 (commit d010ef9, ``--release``): SIGNOFF FAIL on
  record alone, 29 checks passed; a release compares the figures with a
  record row, which ``--record`` writes in a run of its own.
- cluster-raise-signoff-4 (commit 0a151b8, ``--record``): **SIGNOFF PASS**,
  29 checks passed (antenna, rebuilt, levels, faults and record not
  applicable), and its figures are the configuration's row in
  runs/signoff.csv.

.. list-table:: nc_cluster, base and 943 ps revision
   :header-rows: 1

   * - figure
     - cluster-signoff-4 (980 ps)
     - cluster-raise-signoff-4 (943 ps)
   * - setup slack, slow corner
     - +5.67
     - +6.71
   * - hold slack, fast corner
     - +12.4
     - +12.4
   * - clock latency, skew, port skew (slow corner)
     - 273.7, 32.4, 16.1
     - 273.7, 32.4, 16.1
   * - clock slew at the typical corner
     - 23.1
     - 23.1
   * - power on the workload, leakage
     - 87.9 mW
     - 90.5 mW at 943 ps, 2.12 mW of it leakage
   * - static drop VDD / VSS (limit 1%)
     - 0.29% / 0.33%
     - 0.30% / 0.34%
   * - DRC, LVS
     - pass
     - 0 violations, pass; 0 cells differ between the GDS and the database
   * - frozen against the base
     -
     - 1,434 cells resized, 0 added, removed or moved, 0 nets rerouted;
       ports, logic, clock tree, pins, pin order and outline unchanged
   * - mutants, all
     - 93.3%
     - 93.3%

943 ps revision, nc_core
------------------------

Run core-raise-signoff-2 (commit 0a151b8, ``signoff run -j 6 --record
signoff/nc_core_raise.toml``) on round core-raise-3, after run
cluster-raise-signoff-4: **SIGNOFF FAIL**, 29 checks passed. The failures:

- macros: ``lef/nc_cluster`` differs from the abstract in the top's database
  by the obstructions on SLVTN and SLVTP. The top's round starts from the
  base's routed database, whose nc_cluster master was read from the base
  cluster's abstract; the round's abstract, which the configuration names,
  has two whole-area obstructions on those implant layers, brought by the
  swapped cells. Pins, size and routing-layer obstructions are equal. The item
  is listed in signoff/pending as ``nc_core_raise:macros:lef/nc_cluster``; a
  run with the row reads OPEN on it.
- mutants: open at 25 of 30, as at the base (``nc_core_raise:mutants:all``).

Its figures, written by ``--record`` as the configuration's rows in
runs/signoff.csv: setup slack +10.06 ps at the slow corner, hold slack
+2.21 ps at the fast corner, 388.0 mW on the workload at 943 ps with the four
clusters drawn at their sign-off power, and the bench's 30.26 updates a cycle.
The IR check passed; its percentages were not copied here before the run's
build folder was lost with its machine.

Clean checkout
--------------

Run clean-signoff-1: ``make signoff`` in a fresh clone of the repository on a
new machine, with ``build`` linked to an empty folder. It started at commit
ae95179 and was stopped after its build_cluster step (58 minutes) to take
commit a96bf6e, which changes only the top's round; ``make signoff`` then
started again in the same checkout, and build_cluster found every stage up to
date by its input hashes. The steps after the restart took 1 h 47 min, with
four steps side by side. ``make handoff`` and ``make handoff-raise`` ran in
the same checkout afterwards (runs handoff-base-4 and handoff-raise-3; both
pin plan checks PASS).

.. list-table:: Steps of clean-signoff-1 (commit a96bf6e)
   :header-rows: 1

   * - step
     - verdict and last line
     - figures, equal to the records' unless said
   * - build_cluster, build_core
     - pass
     - cluster and top to GDS
   * - nc_cluster
     - SIGNOFF PASS, 28 passed
     - setup +5.67 ps, hold +12.4 ps, 87.95 mW; record 19 of 19
   * - nc_core
     - SIGNOFF OPEN, 29 passed, open: mutants
     - setup +21.41 ps, hold +2.21 ps, 377.0 mW, drop 1.16% VDD and 1.46%
       VSS, clock slew 51.9 ps; mutants 25 of 30; record 20 of 20
   * - bump_sources
     - pass
     - bump sources match signoff/nc_core_bumps.toml
   * - flat_timing
     - flat timing PASS
     - func slow setup +5.67, hold +14.14; func fast hold +2.35; shift fast
       hold +1.38; 0 unconstrained
   * - scan_cluster, scan_core, fourstate, latency, targets
     - pass
     - chains of 1,743 to 1,744 flops in the cluster, 1,880 to 1,882 at the
       top; worst lane 10 cycles
   * - cluster_raise_build
     - pass
     - 1,434 swaps (2.13%), judged slow setup +6.70, fast hold +12.43
   * - raise_build
     - pass
     - 25 swaps (0.11%); "block views: nc_cluster: 12 obstructions in
       .../raise1/nc_cluster.lef, 2 added to the master"; count changes PASS
   * - nc_cluster_raise
     - SIGNOFF PASS, 29 passed
     - setup +6.71 ps, hold +12.4 ps, 90.47 mW; record 19 of 19
   * - nc_core_raise
     - SIGNOFF FAIL, 29 passed, failed: macros, open: mutants
     - macros: "nothing fails under the pending row
       nc_core_raise:macros:lef/nc_cluster: remove the row"
   * - flat_raise
     - flat timing PASS
     - func slow setup +7.19, hold +17.07; func fast hold +2.35; 0
       unconstrained
   * - scan_raise, targets_raise
     - pass
     - SLVT 0.11% of 23,200 cells at the top

Lock reads not applicable in every run of this checkout, since no lock of the
specification stands beside it; the configurations include the committed
limits.

Run core-raise-signoff-3 (commit 19a3f47, which drops the stale row;
``signoff run -j 4 --out build/signoff/nc_core_raise_2
signoff/nc_core_raise.toml`` on the build of clean-signoff-1): **SIGNOFF
OPEN**, 30 checks passed, open: mutants (25 of 30). Macros: 0 differences
from the LEF for nc_cluster. Setup +10.06 ps at the slow corner, hold
+2.21 ps at the fast corner, 388.0 mW, static drop 1.19% VDD (8.35 mV) and
1.50% VSS (10.5 mV) against 2%, clock slew 51.9 ps; DRC: 0 cells differ
between the GDS and the database; LVS pass.

Run clean-signoff-2: ``make signoff`` in a fresh clone of commit 1fb0942
(release 1.1 with its records), with ``build`` linked to an empty folder and
``NUM_CORES`` pinned at 8. Every step passed, and the run took 169 minutes
with four steps side by side. Every figure of the README's tables that one of
its steps gives equals the figure there:

.. list-table:: Figures of clean-signoff-2 against the README
   :header-rows: 1
   :widths: 22 48 30

   * - step
     - figures of clean-signoff-2
     - README
   * - nc_cluster
     - SIGNOFF PASS, 29 passed; setup +11.18 ps, hold +11.91 ps, 87.61 mW
       (70.22 mW memories), drop 0.31%, clock slew 23.4 ps, insertion 273.1
       ps, skew 33.0 ps, 59,171 cells at synthesis, 60,807 placed (54,168
       logic), cell area 7,824.8 um2, die 29,103 um2, core 28,705 um2
     - equal
   * - nc_cluster_raise
     - SIGNOFF PASS, 30 passed; setup +7.27 ps, hold +10.09 ps, 90.11 mW
       (2.12 mW leakage), drop 0.33%
     - equal
   * - nc_core
     - SIGNOFF OPEN, 30 passed, open: mutants (25 of 30); setup +3.50 ps,
       hold +2.60 ps, 375.7 mW, drop 1.46%, clock slew 40.0 ps, 22,360
       placed cells, die 143,608 um2
     - equal
   * - nc_core_raise
     - SIGNOFF OPEN, 31 passed, open: mutants (25 of 30); setup +5.41 ps,
       hold +2.60 ps, 386.6 mW, drop 1.50%
     - equal
   * - flat_timing, flat_raise
     - flat timing PASS; 980 ps: func setup +11.17 ps, shift fast hold
       +2.48 ps; 943 ps: func setup +5.41 ps, shift fast hold +2.48 ps
     - equal
   * - targets, targets_raise
     - utilization 52.05%, SLVT 0% in the base, 2.37% (1,442 cells) in the
       cluster's round and 0.19% (42) in the top's, aspect 1.114, channels
       10.002 um, top flops 444.6 ps mean and 53.1 ps spread, worst lane 10
       cycles
     - equal
   * - scan_cluster, scan_core, scan_raise
     - chains of 1,743 and 1,744 flops in the cluster; 18 chains at the top,
       32,091 scan flops, 16 of 1,880 or 1,881 through the clusters, the
       top's own 1,882 and 125; shift passes
     - equal
   * - cluster_raise_build, raise_build
     - 1,494 cells to SLVT and 52 back for hold in the cluster's round, 1,442
       in all; 42 at the top
     - equal

The bench's figures (49,435 cycles, 30.26 updates a cycle) are the same in
every run. The repair buffer counts and the hold by stage come from
``make count`` (run count-2), which ``make signoff`` does not run, so they
were not compared here. Lock reads PASS in this run, since the
specification's lock stands beside the checkout on this machine.

Release 1.1
-----------

The runs below are on the layouts of runs cluster-full-3 and core-full-3 and
of the rounds cluster-raise-5 and core-raise-5, in the build folder of commit
e09d797. ``make signoff`` ran there first (run full-signoff-1), and its sign-off
steps were read again after the record and the rounds changed
(the run record "Release 1.1: hold repair and power", section "Release 1.1 to GDS").

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - run
     - verdict
     - figures and notes
   * - cluster-signoff-5
     - SIGNOFF FAIL, 28 passed, failed: record
     - the cell area (7,824.8 um2) lay outside 2% of release 1.0's record
       (8,299.1); recorded again with ``--only placement --record`` for both
       cluster configurations
   * - cluster-signoff-6, cluster-release-3
     - SIGNOFF PASS, 29 passed; release true
     - setup +11.18 ps, hold +11.91 ps (fast), +20.07 (typical), +27.64
       (slow), 87.61 mW, drop 0.31%, clock slew 23.4 ps, skew 33.0 ps,
       mutants 93.3% / 85% (control)
   * - cluster-raise-signoff-5
     - SIGNOFF FAIL on the record; hold +9.24 ps
     - the first round (cluster-raise-4), replaced
   * - cluster-raise-signoff-6, cluster-raise-release-3
     - SIGNOFF PASS, 30 passed; release true
     - setup +7.27 ps, hold +10.09 ps, 90.11 mW (2.12 mW leakage), drop
       0.33%
   * - core-signoff-6
     - SIGNOFF FAIL, 29 passed, failed: levels, open: mutants
     - levels read the failed cluster-signoff-5; setup +3.50 ps, hold
       +2.60 ps, 375.68 mW, drop 1.457%, clock slew 40.0 ps
   * - core-signoff-7
     - SIGNOFF OPEN, 30 passed, open: mutants
     - read after cluster-signoff-6; figures as core-signoff-6
   * - core-raise-signoff-4
     - SIGNOFF OPEN, 31 passed, open: mutants
     - setup +5.41 ps, hold +2.60 ps, 386.57 mW (0.40 mW leakage at the top), drop 1.50%, clock slew 40.0 ps; DRC and LVS pass
   * - flat-timing-5, flat-raise-4
     - flat timing PASS
     - 980 ps: func setup +11.17 ps, hold +17.40 (slow) / +4.83 (fast),
       shift hold +14.51 / +2.48; 943 ps: func setup +5.41 ps, hold
       +14.32 / +4.83, shift hold +15.46 / +2.48; no unconstrained endpoint
   * - mutants-core-11
     - ``--only mutants`` at nc_core: OPEN, 25 of 30
     - the proof logs of the survivors are read in the pending row

Mutant proofs at nc_core
------------------------

Sign-off replaces a surviving mutant when its proof shows that no output
changes. At nc_core the proofs of the five survivors had decided nothing, so
run mutants-core-12 (``signoff run -j 4 --only mutants --out
build/signoff/mutants-core-12 signoff/nc_core.toml``, commit 1fb0942 with
``patience = 30`` added to the configuration) gave them time. It took 447 s
and gave the same verdict, 25 of 30 caught. Each proof was still started as
``prlimit --cpu=20 yosys-abc ...`` (the ``.cmd`` file beside each proof log),
so the command's ``patience`` does not reach its proofs, though its help says
that it multiplies every time-out.

Run proofs-1 then ran the same proof commands by hand, on the proof model
that mutants-core-12 left (``proof.blif`` with each mutant's switch set, and
``proof.aig``), with 1,800 s of CPU each:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - survivor
     - mutant
     - proof, wall time
   * - 1 (all)
     - ``cmd_kind == CMD_SLOAD`` stuck at 1 in a lane's command decode
     - undecided, stopped by the 1,800 s limit
   * - 3 (all)
     - a state bank's write clock inverted
     - "The network has no latches. Running CEC. SATISFIABLE", 3.4 s: an
       output changes in the prover's model
   * - 5 (all)
     - a constant bit of the issue queue's room test inverted
     - undecided, stopped by the limit
   * - 11 (all)
     - a lane clock gate's enable stuck at 1
     - "Output 0 of miter ... was asserted in frame 1. Networks are not
       equivalent", 69 s
   * - 28 (all)
     - ``cmd_kind == CMD_WREAD`` stuck at 1
     - undecided, stopped by the limit
   * - 97 (control)
     - ``!rst_n || accept`` stuck at 1 in a lane gate's enable
     - not equivalent, asserted in frame 1, 61 s
   * - 105 (control)
     - ``fetch_event`` inverted in the generator's bypass
     - undecided, stopped by the limit

No survivor would be replaced with more time. Two (11, 97) and survivor 3
change an output in the prover's model, where the banks are cut out and
their pins count as outputs, and four stay undecided after 1,800 s, because
register matching cannot use the invariants on which their reasons rest. The
configurations of both revisions now set ``patience = 4``, which covers the
61 to 69 s that the decided proofs took, for the day the command applies it
to its proofs. The pending rows say what each proof showed.

Both revisions of the top were then signed off again with these
configurations, on the build of run clean-signoff-2 (commit 1fb0942 with the
configurations and pending rows of this change, ``signoff run -j 4``):

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - run
     - verdict
     - figures
   * - core-signoff-8
     - SIGNOFF OPEN, 30 passed, open: mutants
     - 25 of 30 and 18 of 20 caught; setup +3.50 ps, hold +2.60 ps, 375.7
       mW, drop 1.46%, clock slew 40.0 ps; the mutant check took 1,980 s
   * - core-raise-signoff-5
     - SIGNOFF OPEN, 31 passed, open: mutants
     - 25 of 30 and 18 of 20 caught; setup +5.41 ps, hold +2.60 ps, 386.6
       mW, drop 1.50%; the mutant check took 2,078 s

Neither verdict is a pass, so ``--release`` was not run at nc_core and no
release changes only the configuration. The mutant checks took about four
times as long as in run mutants-core-12 because two whole sign-off runs and
a layout ran beside them.

Survivor 93 at nc_core
----------------------

Mutant 93 of the top's draw inverts ``state == DECODE`` in the register
port's ``register_read``. ``read_hold`` then follows the register in every
``clk`` cycle until ``reg_clk`` takes the acknowledge, instead of loading
once, and it changes while the acknowledge level is high, which the crossing
of ``read_hold`` does not allow. The twelve cases read counters only while
they stand still, so the mutant survived (run function-core-1).

The register port fixes the cycle in which a read takes its value. Counted
from the ``reg_clk`` edge that passes the request to ``clk``, the request
passes the synchronizer at the first and second ``clk`` edges, is decoded at
the third, and a read takes the register's value at the fourth, the edge at
which a write takes effect. A read of EVENTS or SPIKES whose lower half
wrapped at the third edge takes its value at the fifth. The interface
specification gives this in its section "Register port".

Sign-off allows at most twelve bench runs, so the read cycle is checked
inside the errors run. The case generator (model/gen_cases.py) writes a case
``errors_reads``, which makes every operation of the case ``errors`` in the
same order and with the same seed, waits until the core is idle, and then
makes the read-cycle checks. These load empty rows, make layer 31 valid with
an input count of 2, and make five reads (DROPPED, EVENTS, ERROR, DROPPED,
EVENTS). The event that moves each register is sent 30 cycles after its read
is queued, either a dropped event (an invalid layer, or an input past the
count) or an issued one. It is counted about 13 cycles after the read has
taken its value and about 14 cycles before ``reg_clk`` takes the
acknowledge, so each read must return the value from before the event, and
a second read then checks the value after it. The bench run
``+case=errors +reg_phase_ps=200`` of nc_core is now ``+case=errors_reads
+reg_phase_ps=200``. The files of the case ``errors`` are unchanged and
still run in the bench of nc_cluster.

The error checks leave ERROR bit 0 set, so the first ERROR read of the
read-cycle part expects 1 here. The reads around the five events expect the
same values as in a case of their own, and the mutant fails at the same
read as there, the first read of DROPPED.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - command
     - result
   * - s93-6
     - ``signoff run -j 4 signoff/nc_core.toml --only
       lock,design,bench,coverage,mutants --out
       /var/cache/viljandi-nc/s93/fn-3``, 7 min 32 s
     - SIGNOFF PARTIAL, lock, design, bench, coverage and mutants pass;
       "bench/runs: 12 runs (at most 12)"; BENCH PASS in all 12 runs
   * - s93-7
     - the build command of s93-6's bench step, on a copy of the RTL with
       mutant 93 applied, run at 200 ps (outside the repository)
     - ``errors_reads`` fails: "register read of 000c returned 00000001,
       expected 00000000", op 758, cycle 85,454; ``errors`` passes; the
       read-cycle checks alone fail at the same read at 200 and 6,700 ps
   * - s93-8
     - s93-6's bench on ``errors``, the read-cycle checks as a case of their
       own, and ``errors_reads``, at 200 ps (outside the repository)
     - all pass with 310, 27 and 337 register accesses, 17, 0 and 17
       records checked, 85,137, 1,790 and 86,790 cycles
   * - s93-9
     - ``python3 gen_cases.py`` in a copy of model/
     - the 24 files of the twelve other cases are byte-identical to the
       repository's
   * - s93-10
     - ``bash tests/latency/run.sh``
     - worst lane 10 cycles, limit 12, PASS

In s93-8 the log of ``errors_reads`` holds the notes of ``errors`` and then
those of the read-cycle checks, in order. Its case file holds 152 checked
register reads, the 134 of ``errors`` and the 18 of the read-cycle checks,
and its first 712 operations are those of ``errors`` bit for bit.

Earlier, with the read-cycle checks as a thirteenth run ``+case=read_cycle
+reg_phase_ps=6700``, ``design`` failed with "bench/runs: 13 runs (at most
12)" (runs s93-2 and s93-4). That case alone passed at ``reg_clk`` phases 0
to 9,000 ps in steps of 1,000 and at 9,900 ps with register gaps 0 to 2, and
failed with a gap of 3, which starts each read after its event. The mutant
failed all 44 of those runs (s93-1). The RTL of s93-1, s93-2 and s93-4 had
the lane clock gates from before they moved to one level.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - s93-4 (13 runs)
     - s93-6 (12 runs)
   * - ``design``
     - fails on bench/runs
     - passes
   * - workload cycles, updates a cycle
     - 49,435, 30.26
     - 49,435, 30.26
   * - lines, branches covered
     - 99.55%, 99.21%
     - 99.55%, 99.21%
   * - mutants caught (bars 26 of 30, 14 of 20)
     - 27 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - mutant 93 caught by
     - ``read_cycle``
     - ``errors_reads``

The mutant draw follows the RTL, so it changed with the lane clock gates.
Control survivor 97 of s93-4 (nc_lane.sv:99, the clock gate enable of a
lane) is no longer drawn, survivor 105 is now 104, and draw 11 of all mutants is now a lane clock gate enable.
The survivors of s93-6 are these:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - survivor
     - mutation
   * - 1 (all)
     - rtl/nc_lane.sv:91: 'cmd_kind == CMD_SLOAD' stuck at 1, in the logic
       of u_cluster3.g_lane[2].u_lane.lane_command
   * - 2 (all)
     - rtl/nc_state_bank.sv:19: u_cluster2.g_lane[2].u_lane.u_acc.clk
       inverted at pin wclk of u_cluster2.g_lane[2].u_lane.u_state_bank.u_ram
   * - 11 (all)
     - rtl/nc_clock_gate.sv:10: u_cluster0.g_lane[4].u_lane.u_clock_gate.enable
       stuck at 1 at pin ENA of u_cluster0.g_lane[4].u_lane.u_clock_gate.u_icg
   * - 29 (all)
     - rtl/nc_lane.sv:91: 'cmd_kind == CMD_WREAD' stuck at 1, in the logic
       of u_cluster3.g_lane[0].u_lane.lane_command
   * - 104 (control)
     - rtl/nc_lane_agu.sv:210: u_cluster2.g_lane[4].u_lane.u_agu.fetch_event
       inverted in 'fetch_event && fetch_raw', in the logic of
       u_cluster2.g_lane[4].u_lane.u_agu.bypass_issue

Note that the draw of all mutants now meets its bar with no margin. Whether
any bench result can show survivor 11 was not examined. No full ``signoff
run`` was made, and ``gatesim`` was not run, because this worktree has no
netlists. The combined case was run at 200 ps only, and nc_cluster's bench
was not run.

Release 1.2: clean build and release runs
-----------------------------------------

Run clean15-1 (``make signoff`` from a clean clone) gave SIGNOFF PASS at
nc_cluster (29 checks, setup +10.20 ps, hold +13.32 ps, 82.51 mW) and
nc_cluster_raise (30 checks, setup +2.49 ps, hold +10.00 ps, 84.80 mW).
Its nc_core and nc_core_raise steps gave SIGNOFF FAIL on ``routing`` alone,
whose only failing item was the stale pending row of the two violations
that the run's routing ECO had removed. The release runs on the same build
followed at commit 686901e, which drops those rows: cluster-release-4,
cluster-raise-release-4, core-release-1 and core-raise-release-1 gave
SIGNOFF PASS with release true. The record "Release 1.2: the clean build and
the release" has the figures of every run.
