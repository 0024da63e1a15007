Release 1.2: clock gating estimate
==================================

Release 1.1 spends 17.39 mW of a cluster's 87.61 mW outside the memories on
the workload at 980 ps, typical corner, 7.73 mW of it in flops and 5.74 mW in
the clock network (run cluster-signoff-6). Each lane has one clock gate, open
whenever the lane holds work, so every flop of a busy lane takes every edge,
whether it loads or holds. Release 1.2 gives the register groups that seldom
load gates of their own. This record gives the estimate that chose the
groups, made on the release 1.1 RTL before the change, and what synthesis
then gave.

Cluster
-------

A group was gated where it has at least 16 bits and its enable is set in
under half of the workload's cycles. Registers share a gate only where every
one of them loads whenever the gate opens, so a FIFO entry takes two gates
(its 49 pushed bits and its 26 note bits), and each word of the word buffer
and each entry of the record buffer has its own.

How the figures were obtained
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run duty-1 measured each enable's duty on the release 1.1 RTL with
``bash scripts/gate_duty.sh``. The script builds the bench with the monitors
of scripts/gate_duty.sv bound into every lane and packer, runs ``+case=workload
+reg_phase_ps=2300`` and counts, on the cluster clock, the cycles in which
each enable is set. The estimate takes cluster 0's mean over the gates of a
group for the whole run (49,436 cycles), which is the span over which sign-off
takes power. The lane gates are open 70.3% of the run, because the lanes are
mostly idle while the weights load, and 99.4% of the event window (14,149.2
to 48,038.6 ns). The mean over all four clusters is within 0.02 points of
cluster 0's. The script's table, in percent of the cycles, with the busiest
gate of cluster 0 as the worst one:

::

   whole run, 49436 cycles of cluster 0
   enable           count  cluster 0 %  worst one %   clusters %
   packer_buffer        7        0.009        0.010        0.009
   hold_data            1        0.000        0.000        0.000
   hold_address         1        0.000        0.000        0.000
   up_record            1        0.200        0.200        0.200
   record_layer         1        0.004        0.004        0.004
   record_word          1        0.134        0.134        0.134
   lane_gate            8       70.261       70.633       70.253
   fifo_push           32        0.629        0.633        0.629
   fifo_note           32        1.147        1.151        1.147
   word_buffer         16        5.068        5.257        5.067
   fetch_count          8       11.519       12.396       11.505
   walk                 8       66.712       69.045       66.698
   fire_operands        8        0.004        0.004        0.004
   fire_addr            8        0.134        0.134        0.134
   event window, 34581 cycles of cluster 0
   enable           count  cluster 0 %  worst one %   clusters %
   packer_buffer        7        0.013        0.014        0.013
   hold_data            1        0.000        0.000        0.000
   hold_address         1        0.000        0.000        0.000
   up_record            1        0.093        0.093        0.093
   record_layer         1        0.003        0.003        0.003
   record_word          1        0.095        0.095        0.095
   lane_gate            8       99.351       99.861       99.338
   fifo_push           32        0.741        0.743        0.741
   fifo_note           32        1.481        1.483        1.481
   word_buffer         16        7.245        7.516        7.243
   fetch_count          8       16.467       17.721       16.448
   walk                 8       95.370       98.704       95.350
   fire_operands        8        0.003        0.003        0.003
   fire_addr            8        0.095        0.095        0.095

A flop clocked in every cycle is taken at 1.23 uW. That is the 1.1 breakdown's
2.11 mW for the FIFO's 2,448 flops, which hold their data almost always, at
the lanes' 70.3%. Run cells-1 (OpenSTA ``report_power`` on one cell of each
kind, typical LVT Liberty, 980 ps clock with a 23.4 ps slew, data and enables
held) gives 1.30 uW for ``SDFHx1_ASAP7_75t_L``, 6% more. The average over all
flops, 7.73 mW over 6,973, is 1.11 uW, which mixes the lanes' idle cycles with
the accumulator's toggling data.

