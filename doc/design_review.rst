Design review
=============

The plan was reviewed before any RTL was written, by reading it against the
requirements and working concrete cases through it step by step. Area, aspect
ratio, macro fit, pin edges and the ingress-to-lane latency count were
recomputed and held. A second reading of the plan later found five more
cases (S1 to S5). Each fault is listed with its failing case, its severity,
the fix now in the specification, and the bench run or script that covers it.
Bench runs are named by their ``+case=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An update reads at edge r and writes at r+3, and a read at the edge of
       a write returns the old word. With a forwarding window of two, event A
       updating neurons 1, 2, 3 in three cycles and event B updating neuron 1
       in the next cycle loses A's product.
     - high
     - The accumulator compares with the three older updates whose writes
       land at or after its read, and takes the newest matching sum.
     - ``forward``
   * - R2
     - The event queue stores two events a cycle, so 32 four-event flits on
       back-to-back cycles overrun a one-flit band register although the
       router keeps within its credits.
     - high
     - A four-flit staging buffer in flops carries the channel 0 credits. A
       flit moves into the queue only when all of it fits, and its credit
       returns after the write.
     - ``burst``
   * - R3
     - A lane with three of four entries full, behind the spine register,
       shows room for two cycles running, so the cluster takes two commands
       and the second finds the FIFO full. A fire issued while the last event
       is still in a pipeline register starts before that event's updates.
     - high
     - One credit counter a cluster at the broadcast, returned when the
       slowest lane frees an entry. A fire issues only with all counters full
       and every cluster idle.
     - ``order``, ``burst``
   * - R4
     - Under egress back-pressure during a fire, words already read and
       cleared still produce masks, and far lanes stop a cycle after near
       ones, so masks are lost or merged.
     - high
     - The packer stops the walk with room for every mask in flight, and the
       stop reaches all eight lanes in the same cycle.
     - ``egress``
   * - R5
     - After a completed write, a reset of one domain alone makes the other
       side see a toggle and replay the write.
     - high
     - A four-phase level handshake. Either domain's reset returns both sides
       to idle.
     - ``core_reset``, ``reg_reset``
   * - R6
     - Registers behind a lane clock gate that closes at power-up never see
       the synchronous reset, so the first event writes a random word.
     - high
     - Every clock gate is held open while its domain is in reset, and
       ``rst_n`` stays low at least 16 cycles.
     - not yet covered: the four-state reset run and the gate-level runs
       from random starts come with the layout, and the bench does not catch
       a gate that stays closed in reset (a surviving mutant of the
       cluster's draw)
   * - R7
     - Egress flits had no header, so a readback could not be told from a
       spike mask, and a lone record waited for a partner that never came.
     - high
     - A 16-bit header on every egress flit, and a half-filled flit when no
       second record waits.
     - ``loads``
   * - R8
     - A fire command bypassed the queue and overtook the events ahead of it.
     - medium
     - Fire commands keep their place among events. They enter the event
       queue behind queued events, and bypass it only when it is empty.
     - ``order``
   * - R9
     - A fire writes 0 at t+3 while the next event's update of the same
       neuron reads at t+1 and writes the old sum back at t+4.
     - medium
     - A lane takes its next command only after the fire's last write.
     - ``order``
   * - R10
     - A throughput window that starts at the first flit counts the weight
       load and reads 22.9 updates a cycle at a sustained 27.
     - medium
     - The window starts at the first channel 0 flit after the loads, and
       the load time is reported on its own line.
     - ``workload``
   * - R11
     - 28 descriptor bits in one entry left a 128-word window stored as 0, no
       valid bit and no input count.
     - low
     - Two entries a layer, with a valid bit, an input count and the last
       window word. Bad events are dropped and counted.
     - ``errors``, ``fire``
   * - S1
     - A reset of the core alone leaves the router holding credits, so after
       the core's initial pulses the router holds more credits than buffers.
       A router leaving reset first sends egress credits that the core's
       counter, still in reset, loses.
     - high
     - ``rst_n`` also resets the router's ports facing the core. The core
       sends its initial credits 16 cycles after ``rst_n`` rises, and the
       router may send its first egress credit no earlier.
     - ``core_reset``
   * - S2
     - Near lanes started a fire one cycle before far lanes but all stopped in
       the same cycle, so a stall split one word's mask across two records.
     - high
     - Every lane receives each command in the same cycle, through equal
       register stages, so the walk starts and stops in lockstep.
     - ``egress``
   * - S3
     - While events flow on channel 0, a load or readback that must wait for
       every lane to be idle never issues, and channel 1 hangs.
     - high
     - Loads and readbacks pass through the lane FIFOs in order with events
       and need no drain. The broadcast serves the two channels round robin,
       and a selected fire blocks both until it issues.
     - ``stream``
   * - S4
     - At the top, the clusters are macros with no power figure, so the
       top's IR check misses most of the load.
     - medium
     - Each cluster is drawn at its M6 supply pins with its own measured
       power (memories and logic) in the top's IR analysis.
     - top-level IR run (not yet run)
   * - S5
     - A 16-cycle ``rst_n`` pulse is shorter than two ``reg_clk`` periods,
       so the ``clk`` side leaves reset, finds the old request level high and
       runs the access again.
     - high
     - After either reset, the ``clk`` side takes no request until it has
       seen the request level low. An access interrupted by ``rst_n`` is
       carried out once after the reset.
     - ``core_reset``

Release 1.1
-----------

The plan for release 1.1 was first written as area and power recovery with a
command store shared by the eight lanes. It was read against the
requirements, the plan, the RTL and the run records of release 1.0, and
the five findings below changed it to the hold repair now in the plan
(section "Release 1.1"). The run record "Release 1.1: hold repair and power"
holds the tables that the last column names.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - A fire with threshold 1,000, or a weight load with a bit set in data
       bits 49 to 24, stored in a 49-bit common command entry reads back as
       threshold 40, or loses 26 bits of the word.
     - high
     - A common entry would need kind, lane, address and data (78 bits), so
       a shared store saves about 1,250 of 2,400 bits. The store is not
       taken.
     - none needed, since the RTL stays as released
   * - R13
     - In a shared in-order store, a weight load for lane 0 behind three
       long events of lane 5 holds its slot about 120 cycles, and every
       event needs a credit in all four clusters, so all four stall. The
       throughput window starts after the loads and would not show it.
     - high
     - The shared store is not taken.
     - none needed (RTL as released)
   * - R14
     - A shared store in the middle of the column puts lane 3's pop and
       readback address about 155 um (110 ps of buffered wire) farther away,
       on the paths that limit 943 ps, where the ECO round may only swap Vt.
     - high
     - The shared store is not taken.
     - none needed (RTL as released)
   * - R15
     - A hold margin taken from the difference between the routed flow and
       sign-off (12.43 against 12.4 ps) would be near 0 and sign off near
       -10 ps, because the loss lies between the tree step's repair and the
       extracted database (25 to 12.4 ps in run cluster-full-2).
     - high
     - The repair step's wire estimate is fitted to the extraction of the
       1.0 routed cluster, and the cluster's margin is the 10 ps target plus
       the largest loss that remains.
     - hold by path class at the repair step, after global route and
       routed, before and after (run record, section "Hold by stage")
   * - R16
     - Placement adds 2,581 buffers and the banks' inputs about 1,083, so a
       budget of 4,000 leaves 300 for all other hold repair, where a 10 ps
       margin took 6,887 in run cluster-full-1. The top's budget of 1,500
       named no cause.
     - medium
     - The cluster's budget is 7,000 repair buffers, counted by cause and
       stage. The top changes only where its count names a cause.
     - repair buffers by cause and stage, before and after (run record,
       section "Repair buffers")

Release 1.2
-----------

The plan for release 1.2, register clock gating for power, was read against
the requirements, the plan, the RTL, the flow and the run records of release
1.1, across ordinary operation, limits and mode changes, and budgets. The
three findings below changed it. The run records "Release 1.2: clock gating
estimate" and "Release 1.2: cluster trial" hold the runs that the last column
names.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - The broadcast sends E0, E1 and E2 in cycles t to t+2. E0 is pushed
       into slot 0 at the end of t, and its pointer lands as a note to slot
       0 in t+2 while the spine carries E2. With one gate an entry and no
       hold multiplexer, the entry's 49 push-only bits load E2's kind,
       address, payload and state base, so E0's updates land in E2's window.
       The word buffer fails the same way if its two words share a gate.
     - high
     - Registers share a gate only where each loads from one source
       whenever it opens. A FIFO entry has two gates (49 bits on a push, 26
       note bits on a push or a note, with their select kept), and each word
       of the word buffer and each packer entry has its own.
     - every bench run with its figures unchanged, the order case among
       them, and the mutant draw at both levels (runs function-core-1 and
       function-cluster-1)
   * - R18
     - The target check holds the cluster's synthesized cells and banks at
       52 +- 1% of its 28,705 um2 core, and release 1.1 sits at 52.05%.
       Removing the hold multiplexers takes at least 342 um2 out, which
       leaves 50.91% or less.
     - high
     - The estimate counts the area that leaves, and the cluster's width is
       derived again from the 1.2 netlist at 52%. The block follows from
       the abstract, and the pin plan is written again and checked.
     - the target check on the 1.2 netlist and the pin plan check (run
       record "Release 1.2: cluster trial", section "Outline")
   * - R19
     - The 15 ps margin is the 10 ps target plus the 4.87 ps that the fitted
       estimate left on the 1.0 tree, and 1.1's own tree lost 5.13 ps at the
       tree step and 5.82 ps on the final database. 1.2 adds a gate level
       ahead of about 3,900 flops, each behind a subtree of its own, so a link repaired
       to 15.0 ps that loses 5.82 ps signs off at +9.18 ps.
     - medium
     - A trial of the 1.2 cluster through routing measures the loss on the
       new tree by path class, and the margin becomes the target plus that
       loss.
     - the trial's hold comparison (run record "Release 1.2: cluster
       trial", section "Hold"): the two-level tree lost up to 9.21 ps.
       The tree on one level takes 15 ps again (R23). The cluster's
       fast-corner hold in sign-off at both bins comes from the 1.2 build.

Findings after release 1.1
--------------------------

The project's own hold tables were read against sign-off and flat timing on
the routed top of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - On the routed top, the count's hold table gives ``scan_in[7]`` to
       ``u_ingress/spare_value[1][11]`` -9.04 ps, where sign-off gives
       +2.60 ps. The script read the constraints before the parasitics, so
       the port budgets counted from a register chosen as the mean clock
       arrival on unloaded wires, whose routed arrival is 11.6 ps early.
     - medium
     - The hold table script loads the stage's parasitics first and reads
       the constraints after them.
     - run holdtrace-1 on the top of run clean-signoff-2: -9.04 ps before
       the fix, +2.60 ps after, equal to sign-off

Change to the plan
------------------

The plan issued loads and readbacks only with every lane idle. Fix S3 puts
them through the lane FIFOs instead, in order with events. Each lane executes
its commands in order, so a weight load or readback waits for the events
ahead of it, and a state load or readback waits until every earlier update is
written. This keeps the weight and state banks free of races without a drain,
and lets loads stream at the credit rate. The fire keeps its drain, because
its walk must start in every lane in the same cycle.

The tree of release 1.2
-----------------------

The plan for the tree of release 1.2, after the cluster trial, was read
against the trial's tree step, its sign-off and release 1.1's records. Its
runs are in the run record "Release 1.2: the clock tree on one gate level".
The last column says what closes each finding and whether it has run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - On the trial's tree step the trunk's 348 registers start at
       405.7 ps and the registers below lane gates reach 468.6 ps. Bringing
       each group to its own lane's mean still leaves 62.9 ps against 43 ps,
       and an early group's gate cannot be sized down, since ICGx1 is the
       smallest gate and the others and the delay cells are not used.
     - high
     - A step after the tree brings every group of the cluster (each
       gate's registers, the trunk's, then each leaf net) to one target,
       the mean arrival of all the registers, with BUFx12 in series or by
       hanging a late group higher on its own branch.
     - the step's table before and after on the trial's placed database:
       111.3 ps to 26.5 ps with the gates as plain sinks (run probe13-6).
       The sign-off skew comes from the full build.
   * - R22
     - Reconnecting only the group gates' clock pins would time their
       enables without the lane's term, where the trial's worst setup
       before repair was on the lane gates' enables.
     - medium
     - The probe puts a two-input AND on each group gate's enable, fed from
       its lane gate's enable net, and reports the enables' setup at 980
       and 943 ps.
     - the probe's enable table (runs probe13-2 and probe13-6: lane gates
       -46.73 ps and group gates -53.28 ps at 980 ps before repair, -84.00
       and -90.55 ps at 943 ps). The enable paths of both bins' sign-off
       come from the full build.
   * - R23
     - A scan link inside one leaf holds by 15 to 54 ps at the fast corner
       (18 ps on the median), so a 20 ps margin would buffer more than half
       of about 6,300 links and take the cluster past 7,000 repair buffers.
     - medium
     - The margin stays below 18 ps. The one-level tree is a trunk with
       gated leaves, as in release 1.1, so the build takes 1.1's 15 ps, and
       the count on its routed cluster gives the loss and the repair
       buffers by cause.
     - make count on the routed 1.2 build and the cluster's fast-corner hold
       in sign-off at both bins. The estimate is not yet fitted again to
       the one-level tree's extraction.
   * - R24
     - Release 1.1 spread its registers over 26.7 ps at the tree step and
       signed off at 33.0 ps, so a probe judged against 43 ps could pass at
       40 ps and sign off near 46 ps.
     - medium
     - The probe's spread is judged against 36.7 ps. report_clock_skew is
       run on the fitted estimate as well.
     - the probe's 26.5 ps against 36.7 ps (run probe13-6).
       report_clock_skew reads 177.7 ps there, because it counts the gating
       checks from a register to a gate's early clock pin. The sign-off
       skew comes from the full build.
   * - R25
     - Carrying the lane gate's enable ``!rst_n || accept || busy`` into
       the group enables would bring the reset pin to 96 more gate enables,
       where no enable may come straight from a cluster pin, and under the
       AND it could open no group gate on its own.
     - low
     - Each group's enable is ANDed with ``accept || busy`` only, and the
       reset term stays on the lane's gate. No group register has a reset.
     - the bench's reset cases and the four-state run on the one-level RTL
       (runs rtl13-1 to rtl13-3, all pass)

