Release 1.3: function of the leak ECO
=====================================

Release 1.3 keeps the potential at a leak of 15 (u = v, then the threshold
test on u) and reads 0x4E43_0101 from the ID register. The change is the
patch ``eco/release_1_3.patch``, applied to a copy of the tree by ``make
eco-source`` (see ``eco/README.rst``). These runs check its function at both
levels, on commit dd91eb9 with the ECO files uncommitted. Each ``signoff
run`` used four threads and its own folder under ``build/eco/``, and every
run followed the last ``make eco-source``.

Cases under the patch
---------------------

The patched generator writes the two new cases and changes six existing
ones. ``make eco-source`` reran the generator in the copy and found every
case file equal to the patch's. The patch also sets the four-state bench's
expected ID to 0x4E43_0101.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - case
     - files
     - change
   * - ``leak_keep``
     - both, new
     - the leak checks (leaks 0, 1, 14 and 15, thresholds at u and u + 1)
       and an ID read
   * - ``fire_leak_keep``
     - both, new
     - the fire case followed by the leak checks, for the bench's fire run
   * - ``core_reset``, ``errors``, ``errors_reads``, ``reg_reset``
     - ``.ops.hex``
     - the ID reads expect 0x4E43_0101
   * - ``fire``
     - ``.exp.hex``
     - state readback after its fire at a leak of 15
   * - ``loads``
     - both
     - state readback after its fire at a leak of 15, and the new readback
       section (below)
   * - ``workload``, ``forward``, ``burst``, ``order``, ``egress``,
       ``stream``, ``random``
     - none
     - no ID read and no fire at a leak of 15

The bench takes at most twelve runs and release 1.2 uses all twelve, so the
ECO designs run ``fire_leak_keep`` in place of ``fire``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 18 30

   * - run
     - command
     - verdict
     - figures
   * - eco-func-1
     - ``signoff run -j 4 signoff/nc_cluster.toml --only lock,design,bench
       --out build/eco/base_bench``
     - SIGNOFF PARTIAL, lock, design and bench pass
     - bench 15 of 15, 49,435 cycles, 30.26 updates a cycle, load 13,988
       cycles
   * - eco-func-2
     - ``signoff run -j 4 signoff/nc_cluster_eco_function.toml --only
       lock,design,bench --out build/eco/cluster_bench``
     - SIGNOFF PARTIAL, lock, design and bench pass
     - bench 15 of 15, 49,435 cycles, 30.26, load 13,988 cycles
   * - eco-func-3
     - ``signoff run -j 4 signoff/nc_core_eco_function.toml --only
       lock,design,bench --out build/eco/core_bench``
     - SIGNOFF PARTIAL, lock, design and bench pass
     - bench 16 of 16, 49,435 cycles, 30.26, load 13,988 cycles
   * - eco-func-4
     - ``signoff run -j 4 build/eco/probe/release_1_2.toml --only
       design,bench --out build/eco/probe_release_1_2``, ``leak_keep`` on
       release 1.2's RTL
     - SIGNOFF FAIL on bench, as it must
     - the failure below
   * - eco-func-5
     - the same with ``build/eco/probe/release_1_3.toml``, ``leak_keep`` on
       the patched RTL
     - SIGNOFF PARTIAL, design and bench pass
     - 8,974 cycles
   * - eco-func-6
     - the same with ``build/eco/probe/decode14.toml``, ``leak_keep`` on the
       patched RTL with the leak-14 decode
     - SIGNOFF FAIL on bench, as it must
     - the failure below
   * - eco-func-7
     - ``signoff run -j 4 signoff/nc_core_eco_function.toml --only faults
       --out build/eco/core_faults``
     - SIGNOFF PARTIAL, faults pass
     - ``leak_keep_decode`` caught by the run ``case=fire_leak_keep``
   * - eco-func-8
     - ``signoff run -j 4 signoff/nc_cluster_eco_function.toml --only
       coverage,mutants --out build/eco/cluster_function``
     - SIGNOFF PARTIAL, coverage and mutants pass
     - below, 147 s
   * - eco-func-9
     - ``signoff run -j 4 signoff/nc_core_eco_function.toml --only
       coverage,mutants --out build/eco/core_function``
     - SIGNOFF PARTIAL, coverage and mutants pass
     - below, 430 s
   * - eco-func-10
     - ``signoff run -j 4 signoff/nc_cluster.toml --only coverage,mutants
       --out build/eco/base_cluster_function``, the tree
     - SIGNOFF PARTIAL, coverage and mutants pass
     - below, 127 s
   * - eco-func-11
     - ``signoff run -j 4 signoff/nc_core.toml --only coverage,mutants
       --out build/eco/base_core_function``, the tree
     - SIGNOFF PARTIAL, coverage and mutants pass
     - below, 418 s
   * - eco-func-12
     - ``bash build/eco/source/tests/latency/run.sh``, the latency probe on
       the patched copy
     - latency probe PASS
     - worst lane 10 cycles (limit 12)
   * - eco-func-13
     - mutant 16 of eco-func-8 against one readback trial at a time
       (below)
     - as expected
     - the mutant fails the trials with delays of -1 to 3 cycles and
       passes the others, and every trial passes without it
   * - eco-func-14
     - ``bash tests/fourstate/run.sh build/eco/source``
     - fourstate PASS
     - ID read 0x4e430101
   * - markfault-1
     - ``signoff run -j 2 signoff/nc_core_eco_function.toml --only faults``
       with the patch of commit 39c3cee and ``leak_keep_mark_plain`` listed
     - faults 2 of 2
     - ``loads`` catches the mark: word 90 reads ``002c80210016000b``
       for ``002c00210016000b``
   * - markfault-3
     - the same with ``leak_keep_mark_accumulate`` listed too
     - faults FAIL
     - "no item of bench went from pass to fail" for the accumulate fault
   * - markfault-2
     - ``signoff run -j 2 signoff/nc_core_eco_function.toml --only faults``
       on the patch of commit 3094b7c
     - faults 3 of 3, 166 s
     - ``fire_leak_keep`` catches the accumulate fault: word 44 reads
       ``812d8000012b012c`` for ``812d0000012b012c`` (op 5837)
   * - eco-func-15
     - ``signoff run -j 2 signoff/nc_cluster_eco_function.toml --only
       lock,design,bench`` on commit 3094b7c
     - SIGNOFF PARTIAL, design and bench pass
     - bench 15 of 15, 49,435 cycles, 30.26, fire run 23,729 cycles and 798
       records (22,270 and 606 before)
   * - eco-func-16
     - the same on ``signoff/nc_core_eco_function.toml``
     - SIGNOFF PARTIAL, design and bench pass
     - bench 16 of 16, 49,435 cycles, 30.26
   * - eco-func-17
     - ``--only coverage,mutants`` on ``signoff/nc_cluster_eco_function.toml``
     - SIGNOFF PARTIAL, both pass
     - lines 322 of 322, branches 146 of 146, mutants 28 of 30 and 18 of 20
   * - eco-func-18
     - the same on ``signoff/nc_core_eco_function.toml``
     - SIGNOFF PARTIAL, both pass
     - lines 888 of 892, branches 379 of 382, mutants 26 of 30 and 19 of 20

