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
run again. Both cluster configurations then passed (run shiftrerun-1).

The other six rows were renewed the same way before their sign-off runs
(record-3 to record-8). The top's count rose by 4,249, from 18,268 to
22,517, in both steppings and in both ECO configurations, and the ECO
clusters' count reads 38,857, as the base's does.

The tops' first runs (shiftsignoff-1) failed ``crossings`` alone, on 446
crossings of shift mode without an entry:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 248 s
           fail unlisted/shift: 446 crossings with no [[crossing]] entry:
           reg_rst_n (asynchronous) to u_regport.u_rdata_gate.u_icg.ENA (reg_clk), ...
           note: scan_en is taken as 0, so paths along the scan chains are not searched

The crossings check holds each mode's case analysis. With ``scan_en`` held
at 1, every scan flop's multiplexer selected its scan input, so shift mode
had no functional path to search. With ``scan_en`` free the check takes it as
0 and searches the capture paths of test mode, where ``test_mode`` bypasses
both reset synchronizers. ``rst_n`` then reaches 407 registers of ``clk``
and ``reg_rst_n`` 38 of ``reg_clk`` and one of ``clk`` directly. The tester
holds both resets still through shift and capture, so commit 075b42a lists
them for shift mode alone with scheme ``other`` in all four top
configurations, and the functional mode keeps its reset entries. With the
entry, ``signoff run --only crossings`` passed 11 of 11 items at both tops
(xcheck-1), and the tops' full runs were repeated (shiftsignoff-2). The
cluster takes ``rst_n`` already synchronized by the top and passed
``crossings`` in every run.

The top's worst shift-mode hold at the fast corner is a capture path between
two gated registers of the ingress, from ``u_ingress/word0[57]`` behind
``u_word0_gate`` to ``u_ingress/event_fire`` behind ``u_event_gate``, at
+6.61 ps, the same path and slack as the functional mode's. In the ECO
cluster the worst shift-mode hold is the base's path into lane 3's gated
``add_word[1]``, at +13.02 ps (``timing/shift/FF/hold.rpt`` of run
shiftrelease-1, ``nc_cluster_eco``). In the ECO top it is a scan link of
the ingress backlog (``u_ingress/g_backlog[1].events[105]`` to
``g_backlog[0].events[96]``), at +6.46 ps in both modes, as in the
functional mode of clean17-1.

Release 1.3's configurations are signed off with ``--release``
(shiftrelease-1 and shiftrelease-2), on ECO databases that ``make`` built
again here (shiftbuild-1 to shiftbuild-3). The ECO touched 334 instances of
the base cluster, 391 of the 943 ps cluster, six of the base's top and
seven of the 943 ps top, as in clean17-1. No shift-mode path failed in any
configuration, so no repair was made.

