Release 1.2: the top's clock tree
=================================

Runs probetop2-1 to -6 build the top's tree alone on the placed database of
run signoff13-1 (``make do-4_1_cts`` of the flow at 4 threads, with that
build's cluster views), at the commit under test. Run build14-1 is the top's
rebuild in the clone of signoff13-1 at commit 0aedc08 and after, whose
cluster stages were current and did not run again. Runs rec14-1 and
rec14-2 are sign-off with ``--record`` of the cluster's two bins on the
build of signoff13-1.

What the first build left
-------------------------

Read on the routed top of signoff13-1 and its sign-off folders:

- The 29 clock pins over 60 ps of slew at the typical corner hang on seven
  leaf nets. ``clknet_leaf_15_clk_regs`` drives 20 registers across 137 um
  (x 206.7 to 343.5 um), with the reset register copies for clusters 2 and 3
  among them (84.4 ps at ``cluster_rst_n$_DFF_P__copy3``);
  ``clknet_leaf_9_clk_regs`` drives 20 across 108 um. The leaves below the
  ingress backlog gates stand up to 53 um from their registers (the
  builder's leaf buffer at x 159.6 um for registers at 126.8 to 135.0 um).
  The builder was given groups of 20 within 40 um; it keeps neither where
  registers stand apart.
- Of the top's registers on ``clk``, 486 hang below a chain of 15 delay
  buffers and 3,908, with the 50 gates and the four cluster pins, on the
  main tree.
- Flat timing's port budgets count from the mean over every register of
  the die, which the clusters' registers make. The top's registers stood
  about 120 ps after the clusters' registers at the slow corner (a
  cluster register at 427.95 ps against ``u_ingress/flit_body[22]`` at
  550.05 ps), so the input ports failed hold by up to 32.88 ps. The
  cluster's slow view gives its clock tree path as 240.4 to 310.8 ps.

Probes
------

probetop2-1
  The common balancing step after the leaves were regrouped. It also
  moved the 127 registers of ``reg_clk`` (116.8 to 137.9 ps) towards the
  main clock's mean with 52 buffers, and raising split leaves onto upper
  nets made them later: 144.6 ps of spread after the step. The common step
  stays off at the top.
probetop2-2
  The top's own steps with the register chain shortened by 4 buffers: the
  chain feeds only the 486 registers, so the mean moved 10 ps and the
  spread grew to 161.3 ps. Dropped.
probetop2-3 and -4
  Each cluster's pin delayed instead, 3 or 4 buffers (22.5 ps each), which
  brings the clusters' registers (pin arrival plus the middle of the view's
  clock tree path) from 438.1 to 453.1 ps to 519.8 to 537.3 ps, against
  the top's mean of 530.0 ps. Leaves with the builder's dummy loads were
  left whole in -3; -4 regroups them too (443 leaf nets read, 18 cut, 24
  brought to their registers).
probetop2-5
  As -4, with the latest leaves listed: the regrouped leaves were the latest
  (+49.4 to +50.5 ps), since each group buffer added a level.
probetop2-6
  Each group buffer takes the leaf buffer's place on the net above it (28
  leaf buffers removed). After the early leaves got 234 buffers: registers
  511.4 to 585.5 ps (mean 539.6 ps, spread 74.1 ps), against 116.8 to 570.9
  ps in signoff13-1 (the 116.8 ps are ``reg_clk``'s, which is balanced on
  its own: 116.8 to 137.9 ps). Latest leaves +45.7 and +42.0 ps (two
  regrouped leaves), then the spare entry leaves of the ingress at +30 ps.
  Cluster pins at 261.4 to 279.8 ps after the block buffers. Repair added
  2,663 instances; setup +0.45 ps and hold +5.18 ps on the repair's
  estimate.

The steps are in ``flow/nc_core/tree_top.tcl``, run by the top's own
post-tree hook ahead of the common hook.

Cluster figures recorded
------------------------

