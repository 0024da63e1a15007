Release 1.2: counts on the built cluster
========================================

Run count14-1 is ``make count-cluster`` in the clone of signoff13-1, on
that build's cluster (unchanged since) and the power table of its sign-off
run rec14-1. Its summary and the estimate-to-extraction comparison are
``runs/count14/nc_cluster_summary.txt`` and
``runs/count14/nc_cluster_compare_estimate.txt``, copied from the run's
folder.

Repair buffers
--------------

6,924 repair buffers against at most 7,000: 1,958 for slew and setup and 162
port buffers at global placement, 2 at placement, 4,757 for hold at the tree
step (register 2,589, scan link 1,139, bank input 672, port 357), and 45 at
global route. The count leaves out the 951 clock tree buffers and the 8
scan port buffers. Release 1.1 had 2,849 hold buffers at the tree step; the
one-level tree and its 15 ps margin take 1,908 more.

Hold by path class
------------------

Fast corner, worst endpoint in ps, no endpoint under 10 ps at any stage:

=============  ======  ======  ========  ====
stage          scan    bank    register  port
=============  ======  ======  ========  ====
tree           14.86   14.70   15.67     16.39
global route   13.97   14.79   16.86     20.22
routed         13.32   13.53   16.00     21.62
=============  ======  ======  ========  ====

The routed row is after the hold Vt ECO (run heco-1). The largest loss from
the repair's estimate to extraction is 9.56 ps (a register endpoint) and
8.98 ps (a scan link), as fit13-1 read.

Insertion by gate level
-----------------------

Slow corner, routed: trunk registers 287.9 to 312.4 ps (mean 301.7), lane
gates' registers 299.9 to 328.1 (315.0), group gates' registers 289.0 to
320.6 (304.9), packer 289.6 to 298.8, memories 270.0 to 316.6, the gates'
clock pins 176.6 to 244.8. At the tree step the same groups read 10 to 20
ps later on the repair's estimate.

Power by group
--------------

Workload at 980 ps, typical, from sign-off's instance table: 82.513 mW over
133,838 instances, memories 70.206 mW, so 12.307 mW apart from the
memories against at most 15.39 mW (release 1.1: 17.39 mW). By group: clock
network 4.320 mW, flops 4.273, combinational logic 2.986, repair buffers
0.729. By unit: accumulator 5.231 mW (its flops 3.122), generator 1.228,
spine and cluster ports 0.365, packer 0.211, lane FIFO 0.176, lane control
0.048.

The largest group outside the memories is the clock network, 4.320 mW: 951
BUFx12 tree buffers and 112 gates that switch every cycle
ahead of the gates, where the registers below a closed gate draw nothing.
BUFx12 was chosen for the lowest insertion delay, and the balancing step
delays early groups with BUFx12 chains. Smaller leaf buffers where the slew
limit allows, and raising late groups instead of delaying early ones, would
recover part of it; neither was tried.

Not counted here: each gated group's saving against its estimate (the
estimate's groups are not split out of this table), and the top, whose
count waits for its rebuild.
