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

Every event and fire enters every lane's four-entry FIFO. A load or readback
is stored only by the lane that it names, and every other lane counts it as a
freed entry in the cycle it arrives. The top keeps one credit counter for each
cluster, four after reset, and spends one for each command it sends. The
cluster returns a ``cmd_credit`` pulse each time the slowest lane frees an
entry. The top sends a fire only when all four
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

Ingress
-------

The ingress registers every flit at the router band, in cycle 0 of the count
under Latency, and checks it there. Channel 0 flits go to the event path and
channel 1 flits to the load path. Nothing is taken, and no credit is returned,
until ``running`` is set after reset.

Bad flits
~~~~~~~~~

A flit that the interface specification calls bad is dropped whole in cycle
0. Its credit is returned like any other, and ``flit_error`` pulses for its
channel, which sets ERROR bit 2 or 3.

Channel 0 staging
~~~~~~~~~~~~~~~~~

The staging buffer holds four flits, one for each channel 0 credit. It is a
head register (``stage_*``) with three entries behind it (``backlog_*``).

.. list-table:: Staged entry
   :header-rows: 1
   :widths: 20 10 70

   * - field
     - bits
     - content
   * - fire
     - 1
     - the flit is a fire command
   * - count
     - 3
     - events still to be written to the queue
   * - events
     - 112
     - flit bits ``[111:0]``. A fire carries its layer in ``[27:22]``, the
       layer field of event 0, and 0 elsewhere.
   * - skip
     - 1
     - head register only. Event 0 went by the bypass, so events 1 to 3 are
       written in its place.

Event queue
~~~~~~~~~~~

The event queue is a 64-word register file. A word holds two events or one
fire command, and bit 63 tells them apart.

.. list-table:: Event queue word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``[63]``
     - 1 for a fire command
   * - ``[62]``
     - the word holds a second event
   * - ``[61:56]``
     - 0
   * - ``[55:28]``
     - second event, 0 if there is none
   * - ``[27:0]``
     - first event, or the fire's layer in ``[27:22]``

A staged fire, or a flit with one or two events left, takes one word. A flit
with three or four events takes two words in consecutive cycles. A flit moves
only when all of its words fit, and the room flags that decide this are
registered from the next cycle's fill level, so the decision starts from
flops.

The read side keeps up to two words in ``word0`` and ``word1`` and hands one
operation a cycle to the head register (``event_valid``, ``event_fire``,
``event_op``), which the broadcast looks up. The part of a flit that is staged
when the queue is empty is written in cycle 1, read in cycle 2 and reaches the
head register in cycle 5.

Bypass
~~~~~~

A channel 0 flit bypasses the staging buffer and the queue when all of these
are empty: the staging buffer, the queue, the queue read in flight and the
word registers. The head register must also be empty or be taken in the same
cycle. The flit's first operation is then in the head register in cycle 1.

A fire or a single event bypasses whole. In a flit of two to four events only
event 0 bypasses, and the rest of the flit is staged with ``stage_skip`` set
and its count reduced by one. A fire bypasses only when nothing is queued
ahead of it, so fires keep their place among events.

Credits
~~~~~~~

Freed buffers are counted in ``owed_events`` and ``owed_loads``. Each channel
returns at most one ``mesh_in_credit`` pulse a cycle, and a pulse leaves three
cycles after its buffer is freed at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - buffer freed by
     - in the cycle
   * - a bad flit
     - 0
   * - a fire or single event that bypasses whole
     - 0
   * - a staged channel 0 flit
     - of its last queue write (cycle 2 for a four-event flit that finds the
       queue empty)
   * - a channel 1 flit
     - in which the broadcast takes it from the channel 1 head (``load_take``)

The owed counters reset to 4 and 8, so the initial credits leave by the same
path. The reset synchronizer releases the ``clk`` domain at the second edge
after ``rst_n`` rises. A startup counter then sets ``running`` at edge 15, and
the first pulses leave their register at edge 16. ``running`` also opens the
egress credit counter and the register port.

Channel 1 buffer
~~~~~~~~~~~~~~~~

Channel 1 flits wait in a head register (``load_*``) with seven entries behind
it (``spare_*``), one for each of the eight credits. An entry holds the flit
type, cluster, lane, word and data. The word's bit 7 is cleared for state
loads and readbacks, and the data is 0 for readbacks.

Broadcast
---------

The broadcast looks up each operation from the ingress head register in the
descriptor table, drops the bad ones, and issues the rest, together with the
channel 1 commands, to the clusters.

Descriptor lookup
~~~~~~~~~~~~~~~~~

A lookup reads one table entry. An event needs one lookup and is taken from
the ingress head in that cycle. A fire needs two, entry 2L+1 first, whose
fields are kept in ``params_hold``, and then entry 2L, in which cycle it is
taken.

.. list-table:: Event lookup, in the cycles of the count under Latency
   :header-rows: 1
   :widths: 12 28 60

   * - cycle
     - register
     - action
   * - 1
     - ingress head
     - table read at ``{layer[4:0], 0}``, ``event_take``
   * - 2
     - ``pending_*``
     - entry on the table output, pushed into the issue queue
   * - 3
     - issue head (``head_*``)
     - drop check, credit check, round robin, command fields
   * - 4
     - ``cmd_*``
     - command register of each cluster

The issue queue holds three operations, the issue head and two entries behind
it. A lookup starts only when the queue has room for it and for the read in
flight, and never in a cycle of a register access to the table.

Drop rules
~~~~~~~~~~

The checks are made at the issue head, in this order:

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - condition
     - applies to
     - result
   * - layer bit 5 set, or integration entry not valid
     - events and fires
     - dropped, ERROR bit 0, DROPPED counts events only
   * - input bits ``[13:8]`` not 0, or input ``[7:0]`` at or past the input
       count
     - events
     - dropped, ERROR bit 1, DROPPED

A dropped operation leaves the issue head on its channel's turn, without
credits and without waiting for the clusters to be idle.

Issue
~~~~~

The credit counters described under Flow control are three bits wide
(``credits``), and each ``cmd_credit`` pulse is registered once before it is
counted.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - command
     - sent to
     - needs
   * - event
     - all four clusters
     - a credit in every counter
   * - fire
     - all four clusters
     - every counter at 4 and every ``idle`` at 1
   * - load or readback
     - the named cluster only
     - a credit in that cluster's counter

