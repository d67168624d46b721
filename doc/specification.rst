Henna-RTR specification
=======================

Henna-RTR is the router of the detector-readout node chip. It joins the
node's readout board to four neighbors of a 2D torus over copper links and
moves 64-bit flits between five ports (four links and the local port) at
135 MHz in IHP SG13G2. The design has two levels. The port partition
``rtr_port`` is hardened once and placed four times (``u_port0`` to
``u_port3``). The top ``rtr_top`` holds the switch allocator, the crossbar,
the local port and the registers. Ports and registers are listed in the
interface manual.

Function
--------

A packet is 1 to 16 flits of 64 bits. Its head flit carries the destination
(x in bits 63:60, y in bits 59:56) and its length minus one (bits 55:52). A
packet is routed X first, then Y, each way around a ring taking the shorter
direction. On a tie (a distance of exactly half the ring) it takes the plus
direction. A packet for this node is ejected at the local port.

Each link has ``NUM_VC`` virtual channels in two dateline classes. VC ``v``
belongs to class ``v / (NUM_VC/2)``. A packet travels in class 0 from
injection and after its turn into Y. It moves to class 1 on the wrap link of
a ring (from x = size_x - 1 in +X to x = 0, from x = 0 in -X to x = size_x -
1, and alike in Y), and keeps class 1 only while it goes straight on, out of
the link opposite the one it came in on. Any other output starts it in class
0 again, unless that output is itself the wrap link. A packet
whose destination lies outside the ring sizes (x > size_x - 1 or y > size_y
- 1) is counted as a routing error and ejected at the local port of the
node that sees it, with ``ej_kill`` on its tail.

The classes keep the torus free of deadlock. Each direction of a ring is a
cycle of channels of its own, and the class says whether the packet has
crossed that cycle's dateline. Routing is minimal, so a packet crosses the
dateline of a direction at most once, the channels of each class within one
direction form a chain without a cycle, and a packet only ever moves from X
channels to Y channels. A packet that turns back out of the link it came in
on therefore takes class 0 as at a turn into Y. It enters the other
direction of the ring, whose dateline it has not crossed, and were it to
keep class 1 there it could hold a class-1 channel short of that dateline
while it waits for the class-1 channel across it, which closes the class-1
cycle of that direction.

A packet turns back only when the nodes of a ring disagree on their
coordinates or ring sizes, as while software rewrites the ``NODE`` and
``RING`` registers. On a torus whose nodes agree, each hop of a ring leaves
a packet closer to its destination in the same direction, because a tie at
half the ring goes plus and a minus hop starts from less than half the ring,
so the routing function never turns a packet back. Deadlock freedom is only
claimed for a torus whose nodes agree.

Within a class the output VC is chosen round-robin among the VCs of that
class that have room for the packet when its head is granted.

Link protocol
-------------

Framing and checks
~~~~~~~~~~~~~~~~~~

Packets are sent contiguously on a link: once a head is sent, no flit of
another packet is sent on that link before its tail. Idle cycles inside a
packet are allowed. Bit errors can occur in ``data`` and ``crc``. The other
fields and the control lane are protected by the serializer and taken as
correct.

