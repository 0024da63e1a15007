Plan of nc_core
===============

nc_core is built as a shared top and four identical clusters, nc_cluster,
each hardened once and placed four times as u_cluster0 to u_cluster3. A
cluster holds eight lanes (``LANES`` in nc_pkg). A lane owns one weight bank
and one state bank and retires one nonzero weight a cycle, so the core peaks
at 32 updates a cycle. What is seen at the core's ports and registers is in
the interface page. This page gives the inside.

Cluster interface
-----------------

The cluster's pins all sit on its south edge. Every input is registered at
the pins and every output leaves from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, already synchronized by the top
   * - ``test_mode``, ``scan_en``
     - in
     - scan controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four scan chains
   * - ``cmd_valid``
     - in
     - a command is on the bus
   * - ``cmd_kind[2:0]``
     - in
     - 0 event, 1 fire, 2 weight load, 3 state load, 4 weight readback,
       5 state readback
   * - ``cmd_lane[2:0]``
     - in
     - target lane of a load or readback
   * - ``cmd_addr[7:0]``
     - in
     - bank word of a load or readback
   * - ``cmd_data[63:0]``
     - in
     - operands, below
   * - ``cmd_credit``
     - out
     - one-cycle pulse: every lane has freed one FIFO entry
   * - ``up_valid``
     - out
     - a record is on the upward bus
   * - ``up_kind``
     - out
     - 0 spike record, 1 readback
   * - ``up_data[63:0]``
     - out
     - spike record or readback word
   * - ``up_addr[11:0]``
     - out
     - readback: bank ``[11]`` (0 weight, 1 state), lane ``[10:8]``, word
       ``[7:0]``; 0 for spike records
   * - ``up_credit``
     - in
     - one-cycle pulse: the top has freed one entry of this cluster's upward
       buffer
   * - ``idle``
     - out
     - no command anywhere in the cluster, and no record waiting

.. list-table:: Command operands on ``cmd_data``
   :header-rows: 1

   * - kind
     - fields
   * - event
     - row-pointer index ``[7:0]``, payload ``[15:8]``, state base word
       ``[22:16]``
   * - fire
     - state base word ``[6:0]``, last word ``[13:7]``, leak ``[17:14]``,
       threshold ``[33:18]``, layer ``[39:34]``
   * - loads
     - the data word
   * - readback
     - unused, 0

.. list-table:: Spike record on ``up_data``
   :header-rows: 1

   * - bits
     - field
   * - ``[63:45]``
     - 0
   * - ``[44:39]``
     - layer
   * - ``[38:32]``
     - state word
   * - ``[31:0]``
     - spike mask, lane l in ``[4l+3:4l]``

Flow control
~~~~~~~~~~~~

Every command enters every lane's four-entry FIFO, a load or readback too.
A lane that a load or readback does not name pops that entry at once. The top
keeps one credit counter for each cluster, four after reset, and spends one
for each command it sends. The cluster returns a ``cmd_credit`` pulse each
time the slowest lane frees an entry. The top sends a fire only when all four
counters are full and all four ``idle`` outputs are 1. ``idle`` and
``cmd_credit`` leave the cluster through the same number of registers, and
``idle`` falls no later than the credit of the command that makes the cluster
busy, so a credit never comes back ahead of the busy state.

The upward bus uses credits the other way. The cluster holds four credits for
its buffer at the top, spends one for each record, and gets one back with each
``up_credit`` pulse.

Data flow
---------

A channel 0 flit is registered at the router band in cycle 0 and lands in a
four-flit staging buffer in flops. A staged flit moves into the event queue
(two events or one fire command a word) once all of it fits, and its credit
returns after the write, so fire commands keep their place among events. When
the queue and the staging buffer are both empty, an event bypasses them.
Channel 1 flits wait in their own eight-flit staging buffer, which covers the
credit round trip.

The broadcast reads the layer's integration entry for each event, drops the
event if the layer is not valid or the input is at or past the input count,
and otherwise turns it into a command that carries the row-pointer index, the
payload and the layer's state base. It drives one registered command bus to
each cluster. The cluster registers the bus at its pins and again in a spine
register that feeds all eight lanes in the same cycle.

Each lane executes its commands in order. The address generator reads the row
pointer, then the row's words, and decodes one pair a cycle. The accumulator
adds payload times weight into the addressed potential. A fire walks the
layer's state window, one word a cycle in every lane at once, and the spike
packer turns the eight lanes' four-bit masks into one 32-bit record a word.
The egress buffers the clusters' records, four a cluster, writes them into the
spike buffer in round-robin order, and builds egress flits from it.

