Interface of nc_core
====================

nc_core is the sparse neuron-update core. It takes spike events and load
commands from the event mesh, keeps the weights and membrane potentials of up
to 32 layers, and sends the output spikes of each fire phase and the results
of readback requests back to the mesh. This page gives everything that is seen
at its ports and registers. You can build a bus model or a scoreboard from it
without reading the RTL.

All bit fields are given as ``[msb:lsb]``. Fields marked reserved are sent as
0 by the core, and must be sent as 0 to the core.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 980 ps (1.02 GHz), 943 ps after the raise
   * - ``rst_n``
     - in
     - async
     - core reset, active low, at least 16 ``clk`` cycles
   * - ``mesh_in_valid``
     - in
     - ``clk``
     - a flit is on ``mesh_in_flit`` in this cycle
   * - ``mesh_in_vc``
     - in
     - ``clk``
     - virtual channel of the flit (0 events and fire, 1 loads and readback)
   * - ``mesh_in_flit[127:0]``
     - in
     - ``clk``
     - ingress flit
   * - ``mesh_in_credit[1:0]``
     - out
     - ``clk``
     - one-cycle pulse on bit v returns one flit buffer of channel v
   * - ``mesh_out_valid``
     - out
     - ``clk``
     - a flit is on ``mesh_out_flit`` in this cycle
   * - ``mesh_out_flit[127:0]``
     - out
     - ``clk``
     - egress flit
   * - ``mesh_out_credit``
     - in
     - ``clk``
     - one-cycle pulse from the router returns one egress flit buffer
   * - ``reg_clk``
     - in
     -
     - register clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - async
     - register port reset, active low, at least 4 ``reg_clk`` cycles
   * - ``reg_req``
     - in
     - ``reg_clk``
     - access request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - ``reg_clk``
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr[15:0]``
     - in
     - ``reg_clk``
     - byte address, held with ``reg_req``
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - one-cycle pulse that ends an access
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - read data, valid in the cycle of ``reg_ack``, 0 otherwise
   * - ``test_mode``
     - in
     - static
     - 1 in scan test, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - ``clk``
     - 1 while scan chains shift
   * - ``scan_in[17:0]``
     - in
     - ``clk``
     - chain inputs, ``[15:0]`` to the clusters (four each, cluster c on
       ``[4c+3:4c]``), ``[16]`` the top's ``clk`` chain, ``[17]`` the top's
       ``reg_clk`` chain
   * - ``scan_out[17:0]``
     - out
     - ``clk``
     - chain outputs, in the same order

Every output is driven from a register. Every input is registered at the
core's edge before it is used, except ``rst_n``, ``reg_rst_n`` and
``test_mode``.

Mesh ingress
------------

The router sends a flit by raising ``mesh_in_valid`` for one cycle with
``mesh_in_vc`` and ``mesh_in_flit``. It may send on channel v only while it
holds a credit of channel v, and spends one credit a flit. Channel 0 has four
flit buffers and channel 1 has eight. The core returns one credit pulse on
``mesh_in_credit[v]`` for each buffer that it frees. A flit that arrives
without a credit is lost, and the core does not detect it.

Every flit carries a 16-bit header in ``[127:112]``. Its type is in
``[127:124]``.

.. list-table:: Ingress flit types
   :header-rows: 1
   :widths: 10 10 80

   * - type
     - channel
     - content
   * - 1
     - 0
     - events: count in ``[114:112]`` (1 to 4), event k in
       ``[28k+27:28k]``
   * - 2
     - 0
     - fire command: layer in ``[5:0]``
   * - 4
     - 1
     - weight load: data ``[63:0]``, word ``[71:64]``, lane ``[74:72]``,
       cluster ``[76:75]``
   * - 5
     - 1
     - state load: data ``[63:0]``, word ``[70:64]``, lane ``[74:72]``,
       cluster ``[76:75]``
   * - 6
     - 1
     - weight readback: word ``[71:64]``, lane ``[74:72]``,
       cluster ``[76:75]``
   * - 7
     - 1
     - state readback: word ``[70:64]``, lane ``[74:72]``,
       cluster ``[76:75]``

A flit of another type, a type on the wrong channel, or an event flit with a
count of 0 or more than 4 is dropped whole. Its credit is returned, and the
error bit of the channel it arrived on is set (bit 2 for channel 0, bit 3 for
channel 1). The events of a dropped flit are not counted in DROPPED.

An event is 28 bits:

.. list-table:: Event
   :header-rows: 1

   * - bits
     - field
   * - ``[27:22]``
     - layer
   * - ``[21:8]``
     - input neuron
   * - ``[7:0]``
     - payload, signed INT8

The core ignores every ingress bit that these tables do not list.

Mesh egress
-----------