The files under ``build/eco/probe/`` of eco-func-4 to -6 are not committed.
Each is ``designs/nc_cluster.json`` with one run,
``+case=../../build/eco/source/tests/cases/leak_keep +reg_phase_ps=600``,
the case folder of the copy, and the RTL of the tree (eco-func-4), of
``build/eco/source/rtl`` (eco-func-5) or of a copy of it with
``tests/faults/leak_keep_decode.patch`` applied (eco-func-6), beside a
configuration that includes ``signoff/nc_cluster.limits.toml`` and the
memory models.

Every run of the ECO bench printed the tree's lines and figures except the
runs ``fire_leak_keep`` and ``loads``. The fire run takes 22,270 cycles
(``fire`` alone 13,443) and checks 606 records. ``loads`` takes 8,407 cycles
(2,284 before) and checks 541 records, because of its new section. The
shortest run is now ``order`` (4,095 cycles), so the figure
``bench_min_cycles`` moves from 2,284 to 4,095. The simulation took 7.9 s
at nc_cluster and 9.4 s at nc_core (8.1 s for the tree's bench).

The new case on other RTL
-------------------------

On release 1.2's RTL, ``leak_keep`` passes the fires at leaks 0, 1 and 14
and fails at the second fire at a leak of 15 (threshold -32767). There the
neurons at -32768 leak to -32767 and fire:

.. code-block:: text

   BENCH FAIL record 0 of its stream is spikes layer 15 cluster 0 word 40 mask ffffffff,
   expected spikes layer 15 cluster 0 word 40 mask 7fedb7fe (case
   ../../build/eco/source/tests/cases/leak_keep, op 1629, cycle 6424, time 6296.010 ns)

With the decode ``&fire_leak[3:1]``, a leak of 14 keeps the potential too.
The case fails at the first fire at a leak of 14 (threshold -32766), where
the neurons at -32768 stay below the threshold:

.. code-block:: text

   BENCH FAIL record 0 of its stream is spikes layer 14 cluster 0 word 40 mask 7fedb7fe,
   expected spikes layer 14 cluster 0 word 40 mask ffffffff (case
   ../../build/eco/source/tests/cases/leak_keep, op 891, cycle 3516, time 3446.170 ns)

The same decode is kept as the fault ``tests/faults/leak_keep_decode.patch``
of ``signoff/nc_core_eco_function.toml``. In eco-func-7 it fails the fire
run at the same record (op 4234, cycle 16,812).

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure (bar)
     - nc_cluster, ECO (eco-func-8)
     - nc_cluster, tree (eco-func-10)
     - nc_core, ECO (eco-func-9)
     - nc_core, tree (eco-func-11)
   * - lines (90%)
     - 322 of 322
     - 321 of 321
     - 888 of 892 (99.55%)
     - 887 of 891
   * - branches (90%)
     - 146 of 146
     - 144 of 144
     - 379 of 382 (99.21%)
     - 377 of 380
   * - all mutants (26 of 30)
     - 28 of 30
     - 27 of 30
     - 26 of 30
     - 26 of 30
   * - control mutants (14 of 20)
     - 18 of 20
     - 18 of 20
     - 19 of 20
     - 19 of 20

The draw at both levels is the tree's. The same mutants are drawn at the
same places, and the lines of ``nc_lane_acc.sv`` below the new decode have
moved down by five. No mutant of the draw lies in the new decode or in its multiplexer, so the leak cases and the
fault above are what test them. The uncovered lines and branches at nc_core
are those of the tree: ``nc_regport.sv`` lines 342 and 364 and the
``test_mode`` arm of ``nc_reset_sync.sv``.

Mutant 16 of nc_cluster survived on the tree. It holds ``readback_ready`` of
lane 6's address generator at 1, so the weight side takes a state readback's
grant as a weight command and drives the readback's word onto the weight
bank's address in that cycle. A pointer or word read for an event queued
behind the readback is then lost. The new section of ``loads`` sends a state
readback to one lane of every cluster and an event from two cycles before to
four cycles after it, for each of the eight lanes, with weight word 90 (the
readback's word) at zero. The mutant then fails ``loads`` at the final
readback of the event window (cluster 0 lane 6 word 110 reads 0216 in each
slot against 0240, op 1483, cycle 7,998), and the section passes without it.
Run eco-func-13 ran sign-off's mutant bench of eco-func-8
(``build/eco/cluster_function/mutants/bench0/obj/bench`` with and without
``+signoff_mutant=16``) on sixteen cases, each of one trial on lane 6 with a
delay from -6 to 9 cycles, written by a throwaway copy of the generator. The
mutant fails only from -1 to 3 cycles, so the section's -2 to 4 leaves a
cycle of margin on each side.

The survivors that are left:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - survivor
     - mutation
     - reason it stays
   * - nc_cluster 5 (all)
     - the clock at lane 2's fire operand gate inverted
     - the operands load at the falling edge of the ``fire_start`` cycle
       and take the same head word (record "Release 1.2: clock gating
       estimate")
   * - nc_cluster 20 (all), 91 (control)
     - a lane clock gate's enable stuck at 1
     - the gate only stays open, which no output shows
   * - nc_cluster 101 (control)
     - ``drained`` inverted in ``fire_tail && drained``
     - the fire pops with its last writes in flight, and every command
       behind it waits for ``drained`` or reaches the state bank only
       after the address generator's read and decode cycles
   * - nc_core 1, 29 (all)
     - ``cmd_kind == CMD_SLOAD`` or ``CMD_WREAD`` stuck at 1 in a lane's
       command decode
     - every other kind is an event or fire, which the lane takes anyway,
       and kinds 6 and 7 are never sent
   * - nc_core 2 (all)
     - a state bank's write clock inverted
     - as in release 1.2 (record "Sign-off runs", section "Mutant proofs at
       nc_core")
   * - nc_core 11 (all)
     - a lane clock gate's enable stuck at 1
     - as nc_cluster 20
   * - nc_core 104 (control)
     - ``fetch_event`` inverted in the first word's bypass
     - the first word then waits for the stored pointer, one cycle later,
       which no bench check measures

The draw of all mutants at nc_core meets its bar with no margin, as in
release 1.2.

The four-state bench checks the ID too. A first four-state run on the copy,
before the patch held that bench's change, failed with "fourstate FAIL: ID
read 0x4e430101, expected 0x4e430100".

Not run
-------

Gate-level simulation and every layout check were not run, because the ECO
has no netlist. The raise (943 ps) configurations were not run, since their
function is that of the base. Besides the leak checks' 0, 1, 14 and 15,
the cases fire only leaks 2 to 6, so no case fires a leak of 7 to 13. No run
was recorded with ``--record``.