The register port lives in the ``reg_clk`` domain and crosses each access into
``clk`` with a four-phase level handshake and held data.

Sizes and margins
-----------------

Timing
~~~~~~

At the SS corner with 30 ps of setup uncertainty and 5% OCV, a 980 ps cycle
leaves about 905 ps for logic. A bank read costs 218 ps plus the 10% derate of
its typical-only view, and its input setup is 55 ps, so read data is
registered before any real logic and bank inputs come from flops or a shallow
mux. The tight loops are the generator's step and the accumulator's add and
forward. Every other path is kept to about 750 ps of placed delay, so that the
raise to 943 ps touches few paths.

Latency
~~~~~~~

With nothing else in flight, a channel 0 flit registered at the band in cycle
0 reaches the first decoded pair of the farthest lane in cycle 10:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - flit registered at the band
   * - 1
     - unpack and bypass
   * - 2, 3
     - descriptor read
   * - 4
     - broadcast register
   * - 5
     - cluster input register
   * - 6
     - spine register
   * - 7, 8
     - FIFO write and row-pointer read
   * - 9
     - word read
   * - 10
     - pair decode

That leaves two cycles of the 12 that the specification allows.

Area and outline
~~~~~~~~~~~~~~~~

A cluster's eight weight banks (16.72 by 42.0 um) and eight state banks (8.36
by 33.6 um) cover 7,865 um2. With about 3,200 um2 of logic, the estimate
before synthesis, a starting utilization of 52% gives a core of about 21,300
um2. Four lanes stacked in a column take 4 x (42.0 + 33.6) = 302.4 um, so the
cluster core is about 70 um wide and 306 um tall. The channel between the two
columns is 36.6 um wide beside the weight banks and 53.3 um beside the state
banks.

Four clusters side by side with 10 um between them, and a strip of about 40 um
for the top below them, give a block of about 324 by 356 um (aspect 1.10,
against the specification's 1.2).

Power and IR drop
~~~~~~~~~~~~~~~~~

The specification's 3% static drop on each rail is split 1.0% inside a
cluster and 2.0% at the top, because the drops add. The memory power estimates
for IR are 1.1 mW a weight bank, 1.6 mW a state bank and 0.7 mW a top memory,
so a cluster's memories take 8 x (1.1 + 1.6) = 21.6 mW and the top's three
take 2.1 mW. At the top, each cluster is drawn at its M6 supply pins with its
own measured power, memories and logic together, since a timing abstract
carries no power.

Floorplan
---------

The four clusters stand side by side in one row, each a column about 70 um
wide and 306 um tall with its pins on its south edge. Below them, a strip
about 40 um tall holds the top. The router band is in the middle of the south
edge, ingress pins in its west half and egress pins in its east half, with
``clk`` and ``rst_n`` between them. The event queue and the descriptor table
sit west of the band and the spike buffer east of it, beside the band and not
in front of it. The broadcast sits in the middle of the strip, under the gap
between clusters 1 and 2. The register port sits at the strip's west end, by
its pins. Every cluster faces the strip the same way, so the outer clusters
differ from the inner ones only in wire length from the band.

Inside a cluster, lanes 0 to 3 stack up the west edge and lanes 4 to 7 up the
east edge. Each lane's weight bank and state bank stand one above the other,
flush with the edge, with their pins facing the middle (west column MY, east
column R0). Each lane's logic sits in the channel beside its own banks, and
the spine runs up the middle. The cluster's input register, spike packer and
upward bus sit at the south edge.

Clusters route on M1 to M6 and the top on M1 to M7. The top's grid is on M8
and M9 and reaches the clusters' M6 supply pins through M7.

Clocking and resets
-------------------

``clk`` enters in the middle of the band. Its tree reaches the four clusters'
clock pins and the top's registers, balanced against the cluster's insertion
delay from its abstract. Each lane has one clock gate below the cluster's
trunk. ``reg_clk`` clocks only the register port's own side.

Each reset is asserted asynchronously and released through a two-stage
synchronizer, the only asynchronous-reset flops in the design, which
``test_mode`` bypasses. Every other register takes a synchronous reset from
its domain's synchronizer, because no ASAP7 scan flop has an asynchronous
reset. Every clock gate is held open while its domain is in reset, so the
registers behind it see the reset. ``rst_n`` must stay low for at least 16
``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles.

Scan
----

Every flop is a scan flop, and the chains are stitched by location after
placement. A cluster has four chains. The top has two of its own, one for each
clock domain, and its ``scan_in`` and ``scan_out`` reach the sixteen cluster
chains and its own two. Clock gates take ``scan_en`` on their test enable. In
shift mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1.