The command fields come from the issue head for an event or fire and from the
channel 1 head for a load or readback. The event's row-pointer index is
``row_base + input[7:0]`` modulo 256. Each cluster has its own copy of the
command register, loaded only with a command for that cluster, so that each
copy can be placed near its cluster. ``idle`` is registered once at the top,
like ``cmd_credit``, so that a fire sees the two consistently.

Channel round robin
~~~~~~~~~~~~~~~~~~~

A turn bit alternates between the channels when both have a command waiting.
The channel whose turn it is waits for its own resources, and the other
channel waits with it. A channel with nothing waiting gives up its turn. This
keeps either channel from starving the other, and a fire at the issue head
blocks both channels until it issues.

Register access to the table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port raises ``access_request`` for one cycle with the index,
write flag and data already registered. The access takes the table in that
cycle and any lookup waits until the next. ``access_done`` and
``access_read_data`` follow two cycles after the request. A fire interrupted
between its two lookups keeps its place and resumes with the second.

Lane
----

Command FIFO
~~~~~~~~~~~~

Each lane has a four-entry FIFO (``nc_lane_fifo``) in flops, with head and
tail pointers that carry a wrap bit. An entry is 75 bits.

.. list-table:: FIFO entry
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``[74:72]``
     - ``cmd_kind``
   * - ``[71:64]``
     - ``cmd_addr``
   * - ``[63:0]``
     - ``cmd_data``, with the row pointer noted into ``[49:24]`` of an event
       (see Address generator)

``skip`` marks a command that the lane does not store. The cluster keeps an
``owed`` count for each lane, raised by ``pop`` and by ``skip``, and returns
``cmd_credit`` in the cycle after every lane's count is above 0.

A pop in cycle t returns ``cmd_credit`` in t + 2. The broadcast can send the
next command in t + 4, the lane stores it at the end of t + 7, and its first
pair follows in t + 11. The FIFO therefore keeps a lane busy only while the
three events ahead of the new one hold at least ten pairs between them.

Command order
~~~~~~~~~~~~~

Commands run in FIFO order, each at the head. Only the reads ahead of the
address generator look past the head.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - command
     - waits at the head for
     - pops
   * - event
     - its noted row pointer and its first word in the word buffer
     - at its last pair, or after one cycle for an empty row
   * - fire
     - an empty update pipeline
     - in the cycle after its last write
   * - weight load
     - nothing, the bank is written in its first cycle at the head
     - in that cycle
   * - weight readback
     - the spike packer's grant, the bank is read in the grant cycle
     - in the grant cycle
   * - state load
     - an empty update pipeline
     - in that cycle, and the word is written in the next
   * - state readback
     - an empty update pipeline and the spike packer's grant
     - in the grant cycle

The update pipeline is empty when no update is in its read, flight, add or
write stage. A weight load or readback at the head has no update to wait for,
because the generator walks only at the head. A state load cannot race the
next event, because that event's first read edge comes one cycle after the
load's write edge.

Clock gate
~~~~~~~~~~

Each lane's FIFO, address generator, accumulator and banks run on a gated
clock from one ``ICGx1_ASAP7_75t_L`` (``nc_clock_gate``). The enable is
``!rst_n || accept || busy``, and the test enable is ``scan_en``. ``busy`` is
1 while the FIFO holds an entry, while the accumulator holds an update, a
kept sum, a fire walk or a mask, and while a readback word is in flight.
``accept`` is decoded from the spine register, so the gate opens for the edge
that writes the FIFO. The gate is held open during reset, so the gated
registers see the synchronous reset. The FIFO entries, the word buffer, the
word stream counters and the fire operands have gates of their own beside
this one, on the same free clock (section "Register gates").

Address generator
-----------------

The generator (``nc_lane_agu``) owns the weight bank port. It reads the row
pointer and the row's words, and decodes one pair a cycle for the event at
the FIFO head.

Reads ahead
~~~~~~~~~~~

Three positions move through the FIFO, in this order from the head:

- ``head``, the event being walked
- ``fetch``, the entry whose words are being read
- ``prefetch``, the entry whose row pointer is read next

The pointer read puts ``row_index[7:1]`` on the bank, and in the next cycle
(``raw_pointer``) ``row_index[0]`` selects the half of the word. The fields
are then noted into the event's FIFO entry, together with three flags that
let the word stream and the walk test registers instead of comparing counts.

.. list-table:: Row pointer as noted in the entry
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``[31:24]``
     - first word
   * - ``[34:32]``
     - first pair
   * - ``[46:35]``
     - pair count P
   * - ``[47]``
     - P is not 0
   * - ``[48]``
     - the row ends in its first word
   * - ``[49]``
     - P is 1

When the word stream is already at that entry, it reads the first word from
the pointer on the bank output (``bypass_issue``) and saves a cycle.
Otherwise it starts from the noted fields (``first_issue``), and it reads the
rest of the row in order (``row_issue``). A row of P pairs starting at pair f
covers ``(P + f + 7) / 8`` words.

The pointer stream passes fires, state loads and state readbacks. It stops at
a weight load or weight readback until that command pops, so nothing is read
ahead of a weight write.

.. list-table:: Weight bank port, highest priority first
   :header-rows: 1
   :widths: 30 70

   * - request
     - use
   * - ``weight_execute``
     - weight load or weight readback at the head
   * - ``word_issue``
     - a word of the row at ``fetch``
   * - ``pointer_issue``
     - the row pointer at ``prefetch``

Word buffer
~~~~~~~~~~~

Words land in a two-word buffer (``word_buffer``) in the cycle after their
read. A read is issued only when a slot is free, counting the read in flight,
so the buffer can hold the current word and the next, which is either the
row's next word or the next event's first word. A word is consumed at pair 7
or at the row's last pair.

Step
~~~~

Each cycle with a word in the buffer, the walk takes one pair, a filler as
well. The neuron index is kept as a state slot number, ``location``, which
starts at ``state base * 4`` and wraps at 512, so ``location[8:2]`` is the
state word and ``location[1:0]`` the slot. A pair with weight w and run r
updates ``location + r`` if w is not 0, and the next location is
``location + r + (w != 0)``. Both come from one carry chain,
``{location, nz} + {run, nz}``. An empty row retires in one cycle at the head,
in a cycle without a walk.