The leak-15 ECO of release 1.3
------------------------------

The plan for release 1.3's late change, a leak of 15 that keeps the
potential and an ID of 0x4E43_0101, was read against release 1.2's routed
databases and its records. The last column says what closes each finding and
whether it has run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R26
     - ``write_data`` is also the accumulator's write register, so a fresh
       synthesis of the changed registers' fan-in cones takes in the
       add-and-forward loop, about 80 cells a slot, and 32 remapped slots
       touch about 5,100 instances against the bound of 2,256.
     - high
     - A hand patch, found by reading the netlist. The sign bit's entry into
       the shifter alone does not carry the change in these netlists, since
       synthesis merged it with the threshold test and the write
       multiplexer. The patch gates the sign bit at every load but the
       accumulate path's and mends one to three shared nets a slot, each
       load pin with a mark for the registers that it reaches: 307 cells a
       cluster and 6 at the top.
     - ``flow/eco/find_patch.py``, which checks every register input of a
       lane against the patched RTL on every kind of cycle and fails on a
       leak-14 decode and on either single mark (runs findfault-2, -3).
       334 and 391 instances touched; sign-off's equivalence passes at both
       levels in both steppings (signoff-eco-4, signoff-eco-raise-3,
       signoff-core-eco-2, signoff-core-eco-raise-2).
   * - R27
     - The patch's loads sit on the accumulator loop behind the cluster's
       +2.49 ps at 943 ps, and raise rounds run again could only swap Vt,
       which is spent, and would be proved against the patched RTL.
     - high
     - The same ECO script runs on the 980 ps base and on the 943 ps raise
       database, and the raise rounds stay as signed off.
     - The fire paths read +10.20 ps at 980 ps and +9.23 ps at 943 ps
       before the change (runs firepaths-base-1, firepaths-raise-1) and
       +7.57 ps and +5.70 ps after the ECO, whose sign-off passes at both
       steppings (signoff-eco-4, signoff-eco-raise-3).
   * - R28
     - Blockages before the base's detailed routing, or dropping the top's
       routing ECO stage, edit the base's scripts and route the whole top
       again, away from the signed-off hold and 943 ps setup.
     - high
     - The base stays as released. The ECO script blocks M4 in front of
       every macro pin that no wire reaches, found by query, before its own
       route (none in a cluster, where every macro pin has a wire).
     - The base's databases are rebuilt from release 1.2's commit (run
       clean16-1), and again with the ECO by one ``make signoff`` (run
       clean17-1), equal to clean16-1's apart from header dates,
       source paths and the order of two constraint lines. Sign-off's routing and DRC checks pass on every ECO
       database (signoff-eco-4, signoff-eco-raise-3, signoff-core-eco-2,
       signoff-core-eco-raise-2).
   * - R29
     - Legalization may move clock gates, balancing buffers and scan flops,
       and hold repaired only on changed paths misses links that sit just
       above +10 ps.
     - medium
     - Every cell of the source is locked while the new cells are
       legalized. Hold is repaired to +10 ps in a cluster on the extracted
       parasitics of the patched routing, over every path, and the repair's
       cells are routed and the rows filled again.
     - ``flow/eco/eco.tcl``, repairing to +11 ps. Sign-off reads +13.02 ps
       and +10.04 ps, and the [frozen] table's clock-tree check passes
       (signoff-eco-4, signoff-eco-raise-3).
   * - R30
     - A decode written ``&fire_leak[3:1]`` also changes leak 14, yet a case
       of leaks 15 and 0 and the leak-3 workload pass.
     - medium
     - The new case fires at leaks 0, 1, 14 and 15 with potentials -32768,
       -1, 0, 16384 and 32767 and thresholds at u and u + 1.
     - ``leak_keep`` fails on release 1.2's RTL and on the leak-14 decode
       and passes on the patched RTL (runs eco-func-4 to -6), and the bench
       passes on every ECO netlist (gatesim in the four sign-off runs).
