Release 1.3: reading the netlist for the leak-15 change
========================================================

The change keeps the potential at a leak of 15 (``u = v``) where release 1.2
gives ``v - (v >>> 15)``, which is ``v + 1`` for a negative potential. The
plan expected the cheapest point to be the sign bit ``v[15]`` where it enters
the shifter, gated by a decode of a leak of 15, about 40 cells a cluster. This
record gives what the routed netlists of release 1.2 allow instead, the fire
paths' slack before the change, and the patch's size. The netlists are those
of run clean16-1 (``make signoff`` from a clean clone of commit dd91eb9).

How the point was found
-----------------------

``flow/eco/find_patch.py`` reads a routed cluster netlist with the cells'
functions from the typical Liberty files and simulates each lane's
accumulator bit-parallel, 4,096 vectors at a time, with the slot's potential,
the lane's leak and threshold set and every other flop random. For each of
the 32 slots it then does the following.

1. It follows the sign flop's output through its buffers and inverters to
   every load, and keeps on the flop each load whose gating changes an output
   when the accumulate path is active. Every other load is gated with
   ``v[15] & !leak15``.
2. If the write data or the spike mask still differ from the patched rule, it
   looks for one net in the write data's cone that an OR, an AND with the
   inverse, or an XOR with ``v[15] & leak15`` mends, and then for one net or
   a pair in the spike mask's cone.
3. It checks the result over every potential at every leak (1,048,576
   vectors), with the threshold at ``u``, at ``u + 1`` and random, and
   fails on any error. With the decode widened to leak 14 as well, the same
   check counts 524,293 errors and fails (run findpatch-fault-1, on lane 0).

The expected point does not exist in these netlists. Synthesis merged the
subtraction's sign with the shifter's fill, the threshold test and the write
register's multiplexer. On lane 0, slot 0, no subset of the sign bit's 17
loads, gated alone, gives the new rule: with all loads but the accumulate
path's gated, bits 0 to 14 of the write data are right and bit 15 and the
spike mask are wrong in every negative case at leak 15 (1,092 and 679 of
4,096 vectors). Each slot then needs one to three more gates.

.. list-table:: The patch found on the base (run findpatch-base-1)
   :header-rows: 1

   * - part
     - cells
   * - leak-15 decode, an OR4 of the leak flops' QN in each lane
     - 8
   * - the sign bit, inverted once in each slot
     - 32
   * - gated sign, NAND2 (and an AND2 in the 18 slots whose loads also need it true)
     - 50
   * - mark ``v[15] & leak15``, NOR2 (30 slots) or its inverse, OR2 (9 slots)
     - 39
   * - mending gates: 11 slots need one, 7 two and 14 three
     - 67
   * - total in a cluster
     - 196

The gated sign replaces the flop's output at 322 load pins. Every slot keeps
one load on the flop, the accumulate path's. The 943 ps raise database gives
the same patch (run findpatch-raise-1), since its round only swapped Vt.

The register port at the top needs five cells: three AND5 and an AND3 that
decode an access to address 0 that is not a write from the fifteen flops'
QN, and an OR2 that sets bit 0 of the read register's data in that case.

The estimate is 196 cells a cluster and 5 at the top, against the bounds of
2,256 and 1,101 instances touched. No flop is added.

Fire paths before the change
----------------------------

``flow/eco/fire_paths.tcl`` times the paths from ``add_word``, ``fire_leak``
and ``fire_threshold`` of each lane to ``write_data`` and ``spike_mask`` at
the slow corner, on the flow's extracted parasitics, one corner loaded (runs
firepaths-base-1 and firepaths-raise-1). Every worst path starts at a leak
flop.

.. list-table:: Worst setup slack of the fire paths, ps
   :header-rows: 1

   * - lane
     - base, to ``write_data``
     - base, to ``spike_mask``
     - 943 ps, to ``write_data``
     - 943 ps, to ``spike_mask``
   * - 0
     - 29.03
     - 11.87
     - 29.06
     - 14.15
   * - 1
     - 54.25
     - 22.84
     - 51.12
     - 12.73
   * - 2
     - 76.70
     - 46.23
     - 46.73
     - 9.23
   * - 3
     - 79.44
     - 36.48
     - 44.17
     - 13.56
   * - 4
     - 71.26
     - 33.10
     - 57.15
     - 27.37
   * - 5
     - 59.80
     - 18.50
     - 70.28
     - 15.16
   * - 6
     - 75.77
     - 38.82
     - 72.75
     - 13.68
   * - 7
     - 46.19
     - 10.20
     - 47.84
     - 17.19

The spike mask of lane 7 is the cluster's worst path at 980 ps (+10.20 ps,
equal to sign-off's setup figure of the base). The patch puts its decode and
a mending gate on these paths, so the ECO's setup repair is expected to work
on them, by sizing in the base and by sizing and SLVT in the 943 ps stepping.