Cycle count
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - lane cycles
   * - one event of P >= 1 pairs, lane idle before and after
     - ``busy`` for P + 8 cycles
   * - one empty row, lane idle before and after
     - ``busy`` for 3 cycles
   * - event of P >= 1 pairs behind another in the FIFO
     - P cycles, plus at most one bubble
   * - empty row behind another
     - 1 cycle

The bubble comes from the word buffer. A word read takes two cycles from
issue to use, and it is issued only into a free slot. A row that needs its
second word just after the previous row's last word was consumed, or a run of
rows of one pair, can therefore wait one cycle.

A command on the cluster's pins in cycle t gives its first ``pair_valid`` in
cycle t + 6, after the pin register, the spine register, the FIFO write and
pointer read, the pointer, and the word.

.. list-table:: An event of three pairs, t is the cycle in which the spine presents it (cycle 6 of the count under Latency)
   :header-rows: 1
   :widths: 10 36 18 36

   * - cycle
     - FIFO and generator
     - weight bank
     - accumulator and cluster
   * - t
     - ``accept``, entry written at the end of the cycle
     -
     - ``idle`` is 0
   * - t+1
     - entry present, pointer read
     - row pointer word
     - ``busy`` rises
   * - t+2
     - pointer on the bank output, noted, first word read
     - first word
     -
   * - t+3
     - first word into the buffer
     -
     -
   * - t+4
     - pair 0, ``pair_valid``
     -
     -
   * - t+5
     - pair 1
     -
     - read for pair 0
   * - t+6
     - pair 2, pop
     -
     - read for pair 1
   * - t+7
     -
     -
     - read for pair 2
   * - t+8
     -
     -
     - write of pair 0, ``cmd_credit``
   * - t+9
     -
     -
     - write of pair 1
   * - t+10
     -
     -
     - write of pair 2
   * - t+11
     -
     -
     - last kept sum, last ``busy`` cycle
   * - t+13
     -
     -
     - ``idle`` is 1

Accumulator
-----------

The accumulator (``nc_lane_acc``) owns the state bank. It adds payload times
weight into the addressed slot, walks the state window for a fire, and
executes state loads and readbacks.

Update pipeline
~~~~~~~~~~~~~~~

The state bank has one read port and one write port with a slot mask. A read
at the same edge as a write of the same word returns the old word. An update
decoded in cycle u is read at edge r, the end of cycle u + 1, and written at
edge r + 3.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - cycle
     - stage
     - action
   * - u
     - decode
     - ``update_valid`` with location, weight and payload
   * - u+1
     - read
     - state word ``location[8:2]`` read, product of payload and weight (12
       bits, signed)
   * - u+2
     - flight
     - word on the bank output, forwarding compares made and registered
   * - u+3
     - add
     - older sum or stored slot chosen, product added, saturated
   * - u+4
     - write
     - sum written into its slot only
   * - u+5, u+6
     - kept
     - sum kept in ``older_sum``, then ``oldest_sum``

Forwarding
~~~~~~~~~~

A read at edge r misses the writes at edges r, r + 1 and r + 2, which belong
to the three updates read just before it. In the add cycle the accumulator
takes the newest of them that has the same location (word and slot), and the
stored slot only when none matches.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - priority
     - source
     - update read at
     - written at
   * - 1
     - ``write_data``
     - r - 1
     - r + 2
   * - 2
     - ``older_sum``
     - r - 2
     - r + 1
   * - 3
     - ``oldest_sum``
     - r - 3
     - r, which the read misses
   * - 4
     - bank word
     - r - 4 or earlier
     - r - 1 or earlier

The location compares are made a cycle early, in the flight cycle, against
the add, write and kept stages, and registered as ``match_write``,
``match_older`` and ``match_oldest``. Each of the three has moved one stage on
by the add cycle, so the add cycle only selects.

Saturation
~~~~~~~~~~

The sum is formed in 17 bits and limited to 32767 or -32768 when bits 16 and
15 differ.

Fire walk
~~~~~~~~~

A fire starts at the head once no update is in the pipeline. It copies its
base, leak and threshold into registers beside the slot arithmetic and reads
one word a cycle, from the base word to the last word, wrapping at 128.

.. list-table:: A fire over W words without a stop, f is the cycle in which it starts
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - action
   * - f
     - ``fire_start``, operands copied
   * - f+1 to f+W
     - one word read a cycle, held while ``walk_stop`` is 1
   * - read + 2
     - each slot leaked, ``u = v - (v >>> leak)``, and compared,
       ``u >= threshold``
   * - read + 3
     - leaked word written to all four slots with the fired slots cleared,
       ``spike_valid`` and ``spike_mask`` to the packer
   * - f+W+4
     - ``fire_done``, pop
   * - f+W+5
     - next command at the head

The write register takes the leaked word whether or not a slot fires. The
mask register (``spike_mask``) holds the fired slots in the write cycle, and
the bank's write data is masked with it, so the threshold test feeds only the
mask. The lane takes its next command only after the fire's last write, so an
update that follows cannot read a word that the fire has still to write.

When the lane is idle, a fire stored at the end of cycle t starts in t + 1.

Spike packer and upward bus
---------------------------

The packer (``nc_spike_packer``) gathers the eight lanes' masks into spike
records, passes readback words up, and drives the upward bus.

Gathering
~~~~~~~~~

The spine register has two copies, one for lanes 0, 1, 4 and 5 near the pins
and one for lanes 2, 3, 6 and 7, both loaded from the pin register. Every lane
therefore takes a command in the same cycle. A fire issues only with every
lane idle, so all eight lanes start it in the same cycle and raise
``spike_valid`` together. ``walk_stop`` is one register that
reaches all eight lanes, so they also stop and resume together. Each cycle
with ``spike_valid`` is one word. The word number starts at the fire's base,
taken when the fire is at the pin register, and counts up by one for each
such cycle. A word with an all-zero mask advances the count but makes no
record.

Record buffer
~~~~~~~~~~~~~