Worst slack in each mode (ps, setup at SS, hold at FF and SS, from each
run's figures):

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 11 9 9 10 23

   * - configuration
     - func setup, SS
     - func hold, FF
     - shift setup, SS
     - shift hold, FF
     - shift hold, SS
     - timed endpoints
     - verdict (run)
   * - nc_cluster, 980 ps
     - +10.20
     - +13.32
     - +8,285.30
     - +13.32
     - +39.62
     - 38,857
     - SIGNOFF PASS (shiftrerun-1)
   * - nc_cluster_raise, 943 ps
     - +2.49
     - +10.00
     - +8,285.90
     - +10.00
     - +26.07
     - 38,857
     - SIGNOFF PASS (shiftrerun-1)
   * - nc_core, 980 ps
     - +31.73
     - +6.61
     - +4,427.43
     - +6.61
     - +14.82
     - 22,517
     - SIGNOFF PASS (shiftsignoff-2)
   * - nc_core_raise, 943 ps
     - +8.73
     - +6.61
     - +4,427.26
     - +6.61
     - +14.82
     - 22,517
     - SIGNOFF PASS (shiftsignoff-2)
   * - nc_cluster_eco, 980 ps
     - +7.57
     - +13.02
     - +8,280.37
     - +13.02
     - +39.62
     - 38,857
     - SIGNOFF PASS, release true (shiftrelease-1)
   * - nc_cluster_eco_raise, 943 ps
     - +5.70
     - +10.04
     - +8,281.10
     - +10.04
     - +27.52
     - 38,857
     - SIGNOFF PASS, release true (shiftrelease-1)
   * - nc_core_eco, 980 ps
     - +31.74
     - +6.46
     - +4,424.48
     - +6.46
     - +16.02
     - 22,517
     - SIGNOFF PASS, release true (shiftrelease-2)
   * - nc_core_eco_raise, 943 ps
     - +12.90
     - +6.46
     - +4,424.86
     - +6.46
     - +16.02
     - 22,517
     - SIGNOFF PASS, release true (shiftrelease-2)

What ran and what did not
-------------------------

Run clean18-1 is ``make signoff`` from a clean clone of commit 1aac0b0 with
an empty build folder at 8 threads. It lost the base's cluster ECO route to
the out-of-memory killer once the two cluster sign-off reruns had started
beside it, and ended after the top's routing.

Run shiftbuild-1 continued on that build folder from a clone of commit
0a991f9, in four queues of the ``make signoff`` step targets at 8 threads
with swap added to the machine: the top's routing ECO and GDS, the 943 ps
top, both clusters' ECO, the top's ECO, the project's own checks and the
hand-off of each revision. At 15:57 the out-of-memory killer stopped the
943 ps cluster's ECO again, while both tops' sign-off checked routing beside
two cluster ECOs. That ECO was built again from its start (shiftbuild-2).

The own checks passed on every database built: flat timing in both modes at
both corners (base +10.20 / +6.61 ps and 943 ps +8.73 / +6.61 ps, setup at
SS and hold at FF, shift mode +4,312.73 / +6.61 ps), scan shift through every
chain, four-state, latency and targets, and the bump feed points matched.

Sign-off of nc_cluster_eco passed with release true at 18:17, and that of
nc_cluster_eco_raise at 19:59. Every own check of the base's ECO passed
(flat timing +7.57 / +6.46 ps in functional mode, +4,308.75 / +6.46 ps in
shift mode). The hand-off views of the base, the 943 ps revision and the
base's ECO were written again (handoff-shift-1). The release run of
nc_core_eco and the 943 ps top's ECO ended unfinished with that session.

Run shiftbuild-3 continued on the same build folder from a clone of commit
d32bd7c. ``make`` built the 943 ps top's ECO again from its start (82
minutes at 8 threads) beside the release run of nc_core_eco. The ECO
session's own figures equal clean17-1's: setup at SS from +8.75 to
+12.92 ps after one resize, hold at FF +6.46 ps, seven instances touched.
Its row of ``runs/signoff.csv`` was renewed (record-8), and
nc_core_eco_raise was then run with ``--release`` (shiftrelease-2). Every
own check of the 943 ps ECO passed (flat timing +5.84 / +6.46 ps in
functional mode, +4,308.50 / +6.46 ps in shift mode, scan shift, four-state,
latency and targets), and ``make handoff-eco-raise`` wrote its views again
(handoff-shift-2). The two release runs of the tops ended with:

.. code-block:: text

   SIGNOFF PASS nc_core_eco: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS nc_core_eco_raise: 31 passed; not applicable: lock, antenna, rebuilt

and each ``report.json`` reads ``"release": true``.

Each ``nc_core_shift.sdc`` of the four hand-off revisions holds
``test_mode`` alone by case analysis, with the input delays of ``scan_en``,
and each pin plan equals ``doc/pin_plan.csv``.

The lock check reads as not applicable in the release runs, because the
clone stood where the specification's lock is not beside it. ``signoff
lock`` passes on the same commit in the working checkout.
