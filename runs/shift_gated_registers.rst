Shift-mode timing of the registers behind clock gates
=====================================================

Both levels' shift constraints held ``scan_en`` and ``test_mode`` at 1 by
case analysis. Every ``nc_clock_gate`` takes ``scan_en`` on the SE pin of its
ICG, and the installed OpenSTA passes no rising edge from CLK to GCLK once SE
is a constant 1. Sign-off's shift mode therefore timed none of the registers
behind a clock gate. Its constrained check did not flag them, because the
functional mode times them, and the handed-off ``nc_core_shift.sdc``,
written from the same constraints, carried the same case analysis. Only
flat timing released ``scan_en``.

The shift constraints now hold ``test_mode`` at 1 and leave ``scan_en`` free
with the input budget that each level already gave it (commit 1aac0b0).
Shift and capture paths are then timed alike at the shift period. The
raise's shift constraints source the base's, so all four sign-off
configurations and all four hand-off revisions take the change. Flat timing
no longer releases ``scan_en`` itself. No flow stage reads the shift
constraints, so no database changes.

The probe
---------

``scripts/gated_paths.sh`` reads one level's netlist and parasitics at the
fast corner under the constraints given, walks each ICG's output through
buffers, inverters and further gates to the registers, counts those whose
scan or data input has no hold check, and prints the hold path to one of
them (runs gated-1 to gated-4). On a netlist of one ``ICGx1``, one
``BUFx2`` and one ``SDFHx1`` with a 10 ns clock and SE as an input, it
reports the flop without a hold check and "No paths found" with SE held at
1 by case analysis, and a hold path with SE free (gated-1).

On the routed cluster of run clean18-1, with sign-off's extraction of the
fast corner from its step ``nc_cluster`` (gated-3; gated-2 read the flow's
SPEF and gave the same counts):

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - shift constraints
     - clock gates
     - registers behind them
     - of those, an input without a hold check
     - hold at ``g_lane[3].u_lane/u_acc/add_word[1]``, SI
   * - ``scan_en`` held (commit 153128c)
     - 112
     - 6,625 of 6,973
     - 6,625
     - No paths found
   * - ``scan_en`` free (commit 1aac0b0)
     - 112
     - 6,625 of 6,973
     - 0
     - +13.32 ps

On the routed top of clean18-1, with the flow's extraction and the cluster's
fast view (gated-4), 52 gates drive 3,662 of the top's own registers. With
``scan_en`` held, all 3,662 have an input without a hold check, and the scan
input of ``u_broadcast/g_waiting[0].entry[0]`` gives "No paths found". With
``scan_en`` free, that path reads +18.56 ps, and 43 registers keep an
unchecked input: the D inputs of ``u_regport/access_addr``, ``access_wdata``
and ``access_we``, whose hold from the held access fields the constraints cut
by a written exception.

The register above sits behind its lane's gate, and its path is the worst
shift-mode hold of sign-off's cluster run at the fast corner
(``timing/shift/FF/hold.rpt`` of step ``nc_cluster``), here cut to the gates
and the endpoint (ns):

.. code-block:: text

   Startpoint: g_lane[2].u_lane/u_fifo/entries[282]$_DFF_P_
   Endpoint: g_lane[3].u_lane/u_acc/add_word[1]$_DFF_P_
     0.1336 ^ g_lane[2].u_lane/u_fifo/g_slot[3].u_push_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
     0.1697 ^ g_lane[2].u_lane/u_fifo/entries[282]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.2247 v g_lane[3].u_lane/u_acc/add_word[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     0.1379 ^ g_lane[3].u_lane/u_clock_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
     0.2118 ^ g_lane[3].u_lane/u_acc/add_word[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.2114   data required time
     0.0133   slack (MET)

The same path is the worst hold of the functional mode, whose case analysis
holds SE at 0 and so leaves the gates passing the clock. The scan links
into gated registers were therefore held to the same hold check in
functional mode already. Shift mode adds the capture paths at 10 ns and the
``scan_en`` paths, and no shift-mode figure is below the functional one.

Sign-off
--------

Sign-off's ``timed_endpoints`` figure counts the endpoints that each mode
times. In the first cluster runs of clean18-1 it rose by 7,085, from 31,772 to
38,857, in both configurations, while every other recorded figure (slack,
power, cells, wire length) stayed within 2% of ``runs/signoff.csv``. The
``record`` check, which holds each figure within that bound, failed on it, and
every other check passed. The two rows were renewed with ``signoff run --only
constrained --record`` (runs record-1 and record-2), and the full sign-off was
run again.

Both cluster configurations then passed sign-off (run shiftrerun-1). nc_core
and nc_core_raise were not signed off again (see below).

Worst slack in each mode (ps, setup at SS, hold at FF and SS, from each
run's figures):

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 12 11 11 11 11

   * - configuration
     - func setup, SS
     - func hold, FF
     - shift setup, SS
     - shift hold, FF
     - shift hold, SS
     - timed endpoints
     - verdict
   * - nc_cluster, 980 ps
     - +10.20
     - +13.32
     - +8,285.30
     - +13.32
     - +39.62
     - 38,857
     - SIGNOFF PASS
   * - nc_cluster_raise, 943 ps
     - +2.49
     - +10.00
     - +8,285.90
     - +10.00
     - +26.07
     - 38,857
     - SIGNOFF PASS

What ran and what did not
-------------------------

Run clean18-1 is ``make signoff`` from a clean clone of commit 1aac0b0 with
an empty build folder at 8 threads, started at 08:36. The record renewals
ran from 12:14 to 12:24 and the two sign-off reruns from 12:25, beside the
build. A watch outside the build paused the flow's own OpenROAD sessions
whenever less than 4 GB was free. It paused the base's cluster ECO route at
12:27 and resumed it at 12:29 with 19 GB free, and within the minute the
route (20.4 GB) and a sign-off routing check (8 to 9 GB) ran the memory out:
the kernel's out-of-memory killer stopped the route, and step
``eco_cluster`` failed. The ECO steps that had started were then stopped,
so ``make signoff`` ended once the top's build was done. Release 1.2's
remaining steps of the top were queued behind it as one ``make`` of their
verdict targets (run clean18-2), which had not finished when this record
was written.

Release 1.3's four ECO configurations were not built again, and they and
the two tops have not been signed off with the new shift constraints. Their
rows in ``runs/signoff.csv`` still hold the old ``timed_endpoints``. No
hand-off view was written again.