The core sends a flit by raising ``mesh_out_valid`` for one cycle. It sends
only while its credit counter is above zero, and each flit takes one credit.
The counter is 0 when the core leaves reset, and counts the router's
``mesh_out_credit`` pulses (at most 255 outstanding).

.. list-table:: Egress flit header ``[127:112]``
   :header-rows: 1

   * - bits
     - field
   * - ``[127:124]``
     - type: 8 spike records, 9 readback
   * - ``[123:122]``
     - source cluster (of record 0, or of the readback)
   * - ``[121:114]``
     - reserved
   * - ``[113:112]``
     - record count: 1 or 2 for spike flits, 1 for readback

A spike flit holds record 0 in ``[55:0]`` and record 1 in ``[111:56]``.
Record 1 is all zeros when the count is 1.

.. list-table:: Spike record (56 bits)
   :header-rows: 1

   * - bits
     - field
   * - ``[55:47]``
     - reserved
   * - ``[46:41]``
     - layer of the fire command
   * - ``[40:39]``
     - cluster
   * - ``[38:32]``
     - state word
   * - ``[31:0]``
     - spike mask, lane l's four neurons in ``[4l+3:4l]``, slot s in bit
       ``4l+s``

A record is sent only for a word in which at least one neuron fired.

.. list-table:: Readback flit
   :header-rows: 1

   * - bits
     - field
   * - ``[127:112]``
     - header, type 9, count 1
   * - ``[111:78]``
     - reserved
   * - ``[77]``
     - bank: 0 weight, 1 state
   * - ``[76:75]``
     - cluster
   * - ``[74:72]``
     - lane
   * - ``[71:64]``
     - word (a state word uses ``[70:64]``, and ``[71]`` is 0)
   * - ``[63:0]``
     - data

Banks and their formats
-----------------------

Each of the 32 lanes (cluster c, lane l) owns a weight bank of 256 words of
64 bits and a state bank of 128 words of 64 bits.

State bank
~~~~~~~~~~

A state word holds four signed INT16 potentials. Lane neuron n is in word
``base + (n >> 2)`` (modulo 128), slot ``n mod 4``, bits
``[16s+15:16s]``, where base is the layer's state base word.

Weight bank
~~~~~~~~~~~

The weight bank holds the row pointers from word 0 upwards, two a word, and
the rows after them. Row pointer i is in word ``i >> 1``, in ``[31:0]`` for
even i and ``[63:32]`` for odd i.