A clock sink clocked in every cycle is taken at 1.12 uW of clock network: the
5.74 mW over 5,122 sinks, counting each lane's 786 flops and two banks at the
lanes' 70.3% and the 685 flops and eight lane gates on the trunk in every
cycle. This spreads the trunk, the lane gates and the banks' clock buffers
over the sinks, so it is an upper figure for a leaf.

A group saves its flops' and leaves' power in the cycles in which its parent
clock runs and its own gate stays closed. The parent is the lane's gated clock
(70.3%) for a lane group and the cluster clock for the packer. A gate costs
its ``ICGx1_ASAP7_75t_L``, 1.05 uW while open and 0.38 uW while closed with
its clock running (run cells-1), in the cycles in which its parent runs, and
one more sink on its parent's tree.

Run area-1 counted the cells that leave with the hold multiplexers, on the
netlist of ``make cluster-synth NUM_CORES=4`` from the release 1.1 RTL (run
synth-1, 59,171 cells and 7,075.3 um2 without the banks, as in run
cluster-place-1). For each group in lane 0 and the packer,
scripts/hold_cells.py lists the cells whose every load is a D pin of the
group, with the kit's typical LVT and RVT Liberty files for their area:

::

   python3 scripts/hold_cells.py 1_2_yosys.v 'nc_lane_agu$nc_cluster.g_lane[0].u_lane.u_agu' \
     '^word_buffer' --liberty $LIBERTY_FILES

A gated register that loads from one source takes its data straight, so all
of them leave. The note bits keep one select a bit (taken as an
``AO22x1_ASAP7_75t_L``, 0.131 um2). The word stream counters keep their start
and step logic, and only their hold leg leaves, taken as one select cell of
0.0875 um2 a bit. Each gate adds 0.262 um2.

Estimate
~~~~~~~~

.. list-table:: nc_cluster register groups on the workload, whole run, a cluster (runs duty-1, cells-1, area-1)
   :header-rows: 1
   :widths: 17 9 15 7 7 7 6 7 8 17

   * - group
     - bits
     - enable
     - duty a gate
     - flops saved, mW
     - leaves saved, mW
     - gates, mW
     - net, mW
     - area that leaves, um2
     - gated
   * - FIFO entries, pushed bits
     - 1,568
     - push to the entry
     - 0.63%
     - 1.339
     - 1.224
     - 0.034
     - 2.529
     - 325.7
     - yes, 32 gates
   * - FIFO entries, note bits
     - 832
     - push or note to the entry
     - 1.15%
     - 0.705
     - 0.644
     - 0.034
     - 1.316
     - 340.1
     - yes, 32 gates, select kept
   * - generator's ``word_buffer``
     - 1,024
     - ``raw_word`` into the word
     - 5.07%
     - 0.819
     - 0.748
     - 0.017
     - 1.550
     - 198.2
     - yes, 16 gates
   * - generator's ``fetch_addr``, ``fetch_left``
     - 144
     - ``fetch_start`` or ``row_issue``
     - 11.52%
     - 0.104
     - 0.095
     - 0.009
     - 0.190
     - 12.6
     - yes, 8 gates, select kept
   * - accumulator's ``fire_leak``, ``fire_threshold``
     - 160
     - ``fire_start``
     - 0.004%
     - 0.138
     - 0.126
     - 0.008
     - 0.255
     - 29.2
     - yes, 8 gates
   * - packer's record buffer
     - 273
     - ``gather_valid`` into the entry
     - 0.009%
     - 0.335
     - 0.306
     - 0.010
     - 0.630
     - 59.2
     - yes, 7 gates
   * - packer's ``hold_data``
     - 64
     - ``flight``
     - 0
     - 0.079
     - 0.072
     - 0.001
     - 0.149
     - 12.1
     - yes, 1 gate. No readback runs in the workload.
   * - accumulator's ``fire_addr``
     - 56
     - ``fire_start`` or ``fire_read``
     - 0.13%
     - 0.048
     - 0.044
     - 0.008
     - 0.084
     - 20.3
     - no, 7 bits a lane. It counts, so it cannot share the operands' gate.
   * - generator's walk registers
     - 200
     - ``step``
     - 66.71%
     - 0.009
     - 0.008
     - 0.012
     - 0.005
     -
     - no, set in most cycles (95.37% of the event window)
   * - packer's ``up_kind``, ``up_data``, ``up_addr``
     - 77
     - ``!rst_n``, ``send_spike`` or ``send_readback``
     - 0.20%
     - 0.094
     - 0.086
     - 0.002
     - 0.179
     - 63.5, less a select
     - no, its reset term would come straight from the ``rst_n`` pin, and
       no registered copy of it exists in the cluster
   * - packer's ``hold_bank`` and ``hold_addr``, ``layer``, ``word``,
       ``readback_lane``
     - 9, 6, 7, 3
     - ``granted``, ``fire_seen`` and others
     - under 0.2%
     -
     -
     -
     -
     -
     - no, under 16 bits
   * - forwarding slots, pipeline, pin and spine registers
     -
     - every cycle
     -
     -
     -
     -
     -
     -
     - no, they load in every cycle