A record is registered in the gather stage and then enters a seven-entry
buffer, so a mask in cycle m leaves on ``up_valid`` in m + 3 at the earliest.
``walk_stop`` is registered and set while the buffer and the gather register
together hold three records or more. At that point at most four more masks
can arrive, from the read, flight, add and mask stages of the lanes, so the
buffer can fill but never overflow.

Readback arbitration
~~~~~~~~~~~~~~~~~~~~

A lane asks for the readback register when a readback is at its FIFO head
(for a state readback, once its accumulator holds no update). The packer
grants one lane at a time, round robin starting after the last lane granted,
and only while its single holding register and the path to it are empty.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - action
   * - g
     - ``readback_grant`` to one lane, which reads its bank and pops
   * - g+1
     - the lane drives the word, every other lane drives 0, and the packer
       ORs them
   * - g+2
     - word, bank, lane and word address in the holding register
   * - g+3
     - ``up_valid`` at the earliest

Readbacks of one lane are granted in FIFO order. Spike records go first. A
readback leaves only when the record buffer is empty, so a readback behind a
fire follows that fire's records.

Upward credits
~~~~~~~~~~~~~~

The packer counts the upward credits described under Flow control in
``credits``. ``up_credit`` is registered at the pins before it is counted, and
a record or readback is sent only while a credit is held.

Egress
------

Cluster buffers
~~~~~~~~~~~~~~~

The egress keeps four entries for each cluster (``slot_*``), one for each of
its credits. An entry holds ``up_kind``, ``up_addr`` and ``up_data``. An entry
is freed, and ``up_credit`` pulses one cycle later, when its record is granted
(for a readback, when its data word is granted).

Cluster round robin
~~~~~~~~~~~~~~~~~~~

One word a cycle is granted to a stage register and written into the spike
buffer in the next cycle. Priority starts at the cluster after the last one
granted, and cluster 0 comes first after reset. A readback takes two words,
and holds the grant for its data word in the cycle after its header. No new
grant starts while the spike buffer holds more than 61 of its 64 words, which
leaves room for the word in the stage register and a readback's data word.

.. list-table:: Spike buffer word of a spike record
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``[63:47]``
     - 0, bit 63 marks a spike record
   * - ``[46:41]``
     - layer
   * - ``[40:39]``
     - cluster
   * - ``[38:32]``
     - state word
   * - ``[31:0]``
     - spike mask

Bits ``[46:0]`` are the spike record of the interface specification.

.. list-table:: Spike buffer words of a readback
   :header-rows: 1
   :widths: 20 20 60

   * - word
     - bits
     - field
   * - header
     - ``[63]``
     - 1
   * -
     - ``[62:14]``
     - 0
   * -
     - ``[13]``
     - bank, 0 weight, 1 state
   * -
     - ``[12:11]``
     - cluster
   * -
     - ``[10:8]``
     - lane
   * -
     - ``[7:0]``
     - word
   * - data
     - ``[63:0]``
     - the bank word

Flits
~~~~~

The spike buffer is read into a ring of four words. A read is issued while
the ring has room for it, counting the read in flight. Flits are built from
the first one or two words of the ring.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - words at the ring head
     - flit
     - words taken
   * - readback header and its data
     - readback
     - 2
   * - spike, spike
     - spike, count 2
     - 2
   * - spike, readback header
     - spike, count 1
     - 1
   * - spike alone, spike buffer empty and no read in flight
     - spike, count 1
     - 1
   * - spike alone, a word still in the spike buffer or being read
     - none, wait
     - 0
   * - readback header alone
     - none, wait
     - 0

A record that is still in a cluster buffer or in the stage register does not
hold back a lone record. A record on ``up_valid`` in cycle e leaves on
``mesh_out_valid`` in e + 6 at the earliest when it goes alone, and a readback
in e + 7.

Egress credits
~~~~~~~~~~~~~~

The credit counter has eight bits and is 0 after reset. Each
``mesh_out_credit`` pulse is registered once and counted while ``running`` is
1. A flit is sent only while ``running`` is 1 and the counter is above 0, and
``mesh_out_valid`` and ``mesh_out_flit`` leave from registers. Each flit sent
reports its spike records (1 or 2) to the SPIKES counter.

Register port
-------------

Handshake
~~~~~~~~~

The ``reg_clk`` side registers ``reg_req``, ``reg_we``, ``reg_addr[15:2]`` and
``reg_wdata[27:0]`` at the port, then holds the access in ``hold_*`` while
``request_level`` is high. The ``clk`` side samples the held fields only after
it has seen the level high through its synchronizer, so they are stable. In
the same way, the ``clk`` side holds the read data in ``read_hold`` while
``ack_level`` is high.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - step
     - side
     - action
   * - 1
     - ``reg_clk``
     - ``start`` when ``request_level`` and ``ack_seen`` are low, the
       registered request is high and ``core_up`` is 1. ``request_level``
       rises and the access is held.
   * - 2
     - ``clk``
     - ``request_seen`` rises. The state machine goes from IDLE to DECODE,
       if ``running`` is 1, and copies the held access.
   * - 3
     - ``clk``
     - DECODE carries out a write to a register, or loads ``read_hold``. A
       table access raises ``access_request`` and waits in TABLE for
       ``access_done``.
   * - 4
     - ``clk``
     - ``ack_level`` rises (state DONE).
   * - 5
     - ``reg_clk``
     - ``ack_seen`` rises. ``request_level`` falls, and ``reg_ack`` pulses
       with ``reg_rdata`` from ``read_hold``.
   * - 6
     - ``clk``
     - ``request_seen`` falls, ``ack_level`` falls, back to IDLE.
   * - 7
     - ``reg_clk``
     - ``ack_seen`` falls, and the next access can start.

.. list-table:: Synchronizers, two flops each
   :header-rows: 1
   :widths: 25 20 20 35

   * - signal
     - into
     - output
     - use
   * - ``request_level``
     - ``clk``
     - ``request_seen``
     - request
   * - ``ack_level``
     - ``reg_clk``
     - ``ack_seen``
     - acknowledge
   * - ``running``
     - ``reg_clk``
     - ``core_up``
     - the ``clk`` domain is out of reset
   * - ``reg_rst_n`` after its own synchronizer
     - ``clk``
     - ``reg_side_up``
     - the ``reg_clk`` domain is out of reset

