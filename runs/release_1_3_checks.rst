Release 1.3: the project's checks on gate-level netlists
========================================================

``make signoff`` runs the four-state run, the latency probe, the scan shift
simulation, flat timing and the target checks on each stepping's ECO
databases as steps of their own (commit e08b540). The four-state run and the
latency probe ran on the RTL only until then, so both scripts now take a
cluster and a core netlist (``--cluster``, ``--core``) and a bench from
another tree (``--bench-tree``, the ECO's patched copy in
``build/eco/source``). ``tests/gate_level/sources.py`` lists the kit's cell
models (made from Liberty by yosys, with the checked scan-flop models), the
memory models and the clock gate model. The benches probe RTL names such as
``g_lane[l].u_lane.pop`` that a flat netlist lacks, so it adds them to a copy
of the cluster netlist as wires that read the netlist's nets (22 lines added,
none changed), and a missing probe net fails the run. The RTL default of both
scripts is unchanged: run with no arguments, the old and new scripts give the
same output and source list.

The ECO's four-state bench expects ID 0x4E43_0101 where release 1.2's expects
0x4E43_0100. Its latency bench is release 1.2's.

Runs on release 1.2's netlists
------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - netlists
     - time
     - verdict
   * - fourstate-net-base-1
     - base cluster and top of clean16-1
     - 42 to 54 s, 2.65 GB
     - PASS: 454 cycles checked, 176 control bits known, ID 0x4e430100
   * - latency-net-base-1
     - the same, ``--jobs 2``
     - 154 s, 3.97 GB
     - PASS: worst lane 10 cycles against 12, every lane's edge as on RTL
   * - fourstate-net-raise-1
     - raise1 cluster and top
     - 48 s
     - PASS
   * - latency-net-raise-1
     - the same
     - 179 s
     - PASS: worst lane 10 cycles

At gate level every flop starts at 0, so the latency bench sees the core come
out of reset at cycle 67 where the RTL run gives 69 (69 again with every flop
at 1). The verdict and each lane's edge do not change.

Each new mode seen failing
--------------------------

.. list-table::
   :header-rows: 1

   * - bad input
     - output
   * - four-state, the cluster's ``idle`` flop fed from its own output
     - ``fourstate FAIL: u_cluster0.idle unknown at 40.280 ns``
   * - four-state, lane 2's ``state_flight`` flop fed from its own output
     - ``fourstate FAIL: u_cluster0.g_lane[2].u_lane.u_clock_gate.gated_clk unknown at 19.210 ns``
   * - four-state, the ECO's bench on release 1.2's netlists
     - ``fourstate FAIL: ID read 0x4e430100, expected 0x4e430101``
   * - latency, lane 5's clock gate with its clock tied low
     - ``latency probe FAIL: no result after 20001 cycles``
   * - either, a netlist, bench or tool missing, or a probe net missing
     - ``FAIL: no netlist ...``, ``missing bench ...``, ``yosys is not
       installed``, ``no net lane_busy[3] in the cluster netlist ...``

Not run: every step on the ECO databases, which were not final (record
"Release 1.3: the ECO stage on the routed cluster"). ``make -n signoff``
lists the 19 new steps, each with an output folder of its own. The latency
step of release 1.2 still writes ``build/latency`` while the ``targets`` step
runs the same probe into the same folder, and they can run side by side;
that was left as it is, since release 1.2's steps stay unchanged.