The seven gated groups, 104 gates, save an estimated 3.52 mW of flops and
3.21 mW of clock leaves for 0.12 mW of gates, 6.62 mW a cluster on the
workload, 38% of the 17.39 mW outside the memories. In the event window alone
the same groups save 9.04 mW. About 977 um2 of cells leave and 27.3 um2 of
gates come in. The leaf figure is an upper one, as said above, and the data
power of the hold multiplexers that leave is not counted.

Checks and synthesis
~~~~~~~~~~~~~~~~~~~~

Every bench run on the gated RTL printed the same lines and figures as on
release 1.1 (cycles 49,435, throughput 30.26), and the latency probe still
reads 10 cycles in every lane. Sign-off's lock, design, bench, coverage and
mutant checks pass at nc_cluster (run function-2), with every line and branch
covered and 27 of 30 and 17 of 20 mutants caught. Release 1.1's RTL draws
partly other mutants and catches 28 and 17 of them (run function-1). The
design, bench and coverage checks pass at nc_core (run function-3), and so
does the four-state run. The bench passes on the netlist of run synth-2 too,
in all twelve runs from three random starts and from all ones (run
gatesim-1, whose half on the final netlist had no layout to read).

One survivor is new. It inverts the clock at the fire operands' gate in lane
2, so the operands load at the falling edge of the ``fire_start`` cycle
instead of at its end. They take the same head word either way. The only
register that reads them in that cycle is ``spike_mask``, and neither the bank
write nor the packer uses it while ``spike_valid`` is 0, as it is then, so no
port sees the change.

Run synth-2 is ``make cluster-synth NUM_CORES=4`` on the gated RTL.

.. list-table:: nc_cluster synthesis without the banks (runs synth-1 and synth-2)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - estimate of what leaves
   * - cells
     - 59,171
     - 51,484
     -
   * - cell area, um2
     - 7,075.3
     - 6,295.2
     - 977 less 27.3 of gates
   * - flops
     - 6,973
     - 6,973
     -
   * - clock gates (``ICGx1_ASAP7_75t_L``)
     - 8
     - 112
     -
   * - FIFOs of eight lanes, um2
     - 1,645.6
     - 1,027.8
     - 665.8
   * - generators, um2
     - 1,903.1
     - 1,717.2
     - 210.8
   * - accumulators, um2
     - 2,627.2
     - 2,693.4
     - 29.2
   * - packer, um2
     - 341.3
     - 271.3
     - 71.3
   * - clock gates, um2
     - 2.1
     - 29.4
     -