Resets
~~~~~~

Either reset returns both sides to idle, so a completed access is never seen
again as a new one.

- ``rst_n`` clears ``running`` and puts the ``clk`` side in WAIT_LOW with
  ``ack_level`` low. When ``core_up`` falls, the ``reg_clk`` side drops
  ``request_level`` without an acknowledge. The access is still held on the
  port, so it starts again once ``core_up`` returns, and is acknowledged
  once. ``running`` stays low for at least 30 ``clk`` cycles, longer than two
  ``reg_clk`` periods, so ``core_up`` always falls.
- ``reg_rst_n`` clears the ``reg_clk`` side (``request_level``, ``reg_ack``
  and the port register), and through ``reg_side_up`` puts the ``clk`` side
  in WAIT_LOW. The registers, counters and table keep their values.
- After either reset, the ``clk`` side leaves WAIT_LOW only when it has seen
  ``request_seen`` low, so an old request level is never taken as a new
  access.

If ``ack_seen`` rises before ``core_up`` falls, the access is acknowledged,
which is the late acknowledge that the interface specification allows.

Counters
~~~~~~~~

ERROR, DROPPED, EVENTS and SPIKES live in the ``clk`` domain. Their inputs
(error pulses, issued, dropped and sent counts, and the status terms) are
registered once at the port, because they come from across the strip. A
write takes effect in the DECODE cycle, and a clear keeps that cycle's
increment.

.. list-table:: STATUS terms, each registered once
   :header-rows: 1
   :widths: 15 85

   * - bit
     - 1 when
   * - ``[0]``
     - all of the terms below, every cluster credit is back and every
       cluster is idle (``commands_done``), and the egress holds no record
   * - ``[1]``
     - the channel 0 path is empty up to the ingress head
       (``event_path_empty``), and no lookup or issue is pending
       (``lookup_empty``)
   * - ``[2]``
     - the channel 1 head register is empty (``load_path_empty``)

EVENTS and SPIKES are each two 16-bit halves. The carry out of the low half
is registered and added to the high half one cycle later, so no adder is 32
bits long. A read waits in DECODE while a carry is pending, which lasts at
most one cycle because the low half cannot wrap twice running. DROPPED is one
16-bit counter that stops at 0xFFFF.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 18 18 20

   * - memory
     - macro
     - count
     - owner
     - wrapper
     - ports
   * - weight bank
     - ``fakeram_256x64``
     - 32
     - ``nc_lane_agu``
     - ``nc_weight_bank``
     - one, read or write
   * - state bank
     - ``fakeregfile_128x64``
     - 32
     - ``nc_lane_acc``
     - ``nc_state_bank``
     - one read, one write with bit mask
   * - event queue
     - ``fakeregfile_64x64``
     - 1
     - ``nc_ingress``
     - ``nc_event_queue``
     - one read, one write
   * - spike buffer
     - ``fakeregfile_64x64``
     - 1
     - ``nc_egress``
     - ``nc_spike_buffer``
     - one read, one write
   * - descriptor table
     - ``fakeram7_64x28``
     - 1
     - ``nc_broadcast``
     - ``nc_layer_table``
     - one, read or write

Each lane owns one weight bank and one state bank, so a cluster holds 16
memories and the top three. The behaviour below is that of the models in
``rtl/macro_models``.

- Every read is registered. The word is on the output in the cycle after the
  read edge and holds until the next read.
- The single-port macros read first. A write returns the old word on
  ``rd_out``, and the write replaces the whole word.
- In the register files, a read of a word that is written at the same edge
  returns the old word, and a write changes only the bits under
  ``wmask_in``. The state bank widens its four slot enables to this mask.
  The event queue and the spike buffer write whole words.
- No memory is reset. The descriptor table keeps its content across
  ``rst_n``.

Every user takes read data in the cycle after the read, so no unit relies on
the hold. Note that the PDK's own Verilog view of ``fakeram_256x64`` ORs the
write data into the word and drives X while ``ce_in`` is low, and its
register-file views have one port, unlike their LEF. Simulate with the
repository's models.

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

Port budgets
~~~~~~~~~~~~

The router takes 38% of the clock period on the mesh inputs and 40% on the
outputs, so a mesh port has 608 and 588 ps at 980 ps, and the register port
has 4.5 ns each way of ``reg_clk``. Every input is registered right at the
port and every output leaves a register, so these budgets are met with
margin. The router and the register host are taken to drive through a BUFx4,
and each output to see 5 fF (a router input pin and the wire across the
abutment).

A cluster's commands leave the top's broadcast registers under the middle of
the strip, and the outer clusters' pins lie up to 150 um away. The register's
clock-to-output (60 ps), 150 um of buffered wire (110 ps) and 60 ps of skew
between the two trees make 230 ps, so the cluster's inputs get an outside
delay of 300 ps. On the way back the top adds its capture setup (30 ps) to
the same wire and skew, and the outputs get 400 ps. That leaves 650 and 550
ps inside the cluster for a port buffer, hold buffers and a register, and the
worst of the four placements closes with the same budgets. The cluster's
ports use the same driver and load as the top's.

Lanes
~~~~~

The first synthesis gave 59,171 cells a cluster, against the estimate of
26,000. No lane count within the accepted 6 to 8 comes near the estimate
(six lanes would still give about 44,000), and fewer lanes would cut the peak
rate, the 16 banks a cluster and the workload's 128 neurons a lane. The
cluster therefore keeps ``LANES = 8``, at which the workload measures 30.26
updates a cycle against the 24 required. At six lanes the peak would equal the
required sustained rate.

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

The first synthesis gave 7,075 um2 of cluster logic instead of 3,200, so the
cluster core is 92.29 um wide at 52%. Each bank starts on a multiple of
2.16 um, where the rows and the M4 pitch meet, which makes a column 311.04 um
tall. The block is then 400.03 by 358.99 um (aspect 1.114), with channels of
10.002 um between the clusters, because the cluster pitch is rounded up to
the M5 pitch so that every copy's pins land on the top's tracks.