The CRC-32 uses the polynomial 0x04C11DB7, most significant bit first. It
starts from 0xFFFFFFFF exclusive-or ``{19'b0, vc, seq}`` and takes each
flit's ``data`` from bit 63 down to bit 0, head first. The remainder is sent
as it is, without a final inversion. The header check is a CRC-8 with the
polynomial 0x07, most significant bit first, starting from 0xFF, over the 25
bits ``{data[63:52], vc, seq}``. A head that is also a tail carries no header
check: its CRC-32 covers it.

The receiver checks, at the head, the header check (or, for a one-flit
packet, the CRC-32), the sequence number and room in the VC. A head that
fails any of these is discarded with the rest of its packet, and nothing of
it is stored. At the tail it checks the CRC-32.

Sequence numbers, acknowledgement and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers are 10 bits and count packets modulo 1024 over all VCs of a
link. Both ends start at 0 after the link handshake.

The receiver expects one sequence number. A packet with another number is
discarded whole. A packet whose header check or CRC fails, or whose head
finds no room in its VC, does not advance the expected number. On the first failure for an expected number the
receiver sends one ``nak`` with ``ack_seq`` set to it, and sends no other
``nak`` until that number arrives good. A packet that arrives good, killed
or not, advances the expected number, and the receiver then sends ``ack``
with ``ack_seq`` set to that packet's number. Acknowledgements are
cumulative, so one ``ack`` can cover several packets.

The transmitter keeps every sent packet in the retry buffer until it is
acknowledged. On a ``nak`` it acknowledges the packets before ``ack_seq`` and
resends every unacknowledged packet, oldest first (go-back-N). The replay
timer counts cycles while any packet is unacknowledged, and restarts at 0 on
every ``ack`` that frees a packet and at the start of every replay. When it
reaches ``TIMEOUT`` the transmitter replays in the same way. ``TIMEOUT`` is
legal from 128 to 4095 cycles (see `Table sizes`_). A replay that falls due
while a packet is being sent starts after that packet's tail, so that
packets stay contiguous on the link.

A replay sends the packets as they were first sent, with their sequence
numbers and VCs, and reads the retry buffer only up to its write pointer.
It runs in order to the write pointer, also through packets acknowledged
while it runs, whose slots are freed as it passes them. The transmitter
frees acknowledged entries one a cycle, and a replay starts once they are
freed up to ``ack_seq``, so after an acknowledgement that covers many
packets it can start up to 128 cycles late.
New packets that arrive from the switch during a replay are queued in the
retry buffer behind it. A packet that is being sent keeps its retry slots
and its table entry until its tail has been sent, even when an
acknowledgement covers it, so that nothing overwrites an unsent flit.

The transmitter takes an ``ack`` or ``nak`` only for a sequence number from
its oldest unacknowledged packet up to one past the newest it has sent, and
ignores every other. While its link is not up it ignores ``ack``, ``nak``
and credits, which can only be left over from before the handshake. The
receiver sends a ``nak`` only when the number it expects fails. A packet
with another number is discarded without one.

Credits
~~~~~~~

Each sequence number is charged once and returned once. A packet is started
on a link only when the downstream VC has flit credits for its whole length
and one packet credit, the retry buffer has slots for it and the
outstanding-packet table an entry. All four are charged when the head is
granted. A replay travels on the original charge and never waits for
credits.

Each VC of the receiver has ``S = 256/NUM_VC`` flit slots and ``D =
192/NUM_VC`` packet descriptors. It grants at most ``S - 16`` flit credits
and ``D - 1`` packet credits. The rest (one 16-flit packet and its
descriptor) is a reserve that holds a copy that is not accepted (a nullified
copy, or a cut-off copy that is filled to its length) while it drains.

The receiver counts, per VC, ``A``, the flits of accepted copies still in
the buffer, and ``C``, the credits returned since the handshake less the
flits of the copies accepted since then. It returns one flit credit in a
cycle when ``A + C < S - 16``. A copy is accepted when its tail passes the
CRC. Its length is then taken out of ``C``, and its flits still in the
buffer are added to ``A``. Packet credits follow
the same rule with descriptors and the bound ``D - 1``. So flits that cut
through before their copy is accepted are credited once it is accepted,
credits of a nullified copy are never returned, and after the handshake the
receiver returns the credits of its free slots and then one for each slot
of an older packet as it drains.

Nullified copies
~~~~~~~~~~~~~~~~

A packet is written into its VC as it arrives and is presented to the
allocator at its head (cut-through). If its CRC fails at the tail it is
nullified: its tail leaves with ``kill`` set, it travels on to its
destination and the destination presents ``ej_kill`` with its tail.

While a VC holds a nullified copy that has not fully left, a packet that
arrives for that VC is presented only after its tail passes the CRC. If it
fails, it is dropped by restoring the VC's write pointer and descriptor
count, and nothing of it leaves. So a VC never holds more than one copy that
is not accepted, and class 1 never waits for class 0 through a full reserve.

Link handshake
~~~~~~~~~~~~~~

Each end drives ``init`` high while it is in reset, disabled or
initializing. The handshake has four phases:

#. An end that leaves reset, is enabled, or sees the neighbor's ``init``
   rise while its link is up raises its own ``init`` and clears its link
   state.
#. It holds ``init`` high for at least 128 cycles, longer than the external
   round trip of 64, so that the neighbor sees it and answers with its own.
#. It then lowers ``init``.
#. Its link is up from the first cycle in which it sees the neighbor's
   ``init`` low while its own is low.

Clearing the link state restarts both sequence numbers at 0, empties the
retry buffer and the outstanding-packet table, sets the transmitter's
credits to zero and ``C`` to zero. While the link is not up the receiver
stores nothing that arrives and the transmitter sends nothing.

A packet cut off in the receiver by the handshake is filled up to its
stated length, one flit a cycle, with a killed tail, if any of it has
already been presented to the allocator; otherwise it is dropped by
restoring the write pointer. The rest of a packet cut off in the transmitter
is dropped up to its tail before the output is released. Packets lost at a
link reset are not replayed, and no packet is ever delivered twice.

Port enable
~~~~~~~~~~~

A disabled link holds ``init`` high, stores nothing that arrives and returns
no credits. It also holds its link state clear, so packets that it has not
had acknowledged are not replayed, as at a link reset. Packets already
stored keep draining to their outputs. The
``STATUS`` idle bit of a port is 1 when its input buffer and retry buffer
are empty and no packet is being received, read or sent.

Local port
~~~~~~~~~~

The injection port takes flits while it has room and the local port is
enabled. A packet that is open when the local port is disabled stays open,
so the port is not idle and the packet keeps its output until the rest
arrives after the enable, as when the source pauses. Its framing check
compares each packet with its length field. A packet whose tail comes early
is filled to its stated length, and one whose tail comes late is cut at its
stated length, in both cases with a killed tail; flits after the cut are
dropped up to ``inj_tail``. Flits without ``inj_head`` where a head is due
are dropped up to ``inj_tail`` and count as one framing fault. A head where
a body flit is due ends the open packet as an early tail does, and then
starts its own packet. Each framing fault counts once. A local head is
routed by the configuration in force as it enters the injection queue, and
is counted there in local counters 0 and 5. A packet that leaves through
``ej_*`` keeps its ``kill``.

Pipeline
--------

A head flit from a link takes 9 cycles from the west pins to the east pins
with the buffers empty and no contention.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - 1
     - link input register at the west edge
     - partition
   * - 2
     - header check, sequence check, CRC-32 update, route compute
     - partition
   * - 3
     - input buffer write register; descriptor and flit count visible to
       the top (the SRAM takes the write at edge 4, before the earliest
       read at edge 5)
     - partition
   * - 4
     - switch allocation grant
     - top
   * - 5
     - input buffer read address taken by the SRAM
     - partition
   * - 6
     - read data captured beside the SRAM
     - partition
   * - 7
     - crossbar output register
     - top
   * - 8
     - transmit input register
     - partition
   * - 9
     - transmit output register at the east edge
     - partition

From the local port a head takes 6 cycles to a link (injection register,
route and queue, grant, crossbar stage, transmit input, transmit output),
and a link's head takes 8 cycles to the ejection pins.

A VC's flit count counts only flits that are presented, so every presented
descriptor has its head counted. A copy held back behind a nullified copy
adds its whole length once its CRC passes. Room in the input buffer is
freed from the registered read, one cycle after the grant and before any
credit for those slots is sent. The configuration inputs of a partition
are registered first, so a configuration change takes effect one cycle
later. The transmitter registers the link state and the received control
lane once on entry, because they cross the partition from the west edge,
which adds one cycle to the credit and acknowledgement loops.

The ejection output reserves room for a whole packet at its head grant, as
the links do. Its queue holds 21 flits: 16 for the packet and 5 still in
flight over the six-cycle loop from grant to returned room. The injection
queue holds 4 flits, which covers full rate.

Every crossbar output is buffered two flits deep on its way to the next
switch. Two or three stages of buffering between switches give nearly all
the throughput that buffering can give, and deeper staging only adds delay
(Packet Switching Interconnection Networks for Modular Systems, section
"Performance of square networks"). On a link output the two flits are the
crossbar output register (edge 7) and the transmit input register (edge 8).
The transmitter takes a flit in every cycle, so a second register in the
crossbar stage of a link output could never fill, and none is built. The
ejection output can be stalled, so its crossbar stage holds a spare
register beside the output register, and the spare fills only while the
ejection queue has no free slot.

The allocator decides each cycle from the partitions' registered outputs.
The grant registered at edge N reaches the partition's counters at edge
N+1, so a decision at edge N+1 subtracts the grant made at edge N, and
nothing older, from a VC's written flits. Each VC presents its first two
descriptors. After a tail grant at edge N the decision at edge N+1 uses the
second one, which is also needed for correctness: the first still shows the
packet just finished.

The room counters of the transmitters (flit and packet credits, retry
slots, table entries) are registered once more in the top before the
allocator uses them, because the path from a partition's counter through
the allocator does not fit one cycle. A decision at edge N+1 therefore
subtracts the charges registered at edges N and N-1, and a returned credit
counts one cycle later. A charge is subtracted from every VC of its output
for the shared retry buffer and table, and from its own VC for credits.

Allocation
~~~~~~~~~~

The allocator is separable and input-first, with one decision a cycle. In
each input, round-robin picks one VC among those that can move a flit: a VC
whose packet holds an output and has a flit written, or a VC whose head is
waiting and whose output is free with room for the whole packet. Each
output then picks one input round-robin. An output is held from the grant
of a head to the grant of its tail.

The output VC of a head is chosen round-robin among the VCs of its class
that have at least 32 flits of room, and otherwise is the VC of the class
with the most room. The choice is made from the room registered at the
previous edge, so it is always safe and leaves the decision path short. At
``NUM_VC`` = 2 each class has one VC and the choice is fixed.

A head that needs many credits must not starve behind short packets. When
a waiting head is passed over at an output because its class has too little
room, that output reserves the class for it: no other head is granted on
that output and class until a head of that class is granted there. While
an output and class have a head that lacked room or was held off by a
reservation, the next reservation there goes round-robin among all the
heads that wait for them, whatever their own room. The reservation passes
to the next of them in the cycle in which its head is granted, chosen
among the heads that wait there in that cycle, so no decision on that
output and class runs without one. After a reserved head is granted, the
output's round-robin goes on after that input. The ejection output has one
such reservation.

A head from the local port reaches the crossbar two cycles sooner than a
head from a link. So on an output that a link packet has just released, a
local head waits two cycles, and when its round-robin turn comes it holds
new link heads off that output until it is granted. Its turn comes when no
link input between the last input granted there and the local port, in
round-robin order, has a head waiting for that output, whatever its room.
A link head granted there in the cycle in which the turn comes moves the
round-robin past the local port, so the turn is then judged again from
that grant. The hold keeps off link heads of the local head's class even while that
class has too little room for it, but link heads of the other class only
while the local head has room for its whole packet. A class-1 head held for
class-0 room could otherwise close the class-1 cycle of its ring.

Within one class these rules give every input its turn: while a head waits
for an output, the other inputs are granted there at most four times before
it. Within an input, while two VCs wait for one output, neither is granted
there twice before the other.

Loops and table sizes
---------------------

The link layer's tables are sized for two loops that close over the cable.
The external round trip is 64 cycles from pin to pin. 30 m of cable takes
about 41 cycles both ways, and the serializer and deserializer pair takes
the other 23. Every register on the way adds one cycle, and each way of the
external path counts 32.

The credit loop runs from the grant that charges a flit credit to the first
grant that can use the returned credit. With the buffers empty it takes
about 80 cycles.

.. list-table:: Credit loop
   :header-rows: 1
   :widths: 15 65 10

   * - part
     - stages
     - cycles
   * - sender
     - input buffer read, read capture, crossbar output stage, transmit
       input register and transmit output register (edges 5 to 9)
     - 5
   * - out
     - serializer, cable and deserializer
     - 32
   * - receiver
     - link input register, checks, input buffer write, grant and input
       buffer read (edges 1 to 5)
     - 5
   * - credit return
     - credit decision, control lane register near the west edge, control
       lane output register at the east edge
     - 3
   * - back
     - serializer, cable and deserializer
     - 32
   * - sender
     - link input register, credit counter in the transmitter, grant
       (edge 4)
     - 3
   * - total
     -
     - 80

The acknowledgement loop runs from the transmit output register that sends
a one-flit packet to the cycle in which the transmitter frees the packet's
entry. It takes about 71 cycles. For a longer packet the loop closes after
its tail, 15 cycles later for 16 flits.

.. list-table:: Acknowledgement loop
   :header-rows: 1
   :widths: 15 65 10

   * - part
     - stages
     - cycles
   * - sender
     - transmit output register (edge 9)
     - 1
   * - out
     - serializer, cable and deserializer
     - 32
   * - receiver
     - link input register, CRC-32 and sequence check (edges 1 and 2)
     - 2
   * - acknowledgement return
     - control lane register near the west edge, control lane output
       register at the east edge
     - 2
   * - back
     - serializer, cable and deserializer
     - 32
   * - sender
     - link input register, acknowledgement in the transmitter (entry
       freed, timer restarted)
     - 2
   * - total
     -
     - 71

Table sizes
~~~~~~~~~~~

One-flit packets in one class must move at one flit per cycle, so every
resource that a packet holds for a credit loop covers at least 80 packets
in each class. Output VC selection spreads a class over its VCs, so a
class has the sum of its VCs' credits.

.. list-table:: Receiver resources
   :header-rows: 1

   * - ``NUM_VC``
     - 2
     - 4
     - 8
   * - flit slots per VC, ``S = 256/NUM_VC``
     - 128
     - 64
     - 32
   * - flit credits per VC, ``S - 16``
     - 112
     - 48
     - 16
   * - flit credits per class
     - 112
     - 96
     - 64
   * - descriptors per VC, ``D = 192/NUM_VC``
     - 96
     - 48
     - 24
   * - packet credits per VC, ``D - 1``
     - 95
     - 47
     - 23
   * - packet credits per class
     - 95
     - 94
     - 92

The reserve of 16 flits and one descriptor per VC is one packet of the
largest size. It holds the one copy of a VC that is not accepted (see
`Nullified copies`_). With 192 descriptors a partition, every class has at
least 92 packet credits at each ``NUM_VC``.

.. list-table:: Transmitter resources
   :header-rows: 1
   :widths: 20 25 55

   * - resource
     - size
     - reason
   * - outstanding-packet table
     - 128 entries, indexed by ``seq`` modulo 128
     - An entry is held from the grant to the acknowledgement, about 76
       cycles for a one-flit packet (4 + 71 + 1, from the grant to the
       transmit output register, the acknowledgement loop, and a cycle for
       the allocator to see the free entry). 128 is the first power of two
       above 80, so the index is the low bits of ``seq``.
   * - retry buffer
     - 256 flits, the depth of its SRAM pair
     - The head of a 16-flit packet is held about 4 + 15 + 71 = 90 cycles,
       so error-free traffic at one flit per cycle keeps about 90 flits in
       it. The rest queues new flits behind a replay.
   * - sequence numbers
     - 10 bits, modulo 1024
     - At most 128 packets are unacknowledged, so every number on the link
       or in an acknowledgement lies within 128 of the receiver's expected
       number. 1024 is more than twice that, which keeps old numbers apart
       from new ones.
   * - ``TIMEOUT``
     - 128 to 4095 cycles
     - 128 exceeds the acknowledgement loop of a 16-flit packet sent
       without gaps (71 + 15 = 86 cycles), so error-free traffic at full
       rate never times out. 4095 is the largest value of the 12-bit
       register.

Single-class throughput
~~~~~~~~~~~~~~~~~~~~~~~

A packet's flit credits are charged at its head grant and held until its
tail has passed the CRC at the next receiver and the credits have come back
on the credit loop. One class at one flit per cycle with 16-flit packets
therefore needs credits for the loop and one packet, about 80 + 16 = 96.
The finer count is longer. The tail follows the head by 15 cycles, and a
receiver returns at most one credit per VC a cycle, so the last credit of a
packet comes back about 80 + 15 + 15 = 110 cycles after its head grant. By
that count a class moves at most its flit credits divided by 110 flits per
cycle. With one-flit packets the divisor is the loop of 80.

.. list-table:: Single-class throughput, flits per cycle
   :header-rows: 1

   * - ``NUM_VC``
     - flit credits per class
     - 16-flit packets
     - 1-flit packets
   * - 2
     - 112
     - 1.0
     - 1.0
   * - 4
     - 96 (2 x 48)
     - about 0.87
     - 1.0
   * - 8
     - 64 (4 x 16)
     - about 0.58
     - about 0.80

At ``NUM_VC`` = 4 a class has exactly the 96 credits of the simple bound,
with no margin. Traffic spread over both classes of an output is not
limited in this way.

Number of virtual channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

``NUM_VC`` is set by ``RTR_NUM_VC`` in ``rtl/rtr_config.vh`` and can be 2,
4 or 8. The 256 buffer slots and 192 descriptors of a partition stay the
same, while pins, per-VC pointers and counters, the allocator's requests and
the table sizes above follow ``NUM_VC``.

.. list-table:: What ``NUM_VC`` changes
   :header-rows: 1

   * - ``NUM_VC``
     - 2
     - 4
     - 8
   * - ``credit`` and ``pcredit`` pins of ``rtr_top`` (four links, in and
       out)
     - 32
     - 64
     - 128
   * - ``rtr_port`` ports that face the top (223 + 42 x ``NUM_VC``)
     - 307
     - 391
     - 559
   * - area of ``rtr_port``
     - set by trial synthesis
     - set by trial synthesis
     - set by trial synthesis

Trial synthesis of ``rtr_port`` with scan at ``NUM_VC`` = 2, 4 and 8 gives
the flip-flop count and area of each, which are weighed against the
single-class throughput above. The implemented value is set by trial
synthesis.

``NUM_VC`` = 2 is implemented. 4 is supported with one known shortfall,
one packet credit a class that the allocator leaves unused (below). 8 is not
supported, because a class of four VCs holds 64 flit credits against the
credit loop of 80 cycles, so an output misses the per-port throughput of
0.99 flit a cycle.

.. list-table:: Bench at each ``NUM_VC``, RTL of dc4014d
   :header-rows: 1

   * - run
     - 4, bench of 03aa2b4
     - 8, bench of af28389
   * - ``workload``
     - passes
     - fails, an output moves 0.874 flit a cycle while the neighbors wait
       431 to 599 of 3,000 cycles for credits
   * - ``onevc``
     - passes
     - watchdog at 20,000 cycles, 16-flit packets in one class move 0.60
       flit a cycle (0.58 in the table above)
   * - ``errors``
     - fails its packet-credit audit only: output 0 sent 93 one-flit
       packets in class 0 against 94 credits
     - fails in the bench, which sent 65 one-flit packets a lane against
       23 packet credits
   * - ``starve``
     - every packet is delivered, and the run reaches its watchdog at
       30,000 cycles
     - fails in the bench, whose upstream model let one-flit packets take
       every credit of the VC that a 16-flit packet waited for
   * - the other seven runs
     - pass
     - pass

The bench of af28389 also failed ``errors`` and ``starve`` at 4 in the way
given for 8. Both were limits of the bench, which 03aa2b4 removed without
changing any run at 2.

The output VC choice reads the room registered at the edge before, so it
cannot see the grant of that edge. It therefore treats a VC with a single
packet credit as full (two after a grant to that VC), and after a one-flit
grant it takes one flit from the room of the class's best VC whichever VC
was charged. An instrumented run at 4 showed one-flit heads waiting for
that reason while a VC of their class still had a flit and a packet credit,
and the packet-credit audit of ``errors`` finds the unused credit. The margin
costs at most two packet credits a VC, which leaves at least 90 a class at 4
and 84 at 8, above the loop of 80. Counting the last grant exactly would
change the allocator at ``NUM_VC`` = 2 as well, so it was not done for this
release.

Floorplan
---------

Area
~~~~

The outline is derived from the synthesized netlists of the frozen RTL (see
`RTL freeze`_), with scan flip-flops swapped in, as the floorplan script
measures them.

.. list-table:: Partition area
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um2)
   * - standard cells after scan
     - 480,624
   * - clock tree and repair, 12% of the cells
     - 57,675
   * - SRAMs, 702.83 x 136.97 um each, four
     - 385,067
   * - core at 53% utilization, (cells + SRAMs) / core
     - 1,742,270

