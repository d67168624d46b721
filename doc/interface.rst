Henna-RTR interface
===================

This manual gives every port of the two levels, ``rtr_top`` and ``rtr_port``, and
every register. Timing of the protocols behind the ports is in the
specification. ``NUM_VC`` is the number of virtual channels per link, set in
``rtl/rtr_config.vh``. ``VB`` is the width of a VC number, always 3 on the pins.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 135 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer in the top
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``pclk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: bypasses the reset synchronizers and opens the clock gates
   * - ``scan_in[20:0]``
     - in
     - 21
     - chain inputs: 0 to 15 the partitions (four each, ``u_port0`` first),
       16 to 19 the top's core chains, 20 the APB chain
   * - ``scan_out[20:0]``
     - out
     - 21
     - chain outputs, numbered as ``scan_in``

Link ports
----------

Link K (0 to 3) has the input group ``rxK_*`` on the west edge and the output
group ``txK_*`` on the east edge. Each group carries one direction of the data
lane and one direction of the control lane. The data lane of ``rxK`` comes from
the neighbor's transmitter, and the control lane of ``rxK`` returns the
neighbor receiver's acknowledgements and credits for the flits that ``txK``
sent. Link 0 faces +X, link 1 -X, link 2 +Y and link 3 -Y.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - lane
     - meaning
   * - ``valid``
     - 1
     - data
     - a flit is present in this cycle
   * - ``data``
     - 64
     - data
     - flit payload. In a head flit, bits 63:60 are the destination x, 59:56
       the destination y and 55:52 the packet length minus one
   * - ``head``
     - 1
     - data
     - first flit of a packet
   * - ``tail``
     - 1
     - data
     - last flit of a packet; a one-flit packet has ``head`` and ``tail``
   * - ``vc``
     - 3
     - data
     - virtual channel of the packet, valid in every flit
   * - ``seq``
     - 10
     - data
     - sequence number of the packet, valid with ``head``
   * - ``crc``
     - 32
     - data
     - with ``tail``: the CRC-32 of the packet. With ``head`` and not
       ``tail``: the header check in bits 7:0, bits 31:8 zero. Otherwise zero
   * - ``kill``
     - 1
     - data
     - with ``tail``: the packet was nullified upstream
   * - ``ack``
     - 1
     - control
     - every packet up to and including ``ack_seq`` was accepted
   * - ``nak``
     - 1
     - control
     - the packet ``ack_seq`` failed; every packet before it was accepted
   * - ``ack_seq``
     - 10
     - control
     - sequence number that ``ack`` or ``nak`` refers to
   * - ``credit``
     - ``NUM_VC``
     - control
     - bit v returns one flit slot of VC v
   * - ``pcredit``
     - ``NUM_VC``
     - control
     - bit v returns one packet descriptor of VC v
   * - ``init``
     - 1
     - control
     - the sender's end of the link is in reset, disabled or initializing

Local port
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``inj_valid``
     - in
     - 1
     - a flit is offered
   * - ``inj_ready``
     - out
     - 1
     - the flit is taken in this cycle when ``inj_valid`` is also high
   * - ``inj_data``
     - in
     - 64
     - flit payload, head format as on a link
   * - ``inj_head``
     - in
     - 1
     - first flit of a packet
   * - ``inj_tail``
     - in
     - 1
     - last flit of a packet
   * - ``ej_valid``
     - out
     - 1
     - a flit is offered
   * - ``ej_ready``
     - in
     - 1
     - the flit is taken in this cycle when ``ej_valid`` is also high. While
       ``ej_ready`` is low, ``ej_valid`` and the flit hold until taken,
       except that a local disable lowers ``ej_valid``
   * - ``ej_data``
     - out
     - 64
     - flit payload
   * - ``ej_head``
     - out
     - 1
     - first flit of a packet
   * - ``ej_tail``
     - out
     - 1
     - last flit of a packet
   * - ``ej_kill``
     - out
     - 1
     - with ``ej_tail``: the packet is damaged and must be dropped

APB port
--------

