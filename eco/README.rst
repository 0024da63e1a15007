Release 1.3 ECO
===============

Release 1.3 changes one rule of the fire phase. A layer with a leak of 15
keeps the potential (u = v, then the threshold test on u), where release 1.2
gives ``v - (v >>> 15)``, which is v + 1 for a negative potential. Leaks 0 to
14 are unchanged, and the ID register reads 0x4E43_0101 instead of
0x4E43_0100. The rule is given in "Interface of nc_core", section "Fire".

Release 1.2 is frozen, so the tree's RTL, model, bench, case generator and
cases stay as released and ``make`` still builds release 1.2. The change is
carried as one patch, ``eco/release_1_3.patch``, which is applied to a copy of
the tree.

Contents of the patch
---------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - file
     - change
   * - ``rtl/nc_lane_acc.sv``
     - a leak of 15 bypasses the leak subtraction
   * - ``rtl/nc_regport.sv``
     - ID 0x4E43_0101
   * - ``model/ncmodel.py``
     - the same two changes in the reference model
   * - ``model/gen_cases.py``
     - the leak checks, the cases ``leak_keep`` and ``fire_leak_keep``, and
       a readback section at the end of ``loads``
   * - ``tests/cases/leak_keep.*``, ``tests/cases/fire_leak_keep.*``
     - new cases
   * - ``tests/cases/core_reset.ops.hex``, ``errors.ops.hex``,
       ``errors_reads.ops.hex``, ``reg_reset.ops.hex``
     - ID reads expect 0x4E43_0101
   * - ``tests/cases/fire.exp.hex``
     - state readback after a fire at a leak of 15, where negative
       potentials are now kept
   * - ``tests/cases/loads.ops.hex``, ``loads.exp.hex``
     - the same readback change, and the new readback section
   * - ``tests/fourstate/nc_fourstate_tb.sv``
     - the four-state run expects ID 0x4E43_0101
   * - ``designs/nc_cluster_eco.json``, ``designs/nc_core_eco.json``
     - both levels on the patched copy, with ``fire_leak_keep`` in place of
       ``fire`` in the bench's runs

The leak checks fire layers 0, 1, 14 and 15, each at the leak of its own
number, over state words 40 and 41 of every lane. The potentials -32768, -1,
0, 16384 and 32767 rotate through the slots from lane to lane, so every
potential is fired in every slot at every leak. Each leak is fired once for
each threshold at u and at u + 1 of every potential (32768 left out), with
the state loaded again before each fire. The spike masks show that a neuron
at the threshold fires and one below it does not, and a state readback of
lanes 0 to 4 of cluster 0 shows every written value.

After the last fire at a leak of 15, while every lane's leak register still
holds 15, words 44 to 47 of every lane are loaded with -1, -2, -301 and
-32768 in every slot, and five events add 301 to each of their neurons in
steps. The sums from -1, -2 and -301 each reach zero, and the one from
-32768 stays negative. A load of non-negative potentials then follows a
readback of a word whose slot 2 is negative, and both words are read back.
This finds a leak-15 term that reaches the write data outside fire cycles.
The ID register is read last.

The readback section of ``loads`` sends a state readback to one lane of every
cluster and an event from two cycles before to four cycles after it, for
each lane. The event's row pointer and first word are then read from the
weight bank while the packer grants the readback. The section was added for
mutant 16 of nc_cluster's draw, which lets a lane's weight side take a state
readback's grant as its own and survived in release 1.2.

Building the sources
--------------------

``make eco-source`` copies ``rtl``, ``model``, ``tb``, ``designs``,
``tests/cases``, ``tests/latency`` and ``tests/fourstate`` into
``build/eco/source``, applies the patch there and runs the patched case
generator in the copy. It fails if the patch does not apply without fuzz, or
if any case file that the generator writes differs from the patch's. The
step's stamp (``build/eco/stamps/source``) holds a hash of the patch and of
every copied file, so the step runs again only when one of them changes.

The function checks of release 1.3 use their own configurations, which read
the copy, so ``make eco-source`` must run first:

.. code-block:: sh

   make eco-source
   signoff run -j 4 signoff/nc_cluster_eco_function.toml --only lock,design,bench,coverage,mutants --out build/eco/cluster_function
   signoff run -j 4 signoff/nc_core_eco_function.toml --only lock,design,bench,coverage,mutants --out build/eco/core_function
   signoff run -j 4 signoff/nc_core_eco_function.toml --only faults --out build/eco/core_faults
   bash build/eco/source/tests/latency/run.sh
   bash tests/fourstate/run.sh build/eco/source

The fault ``tests/faults/leak_keep_decode.patch`` decodes a leak of 15 from
``fire_leak[3:1]`` alone, so a leak of 14 keeps the potential too. The fire
run must fail on it. The faults ``tests/faults/leak_keep_mark_plain.patch``
and ``tests/faults/leak_keep_mark_accumulate.patch`` set the sign of slot 2
in the write register when the leak register holds 15 and the read word's
slot 2 is negative, the first on accumulates and state loads, the second on
accumulates alone. The loads run fails on the first, and only the writes
after the leak checks' fires fail on the second.

Notes
-----

The bench opens its cases as ``tests/cases/NAME`` from the project's root.
The ECO designs therefore name each case as
``../../build/eco/source/tests/cases/NAME``. Sign-off names a run after the
last part of that path, so the runs keep the tree's names.

The bench takes at most twelve runs, and release 1.2 uses all twelve. The
leak checks therefore run in the fire run, after the fire checks, as the case
``fire_leak_keep``. The case ``leak_keep`` holds the leak checks alone, for a
run on other RTL. On release 1.2's RTL it fails at the first fire at a leak of
15 whose threshold separates v from v + 1 (threshold -32767).

To change the patch, apply it to a copy of the tree, edit the copy, run the
copy's ``model/gen_cases.py``, and write the patch again with ``diff -ruN``
against the tree's ``rtl``, ``model``, ``tb``, ``designs``, ``tests/cases``
and ``tests/fourstate``. The tree's ``tests/cases`` and ``tb`` are locked and
must not be edited.