The partition's core is 3,658.08 x 476.28 um and its outline, with 4.80 um
and 3.78 um core margins, 3,667.68 x 483.84 um (1.775 mm2). Placed, the
partition of release 1.4 holds 545,450 um2 of cells and the SRAMs at 53.4%
of the core.

Outline
~~~~~~~

The die holds the four partitions and the top's band, from north to south:

.. list-table:: Die from north to south
   :header-rows: 1

   * - item
     - orientation
     - height (um)
   * - north margin, with the north supply buses
     -
     - 60.06
   * - ``u_port0``
     - R0
     - 483.84
   * - channel
     -
     - 26.46
   * - ``u_port1``
     - R0
     - 483.84
   * - band of ``rtr_top``
     -
     - 521.64
   * - ``u_port2``
     - MX
     - 483.84
   * - channel
     -
     - 26.46
   * - ``u_port3``
     - MX
     - 483.84
   * - south margin, with the south supply buses
     -
     - 60.48
   * - die
     -
     - 2,630.46

The east and west margins are 20.16 um, so the die is 3,708.00 x 2,630.46
um (9.754 mm2), 1.41 times as wide as it is tall. The top's core reaches
into them to 0.96 um from the die edge, so they hold rows beside the
partitions (14.40 um of row, 4.80 um clear of the partition's edge) for
the link ports' buffers, supplied by a TopMetal1 pair in each margin
that reaches the north and south buses under a TopMetal2 strap. The partition's
proportions are chosen to keep that ratio at 53% utilization, with the
band's height given. Heights are on the 3.78 um row grid. Each channel is
the widest on that grid within the 30 um limit for plain channels, and
holds no cells. ``u_port2`` and ``u_port3`` are mirrored (MX), so that every
partition's inner edge faces the band, and the partition's abstract allows
mirroring in X.

The north and south margins are 60 um because they carry the TopMetal2
supply buses, which in 20 um would miss the top's share of the IR limit
(see `Drop in the top`_).

The band holds the allocator and crossbar at its center, injection at its
west end, ejection at its east end, and the registers and the APB slave
near the center. Its height is set by horizontal wiring, not by area. Every
wire between the partitions' inner-edge pins and the band's logic enters
the band inside the 320 um column of the corridor, and the logic spreads
east and west of it, so about 1,600 nets cross a vertical cut at the band's
middle (counted from the pins of each net on the placed band). Metal3 at an
adjustment of 0.5 and Metal5 at 0.85 give 3.2 usable horizontal tracks per
um of band height at the 0.42 um pitch, so the band needs about 500 um, and
521.64 um with its keep-outs. The top's 431,609 um2 of cells (after scan,
before repair) then fill 23% of the band. A band of 245.7 um, sized by area
at 60% row utilization, gave about 790 tracks and left 71,567 overflows on
Metal3 after three extra global-routing iterations (run record
"Congestion of the top's global route").

