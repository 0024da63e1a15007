Cluster clock tree for the banks
================================

Run cluster-full-2 took nc_cluster again from its placed database (unchanged
since run cluster-full-1) through the clock tree, global and detailed routing,
fill and GDS with ``make cluster-final`` at 8 threads, on the scripts of commit
a0dc5ba. It changed two things at the tree step: how the banks are clocked,
and the hold margin.

Cause
-----

Run cluster-signoff-2 found 80.9 ps of clock slew at the typical corner on 25
flop clock pins (limit 60). The tree hook hung each bank's clock pins on the
nearest leaf of its lane's branch after the tree was built. A bank clock pin
is 25 fF (``capacitance : 0.025`` in the bank's Liberty), and a state bank has
two of them, so five leaves carried 50 fF more than the tree had sized them
for. The same leaves clocked the banks 29 ps after the flops' mean.

The first change tried hung each bank on a buffer of its own below the leaf's
parent net. It cured the slew but still clocked the banks 23 ps late, because
a BUFx12 takes 43 to 53 ps to drive 25 to 50 fF where a leaf takes 15 ps to
drive its flops. A second try two levels up put long stubs on the lanes'
first-level nets and slowed every flop by 36 ps (mean 362 ps). Both were
stopped at the tree step.

Fix
---

The hook (flow/common/cts_hook.tcl) now gives each memory clock pin a BUFx12
of its own. For each pin it reads the arrival of the registers on the nearest
leaf and climbs the branch, below the lane's clock gate, to the deepest net
from which the pin is still clocked no later than those registers, allowing
55 ps for the buffer and its wire. The buffer stands beside that net's driver,
so the net carries no long stub, and drives the wire to the pin alone. Every
bank pin ended on its lane's first-level net:

::

   tree: memory pin g_lane\[0\].u_lane/u_state_bank/u_ram/wclk on memory_clknet_0,
     fed from clknet_0_g_lane\[0\].u_lane\/gated_clk (leaf registers at 297.9 ps)

The hold margin of the cluster's repair rose from 10 to 25 ps (flow/common/
cts.mk), since the first run lost 10 ps of hold between global route and
sign-off and flat timing reads a block's hold 4 to 6 ps worse than the block
alone.

.. list-table:: Clock arrival at the tree step, after repair, ps
   :header-rows: 1

   * - clock pins
     - cluster-full-1, slow min / mean / max
     - cluster-full-2, slow min / mean / max
     - cluster-full-2, fast min / mean / max
   * - flops (6,973)
     - 301.4 / 326.0 / 355.5
     - 301.4 / 328.1 / 342.0
     - 177.3 / 201.7 / 210.1
   * - banks (24)
     - 340.1 / 354.9 / 366.6
     - 298.8 / 312.9 / 334.4
     - 185.7 / 197.6 / 217.8
   * - clock gates (8)
     - 186.1 / 194.2 / 202.2
     - 186.1 / 194.2 / 202.2
     - 124.4 / 124.7 / 125.0

.. list-table:: Buffers, by tree step and run
   :header-rows: 1

   * - figure
     - cluster-full-1 (margin 10 ps)
     - cluster-full-2 (margin 25 ps)
   * - instances added by the tree step's repair
     - 4,178
     - 9,326
   * - buffers on the paths into the banks' 1,744 data, address and enable
       pins, after the tree step
     - 1,376
     - 1,082
   * - the same after global route
     - 1,384 (final)
     - 1,083

The buffer counts come from a walk back from every bank input through buffer
cells (scripts/bank_input_buffers.tcl, run on the saved databases); 264 of them are
placement's own repair buffers. Earlier records put all 4,178 of the first
run's tree-step buffers at the banks' inputs; the walk finds 1,112 there, and
the rest on short register-to-register and scan paths. With the banks clocked
15 ps before the flops, 294 fewer buffers sit on the banks' inputs although
the margin rose by 15 ps. The wider margin costs 5,000 more buffers elsewhere,
almost all on scan links.

Routing and finish
------------------

Global route took 877 s with no overflow (22.6% of tracks, M3 42.8%) and
496,420 um of wire. Its repair added 8 setup and 63 hold buffers and left
+0.53 ps of setup. Detailed routing took 85 minutes, from 18,405 violations
after the first pass through 2,233, 1,513, 32 and 6 to none after the
seventh, with 385,973 um of wire and 673,010 vias.

.. list-table:: Final report of the flow
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS
     - -4.57 ps, -8.04 ps (three endpoints, fire_leak[0] to spike_mask)
   * - hold WNS
     - +11.53 ps
   * - instances
     - 154,437 with 83,647 fill cells (6,973 flops, 41,144 logic, 11,977
       repair buffers, 651 clock buffers, 481 clock inverters, 8 clock gates,
       3,465 taps, 16 banks)
   * - utilization
     - 57% of the core with the banks

The setup ECO stage (flow/common/setup_vt.tcl, added for this run) then swapped
the RVT cells on every path under 5 ps of setup to LVT, on the routed database
with its extracted parasitics, and the final report extracted it again:

::

   setup ECO before   slow setup WNS    -4.57 TNS     -8.04  hold WNS    25.63 TNS      0.00
   setup ECO before   fast setup WNS   279.14 TNS      0.00  hold WNS    12.43 TNS      0.00
   setup ECO: pass 1: 3 endpoints under 5 ps, 13 cells to LVT, 0 back to RVT for hold
   setup ECO after    slow setup WNS     5.67 TNS      0.00  hold WNS    25.63 TNS      0.00
   setup ECO after    fast setup WNS   279.14 TNS      0.00  hold WNS    12.43 TNS      0.00

The cluster's clock pin
-----------------------

The cluster's constraints drive every input, clk included, from a BUFx4. In
the cluster alone that gives 67 and 98 ps of slew at the two first clock
buffers, behind 16.4 fF of wire from the pin at the south edge. Inside the
top, each cluster's clock pin now has a BUFx12 3 um away (see the top's
record), and 30 ps at the pin at the slow corner. The top's edge is the faster
one, so the cluster's constraint stays the slower, and the hold between two
registers of a cluster depends on their skew, which the pin's edge moves alike
for both.

Sign-off
--------

Run cluster-signoff-4 (``signoff run -j 6 --record signoff/nc_cluster.toml``
on commit 814d035) gave SIGNOFF PASS, 28 checks passed. Run
cluster-signoff-3, on the same layout, had failed the design check on a bench
that reached inside the design (since taken out) and the clocks check on the
pending row of the old slew miss, which nothing failed any more.

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-signoff-2 (run cluster-full-1)
     - cluster-signoff-4 (run cluster-full-2)
   * - setup slack, slow corner
     - +5.0 ps
     - +5.67 ps
   * - hold slack, fast / typical / slow corner
     - +0.02 ps (worst)
     - +12.4 / +19.6 / +25.6 ps
   * - clock slew at the typical corner
     - 80.9 ps on 25 pins (limit 60)
     - 23.1 ps
   * - clock skew, slow corner
     - 49.8 ps
     - 32.4 ps
   * - static drop VDD / VSS (limit 1%)
     - 0.30%
     - 0.29% / 0.33%
   * - power on the workload
     - 87.9 mW
     - 87.9 mW (70.2 mW of it the banks)
   * - cell area, utilization
     - 7,922.6 um2
     - 8,299.1 um2, 56.7%
   * - mutants (all / control)
     -
     - 93.3% / 85%