.. list-table:: Row pointer (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - ``[31:28]``
     - reserved
   * - ``[27:16]``
     - pair count P, 0 for an empty row
   * - ``[15:11]``
     - reserved
   * - ``[10:8]``
     - first pair
   * - ``[7:0]``
     - first word

A row is P consecutive pairs, starting at the first pair of the first word.
Pair 7 of word w is followed by pair 0 of word w + 1. A row must not run past
word 255. A word holds eight
pairs, pair k in bits ``[8k+7:8k]``, each with a signed 4-bit weight in
``[8k+7:8k+4]`` and a 4-bit zero run in ``[8k+3:8k]``.

The lane walks a row with a neuron index n that starts at 0:

- a pair with weight w != 0 and run r adds r to n, updates neuron n, then
  adds 1 to n
- a pair with weight 0 and run r adds r to n, and updates nothing (a filler,
  used for runs over 15)

n is 9 bits and wraps at 512.

Layer descriptor table
~~~~~~~~~~~~~~~~~~~~~~

The table holds 64 entries of 28 bits, two for each of 32 layers. Layer L
uses entry 2L (integration) and 2L+1 (fire).

.. list-table:: Integration entry (2L)
   :header-rows: 1

   * - bits
     - field
   * - ``[27:24]``
     - reserved
   * - ``[23:17]``
     - state base word
   * - ``[16:9]``
     - input count
   * - ``[8:1]``
     - row-pointer base
   * - ``[0]``
     - valid

.. list-table:: Fire entry (2L+1)
   :header-rows: 1

   * - bits
     - field
   * - ``[27]``
     - reserved
   * - ``[26:11]``
     - threshold, signed INT16
   * - ``[10:7]``
     - leak shift
   * - ``[6:0]``
     - last word of the state window

The table is not reset. You must write every entry of a layer before you send
its events.

Operations
----------

Event
~~~~~

An event for layer L (only layers 0 to 31 exist, so layer bits ``[5]`` must
be 0) with input neuron i and payload p is dropped when entry 2L is not
valid, when ``[5]`` of the layer is set, or when i is at or past the input
count. A dropped event sets bit 0 (invalid layer) or bit 1 (input past count)
of the error register and increments the dropped-event counter. Otherwise
every lane of every cluster walks row pointer ``(rp_base + i) mod 256`` of its
own weight bank, and for each nonzero pair sets potential n to
``sat16(v + p * w)``, where sat16 limits to -32768 and 32767.

Events take effect in the order in which they arrive on channel 0. Updates of
one neuron from successive events are added in that order, and the result is
the same as if each event finished before the next started. The events of
one flit take effect in order, event 0 first.

Fire
~~~~

A fire command for layer L waits until every event and every channel 1 command
that the broadcast issued before it has finished in every lane. Then, in every
lane, for each word w from the layer's state base to its last word
(``last - base`` modulo 128, plus 1 words, so base = last gives one word and
last = base - 1 gives 128), and for each slot s:

- the leaked potential u is formed from v and the layer's leak
- if ``u >= threshold`` (signed), the neuron fires: its mask bit is set and
  its potential becomes 0
- otherwise the potential becomes u

For leaks 1 to 14, ``u = v - (v >>> leak)`` with an arithmetic shift, and a
leak of 0 sets u to 0. A leak of 15 differs between the steppings, which the
ID register tells apart:

.. list-table:: Leaked potential at a leak of 15
   :header-rows: 1

   * - stepping
     - ID
     - u
   * - release 1.2 (980 ps and 943 ps revisions)
     - 0x4E43_0100
     - ``v - (v >>> 15)``, which is v for ``v >= 0`` and v + 1 for ``v < 0``
   * - release 1.3
     - 0x4E43_0101
     - v (the potential is kept)

A fire for a layer whose integration entry is not valid is dropped and sets
bit 0 of the error register.

One spike record goes out for each cluster and word with at least one spike.
Records of one cluster leave in the order of their fires, and within a fire
in window order from the base word. Records of different clusters may
interleave in any order.

Loads and readback
~~~~~~~~~~~~~~~~~~

A weight load or state load writes its 64-bit word into the named bank. A
readback returns one readback flit with the word's content. Readbacks of one
lane return in the order of their requests. The order between readbacks of
different lanes or clusters is free. Channel 1
commands take effect in their arrival order, and in order with every channel
0 command that the core has started before them. The two channels are served
round robin at the broadcast, so neither starves the other. A fire waits for
every command issued before it to finish, and no command of either channel
starts while a selected fire waits. A channel 1 command is ordered against
channel 0 when its credit returns. An event or fire sent after that credit
follows it, and one sent before it may take effect first, however early the
channel 1 command arrived. You must not load a word that an event or fire in
flight may read or write, whatever its layer.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Each lane retires one pair a cycle, so one nonzero weight a cycle. Back to
back, an event whose row has P pairs keeps a lane busy for P cycles plus at
most one, and an event finishes when its slowest lane has finished. For rows
of fewer than four pairs, a lane's four-entry command FIFO and its credit loop
limit it to four events every 10 + P cycles. A channel 0 flit accepted at
ingress reaches the first decoded weight in every lane of all four clusters
within 12 ``clk`` cycles, when nothing else is in flight.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - resource
     - outcome
   * - weight bank port
     - shared by the row walk, weight loads and weight readback. Each lane
       executes its commands in order, so a load or readback waits for the
       events ahead of it, and the walk of later events waits for the load.
   * - state bank ports
     - the accumulator reads and writes one neuron's slot under the write
       mask. A state load, a state readback or a fire waits in the lane until
       every earlier update has been written.
   * - one neuron, consecutive updates
     - the later update reads the earlier one's sum, however close they are.
   * - descriptor table
     - a register access and an event lookup in the same cycle: the register
       access goes first, and the lookup follows in the next cycle. An event
       uses the entry as it stands at its lookup. The order of a register
       write against events already in the core is free.
   * - egress, between clusters
     - round robin among the four clusters, one spike record a cycle, and a
       readback in two cycles. A spike flit carries one record when no
       second record is in the spike buffer at the moment it is built.
   * - egress, spikes and readback
     - in the order in which records reach the egress buffer. A readback
       never shares a flit with spikes.
   * - channel 0 and channel 1
     - round robin at the broadcast, as above.

Register port
-------------

The port runs on ``reg_clk``. You start an access by raising ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata``, and hold all four until
``reg_ack`` is 1 for one cycle. ``reg_rdata`` is valid in that cycle. You may
start the next access in the cycle after the acknowledge, and ``reg_req``
may stay high from one access into the next. Each access crosses
into ``clk`` and back, so it takes about 6 ``reg_clk`` cycles.

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 12 8 66

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ID
     - RO
     - 0x4E43_0100 in release 1.2, 0x4E43_0101 in release 1.3
   * - 0x0004
     - STATUS
     - RO
     - ``[0]`` core idle (no command queued or in flight, every cluster
       credit back, no record waiting at egress), ``[1]`` channel 0 path
       empty (staging, queue and lookup), ``[2]`` channel 1 buffer empty
   * - 0x0008
     - ERROR
     - RW1C
     - ``[0]`` invalid layer, ``[1]`` input past count, ``[2]`` bad channel
       0 flit, ``[3]`` bad channel 1 flit
   * - 0x000C
     - DROPPED
     - RO, any write clears
     - events dropped, 16 bits, stops at 0xFFFF
   * - 0x0010
     - EVENTS
     - RO, any write clears
     - events issued to the lanes, 32 bits, wraps
   * - 0x0014
     - SPIKES
     - RO, any write clears
     - spike records sent, 32 bits, wraps
   * - 0x0400 to 0x04FC
     - TABLE
     - RW
     - descriptor table entry ``(addr - 0x400) / 4`` in ``[27:0]``.
       ``[31:28]`` are ignored and read as 0.

Bits that the table does not list read as 0. A read of any other address
returns 0, and a write there is acknowledged and has no effect.
``reg_addr[1:0]`` is ignored, and ``reg_rdata`` is 0 in the acknowledge of a
write. A counter that is cleared in the cycle of an increment keeps that
increment, and an error bit set in the cycle of its clearing write stays set.
An invalid layer takes precedence over an input past the count. A fire for an
invalid layer sets ERROR bit 0 and is not counted in DROPPED.

An access to any register other than TABLE is carried out at a fixed ``clk``
edge, counted from the ``reg_clk`` edge that passes the request to ``clk``.
That is the second rising ``reg_clk`` edge at which ``reg_req`` is high, or a
later one while the core is held as described under Resets or the previous
acknowledge is still on its way back.

.. list-table:: Register access timing
   :header-rows: 1
   :widths: 34 66

   * - rising ``clk`` edge after the request is passed
     - register port
   * - first and second
     - the request passes the two-flop synchronizer
   * - third
     - the access is decoded
   * - fourth
     - a read takes the register's value, and a write takes effect

A read returns the value that the register holds just before the fourth edge,
and ``reg_rdata`` keeps it however the register changes before ``reg_ack``. A
count or error flag that changes at a later edge shows only in the next read.
STATUS covers every flit sampled on ``mesh_in_valid`` at least three ``clk``
edges before the edge at which the read takes effect. When the lower 16 bits
of EVENTS or SPIKES wrapped at the third edge, a read of that counter takes
its value at the fifth, once the carry has reached the upper half. In silicon
the synchronizer can add one ``clk`` cycle when the edges of the two clocks
fall close together.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Each is asserted asynchronously and released through a two-stage
synchronizer in its own domain. ``rst_n`` is also synchronized into
``reg_clk``, and ``reg_rst_n`` into ``clk``.

While ``rst_n`` is low, and until the core returns its first credits:

- no credit is returned, and ``mesh_out_valid`` stays 0
- a register access is held and not acknowledged

``mesh_in_valid`` and ``mesh_out_credit`` are ignored while ``rst_n`` is low
and until two cycles before the core returns its first credits.

An access that the ``clk`` side finished before ``rst_n`` fell can still be
acknowledged up to two ``reg_clk`` cycles and one ``clk`` cycle after the
fall, and one ``reg_clk`` cycle more in silicon when the synchronizer resolves
late, because the ``reg_clk`` side learns of the reset only through its
synchronizer.

rst_n must also reset the router's ports that face this core, so that both
sides of each credit counter start together. 16 ``clk`` cycles after
``rst_n`` rises, the core sends four pulses on ``mesh_in_credit[0]`` and
eight on ``mesh_in_credit[1]``, one a cycle on each bit, and from the first
pulse on it accepts flits and counts ``mesh_out_credit``. The
router must send its first ``mesh_out_credit`` pulse no earlier than 16
cycles after ``rst_n`` rises.

A reset of the ``clk`` domain clears the potentials of no lane, because the
banks are not reset, but every queue, every command in flight, every record
waiting at egress and the counters are lost. The descriptor table keeps its
content.

A register access that ``rst_n`` interrupts is carried out after the reset
ends and acknowledged once. If the ``clk`` side had already carried it out
before the reset, it is carried out again, which gives the same result,
because the reset has cleared the counters and the error flags and a table
write repeats the same value. An access that has been acknowledged is never
carried out again. An access that ``reg_rst_n`` interrupts is not
acknowledged, and may or may not have taken effect. A request still held when
``reg_rst_n`` ends is taken as a new access. After either reset, the ``clk``
side of the crossing takes no request until it has seen the ``reg_clk``
side's request low.

``reg_rst_n`` alone leaves the ``clk`` domain and the mesh ports running. The
registers, counters and error flags live in the ``clk`` domain and keep their
values across it. ``reg_clk`` may stop, or stay still from power-up with
``reg_rst_n`` low, while no access is pending, and the mesh ports run without
it.

The reset is asserted asynchronously but reaches the registers through the
synchronizer, so the mesh outputs can still change in the first two ``clk``
cycles after ``rst_n`` falls.