The APB port is an APB3 slave on ``pclk`` with 12 address bits. A transfer
that reaches the core takes at least two wait states, because it is carried
into the core domain and back. One refused during or just after a core reset
takes one. A write takes effect in the core in a cycle between the
transfer's setup phase and its completion. ``pclk`` may stop between
transfers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``apb_psel``
     - in
     - 1
   * - ``apb_penable``
     - in
     - 1
   * - ``apb_pwrite``
     - in
     - 1
   * - ``apb_paddr``
     - in
     - 12
   * - ``apb_pwdata``
     - in
     - 32
   * - ``apb_prdata``
     - out
     - 32
   * - ``apb_pready``
     - out
     - 1
   * - ``apb_pslverr``
     - out
     - 1

Partition ports
---------------

``rtr_port`` serves one link. Its link groups are named ``rx_*`` and ``tx_*``
with the fields above. All other ports face the top. Every output leaves a
register. Every input ends in a register, except ``sw_gnt_valid`` and
``sw_gnt_vc``, which drive the input buffer's read address directly.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and the top's synchronized core reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the partition's four chains
   * - ``cfg_port_id``
     - in
     - 2
     - link number, tied in the top
   * - ``cfg_enable``
     - in
     - 1
     - port enable
   * - ``cfg_node_x``, ``cfg_node_y``
     - in
     - 4 each
     - this node's coordinates
   * - ``cfg_size_x``, ``cfg_size_y``
     - in
     - 4 each
     - ring sizes minus one
   * - ``cfg_timeout``
     - in
     - 12
     - replay timeout in cycles
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts the memory BIST
   * - ``bist_done``, ``bist_fail``, ``bist_busy``
     - out
     - 1 each
     - BIST status; done and fail hold until the next start or reset
   * - ``st_link_up``
     - out
     - 1
     - the link handshake has completed
   * - ``st_idle``
     - out
     - 1
     - the input buffer and the retry buffer are empty, and no packet is
       being received, read or sent
   * - ``ev_packet``, ``ev_crc_error``, ``ev_nak``, ``ev_replay``,
       ``ev_timeout``, ``ev_route_error``
     - out
     - 1 each
     - one-cycle event pulses for the counters
   * - ``sw_req_valid``
     - out
     - ``2*NUM_VC``
     - per VC, first and second descriptor valid (bit ``2v`` first, ``2v+1``
       second)
   * - ``sw_req_port``
     - out
     - ``2*NUM_VC*3``
     - output port of each presented descriptor (0 to 3 links, 4 local)
   * - ``sw_req_class``
     - out
     - ``2*NUM_VC``
     - dateline class on the output link
   * - ``sw_req_len``
     - out
     - ``2*NUM_VC*4``
     - packet length minus one
   * - ``sw_flits``
     - out
     - ``NUM_VC*9``
     - per VC, flits written and not yet read
   * - ``sw_gnt_valid``
     - in
     - 1
     - read one flit of VC ``sw_gnt_vc`` in this cycle
   * - ``sw_gnt_vc``
     - in
     - 3
     - VC to read
   * - ``sw_rd_valid``
     - out
     - 1
     - a read flit, two cycles after its grant
   * - ``sw_rd_data``
     - out
     - 64
     - its payload
   * - ``sw_rd_head``, ``sw_rd_tail``, ``sw_rd_kill``
     - out
     - 1 each
     - its framing, and kill with the tail
   * - ``sw_in_valid``
     - in
     - 1
     - a flit for the transmitter, from the crossbar
   * - ``sw_in_data``
     - in
     - 64
     - its payload
   * - ``sw_in_head``, ``sw_in_tail``, ``sw_in_kill``
     - in
     - 1 each
     - its framing
   * - ``sw_in_vc``
     - in
     - 3
     - the output VC that the allocator chose
   * - ``sw_chg_valid``
     - in
     - 1
     - charge one packet to the transmitter, from the register that holds
       its head grant
   * - ``sw_chg_vc``
     - in
     - 3
     - its output VC
   * - ``sw_chg_len``
     - in
     - 4
     - its length minus one
   * - ``sw_cred_flits``
     - out
     - ``NUM_VC*8``
     - flit credits held for each downstream VC
   * - ``sw_cred_pkts``
     - out
     - ``NUM_VC*7``
     - packet credits held for each downstream VC
   * - ``sw_retry_free``
     - out
     - 9
     - free slots of the retry buffer
   * - ``sw_table_free``
     - out
     - 8
     - free entries of the outstanding-packet table

Registers
---------

