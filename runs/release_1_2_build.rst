Release 1.2: first build of both levels
=======================================

Run signoff13-1 is ``make signoff`` in a fresh clone of commit ba1040f at
8 threads, with an empty build folder. The clone was fast-forwarded to
26d301f during the cluster's placement (the commits between change only
documents, the case generator, one case and the top's bench list, which no
flow stage reads), and the run was stopped after the cluster's routing for
the hold ECO below. It was started again at commit 6d0cdb0, and every stage
before the setup ECO was up to date by its stamp. The cluster has the gates
on one level and the balancing step (run record "Release 1.2: the clock tree
on one gate level"). Release 1.2 is not released: the top misses sign-off.

Cluster
-------

The tree step spread the registers over 26.2 ps (307.1 to 333.3 ps), with
124 buffers from the balancing step, and the repair added 4,757 instances.
The route finished in 37 minutes with no violation. The routed cluster read
+10.20 ps of setup and +8.07 ps of hold at the fast corner, on one scan link
(``u_spike_packer/hold_data[28]`` to ``up_data[28]``). The largest loss from
the repair's estimate to extraction is 9.56 ps between registers and 8.98 ps
on scan links (run fit13-1):

::

   class      count loss mean     p90     p99     max   launch     data  capture    check
   bank        1409     -8.13   -1.68    1.04    4.66    -5.21    +4.61    -9.57    +0.83
   register    1346     -1.76    0.85    4.01    9.56    -6.65    +2.97    -6.29    +0.85
   scan        6942     -1.15   -0.02    1.88    8.98    -5.35    +1.68    -5.35    +0.53

Three other clock estimates (0.0193 kohm and 0.10 or 0.08 fF a um, 0.012 kohm
and 0.12 fF a um) left 9.95 to 12.36 ps, so fitting the clock again does not
remove the loss, and a margin of 10 ps plus the loss would pass the 18 ps
that keeps the repair buffers within budget. Only two endpoints were under
12.5 ps, so the setup ECO now also slows the cells of each fast-corner path
under 12 ps from LVT to RVT where every path through the cell keeps 5 ps of
setup. On this cluster it swapped 3 cells, and hold rose to +13.32 ps with
setup unchanged (run heco-1, then the flow's own stage).

Sign-off of the cluster, both bins (runs cluster-signoff-13 and
cluster-raise-signoff-13, inside signoff13-1):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - 1.1, 980 ps
     - 1.2, 980 ps
     - 1.1, 943 ps
     - 1.2, 943 ps
   * - setup, ps
     - +11.18
     - +10.20
     - +7.27
     - +2.49
   * - hold at the fast corner, ps
     - +11.91
     - +13.32
     - +10.09
     - +10.00
   * - clock skew, ps (budget 43)
     - 33.0
     - 40.2
     - 
     - 40.2
   * - clock insertion, ps
     - 273.1
     - 308.0
     - 
     - 308.0
   * - clock slew, ps
     - 
     - 34.9
     - 
     - 34.9
   * - power, mW
     - 87.61
     - 82.51
     - 
     - 84.80
   * - IR drop
     - 0.31%
     - 0.30%
     - 
     - 0.31%
   * - synthesized cells
     - 59,171
     - 51,520
     - 59,171
     - 51,520

Every check of both runs passes except ``record``, which compares the run's
figures with runs/signoff.csv and still holds release 1.1's (cell area
7,372.2 against 7,824.8 um2, power 82.51 against 87.95 mW, 51,520 against
59,171 cells, the new die). The electrical check passes, with lane 1's
pointer net repaired. The scan shift passes through the cluster's four
chains. The target check passes at 52.13% starting utilization.

Top
---

The top was built with the stock tree builder, as in release 1.1. Its
registers' slow-corner arrivals spread from 116.8 to 570.9 ps at the tree
step (mean 514.4 ps, where 1.1 read 106.0 to 457.7 ps, mean 419.7 ps), and the
repair added 2,896 instances (1.1: 714). Sign-off of the top fails in both
bins (runs core-signoff-13 and core-raise-signoff-13):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - 980 ps
     - 943 ps
   * - setup, ps
     - +20.44
     - -0.30
   * - hold at the fast corner, ps
     - -4.81 (``u_regport/access_wdata[13]`` to ``dropped_seen``, SI)
     - +3.55
   * - port skew at the slow corner (at most 49 ps)
     - 57.6, five port registers of the broadcast early
     - 57.4
   * - clock slew at the typical corner (at most 60 ps)
     - 84.4 ps on 29 pins, ``cluster_rst_n`` copy 3 among them
     - 84.2 ps
   * - power, mW
     - 349.12 (1.1: 375.7)
     - 358.89
   * - levels
     - fails, since the cluster's run fails on ``record``
     - the same

Flat timing fails in both modes, on hold at the top's input ports
(``scan_in[6]`` to ``u_ingress/flit_body[22]`` at -32.88 ps at the slow
corner, ``mesh_in_flit[125]`` to ``u_ingress/flit_type[1]`` at -10.40 ps at the
fast corner). The scan shift at the top fails its balance: chains 0 to 15
hold 1,880 and 1,881 flops and the top's own chain 16 holds 1,876, since the
segment ahead of each cluster chain is rounded alike to 137 from 136.75 and
the remainder falls on chain 16. The bump sources differ from the committed
file because the die changed. The four-state run, the latency probe and the
target check pass.

The cause of the top's clock misses is the same as the cluster's was: its 52
gates hang on the builder's macro tree, and the registers behind the
shallowest subtrees come early. The balancing step on the top's placed
database (run probetop-1) brings its registers from 116.8 to 570.9 ps to
491.6 to 562.7 ps (71.1 ps, mean 521.2 ps) with 119 buffers, and the repair
after it ends at +2.62 ps of setup and +9.95 ps of hold on the estimate, with
2,827 instances. The next build takes the step at the top and shares the
segments' fractional length between each cluster's four chains. Neither has
run through routing.

Scan outputs
------------

Setup slack at the top's scan outputs on the routed top of signoff13-1, read
as sign-off's functional mode reads them (runs port13-base and port13-raise):
the worst is ``scan_out[10]`` at +125.12 ps at 980 ps and +103.14 ps at 943 ps,
where release 1.1 read +3.50 ps at ``scan_out[15]``. Every chain now ends on a
flop with a single other load.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ports
     - cluster
     - 980 ps
     - 943 ps
   * - ``scan_out[0]`` to ``[3]``
     - 0
     - +376.54, +420.29, +358.33, +391.70
     - +354.13, +397.66, +335.43, +369.11
   * - ``scan_out[4]`` to ``[7]``
     - 1
     - +314.13, +363.60, +305.47, +325.69
     - +292.63, +340.57, +283.65, +303.59
   * - ``scan_out[8]`` to ``[11]``
     - 2
     - +133.91, +201.09, +125.12, +220.83
     - +115.55, +176.62, +103.14, +198.81
   * - ``scan_out[12]`` to ``[15]``
     - 3
     - +178.37, +257.90, +182.52, +223.36
     - +154.09, +235.49, +159.83, +199.79
   * - ``scan_out[16]``, ``[17]``
     - top
     - +452.71, +5,351.44
     - +430.84, +5,351.35

What was not run
----------------

``make count`` was not run on this build, so the repair buffers by cause and
the power by group (and each group's saving against its estimate) are not
measured. The cluster's power apart from the memories is therefore not read
here; the total fell from 87.61 to 82.51 mW. The top's own flops and clock
network were not measured either. No ``--release`` and no ``make handoff``
were run, since the top does not sign off.