The FIFOs, generators and packer lost within 12% of the estimate. The
accumulators grew by 66.2 um2 where the estimate had 29.2 um2 leave: lane 0's
came out 13.6 um2 smaller and each of lanes 1 to 7 11.4 um2 larger, with the
adders and compares mapped differently. The change to the accumulator touches
only the fire operands' registers, so this is read as the spread of the
timing-driven mapping and was not traced further.

The clusters were not taken through layout, so the power saving, the clock
tree under 112 gates and the timing of the new enables are not measured. A
gate's enable must now arrive before the gate's own clock, which comes earlier
than the leaves' by the delay of the tree below it.

Top
---

In release 1.1 the top's own flops took 5.19 mW on the workload at 980 ps,
typical corner (egress 2.24, ingress 1.80, broadcast 0.86, register port
0.29), and its clock network 3.54 mW, 8.73 mW together (run record "Release
1.1: hold repair and power", section "Power"). Most of these flops are data
registers that load on an enable: buffer entries, head registers, the
broadcast's command copies and the register port's fields. ASAP7 has no flop
with an enable, so each such bit is a ``DFFHQNx1`` behind a hold multiplexer
and takes its clock in every cycle, loaded or not. Release 1.2 puts each of
these groups behind an ``nc_clock_gate`` whose enable is the group's load
condition and takes the hold multiplexers out. Its budget is a saving of at
least 1.0 mW at the top.

A group is gated when it has at least 16 bits and its enable is set in under
half of the workload's cycles. The estimate below was made on the release 1.1
RTL (commit 1fb0942), before the change.

Duty on the workload
~~~~~~~~~~~~~~~~~~~~

``scripts/enable_duty_top.sh`` builds the bench with Verilator together with
``scripts/enable_duty_top.sv``, which binds a counter to each group's enable
inside the top's units, so the bench itself is not touched. It runs the
workload case (``+case=workload +reg_phase_ps=2300 +period_ns=0.98``) and
counts the clock edges at which each enable is set, over the whole run, as
sign-off's power check reads it. Run duty-top-1 counted 49,436 ``clk`` edges
and 4,844 ``reg_clk`` edges, and printed the bench's own FIGURE lines
(49,435 cycles, 30.26 updates a cycle). Buffer entries are counted one by
one, since each has its own write. For the two output registers that the RTL
loads in every cycle (``mesh_out_flit`` and ``reg_rdata``) the enable counted
is the condition under which their value can change: the cycle that sends or
acknowledges, the cycle after it, which clears them again, and reset.

Power and area a group
~~~~~~~~~~~~~~~~~~~~~~

The top's release 1.1 layout holds 4,203 flops of its own: 4,076 on ``clk``
(the 16 segments of 137, chain 16 with 1,882, and two reset synchronizer
flops) and 127 on ``reg_clk`` (chain 17 with 125 and two reset synchronizer
flops). A ``reg_clk`` flop is clocked at 0.098 of the ``clk`` rate and counts
as that share of a ``clk`` flop, which makes 4,088.4. Over this count the
flops' 5.19 mW give 1.269 uW a flop and the clock network's 3.54 mW give
0.866 uW for the clock leaf of a flop. A group with b bits and duty d then
saves b x 1.269 x (1 - d) uW of flop power and b x 0.866 x (1 - d) uW of leaf
power, scaled by 0.098 on ``reg_clk``.

A gate's own power is its ``ICGx1_ASAP7_75t_L`` internal power, which OpenSTA
reads from the typical LVT Liberty (``asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib``)
at the gate's duty, with the top's typical clock slew of 40 ps and 5.76 fF on
the gated clock. At 980 ps it runs from 0.71 uW for a gate that stays closed
to 1.17 uW for one that is open in 86% of the cycles. Each gate also adds its 2.21 fF clock pin to the tree
above it, 1.10 uW switched at 980 ps. The switching of the gated clock itself
is part of the leaf power and is not counted twice.

In the release 1.1 synthesis a bit that holds behind a ``DFFHQNx1`` maps to an
``AO21x1`` and a ``NOR2x1`` (``slot_data``, for one), 0.175 um2 together, and
that is the area that leaves with each gated bit. A group that keeps a select
between two sources loses the same two cells a bit. ``mesh_out_flit`` and
``reg_rdata`` have no hold multiplexer, since they load in every cycle.
``mesh_out_flit`` is counted at the 109 flops that synthesis keeps, because 19
of its 128 bits are always 0.

Run estimate-top-1 is ``scripts/clock_gate_estimate_top.py`` on the duty table
of duty-top-1. It made every figure in the table. Power is in mW and area in
um2. A buffer's duty is the mean of its entries' duties, and a ``reg_clk``
group's duty counts ``reg_clk`` cycles.

.. list-table:: Register groups of the top's units on the workload (runs duty-top-1 and estimate-top-1)
   :header-rows: 1
   :widths: 22 7 17 6 6 6 6 6 6 18

   * - group
     - bits
     - enable
     - duty, %
     - flop power saved
     - leaf power saved
     - gate power
     - net saving
     - cell area that leaves
     - gated
   * - ingress: ``backlog_*``
     - 3 x 116
     - ``flit_valid``, channel 0, room, write pointer
     - 0.17
     - 0.441
     - 0.301
     - 0.005
     - 0.736
     - 60.9
     - yes
   * - ingress: ``stage_*``
     - 117
     - ``stage_load``
     - 40.24
     - 0.089
     - 0.061
     - 0.002
     - 0.147
     - 20.5
     - yes
   * - ingress: ``word0``
     - 58
     - ``pop_word``, ``read_pending``
     - 1.04
     - 0.073
     - 0.050
     - 0.002
     - 0.121
     - 10.1
     - yes
   * - ingress: ``word1``
     - 58
     - ``pop_word``, ``read_pending``
     - 1.03
     - 0.073
     - 0.050
     - 0.002
     - 0.121
     - 10.1
     - yes
   * - ingress: ``event_fire``, ``event_op``
     - 29
     - ``take_word`` or ``bypass``
     - 2.08
     - 0.036
     - 0.025
     - 0.002
     - 0.059
     - 5.1
     - yes
   * - ingress: ``spare_*``
     - 7 x 79
     - ``flit_valid``, channel 1, room, write pointer
     - 2.01
     - 0.688
     - 0.469
     - 0.013
     - 1.144
     - 96.8
     - yes
   * - ingress: ``load_*``
     - 79
     - ``load_load``
     - 85.92
     - 0.014
     - 0.010
     - 0.002
     - 0.021
     - 13.8
     - no, enable set in 85.9% of cycles
   * - ingress: ``flit_vc``, ``flit_type``, ``flit_count``, ``flit_body``
     - 120
     - none, would be ``mesh_in_valid``
     - 14.62
     - 0.130
     - 0.089
     - 0.002
     - 0.217
     - 0.0
     - no, loads every cycle, and its only enable would come straight from a core input port
   * - broadcast: ``pending_fire``, ``pending_op``, ``pending_params``
     - 30
     - ``lookup``
     - 2.08
     - 0.037
     - 0.025
     - 0.002
     - 0.061
     - 5.2
     - yes
   * - broadcast: ``params_hold``
     - 27
     - ``pending_valid`` and ``pending_params``
     - 0.00
     - 0.034
     - 0.023
     - 0.002
     - 0.056
     - 4.7
     - yes
   * - broadcast: ``access_read_data``
     - 28
     - ``access_pending``
     - 0.01
     - 0.036
     - 0.024
     - 0.002
     - 0.058
     - 4.9
     - yes
   * - broadcast: ``waiting_*``
     - 2 x 80
     - ``push``, room, write pointer
     - 1.04
     - 0.201
     - 0.137
     - 0.004
     - 0.334
     - 28.0
     - yes
   * - broadcast: ``head_*``
     - 80
     - ``head_load``
     - 32.43
     - 0.069
     - 0.047
     - 0.002
     - 0.113
     - 14.0
     - yes
   * - broadcast: ``cmd_kind``, ``cmd_lane``, ``cmd_addr``, ``cmd_data``
     - 4 x 78
     - ``send[c]``
     - 5.60
     - 0.374
     - 0.255
     - 0.007
     - 0.622
     - 54.6
     - yes
   * - egress: ``slot_kind``, ``slot_addr``, ``slot_data``
     - 16 x 77
     - ``up_valid[c]``, write pointer
     - 0.02
     - 1.564
     - 1.067
     - 0.029
     - 2.601
     - 215.6
     - yes
   * - egress: ``stage_data``
     - 64
     - ``grant_valid``
     - 0.26
     - 0.081
     - 0.055
     - 0.002
     - 0.134
     - 11.2
     - yes
   * - egress: ``word``
     - 4 x 64
     - ``read_pending``, write pointer
     - 0.06
     - 0.325
     - 0.222
     - 0.007
     - 0.539
     - 44.8
     - yes
   * - egress: ``mesh_out_flit``
     - 109
     - reset, ``send`` or ``mesh_out_valid``
     - 0.26
     - 0.138
     - 0.094
     - 0.002
     - 0.230
     - 0.0
     - yes
   * - register port (``reg_clk``): ``host_we``, ``host_addr``, ``host_wdata``
     - 43
     - none, would be ``reg_req``
     - 1.63
     - 0.005
     - 0.004
     - 0.000
     - 0.009
     - 0.0
     - no, loads every cycle, and its only enable would come straight from a core input port
   * - register port (``reg_clk``): ``hold_we``, ``hold_addr``, ``hold_wdata``
     - 43
     - ``start``
     - 0.31
     - 0.005
     - 0.004
     - 0.000
     - 0.009
     - 7.5
     - yes
   * - register port (``reg_clk``): ``reg_rdata``
     - 32
     - reset, acknowledge or ``reg_ack``
     - 0.62
     - 0.004
     - 0.003
     - 0.000
     - 0.006
     - 0.0
     - yes
   * - register port: ``access_we``, ``access_addr``, ``access_wdata``
     - 43
     - IDLE and ``request_seen`` and ``running``
     - 0.03
     - 0.055
     - 0.037
     - 0.002
     - 0.090
     - 7.5
     - yes
   * - register port: ``access_write``, ``access_index``, ``access_write_data``
     - 35
     - DECODE
     - 0.03
     - 0.044
     - 0.030
     - 0.002
     - 0.073
     - 6.1
     - yes
   * - register port: ``read_hold``
     - 32
     - DECODE done or TABLE done
     - 0.03
     - 0.041
     - 0.028
     - 0.002
     - 0.066
     - 5.6
     - yes
   * - register port: ``dropped``
     - 16
     - reset, clear or count
     - 0.00
     - 0.020
     - 0.014
     - 0.002
     - 0.032
     - 2.8
     - yes

The 52 gates cover 3,662 flops and save an estimated 7.35 mW of the 8.73 mW
(4.43 mW of flop power and 3.02 mW of leaf power, less 0.09 mW in the gates),
and 616 um2 of hold multiplexers leave. The egress's cluster buffers alone
save 2.60 mW, since they load on 8 of 49,436 cycles each. The ingress's
channel 1 head is the only group with an enable that is set in half of the
cycles or more. It loads whenever it is empty, which on this workload is most
of the time.

Two port registers load every cycle, the ingress's flit register and the
register port's ``host_*``. Their only enable would be the port's own valid
(``mesh_in_valid``, ``reg_req``), straight from a core input port. Such an
input arrives late in the cycle (at 38% of the period on the mesh side) for a
gate that sees the clock ahead of the flops, so they are left as they are. The EVENTS and SPIKES counters and the control
registers also load every cycle and stay ungated.

What the estimate leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leaf figure spreads the whole clock network over the flops, but the
trunk to the gates, the clusters' clock pins and the memories' clock pins
keep toggling, so the leaf saving is an upper bound. The flop figure is a
mean that includes data switching, which is small in these groups because
they load so rarely. The estimate has not been checked by a layout run or by
sign-off's power check on a gated netlist. Each enable now has to reach its
gate ahead of the flops' clock. All of them come from registers of the top
or of the clusters, but the egress's entries take ``up_valid`` from the
clusters across the strip, and that path is the one to watch in the next
layout run.

Synthesis of the change
~~~~~~~~~~~~~~~~~~~~~~~

``make core-synth`` gave these counts for the top on release 1.1 (run
synth-top-1) and on the gated RTL (run synth-top-2). Areas are those of
Yosys's statistics at the slow corner, in um2, with the clusters as black
boxes and the memories included.

.. list-table:: Top synthesis before and after gating (runs synth-top-1 and synth-top-2)
   :header-rows: 1

   * - figure
     - release 1.1
     - gated
   * - cells
     - 21,433
     - 13,633
   * - flops (``DFFHQNx1``)
     - 4,196
     - 4,190
   * - clock gates (``ICGx1``)
     - 0
     - 52, 13.6 um2
   * - area of the top
     - 3,269.9
     - 2,576.6
   * - ingress area
     - 940.6
     - 702.6
   * - broadcast area
     - 424.0
     - 294.3
   * - egress area
     - 1,174.0
     - 860.0
   * - register port area
     - 188.2
     - 162.9

Logic of 707.0 um2 left the four units, against 616 um2 estimated, and the
gates added 13.6 um2. The six flops fewer are copies of the backlog, spare and
waiting write pointers, which Yosys made when it read those arrays as
memories. Each entry now has registers of its own, so no copy is made.

Both levels together
--------------------

The two changes were merged and checked together, with the bench and its
cases as released:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - release 1.1
     - release 1.2
   * - bench, twelve runs
     - pass at both levels
     - pass at both levels (runs function-core-1 and function-cluster-1)
   * - workload figures
     - 49,435 cycles, load 13,988 cycles, window 14,149 to 48,039 ns, 30.26
       updates a cycle
     - the same
   * - latency probe
     - worst lane 10 cycles
     - worst lane 10 cycles
   * - four-state run
     - pass
     - pass
   * - coverage, nc_core
     - 99.3% of lines, 99.0% of branches
     - 99.6% of lines, 99.2% of branches (function-core-1)
   * - coverage, nc_cluster
     - 100% of lines and branches
     - 100% of lines and branches (function-cluster-1)
   * - mutants, nc_cluster (bar 26 of 30, 14 of 20)
     - 28 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - mutants, nc_core (same bars)
     - 25 of 30, 18 of 20
     - 27 of 30, 17 of 20

At nc_core the bar is now met, but not by a better test. The draw comes from
the text of each expression, and the gated RTL moved it: release 1.1's
survivors 5 (the guard on a write to the full issue queue) and 11 (a lane
gate's enable stuck at 1) are no longer drawn and would still survive, while
its survivors 1, 3, 28 and 105 are drawn again as 1, 2, 29 and 105 and
survive. One control survivor is new, 93: ``state == DECODE`` inverted in the
register port's ``register_read``, so that ``read_hold`` takes the register's
value in every cycle until the acknowledge rather than once. The bench reads
counters and status only while they stand still, so no port shows it. The
same mutant survives on release 1.1's RTL, where it was not drawn. The
pending rows of both revisions' mutant bars were removed, since nothing
fails under them.

On the cluster of the trial (run record "Release 1.2: cluster trial"), the
bench passes on the synthesized and the final netlist in all twelve runs from
every start (run gatesim12-1, ``signoff run --only gatesim`` at nc_cluster,
24 of 24), and the scan shift simulation passes through its four chains of
1,743 and 1,744 flops (run scan12-1, ``bash tests/scan/run.sh cluster``). The
top was not laid out, so neither was run at nc_core.
