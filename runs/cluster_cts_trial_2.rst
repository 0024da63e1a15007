Project clock tree trial
========================

Run cluster-cts-trial-2 took the placed database of cluster-place-1 through
the project's clock tree step (``flow/nc_cluster/cts.tcl`` and ``cts.mk``) and
global route, with ``make -f flow/nc_cluster/cts_targets.mk
cluster-cts-trial`` at 8 threads, in a copy under ``build/flow_cts``. It took
18 minutes (tree 5.5, global route 12.8). The step is not yet part of the
main flow or of CI.

The step estimates clock wires on M5, builds the tree of BUFx12 alone, takes
the banks' 24 clock pins off the tree before it is built and hangs each on the
nearest leaf below its own lane's clock gate afterwards, then sources the
constraints again so that the port budgets count from the built tree, and
repairs timing with a hold margin of 10 ps. The first attempt stopped in the
step's own report (``sta::db_pin_to_sta`` does not exist); the fixed report
was run on ``4_cts.odb`` in a separate session, and the fixed hook has not
been run end to end.

.. list-table:: Clock arrival in ps
   :header-rows: 1

   * - clock pins
     - slow min / mean / max
     - fast min / mean / max
   * - flops (6,973)
     - 302 / 326 / 355
     - 176 / 200 / 217
   * - banks (24)
     - 338 / 356 / 365
     - 214 / 221 / 230
   * - clock gates (8)
     - 186 / 194 / 202
     - 125 / 125 / 125

.. list-table:: Against the stock tree (run cluster-cts-trial)
   :header-rows: 1

   * - figure
     - stock tree
     - this run
   * - mean flop latency, slow
     - about 417
     - 326
   * - hold endpoints after the tree
     - 7,686
     - 1,325, all at bank inputs, worst -45.9
   * - hold buffers
     - 4,971
     - 4,461 after the tree, 26 at global route
   * - setup after the tree
     - 
     - -129.4 WNS at the clock gates' enables, +2.3 after repair
   * - setup at global route
     - -73.7
     - +0.28 after repair, TNS 0
   * - overflow
     - 0
     - 0 (22.0% of tracks, M3 42.3%)

Two causes remain. The tree builder put the eight clock gates on its macro
tree, about 130 ps ahead of the flops, which makes the gates' enable checks
bind. The banks hang about 30 ps after the flops that feed them, on top of
their own 50 ps hold requirement, which costs most of the hold buffers. The
next run should take the gates off the macro tree and hang the banks one
level higher. Detailed route and sign-off were not run.