Release 1.2's register gates take the hold multiplexers out of about 3,900
bits a cluster, and its synthesized cells fall to 6,295.2 um2. The width is
derived again by the same rule: 87.534 um (52.01%). The block is then
381.024 by 358.992 um (aspect 1.061), with the same 10.002 um channels.

Power and IR drop
~~~~~~~~~~~~~~~~~

The specification's 3% static drop on each rail is split 1.0% inside a
cluster and 2.0% at the top, because the drops add. The memory power estimates
for IR are 1.1 mW a weight bank, 1.6 mW a state bank and 0.7 mW a top memory,
so a cluster's memories take 8 x (1.1 + 1.6) = 21.6 mW and the top's three
take 2.1 mW. At the top, each cluster is drawn at its M6 supply pins with its
own measured power, memories and logic together, since a timing abstract
carries no power.

The chip's bump map is not part of this block, so the top's drop is judged
against a regular array that a flip-chip die of this size would carry. Each
rail has a bump every 50 um in both directions, VDD at (25 + 50i, 25 + 50j) um
and VSS at (50i, 50j) um from the die's origin, and only pads wholly on the die
count. A bump's 16 um pad stays where the array puts it and feeds every M9
strap of its rail that it crosses, at points at most 2 um apart along the
overlap; the straps of one rail stand 5.4 um apart, so every pad lands on at
least one. ``scripts/bump_sources.tcl`` writes these points from the top's
floorplan into the sign-off configuration. A cluster is
fed at its own M6 supply pins.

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
clock pins and the top's registers and clock gates, balanced against the
cluster's insertion delay from its abstract. Each lane has one clock gate on
the cluster's trunk, and the cluster's register groups that seldom load have
gates of their own on the trunk beside it (Register gates, below), as do the
top's data registers (Clock gates of the top, below). No gate sits below
another. ``reg_clk`` clocks only the register port's own side.

Both levels build their trees from BUFx12 alone, and estimate clock wires on
M5 (19 ohm/um) instead of the platform's 51 ohm/um, which is close to what the
router gives the trunks. The tree builder would put every memory on a macro
tree of its own and delay the register branches to match it, so the memories'
clock pins are taken off before the tree is built. Afterwards each is hung on
the nearest leaf of its own branch, below its lane's gate in a cluster. The
clusters themselves stay on the top's tree, whose builder reads their
insertion delay from their timing views.

In the cluster the builder takes the 112 gates as plain sinks beside the
trunk's registers (``-no_insertion_delay``), and a balancing step after it
(``flow/common/tree_balance.tcl``) brings every group of registers to the
mean arrival of all of them, on the repair's wire estimate at the slow corner.
A group is the registers below one gate, or the trunk's, and then each leaf
net. An early group gets BUFx12 buffers in series ahead of its gate or its
leaf's registers, and a late one is hung higher on its own branch, never on a
gate's output. The stock builder counts each gate's subtree and evens the
gates out with delay buffers on shared branches, which spread the registers
over 111 ps on one level; plain sinks and the step give 26.5 ps (run record
"Release 1.2: the clock tree on one gate level"). Timing is repaired after the tree
with the constraints read again, so that the port budgets count from the mean
arrival at the built tree. The cluster's repair estimates wires with
parasitics fitted to extraction and repairs hold to 15 ps, the top's with the
M5 estimate to 10 ps (section "Release 1.1"). A block's hold reads 4 to 6 ps
worse in flat timing than alone, which the cluster's 10 ps target covers.