Partition
~~~~~~~~~

The receive link's pins are on the partition's west edge and the transmit
link's on its east edge. Every port that faces the top is on the inner edge
(south in R0), on Metal2 inside the corridor's span, with ``clk`` at the
middle of that edge. The outer edge has no pins.

The input buffer's two SRAMs stand in a stack 120 um in from the west edge,
and the retry buffer's in a stack 120 um in from the east edge. A stack is
702.83 x 273.94 um and is centered in the partition's height, which leaves
about 107 um of rows above and below it. In each stack the lower SRAM is R0
and the upper MX. The SRAM's signal pins lie along one long edge, so both
SRAMs' pins face the rows beside the stack.

Both control lanes cross the partition from west to east. The received
lane carries the far end's acknowledgements and credits from the link input
register to the transmitter, and the lane to send carries this receiver's
acknowledgements and credits to the transmit output register. Each lane
has 12 + 2 x ``NUM_VC`` wires, and ``init`` and the link state cross with
them. Each crossing has a full cycle from a register near the west edge to
a register near the east edge, and is routed over the logic rows, not over
the SRAM stacks, where the Metal5 straps run.

Signals route on Metal2 to Metal5 at both levels. The partition's supply
ends on TopMetal1, and the top adds TopMetal2.

Corridor
~~~~~~~~

``u_port0`` and ``u_port3`` reach the band through a corridor at the middle
of ``u_port1`` and ``u_port2``. Every partition reserves the corridor on
Metal4 and draws no Metal4 shape in it (no wire, via landing or strap). Its
abstract leaves Metal4 open there and obstructs every other layer, so the
top routes vertical wires on Metal4 through it. The inner-edge pins lie
inside the corridor's span, so the pins of an outer partition line up with
the corridor of the inner one.

The global router treats a hardened block's layer that lies between two
obstructed layers as closed, so with Metal3 and Metal5 obstructed it would
shut the corridor. The top's own flow therefore reads a copy of the
abstract without the Metal5 obstruction (``rtr_port_top.lef``) and draws
Metal5 over each partition as a routing obstruction of the top. The
hand-off abstract (``rtr_port.lef``) keeps every obstruction.