Addresses are byte addresses of 32-bit words. Bits not listed read 0 and
ignore writes. An access to an address not listed, and a write to an RO
register, completes with ``apb_pslverr`` and has no effect. ``BIST_START``
reads 0. The core reset sets every register to the
value in the reset column. Port P is link P for P = 0 to 3 and the local port for P = 4.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits and effect
   * - 0x000
     - ``ID``
     - RO
     - 0x4852_5452
     - identification
   * - 0x004
     - ``ENABLE``
     - RW
     - 0
     - 4:0 port enables. A link whose bit is 0 holds ``init`` on its
       transmit pins, stores nothing that arrives and returns no credits.
       Credits and acknowledgements already decided can still leave in the
       first cycle of ``init``. Packets already stored keep draining. A 0 in
       bit 4 holds ``inj_ready`` and ``ej_valid`` low, and a packet open at
       the local port continues when the bit returns to 1
   * - 0x008
     - ``NODE``
     - RW
     - 0
     - 3:0 node x, 7:4 node y. Must lie inside ``RING``, so when both
       change, write them in an order that keeps it inside
   * - 0x00C
     - ``RING``
     - RW
     - 0
     - 3:0 ring size in x minus one, 7:4 ring size in y minus one. Must
       hold ``NODE``, as in the ``NODE`` row
   * - 0x010
     - ``TIMEOUT``
     - RW
     - 1024
     - 11:0 replay timeout in core cycles, legal from 128 to 4095. A write
       whose bits 11:0 lie outside that range completes with
       ``apb_pslverr`` and has no effect. Only bits 11:0 are checked
   * - 0x014
     - ``BIST_START``
     - WO
     - 0
     - 3:0 a 1 starts the memory BIST of that partition. The write completes
       with ``apb_pslverr`` and starts nothing if any selected port is
       enabled, not idle or already running
   * - 0x018
     - ``BIST_STATUS``
     - RO
     - 0
     - 3:0 done, 7:4 fail, 11:8 busy, per partition
   * - 0x01C
     - ``STATUS``
     - RO
     - 0x1F0
     - 3:0 link up, 8:4 port idle. A link port is idle when its input
       buffer and retry buffer are empty and no packet is being received,
       read or sent. The local port is idle when its injection and ejection
       queues are empty and no packet is in progress at either
   * - 0x100 + 0x20*P + 4*i
     - ``CNT_P_i``
     - RW
     - 0
     - 15:0 event counter i of port P, saturating at 0xFFFF. A write sets it
       to the written value

Counters i = 0 to 5 of a link count accepted packets, CRC and header-check
failures, naks sent, replays started, timeouts and routing errors. Counter 1
counts failures only of packets that carry the expected sequence number.
Counter 3 counts every replay start, by ``nak`` or by timeout, and each
restart by a ``nak`` during a replay. Counter 5 counts accepted packets with
a routing error. Those of
the local port count injected packets, ejected packets, framing errors of
injected packets, killed packets ejected, unused (reads 0) and routing errors.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB write to a counter in a cycle in which its event occurs
     - the written value is stored and that event is not counted
   * - APB access while the core is in reset, or within its first cycles
       after it
     - completes with ``apb_pslverr`` and no effect until the core reset has
       been seen released in the ``pclk`` domain. A transfer whose
       completion the master samples within one ``pclk`` cycle of the core
       reset's assertion may complete without ``apb_pslverr``; what it wrote
       is then cleared by the reset. Every later completion carries
       ``apb_pslverr``
   * - ``BIST_START`` to an enabled or busy port, or one whose ``STATUS``
       idle bit is 0
     - refused with ``apb_pslverr``; traffic is unchanged
   * - ``ENABLE`` bit set for a port whose BIST runs
     - the bit is stored; the link stays in ``init`` until the BIST ends
   * - ``ack`` and ``nak`` in one cycle
     - taken as the ``nak``, which also acknowledges every packet before
       ``ack_seq``
   * - ``nak`` during a replay
     - the replay restarts from ``ack_seq``
   * - ``nak`` or ``ack`` for a sequence number that is not outstanding
     - ignored
   * - two inputs requesting one output in one cycle
     - round-robin among the requesting inputs in port order (links 0 to 3,
       then the local port), starting after the last input granted
   * - a credit returned and charged in one cycle
     - both take effect; the counter moves by the difference
   * - ``init`` raised by the neighbor in any cycle of a packet
     - a packet cut off in the receiver is filled to its stated length
       with a killed tail; the rest of a packet cut off in the transmitter
       is dropped up to its tail