The top keeps the stock builder with groups of 20 registers within 40 um, and
its own steps follow it (``flow/nc_core/tree_top.tcl``, run record "Release
1.2: the top's clock tree"). Each leaf net whose registers span more than
40 um, or stand more than 20 um from their buffer, is cut into groups of at
most 40 um, each with a BUFx12 at its centre on the net above the leaf
buffer. Each cluster's clock pin then gets BUFx12 buffers in series until the
cluster's registers, taken as the pin's arrival plus the middle of the view's
clock tree path, meet the mean of the top's registers, since flat timing's
port budgets count from the mean over every register of the die, which the
clusters' registers make. Last, each leaf whose registers lie more than half a
buffer before its clock's mean gets buffers ahead of it; ``reg_clk`` is
measured on its own. The top's routed hold is brought to 5 ps by swapping
LVT cells on its fast paths to RVT where setup keeps 5 ps.

Each reset is asserted asynchronously and released through a two-stage
synchronizer, the only asynchronous-reset flops in the design, which
``test_mode`` bypasses. Every other register takes a synchronous reset from
its domain's synchronizer, because no ASAP7 scan flop has an asynchronous
reset. A clock gate in front of registers with a reset is held open while its
domain is in reset, so that they see the reset. ``rst_n`` must stay low for at
least 16 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles.

The clusters take their ``rst_n`` from one register at the top, and each
cluster's pin fans out to all of its flops. Driven across the strip from one
place, the far clusters' reset missed their 300 ps input budget by up to
63 ps (run core-trial-1). The flow therefore copies the register and its
output inverter for clusters 1 to 3 after global placement, each copy below
its own cluster's pin. Synthesis would merge copies written in the RTL, since
they are equal registers.

Register gates
~~~~~~~~~~~~~~

A cluster register group of at least 16 bits whose enable is set in under
half of the workload's cycles runs on a clock gate of its own, an
``nc_clock_gate`` with ``scan_en`` on its test enable. In a lane the gate
takes the free clock, like the lane's gate, and its enable is the group's own
enable and the lane's ``accept || busy``, so the group loads in exactly the
cycles in which it would below the lane's gate once reset has ended. The
reset term stays on the lane's gate alone. Every register behind a gate loads
whenever the gate opens, so it has no hold multiplexer. None of them has a
reset, and no enable comes straight from a cluster pin.

.. list-table:: Gated register groups of a cluster
   :header-rows: 1
   :widths: 30 14 12 44

   * - group
     - bits
     - gates
     - enable
   * - FIFO entry, pushed bits ``[74:50]`` and ``[23:0]``
     - 49 an entry, 1,568
     - 32, one an entry
     - a push to the entry (``accept`` with ``tail`` at the entry)
   * - FIFO entry, note bits ``[49:24]``
     - 26 an entry, 832
     - 32, one an entry
     - a push or a note to the entry. The bits take ``push_entry`` on a push
       and ``note_fields`` otherwise.
   * - generator's ``word_buffer``
     - 64 a word, 1,024
     - 16, one a word
     - ``raw_word`` with the word that the read lands in
   * - generator's ``fetch_addr`` and ``fetch_left``
     - 18 a lane, 144
     - 8
     - ``fetch_start`` or ``row_issue``. The registers take the row's start
       on ``fetch_start`` and step otherwise.
   * - accumulator's ``fire_leak`` and ``fire_threshold``
     - 20 a lane, 160
     - 8
     - ``fire_start``
   * - packer's record buffer entry (``buffer_word``, ``buffer_mask``)
     - 39 an entry, 273
     - 7, one an entry
     - ``gather_valid`` with ``buffer_tail`` at the entry
   * - packer's ``hold_data``
     - 64
     - 1
     - ``flight``

The other registers stay on their lane's clock or the cluster's.
``fire_addr`` counts on every walked word and has 7 bits a lane, the walk
registers load on most cycles of a busy lane, and the forwarding slots and
pipeline registers load every cycle. The upward bus registers (``up_kind``,
``up_data``, ``up_addr``) have a reset, and their gate would take ``rst_n``
straight from the pin.

Clock gates of the top
~~~~~~~~~~~~~~~~~~~~~~

Each data register of the top that loads on an enable takes its clock from
the ``nc_clock_gate`` of its group, whose enable is the group's load
condition, so it holds without a multiplexer. Each buffer entry has a gate of
its own. A group that loads from two sources, such as a head register that
takes a buffer entry or a new arrival, keeps its select behind one gate. A
group with a reset has its domain's reset in its enable, and the ``reg_clk``
groups have ``reg_clk`` gates. Every enable comes from registers of the top
or of the clusters and none straight from a core input port, because the gate
checks its enable against a clock that arrives ahead of the flops' clock.

``mesh_out_flit`` and ``reg_rdata`` are written as 0 in every cycle but the
one that sends a flit or acknowledges an access. Their gates open in that
cycle, in the cycle after it, which clears them, and in reset, since in any
other cycle they already hold 0. The held fields of the register port's
crossing (``hold_*``, ``read_hold``) load through their gates in the same
cycles as before and stay still in between.

.. list-table:: Gated register groups of the top
   :header-rows: 1
   :widths: 34 12 8 36 10

   * - group
     - bits
     - gates
     - enable
     - clock
   * - ingress backlog entries (``backlog_*``)
     - 3 x 116
     - 3
     - a channel 0 flit at the port register, a free entry, the write pointer
     - ``clk``
   * - ingress staging head (``stage_*``)
     - 117
     - 1
     - ``stage_load``
     - ``clk``
   * - ingress word registers (``word0``, ``word1``)
     - 2 x 58
     - 2
     - each word's load from the queue read or from ``word1``
     - ``clk``
   * - ingress head register (``event_fire``, ``event_op``)
     - 29
     - 1
     - ``take_word`` or ``bypass``
     - ``clk``
   * - ingress channel 1 entries (``spare_*``)
     - 7 x 79
     - 7
     - a channel 1 flit at the port register, a free entry, the write pointer
     - ``clk``
   * - broadcast lookup (``pending_*``)
     - 30
     - 1
     - ``lookup``
     - ``clk``
   * - broadcast fire parameters (``params_hold``)
     - 27
     - 1
     - ``pending_valid`` and ``pending_params``
     - ``clk``
   * - broadcast table read word (``access_read_data``)
     - 28
     - 1
     - ``access_pending``
     - ``clk``
   * - broadcast issue entries (``waiting_*``)
     - 2 x 80
     - 2
     - ``push``, a free entry, the write pointer
     - ``clk``
   * - broadcast issue head (``head_*``)
     - 80
     - 1
     - ``head_load``
     - ``clk``
   * - broadcast command copies (``cmd_*``)
     - 4 x 78
     - 4
     - ``send`` for the copy's cluster
     - ``clk``
   * - egress cluster buffers (``slot_*``)
     - 16 x 77
     - 16
     - the cluster's ``up_valid``, the write pointer
     - ``clk``
   * - egress stage register (``stage_data``)
     - 64
     - 1
     - ``grant_valid``
     - ``clk``
   * - egress word ring (``word``)
     - 4 x 64
     - 4
     - ``read_pending``, the write pointer
     - ``clk``
   * - egress flit register (``mesh_out_flit``)
     - 128
     - 1
     - reset, ``send`` or ``mesh_out_valid``
     - ``clk``
   * - register port held access (``hold_*``)
     - 43
     - 1
     - ``start``
     - ``reg_clk``
   * - register port read word (``reg_rdata``)
     - 32
     - 1
     - reset, the acknowledge or ``reg_ack``
     - ``reg_clk``
   * - register port access copy (``access_we``, ``access_addr``,
       ``access_wdata``)
     - 43
     - 1
     - IDLE with ``request_seen`` and ``running``
     - ``clk``
   * - register port table access (``access_write``, ``access_index``,
       ``access_write_data``)
     - 35
     - 1
     - DECODE
     - ``clk``
   * - register port read data (``read_hold``)
     - 32
     - 1
     - a register read in DECODE or the end of a table access
     - ``clk``
   * - register port DROPPED (``dropped``)
     - 16
     - 1
     - reset, a clear or a count
     - ``clk``

The port registers (``flit_*``, ``host_*``), the channel 1 head
(``load_*``), which loads in most cycles, the EVENTS and SPIKES counters and
the control registers take ``clk`` or ``reg_clk`` directly.

Scan
----

Every flop is a scan flop, and the chains are stitched by location after
placement. A cluster has four chains. At the top, each of ``scan_in[15:0]``
runs through a segment of the top's ``clk`` flops into one cluster chain, and
the top keeps two chains of its own, one for each clock domain. The segments
are sized so that every ``clk`` chain holds the same number of flops, which
cuts the longest chain from 4,074 flops to 1,882. Clock gates take ``scan_en`` on their test enable. In
shift mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1.

The flops are swapped for their scan twins at the floorplan (ASAP7's SDFH has
only QN, so each stage inverts), and stitched once global placement has put
them near their logic. A clock's flops are split into stripes of equal count
across the block, one chain a stripe, and each chain walks out along one half
of its stripe and back along the other, so that it starts and ends near the
pin edge. Every scan port has a buffer. The reset synchronizers have no scan
flop, and each other synchronizer's first stage is stitched directly ahead of
its own second stage, so that no chain takes a first stage's output anywhere
else. Each top segment is cut from the flops nearest its cluster's pins and
ends beside the cluster's ``scan_in`` pin.

A chain's last flop drives its ``scan_out`` buffer as well as its own logic,
and the QN of an SDFHx1 is weak, so a port or a second load on that flop slows
the chain's way out of the block. Every flop drives at least one functional
pin, because synthesis removes a flop whose output drives nothing. The stitch
therefore ends each chain of a cluster, and each of the top's own chains, on
the flop nearest its ``scan_out`` pin that drives no port and exactly one
functional pin. That flop is taken out of its place in the walk and put last.
A synchronizer is judged by its second stage and moves with both stages, so a
first stage never ends a chain. If no flop of a chain qualifies, the stitch
stops with an error. On the release 1.2 trial cluster the four chains end
6.6 to 42.1 um from their pins, each flop driving one INVx1 or NAND2x1 (run
scanend-9, record "Scan chain ends and the top's hold tables", section
"Ending on a flop with one load").

Once the tree is built, the flops of each chain, or of each top segment, are
put in a new order that keeps the chain's flops, ends and length. Its first
and last flop stay in place, so that the flop that drives a ``scan_out``
buffer or a cluster's ``scan_in`` pin is still the one beside it. The flops
between them that share a clock leaf follow each other, the leaves in the order in which the
chain met them, so that a scan link crosses from one leaf to another about
once a leaf. A link inside a leaf sees only that leaf's skew, where a link
across leaves sees up to the tree's full skew and took hold buffers for it.

Run cluster-full-1 stitched the cluster's chains. The top's segments were
stitched on the placement of core-full-1 in a trial; the next top run stitches
them in the flow.

.. list-table:: Chains
   :header-rows: 1

   * - chains
     - clock
     - flops at the top
     - flops in a cluster
     - flops a chain
   * - 0 to 3 in each cluster
     - ``clk``
     -
     - 1,743 or 1,744
     - 1,743 or 1,744
   * - 0 to 15 at the top, each a top segment ahead of cluster ``k / 4``,
       chain ``k mod 4``
     - ``clk``
     - 137
     - 1,743 or 1,744
     - 1,880 or 1,881
   * - 16, the top's own
     - ``clk``
     - 1,882
     -
     - 1,882
   * - 17, the top's own
     - ``reg_clk``
     - 125
     -
     - 125

Release 1.1
-----------

Release 1.0 met hold with 11,977 repair buffers in each cluster, about 9,300
of them from the tree step's repair at a 25 ps margin. That margin covered a
loss of 10 to 13 ps between the tree step's estimate and the extracted routed
cluster. Release 1.1 keeps the RTL, ports, pins, memories, outline, clocks,
modes and limits, and removes the cause of those buffers.

The loss was measured endpoint by endpoint on the 1.0 routed cluster, timing
the same database with the tree step's estimate and with extraction. The
routed clock reaches the leaves about 32 ps sooner than the M5 estimate says,
and the data paths of buffered links run faster, so the estimate's hold was
up to 15 ps too good on single links, though no better than extraction on average.
Fitting the estimate's wire parasitics (clock 0.0193 kohm and 0.12 fF a um,
signal 0.0323 kohm and 0.09 fF a um) left at most 4.9 ps on scan links,
2.5 ps between registers and 0.4 ps at the banks, over the fast-corner
endpoints within 40 ps of failing. The cluster's repair uses that estimate,
and its margin is the 10 ps target plus 4.9 ps, rounded to 15 ps. The scan
chains are ordered by clock leaf after the tree (section "Scan"). The top
keeps its estimate and 10 ps margin, and takes the leaf order, since its scan
links held 819 of its 3,070 repair buffers and its lowest routed hold.