The corridor of ``u_port1`` carries the ports of ``u_port0`` that face the
top (223 + 42 x ``NUM_VC`` wires, counted from the interface manual) and
the APB port with ``pclk`` and ``presetn`` (83 wires). Metal4 tracks are
counted at the 0.48 um pitch of the kit's technology LEF
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef``,
layer Metal4), 2.08 tracks per um. The platform's track grid
(``make_tracks.tcl``) sets 0.42 um, which gives 14% more, so the count is
conservative. Wires may take at most 85% of the corridor's tracks.

.. list-table:: Corridor of ``u_port1``
   :header-rows: 1

   * - ``NUM_VC``
     - 2
     - 4
     - 8
   * - wires
     - 390
     - 474
     - 642
   * - share of the 666 tracks in 320 um
     - 59%
     - 71%
     - 96%
   * - corridor width
     - 320 um
     - 320 um
     - 370 um (770 tracks, 83%)

Die pins
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - west
     - ``rx0_*`` to ``rx3_*``, each beside its partition. ``inj_*``,
       ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in`` at
       the band
   * - east
     - ``tx0_*`` to ``tx3_*``, each beside its partition. ``ej_*`` and
       ``scan_out`` at the band
   * - north
     - ``apb_*``, ``pclk`` and ``presetn`` at the middle
   * - south
     - none

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit d13a94a, the last that changed ``rtl/``. Its
measured size and the outline that it gives are these:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rtr_port``
     - ``rtr_top``
   * - logic cells, without ABC's buffers and ties (synthesis)
     - 20,064
     - 24,965
   * - flip-flops and clock gates
     - 4,930 and 514
     - 3,428 and 6
   * - standard-cell area after scan (floorplan)
     - 480,624 um2
     - 431,609 um2
   * - outline
     - 3,667.68 x 483.84 um
     - 3,708.00 x 2,630.46 um (9.754 mm2)

Any later change to the RTL needs a reason from a report, a review or a
failing test. One followed: the route unit's class rule for a packet that
turns back (dc4014d, see Function), which added 2,043 um2 to the partition's
standard cells. The partition's floorplan keeps the frozen outline and checks
the utilization that the current netlist needs against its target (53.1%
after that change), so the top's outline follows unchanged. Two more
changes followed from failing bench runs, both in the top: the allocator's
round-robin between inputs and between the VCs of an input, with the end of
a reservation when its holder is granted (39bdce3, 01fe0cc, 23954fc and
0cd29d4, run ``fairness``), and the local port's disable in mid-packet
(b334a8e, run ``inject``). With them the top has 25,023 logic cells, 3,502
flip-flops and 433,905 um2 of standard cells after scan, inside the same
outline.

Clocks and modes
----------------

``clk`` and ``pclk`` are asynchronous to each other. They meet only in the
APB slave's request and acknowledge handshake and in the core reset state
carried into ``pclk``, each through ``rtr_sync``.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - ``func`` and ``mbist``
     - ``shift``
     - domain
   * - ``clk``
     - 7.41 ns (135 MHz)
     - 40 ns (25 MHz)
     - partitions, switch, registers, counters, memory BIST
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - APB slave