rec14-1 and rec14-2 ran sign-off of both cluster bins with ``--record`` on
the build of signoff13-1, whose cluster is unchanged: SIGNOFF PASS in both
(28 and 29 checks passed). Figures: cell area 7,372.2 um2, die 27,604.7
um2, power 82.51 mW (943 ps: 84.80 mW), setup +10.20 ps (943: +2.49 ps),
hold +13.32 ps (943: +10.00 ps), 51,520 synthesized cells.

The top's rebuild
-----------------

build14-1 rebuilt the top from global placement in the clone of
signoff13-1, at 8 threads, with the cluster's stages current. Its first
global route stopped with 10 gcells over by one track in the middle channel
(7.5% usage, GRT-0116); the top's global route now takes a 15% layer
adjustment, and the run went on from there.

- Scan balance: segments of 136 to 138 flops, the top's own chain 1,880.
- Tree step: 443 leaf nets read, 18 cut, 23 brought to their registers, 64
  buffers added and 29 leaf buffers removed; 15 buffers ahead of the
  cluster pins; 255 early-leaf buffers. Registers on ``clk`` 508.3 to 591.1
  ps (mean 539.5), ``reg_clk`` 136.4 to 140.0 ps. Repair added 2,980
  instances.
- Global route: setup +18.14 ps on its estimate, 0 overflow. Detailed
  route: 32 minutes, no violation by the router's own check.
- Slew ECO: 2 drivers to LVT. Hold ECO: 2 endpoints under 5 ps, 4 cells to
  RVT; slow setup +31.71 ps, fast hold +6.61 ps.
- 943 ps round (raise1): extracted setup -5.29 ps, +8.71 ps after its
  swaps; hold +6.61 ps fast.

Sign-off and the project's checks on this build (runs rec14-3 and rec14-4
are sign-off with ``--record`` at nc_core and nc_core_raise):

- nc_core (rec14-3): every check passes but ``routing``, which finds two M4
  end-of-line keep-out violations between ``queue_read_data[60]``, ``[61]``
  and ``[62]`` at x 154.051 um, y 8.05 and 8.10 um, beside the event queue
  memory's pins. The router's own check passes them. ``slack``,
  ``clocks``, ``levels`` and ``record`` failed only on pending rows of
  signoff13-1 under which nothing failed any more; those rows are removed.
  Setup +31.71 ps, hold +6.61 ps (fast), port skew 44.4 ps against 49 ps
  (slow), clock slew 31.2 ps against 60 ps, insertion 525.5 ps, drop 1.31%
  (VDD) and 1.78% (VSS), power 349.42 mW of which the top's clock network
  2.08 mW and its flops 0.84 mW (2.92 mW against at most 7.73 mW), cell
  area 2,875.6 um2, mutants and faults pass.
- Flat timing at 980 ps: setup +10.20 ps (inside a cluster), hold +19.52 ps
  slow and +6.61 ps fast, in both modes; PASS (against -32.88 ps in
  signoff13-1).
- Scan shift on the top's netlists: PASS, the balanced chains within 2
  flops. Bump sources match the committed file. Four-state run, latency
  probe and target check pass.
- nc_core_raise (rec14-4): every check passes but ``routing``, with the
  same two violations. Setup +8.71 ps at 943 ps, hold +6.61 ps, port skew
  44.4 ps, clock slew 31.2 ps, power 359.20 mW.
- 943 ps: flat timing, scan shift and the SLVT target pass.

Run eco14-1 destroyed the wires of the three nets on a copy of the routed
top and ran global and detailed routing again at 4 threads; the router's
check in the area read the two violations before the change, and the run
was still in the router's pin access after 25 minutes and was stopped.

Picture
-------

``runs/nc_core_1_2_build14.png``: the routed top of build14-1 by unit
(``flow/common/placement_picture.tcl`` at 0.4 um a pixel), the four
clusters above the band of the top's logic.