The budgets of release 1.1 are at most 7,000 repair buffers a cluster, hold
of at least 10 ps at the cluster's fast corner in its own sign-off, and every
figure of release 1.0 held at both bins.

Release 1.2
-----------

Release 1.1 spends 17.39 mW of a cluster's 87.61 mW outside the memories, and
7.73 mW of it in flops, because each lane's one clock gate is open whenever
the lane holds work and every flop of a busy lane then takes every edge.
Release 1.2 keeps the function, ports, pin order, memories, clocks, modes,
limits and bench, and gives each register group that loads seldom a clock
gate of its own (sections "Register gates" and "Clock gates of the top"). A
group is gated where it has at least 16 bits and its enable is set in under
half of the workload's cycles, by the estimate in the run record "Release
1.2: clock gating estimate". The hold multiplexers leave with the gates, so
the cluster's width is derived again at 52% (section "Area and outline").

Each gated group is driven by its gate through a small subtree of its own.
Every gate takes the free clock, so there is one gate level, and the tree
step balances the groups to one arrival, so that paths between a gated group
and the lane's other registers keep release 1.1's skew (section "Clocking and
resets"). The cluster's hold margin is the 10 ps target plus the loss between
the repair's estimate and extraction on this tree.

The top is routed by the flow and then by a routing ECO stage. The router
places a via about 40 nm from the event queue memory's pin edge and patches
its pad out to the edge, between the pins of unused outputs, which breaks
M4's end-of-line keep-out. The router's own check passes it, so the stage
finds such violations by the full router check over the die, routes the nets
again with blockages over the violations and in front of the macro's unused
pins, and keeps the result only when a second full check finds none left and
none new (run record "Release 1.2: the top's routing ECO").

The budgets of release 1.2 are the cluster's power apart from the memories at
most 15.39 mW on the workload at 980 ps, typical, the top's own flops and
clock network at most 7.73 mW, clock skew in a cluster at most 43 ps, and
every figure of release 1.1 held at both bins.

RTL freeze
----------

The RTL is frozen at commit 60ec7e9. The first pass to GDS and sign-off at
both levels (runs cluster-full-1 and core-full-1), the four-state run and the
review table called for no RTL change. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and is recorded in the run
records. Release 1.2 changes the RTL for power, with the estimate
record as its reason.