Setup is met at the slow corner (1.08 V, 125 C) with 220 ps of uncertainty,
and hold at every corner with 50 ps, both with 5% OCV. ``func`` and
``mbist`` hold the same case analysis and time both ports of every SRAM,
since the SRAM's timing arcs do not depend on ``A_BIST_EN`` and
``B_BIST_EN``.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 48 40

   * - mode
     - held by case analysis
     - timed
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - functional paths and the March test, through both ports of every
       SRAM at the core period
   * - ``mbist``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - the same paths as ``func``
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` = 1, ``presetn`` = 1
     - scan shift, each clock domain on its own chains, with the clock
       gates open and the reset synchronizers bypassed

.. list-table:: Input and output delays in ``func`` and ``mbist``
   :header-rows: 1

   * - ports
     - delay
     - clock
   * - ``rx*``, ``tx*``
     - 2.9 ns
     - ``clk``
   * - ``inj_*``, ``ej_*``
     - 3.7 ns
     - ``clk``
   * - ``apb_*``
     - 10 ns
     - ``pclk``

Clock tree
~~~~~~~~~~

.. list-table:: Insertion delay at the slow corner
   :header-rows: 1

   * - part
     - limit
   * - top, from ``clk`` to the partitions' clock pins
     - 2.0 ns
   * - partition, from its clock pin to every register and SRAM clock pin
     - 3.0 ns
   * - whole hierarchy, from ``clk`` to any register or SRAM clock pin
     - 5.1 ns

The two shares add to 5.0 ns, and the rest of the limit is margin. The
top's tree starts at ``clk`` on the west edge and runs along the band to its
center. From there it reaches the clock pins of ``u_port1`` and ``u_port2``
directly and those of ``u_port0`` and ``u_port3`` through the corridors.
Each partition's clock pin is at the middle of its inner edge. The top's
own registers are balanced with the partitions' registers, because every
path between the levels starts and ends at a register, and because the port
budgets of each level count from the mean arrival at its own registers. The
top's registers and its clock gates hang on two roots at the band's center,
each with a delay chain that brings the mean arrival of its registers to
that of the partitions' registers: the mean arrival at the partitions'
clock pins plus the mean latency from the pin to the partition's registers,
which the partition's views give (2.276 ns at the slow corner). The tree
builder does not balance through a clock gate, so with the gates as sinks
of the registers' tree the registers behind them arrived 0.76 ns after the
rest.

The partition's timing model has no clock-pin transition in its arcs, so
its views are written for the transition that the top delivers: 0.16 ns at
the slow corner, 0.085 ns at the typical one and 0.07 ns at the fast one.
``u_port0`` and ``u_port3`` are reached over about 500 um of corridor wire
and get the larger branch buffer (``sg13g2_buf_16``), which brings their
pins from 0.22 ns to about 0.16 ns. The inner partitions see about 0.09 ns,
and the partition's tree moves by about half of the difference.

The allocator's 556 registers, with its grant and charge registers and
the two registers of the local ports that take a grant, hang on a third
root whose chain sets them 1.0 ns after the rest. This is useful skew on
purpose. The switch requests leave the partitions about 3.8 ns after their
clock pins and cross the whole one-cycle decision, while the paths that
these registers start had more than 1.1 ns to spare. The link ports'
budgets count from the mean arrival at the top's registers, and the links
run from the die pins straight into the partitions, so the rest of the
top's registers stay at the partitions' mean. The offset moves the top's
mean by about 0.17 ns. In release 1.4 the delay chain of the other
registers' root also ended 0.16 ns after its target, since its delay cells
come in steps of about 0.55 ns, so the tree stage put the top's mean
0.30 ns after the partitions'.

The SRAMs' clock pins are taken from an earlier point of the partition's
tree than the registers. This gives the 5.3 ns read from edge 5 to edge 6
its capture margin and eases the SRAM inputs' hold times, which reach
1.03 ns at the slow corner. No buffer of either tree drives more than 8
pins.

Power grid and IR drop
----------------------

Power is measured at the typical corner with the activity of the bench's
``workload`` run, the power virus, over a window of 2,800 cycles that
starts 1,100 cycles after every link is up (10,066 to 30,814 ns). In that
window every SRAM writes and reads in at least 97% of the cycles and every
data bit toggles 0.86 times a cycle. The figures below are the sign-off's
on the routed release (a922ff1): the final netlists of both levels,
simulated with their clock trees, and extracted parasitics. Each partition
counts with its own run's power.

The supply is budgeted at 1.25 times the measured virus power, which is
the load that the IR limit below is stated for.

.. list-table:: Power at the virus and the budget (typical corner, 1.2 V)
   :header-rows: 1

   * - part
     - measured
     - budget, 1.25 times
   * - one partition (SRAMs 33.17 mW, clock 24.74 mW)
     - 86.12 mW
     - 107.65 mW
   * - four partitions
     - 344.49 mW
     - 430.62 mW
   * - top's own cells (clock 17.08 mW)
     - 60.23 mW
     - 75.29 mW
   * - chip
     - 404.73 mW, 337.3 mA a rail
     - 505.91 mW, 421.6 mA a rail

Release 1.2 (d957751) measured 406.17 mW, release 1.3 (fcecbfb)
404.63 mW and release 1.4 (5e030a2) 404.95 mW, each partition at
85.97 mW, within the same budget.

The plan's estimate was 320 mW (SRAMs 128 mW, clocks 115 mW, data 70 mW),
21% below the measured power. The SRAMs (132.7 mW) and the clock networks
of both levels (116.0 mW) came close, but the registers and logic take
156.0 mW against the 70 mW estimated for data toggling. The grid below is
sized on the measured current.

The flow's own analysis (``make power``, ``make ir``) takes the activity
of the synthesized netlists, which lacks the nets that placement and the
clock tree add, and gives 353.8 mW on the release, 13% below the sign-off.
Its drops are compared with the sign-off's at that ratio.

The static drop limit is 2% of the supply at the budget power. Drop
scales with current, so at the virus power the two levels together may
drop 1.6%, which is shared out as below. Sign-off applies each level's
share at the virus power.

.. list-table:: IR drop limits
   :header-rows: 1

   * - part
     - at the virus power
     - at the budget power
   * - both levels
     - 1.6% (19.2 mV)
     - 2.0% (24 mV)
   * - partition, from its TopMetal1 pins
     - 0.6% (7.2 mV)
     - 0.75% (9.0 mV)
   * - top, from the taps to the partitions' pins and its own cells
     - 1.0% (12 mV)
     - 1.25% (15 mV)

Grid
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - level
     - layer
     - direction
     - use
   * - partition
     - Metal1
     - east-west
     - standard-cell rails
   * - partition
     - Metal4, Metal5
     - north-south, east-west
     - mesh of 1.2 um every 40 um and 1.6 um every 50.4 um, kept out of
       the corridor on Metal4
   * - partition
     - Metal5
     - east-west
     - straps across the whole width of each SRAM over its Metal4 supply
       pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
   * - partition
     - TopMetal1
     - north-south
     - twelve 17 um pairs, which are the partition's supply pins. The
       innermost pairs stand at the corridor's edges. The top's straps
       follow their positions.
   * - top
     - TopMetal2
     - north-south
     - straps directly over the partitions' TopMetal1 straps of the same
       rail, joined by TopVia2 along their overlap, and two pairs of 20 um
       over the corridor's column, 244 um per rail across the die
   * - top
     - TopMetal2
     - east-west
     - one 25 um bus per rail in each of the north and south margins, VDD
       inner and VSS outer, with three taps per rail on each
   * - top
     - TopMetal1
     - north-south
     - in the margins, under the end of every strap, joining it to its own
       bus by TopVia2. In the band, straps under every TopMetal2 strap,
       joined to it by TopVia2 and to the band's Metal5 by TopVia1.
   * - top
     - Metal1, Metal4, Metal5
     - as in the partition
     - rails and mesh of the band, and a 3.2 um Metal5 pair inside each of
       the band's long edges

No east-west TopMetal2 crosses a partition, since it would cross the other
rail's straps on the same layer. The top's grid carries its own current
north to south and does not count on current through a partition. In the
partition's corridor the rows take their supply from the Metal1 rails
alone, because no via stack may land on Metal4 there. The partitions draw
no strap over the corridor, so the band's own pairs there feed the
allocator, the crossbar and the partitions' clock and port buffers at the
band's edges. Via1 to Via4 have 20 ohm a cut, TopVia1 4 ohm and TopVia2
2.2 ohm.

Every TopMetal2 strap stops 2.5 um short of the inner bus and reaches its
own bus on TopMetal1. A VDD strap drawn into the inner bus on TopMetal2
alone is joined in metal, but the solver that sign-off uses then held every
VDD strap about 10 mV above the south bus and fed VDD from the north taps
only (run record "Static drop of both levels: the analyses reconciled and
the top's grid").

Drop in the top
~~~~~~~~~~~~~~~

A 60 um margin holds two buses of 25 um, 2.5 um apart and 1 um from the
die edge, with about 7 um left to the core. A 20 um margin would hold two
buses of at most 7.5 um.

The top's drop is estimated for 337.3 mA a rail, fed by three taps in each
margin at the middles of the thirds of the edge. TopMetal2 has 0.0145 ohm
a square. The straps run 2,206 um between the buses and are fed from both
ends, so with their load spread evenly a rail's straps drop :math:`I R / 8`
at the middle, where :math:`R` is their resistance in parallel. Each tap
feeds a stretch :math:`s` = 1,073 um of its bus from the center, which
drops :math:`I \rho s / (48 w)` at the ends of the stretch for a bus of
width :math:`w`. TopMetal1 under the straps is left out, which makes the
figures pessimistic.

.. list-table:: Top drop by margin at the virus power
   :header-rows: 1

   * - north and south margins
     - bus width
     - bus
     - straps, 140 um a rail
     - total
     - straps, 244 um a rail
     - total
   * - 20 um
     - 7.5 um
     - 14.6 mV
     - 9.6 mV
     - 24.2 mV
     - 5.5 mV
     - 20.1 mV
   * - 60 um
     - 25 um
     - 4.4 mV
     - 9.6 mV
     - 14.0 mV
     - 5.5 mV
     - 9.9 mV

Against the top's 12 mV, 20 um margins fail even with 244 um of strap. The
60 um margins with the drawn 244 um leave about 2 mV for the band's mesh
and the top's own cells.

Measured drop
~~~~~~~~~~~~~

``make ir`` and the sign-off solve each rail of each level with the same
solver, feed and resistances. The partition is fed over the whole length
of its TopMetal1 straps, its supply pins, because the top's TopMetal2
straps cover them and join them with TopVia2 along their overlap. The top
is fed only at its six taps a rail and carries each partition as a load of
its own run's power at its supply pins. Both take the kit's resistances
from the technology LEF, whatever the flow's ``set_layer_rc`` wrote into
the database, and solve without Liberty in the session.

.. list-table:: Static drop at the virus
   :header-rows: 1

   * - level and database
     - analysis
     - power
     - VDD
     - VSS
     - limit
     - worst place
   * - partition, release a922ff1
     - sign-off
     - 86.12 mW
     - 3.36 mV
     - 2.98 mV
     - 7.2 mV
     - north edge over the input buffer's stack
   * - partition, release a922ff1
     - ``make ir``
     - 80.2 mW
     - 2.96 mV
     - 2.56 mV
     - 7.2 mV
     - the same place (``_30553_``)
   * - top, release a922ff1
     - sign-off
     - 404.73 mW
     - 17.2 mV
     - 11.3 mV
     - 12 mV
     - the corridor's column at the band's edges
   * - top, release a922ff1
     - ``make ir``
     - 353.8 mW
     - 15.6 mV
     - 10.1 mV
     - 12 mV
     - the same cells (``place18321``, ``FILLER_132_3966``)
   * - top, placed at 0a77407 on the grid of a922ff1
     - ``make ir``
     - 339.6 mW
     - 12.1 mV
     - 6.9 mV
     - 12 mV
     - the corridor's column at the band's south edge
   * - top, new grid, global route (d745d1a)
     - ``make ir``
     - 352.3 mW
     - 6.42 mV
     - 6.90 mV
     - 12 mV
     - the band west of its center (871.7, 1212.9)
   * - partition, release 1.4 (5e030a2)
     - sign-off
     - 85.97 mW
     - 3.00 mV
     - 3.01 mV
     - 7.2 mV
     - not recorded
   * - top, release 1.4 (5e030a2)
     - sign-off
     - 404.95 mW
     - 7.96 mV
     - 8.04 mV
     - 12 mV
     - the band's north edge beside the corridors' column (``ANTENNA_13``, ``wire19335``)
   * - top, release 1.4 (5e030a2)
     - ``make ir``
     - 354.0 mW
     - 7.36 mV
     - 7.40 mV
     - 12 mV
     - not recorded

In release a922ff1 the partition met its share, and the top missed its
share at the corridor's column and on every VDD strap south of the band.
The grid above removed both. In release 1.4 the sign-off reads 7.96 mV on
VDD and 8.04 mV on VSS in the top and 3.00 mV and 3.01 mV in the
partition, within 12 mV and 7.2 mV. The run record "Static drop of both
levels: the analyses reconciled and the top's grid" compares the two
analyses and holds the maps of both levels before and after.

Drop at the budget power
~~~~~~~~~~~~~~~~~~~~~~~~

``make ir-virus`` solves both final levels at the budget power, 1.25 times
the power virus's. Each level's power is taken from its final netlist with
the virus's activity and typical extracted parasitics, and every instance's
and partition's power is scaled by 1.25. The maps below compare the release
(a922ff1), whose top has the grid before the fixes, with release 1.0. Each
level is drawn on one colour scale (5 mV for the partition, 25 mV for the
top), and the limits at this load are 9.0 mV and 15 mV.

.. list-table:: Static drop at 1.25 times the power virus
   :header-rows: 1
   :widths: 10 45 45

   * - level
     - release a922ff1, grid before the fixes
     - release 1.0
   * - partition
     - .. image:: ../runs/rtr_port_ir_1p25_virus_a922ff1.png

       106.0 mW (1.25 times 84.8 mW). VDD 4.08 mV at the north edge over
       the input buffer's stack, VSS 3.61 mV. Limit 9.0 mV, met.
     - .. image:: ../runs/rtr_port_ir_1p25_virus_release_1_0.png

       104.6 mW (1.25 times 83.7 mW). VDD 3.65 mV at the west edge, VSS
       3.36 mV. Limit 9.0 mV, met.
   * - top
     - .. image:: ../runs/rtr_top_ir_1p25_virus_a922ff1.png

       497.4 mW (1.25 times 397.9 mW). VDD 21.2 mV and VSS 13.5 mV in the
       corridor's column at the band's south and north edges. VDD exceeds
       15 mV, and VSS is over 12 mV.
     - .. image:: ../runs/rtr_top_ir_1p25_virus_release_1_0.png

       492.1 mW (1.25 times 393.7 mW). VDD 10.1 mV and VSS 10.2 mV at the
       band's north edge under the corridor straps. Limit 15 mV, met, and
       below 12 mV.

Release 1.1, whose side margins carry TopMetal1 pairs, reads 3.40 / 3.53 mV
(VDD / VSS) in the partition at 105.4 mW and 9.34 / 10.04 mV in the top at
496.0 mW, and release 1.2 reads 3.42 / 3.52 mV at 105.5 mW and
10.31 / 10.05 mV at 497.4 mW, at the band's edges under the corridor's
column. Release 1.3 reads 3.42 / 3.52 mV and 10.50 / 10.10 mV at
495.5 mW, and release 1.4 3.42 / 3.52 mV and 9.85 / 9.97 mV at 495.6 mW,
within 9.0 mV and 15 mV. The runs are recorded in "Static drop of both
levels: the analyses reconciled and the top's grid".

In release 1.0 the worst partition cell sees at most 8.6 mV on VDD and
9.3 mV on VSS, counting the top's drop at the partition's supply pins,
against 24 mV for both levels together.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. Each is active
low, asserted asynchronously and released through its synchronizer (see the
interface manual). The top passes its synchronized core reset to the
partitions' ``rst_n`` pins as a timed signal, so every partition leaves
reset in the same cycle. Either reset can be applied alone.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 12 40 48

   * - reset
     - clears
     - seen at the ports
   * - ``rst_n``
     - the top's core logic and the four partitions: registers (``ENABLE``
       included), counters, buffers, tables, credits and link state
     - Every link holds ``init``, and both ends of a link reinitialize once
       the port is enabled again. ``inj_ready`` and ``ej_valid`` are low.
       An APB transfer, including one in progress, completes with
       ``apb_pslverr`` and has no effect until the core reset has been seen
       released in the ``pclk`` domain.
   * - ``presetn``
     - the APB slave and its side of the handshake into the core
     - Registers, counters, traffic and links are unchanged.
       ``apb_pready`` is low. A write in progress takes effect whole or not
       at all; which of the two is free.

No port accepts a transfer while the logic behind it is in reset. During
the core reset the links store nothing and send nothing but ``init``, the
local port holds ``inj_ready`` and ``ej_valid`` low, and the APB port
answers with ``apb_pslverr``. During the APB reset no APB transfer
completes.

Each reset must stay asserted long enough to clear every clock, pipeline
and handshake that it resets. Applied together, each keeps its own minimum.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 12 60 28

   * - reset
     - what the length covers
     - minimum
   * - ``rst_n``
     - Every core register, the core side of the APB handshake and the
       partitions' registers clear asynchronously as soon as ``rst_n`` is
       low. A catcher flip-flop on ``pclk``, cleared by the same edge, holds
       the core reset state until two ``pclk`` edges after the release, so
       the APB slave sees every core reset however short. After the release
       the core serves no request until the slave's view of the reset,
       echoed back, has been seen low and then high, and the request has
       been seen low.
     - one ``clk`` period (7.41 ns)
   * - ``presetn``
     - The APB slave clears asynchronously. Its acknowledge synchronizer
       restarts high, so no new request starts before the core has dropped
       the acknowledge of an old one, and the slave holds its request low
       until then.
     - one ``pclk`` period (20 ns)

After a core reset, APB transfers complete with ``apb_pslverr`` until at
most six ``pclk`` cycles after ``rst_n`` rises (two synchronizers of two
stages on ``pclk``, one cycle to answer, and one for a metastable first
stage). A write that the APB reset cuts short may or may not
take effect; the outcome is free.

Test
----

Scan
~~~~

Scan uses muxed flip-flops. Each partition has four chains, and the top has
four core chains and one APB chain, 21 in all, numbered on ``scan_in`` and
``scan_out`` as in the interface manual. The partitions' scan ports are
declared in their RTL. Each clock domain has its own chains, so no chain
crosses between ``clk`` and ``pclk``. No chain ends on a synchronizer's
first stage. Shift runs at 25 MHz in mode ``shift``.

Memory BIST
~~~~~~~~~~~

``rtr_mbist`` in each partition runs a March test over the partition's four
SRAMs through their BIST ports at 135 MHz (timed in mode ``mbist``). A
write to ``BIST_START`` starts it, and ``BIST_STATUS`` shows done, fail and
busy for each partition. A start is refused with ``apb_pslverr`` for a
port that is enabled, not idle or already running, so the March test never
overwrites a stored packet. The controller holds the functional and BIST
memory enables low for one cycle before and one cycle after every change of
``A_BIST_EN`` and ``B_BIST_EN``, as the SRAM requires. When the port is
enabled again it returns through the link handshake.

Verification
------------

The top-level testbench checks itself against a reference model and tests
the partitions where they stand. Its neighbor models close the external
round trip in 64 cycles. The memory BIST simulation runs on the final
netlist.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 78

   * - run
     - content
   * - ``+test=workload``
     - The power virus. All five inputs run at full rate with data toggling
       every flit, every SRAM writes and reads each cycle, and the neighbor
       models force replays. It gives the activity for power and prints
       ``FIGURE port_flits_per_cycle``, the least over the five outputs of
       flits per cycle in the measured window, new and replayed flits
       alike (at least 0.99).
   * - ``+test=transit``
     - Head-flit transit over every input and output pair with the buffers
       empty. It prints ``FIGURE transit_cycles``, the largest from west
       pins to east pins (at most 12, 9 by the pipeline).
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random traffic of 1- to 16-flit packets against the reference rules,
       with backpressure from ``ej_ready`` low, credits at zero, and full
       buffers and tables.
   * - ``+test=onevc``
     - Back-to-back one-flit packets on one VC, one-flit packets at full
       rate in one class, and single-class 16-flit throughput, compared
       with `Single-class throughput`_. Then one-flit packets in both
       classes of every link with random idle cycles.
   * - ``+test=errors``
     - CRC failure and nullify through to ``ej_kill``, a failed replay
       recovered by the timeout, unexpected sequence numbers, a ``nak``
       while the class-0 credits are at zero, a flip of each of head bits
       63:52, a ``nak`` followed by a corrupted replay at the longest
       timeout, and two CRC errors on a blocked VC. Every descriptor entry
       of every input lane holds a killed and a good copy, and takes a kill
       with the tail of a two-flit packet while the outputs drain slowly.
   * - ``+test=linkinit``
     - Link initialization with either end and both ends resetting, a
       neighbor VC partly full across each reset, the neighbor resetting
       in each cycle of a 16-flit packet, and repeated cut-offs on one VC.
   * - ``+test=resets``
     - The core reset alone in mid-traffic with an access in the first
       cycle after it ends, the APB reset alone in the same way, and both
       resets at their minimum lengths from a random start and in each
       cycle of an APB transfer. The core reset also meets every link
       streaming 16-flit packets straight through on one VC, once for each
       VC. The bench drives the APB bus 1 ns after the rising ``pclk``
       edge.
   * - ``+test=regs``
     - Registers, counters and port enables. BIST refused on an enabled
       port and on a disabled port that still holds packets, and BIST
       passing on a disabled port while the other three carry traffic.
   * - ``+test=starve``
     - A 16-flit packet against a stream of one-flit packets to a congested
       output and class, and a one-flit stream on each input lane alone
       against a 16-flit packet from another link.
   * - ``+test=inject``
     - Injection framing faults (early and late tails, a missing head),
       head-field flips on injection, and a disable of the local port in
       mid-packet.
   * - ``+test=fairness``
     - The bounds of Allocation from the pin times: two-flit packets from
       every input to one output at its credit limit, with the local port
       starting first and later, 16-flit against one-flit packets, and two
       VCs of every link to the ejection port. The same two-flit traffic
       again after one output's neighbor withholds its credits, with the
       local port starting at each cycle of one round, and one-flit
       packets of one class, one input to each output, which must move at
       least 0.999 flit a cycle. Then class-1 packets must go straight
       through past a local head that waits for class-0 room.

Protocol models
~~~~~~~~~~~~~~~

The link protocol and the path from grant to charge are model-checked in
Murphi with rumur (``make model``), each in under five minutes at four
threads. ``make -C model traces`` prints the shortest trace to each cover
point.

.. list-table::
   :header-rows: 1

   * - model
     - sizes
     - checked
   * - link
     - 2 VCs in 2 classes, sequence numbers modulo 4, 3 table entries, 4
       retry slots, 4 slots and a reserve of one 2-flit packet per VC, 3
       descriptors on VC 0 and 2 on VC 1, lanes one message deep
     - slots and descriptors, credit balance while the link is up, counters
       at their initial values when quiet, exactly-once in-order delivery
       with losses only at a reset, quiescence reachable without resets,
       class 1 drains while class 0 is blocked
   * - pipeline
     - one input with 2 VCs, 3 slots and 2 descriptors a VC, packets of 1
       or 2 flits; a link output with 2 VCs in one class, 4 flit and 3
       packet credits a VC, 6 retry slots, 4 table entries; the local port
     - no charge beyond the counters, no read beyond the written flits,
       grants agree with the descriptors, consecutive grants of one VC,
       output VC choice, packets whole and in order at the crossbar
       outputs

The link model sends one data direction and lets the timeout expire only
when nothing sent is still unanswered. VC 1 carries one-flit packets, so
the flit reserve is exercised on VC 0 only. The 128-cycle hold of ``init``
is modelled as lasting until the neighbor has seen the rise and its answer
has arrived. Four outstanding packets are never reached, so a window equal
to the modulus is not covered. Receiver disable and enable, upstream
``kill`` and timing are left out.

The pipeline model checks the path from a grant in three parts, each from
its own start state: the input buffer read with the transmitter's room left
free, the charge and the room view with a link input that always has a
packet, and the crossbar output stage with the room left free. Each part's
checks hold whatever the other parts do, and no trace crosses from one part
to another. It has one link input and the ejection port, one output class of
two VCs, packets of one or two flits, at most one transmitter event per edge
and a free arbiter, which covers round-robin, the class reservation and the
local port's hold on new link heads. A VC counts as having room for two
packets at 4 flits, as the design does at 32. The second class, the
ejection port's room, ``ej_ready`` and the data path after the read are
left out, and so is the register that takes ``link_clear``, credits and
acknowledgements into the transmitter, which delays them alike.

The models fixed these rules, which the sections above state:

* An accepted copy takes its length out of ``C`` and adds its flits still
  in the buffer to ``A``. Moving the whole length to ``A`` loses a credit
  for each flit that cut through before the tail.
* A packet that is being sent keeps its retry slots and its table entry
  until its tail has been sent, even when an acknowledgement covers it.
* A replay starts after the tail of the packet in progress and reads the
  retry buffer only up to the write pointer.
* The transmitter ignores ``ack``, ``nak`` and credits while its link is
  not up.
* A ``nak`` is sent only for a failure of the expected number.
* After a tail grant the allocator must use the second descriptor, or it
  grants the finished packet again as a new head.
* The room view subtracts the charges of edges N and N-1, from every VC of
  the output for the retry slots and the table.
* A VC is taken round-robin only with room for two of the largest packets.
* A local head waits two cycles after a link grant on its output.
* ``link_clear`` stays high for at least three cycles, which the handshake
  ensures.

Each rule was removed in turn, and the check that it protects failed. The
shortest traces became bench runs: a cut-off copy filled with a killed tail
(``linkinit``), a failed replay recovered by the timeout, a nullified copy
followed by a replay that fails and is dropped whole, class-0 credits at
zero with a replay due while class 1 is delivered (``errors``), the
neighbor resetting with a packet in flight so that the stale ``init`` low
must not bring the link up (``linkinit``), and one VC granted in
consecutive cycles and a new packet in the cycle after a tail
(``onevc``).
