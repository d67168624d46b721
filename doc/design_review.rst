Henna-RTR design review
=======================

Before design work the plan was checked against the requirements by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundary, the clock and power plans,
and the protocol's hazards. Each row is a fault shown on such a case, with
its fix and the test or run that covers it. Rows 14 to 19 were found in a
second reading of the corrected plan, rows 20 to 25 in the first routing
and sign-off of both levels, and rows 26 to 29 in their closure. Bench runs
are named as in the Henna-RTR specification, section "Verification".

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - \#
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Four 16-flit packets take all 64 credits of VC 0. The second fails
       its CRC and the last two are discarded and return 32 credits, so the
       uncharged 48-flit replay and 32 new flits meet 32 free slots.
       Charging the replay instead makes it wait for class-0 credits with
       class 1 queued behind it, which closes a loop through the wrap link.
     - serious
     - Each sequence number is charged once at the grant and returned once,
       for the accepted copy as it leaves the buffer. Discarded and
       nullified copies return nothing, so a replay never waits. Each VC
       keeps one 16-flit packet in reserve. ``TIMEOUT`` starts above the
       acknowledgement loop.
     - message model, ``errors``, ``random``
   * - 2
     - A flip of bit 55 in a 16-flit head makes the receiver take the
       eighth flit as the tail, pass a short packet with a good CRC and
       misframe its VC until reset. A flipped destination beyond the ring
       sizes circles the ring.
     - serious
     - CRC-8 header check at edge 2, with a failing head discarded and
       nak'd. Destinations outside the ring sizes are counted and ejected
       with ``ej_kill``. Injection checks framing against the length.
     - ``errors``, ``inject``
   * - 3
     - At ``NUM_VC`` = 2 with back-to-back one-flit packets on VC 0, the
       request register still shows the granted packet, so the port moves
       half a flit per cycle.
     - serious
     - Each VC presents two descriptors and its count of written flits, and
       the allocator subtracts the grants that the partition has not seen.
     - ``onevc``, ``workload``
   * - 4
     - Tables sized for the external round trip alone give 0.90 flit per
       cycle with one-flit packets (64-entry table) and 0.80 with 64
       descriptors a VC at ``NUM_VC`` = 2.
     - serious
     - Credit loop (80 cycles) and acknowledgement loop (71) stated with
       their stages. The table and each class's descriptors cover at least
       80 packets, and output VC selection spreads a class.
     - ``onevc``
   * - 5
     - A core resets while its neighbor's VC 0 holds 40 flits that the
       core sent and had acknowledged. Credits return to 64, so 104 flits meet 64
       slots. A packet cut by the neighbor's reset continues without a
       head.
     - serious
     - Credits go to zero at initialization. The receiver returns its free
       slots after the handshake and the rest as older packets drain. The
       transmitter drops the rest of a cut-off packet up to its tail.
     - ``linkinit``
   * - 6
     - After a ``nak`` and a failed replay nothing is acknowledged until the
       timeout, while discarded packets keep credits flowing. The retry
       buffer fills and overwrites an unacknowledged flit.
     - serious
     - A grant also needs retry buffer slots for the whole packet and an
       outstanding-packet entry, charged at the grant and freed at
       acknowledgement or initialization.
     - ``errors``, ``random``
   * - 7
     - A core reset clears the node coordinates, yet the links come up and
       carry traffic before they are written. A BIST under traffic loses
       arriving flits, and its March data leave with good CRCs. The SRAM
       forbids access around a BIST enable change.
     - serious
     - An enable bit per port, cleared by the core reset. A disabled link
       holds ``init``, stores nothing and returns no credits. BIST is
       refused with ``apb_pslverr`` on an enabled port, and the memory
       enables are low for one cycle around each BIST enable change.
     - ``resets``, ``regs``, BIST simulation on the final netlist
   * - 8
     - About 4,200 scan flip-flops already exceed the 255,000 um2 planned
       for the partition's cells, and the planned outline gives 68%
       utilization.
     - serious
     - Area estimated from the flip-flop count and the outline derived from
       it at 53%, then replaced by the measured figures of the frozen RTL
       (specification, RTL freeze).
     - trial synthesis, placement of ``rtr_port``
   * - 9
     - A 200 um Metal4 corridor (about 354 usable tracks) cannot carry the
       interface of ``u_port0`` and APB, with ``u_port1``'s own pins in the
       same span.
     - serious
     - Corridor of 320 um sized from the interface's wire count, wider at
       ``NUM_VC`` = 8. Switch-side pins on Metal2 inside its span, so the
       outer partition's pins line up with the inner one's corridor.
     - global route of ``rtr_top``
   * - 10
     - North-south and east-west TopMetal2 straps of both rails cross on
       one layer and short VDD to VSS. The outer bus's straps cross the
       inner bus.
     - serious
     - TopMetal2 straps drawn over the partitions' TopMetal1 straps of the
       same rail and joined by TopVia2. No east-west TopMetal2 over a
       partition. The outer bus's straps pass under the inner bus on
       TopMetal1.
     - grid check and LVS of ``rtr_top``
   * - 11
     - The ungated clock of about 19,000 flip-flops alone takes about
       115 mW, so the virus power is about 320 mW, not 230 mW. 81 um of
       north-south TopMetal2 a rail then takes the top's whole IR share.
     - moderate
     - Estimate raised to 320 mW (265 mA a rail). Array flip-flops are
       clock-gated by entry. North-south TopMetal2 of at least 140 um a
       rail.
     - power of the synthesized netlist with the workload's activity, IR
       map of ``rtr_port``, IR map of ``rtr_top``
   * - 12
     - Answering APB with ``apb_pslverr`` during core reset needs the core
       reset state in ``pclk``. An APB reset shorter than about three
       ``pclk`` cycles can leave the core's acknowledge high when the next
       request starts.
     - moderate
     - Core reset state synchronized into ``pclk``. Both resets' minimum
       lengths derived from the handshake.
     - ``resets``
   * - 13
     - Straps drawn at one end of each SRAM miss most of its Metal4 supply
       pins, which are spread over its full 703 um.
     - moderate
     - Metal5 straps cross the whole SRAM.
     - grid check of ``rtr_port``, IR map of ``rtr_port``
   * - 14
     - BIST on a disabled port that still holds accepted packets
       overwrites them, and they are then delivered with good CRCs.
     - serious
     - BIST starts only on a disabled, idle port, and a disabled port
       drains the packets it holds.
     - ``regs``
   * - 15
     - Two CRC errors on a blocked VC need two packets of reserve, so
       class 1 waits on class 0.
     - serious
     - While a VC holds a nullified copy, later packets on it are presented
       only after their CRC passes.
     - ``errors``
   * - 16
     - A packet cut short by a link reset loses credits on the next link
       for good, and the next receiver misreads lengths.
     - serious
     - A cut-off packet is filled to its stated length with a killed tail.
       Injected packets with bad framing are handled the same way.
     - ``linkinit``, ``inject``
   * - 17
     - With single-class 16-flit traffic one dateline class has too few
       credits for one flit per cycle, about 0.87 at ``NUM_VC`` = 4 and
       0.58 at 8.
     - moderate
     - ``NUM_VC`` = 2, which trial synthesis also found nearest the planned
       size, leaves 112 credits a class. A packet's credits are held until
       its tail passes the next receiver's CRC.
     - ``onevc`` (1.0 flit a cycle with 16-flit packets in class 0), trial
       synthesis
   * - 18
     - A stream of one-flit packets to a congested output and class keeps
       a 16-flit packet from ever being granted.
     - serious
     - The allocator reserves the output and class for a head that was
       passed over for lack of room.
     - ``starve``
   * - 19
     - TopMetal2 buses that fit 20 um margins drop about 17 mV in the top,
       against its 12 mV share.
     - moderate
     - North and south margins of 60 um with buses of at least 25 um, and
       200 um of strap per rail (244 um drawn since the corridor straps).
     - IR map of ``rtr_top``
   * - 20
     - The global router closes a hardened block's layer that lies between
       two obstructed layers. With Metal3 and Metal5 obstructed it closed
       Metal4 in the corridors, and the outer partitions' nets went over
       the partitions at zero capacity (51,099 overflows).
     - serious
     - The top's flow reads the abstract without its Metal5 obstruction
       and draws Metal5 over each partition as an obstruction of its own.
     - run record "Congestion of the top's global route"
   * - 21
     - Every wire between the partitions' switch ports and the band's logic
       enters the band in the corridor's 320 um column, so about 1,600 nets
       cross the band's middle. A band sized by area (245.7 um) holds about
       790 horizontal tracks there.
     - serious
     - The band is 520 um, set by that count, and the outline follows at
       the same die ratio.
     - run record "Congestion of the top's global route", the top's
       global route
   * - 22
     - Hold repair at the top put buffers on the link nets, whose 20 um
       margin has no rows, so each buffer stood in the band and its route
       crossed two partitions.
     - moderate
     - The link nets were held from repair, and their hold was then the
       partition's (18 ps short on ``tx*_seq`` at the tree, met after
       routing; 27 ps short on six ``rx*_pcredit`` inputs in release 1.0).
       Since the side margins have rows (row 24), each link port has its
       buffer there and the link nets are repaired like any other.
     - the top's clock tree and global route
   * - 23
     - The top's APB scan chain ended on the first stage of the APB reset
       synchronizer, which then fed ``scan_out[20]``.
     - moderate
     - A chain that ends on a synchronizer's first stage has its last
       other register moved to its end after stitching.
     - sign-off ``crossings``, ``make scan-sim``
   * - 24
     - The top's ports reach logic without a buffer. The link ports cross
       a 20 um margin without rows to their partition, and the APB pins
       reach the band through the corridors.
     - moderate
     - The top's core reaches into the side margins, whose rows take a
       TopMetal1 supply pair each, and every port but the clocks gets a
       buffer: those on the side edges start at their pin and are
       legalized along the rows, the APB ports' stand in the band.
     - sign-off ``electrical``; the top's placement
   * - 25
     - The top's static drop reaches 17.2 mV on VDD at the band's south
       edge under the corridor, against 12 mV, with the band at 520 um.
     - serious
     - Two pairs of 20 um straps over the corridors' column, on TopMetal2
       from bus to bus and on TopMetal1 in the band, a 3.2 um Metal5 pair
       inside each long edge of the band, and every TopMetal2 strap ending
       2.5 um short of the inner bus and reaching its own bus on TopMetal1.
     - sign-off ``ir`` (release 1.4: 7.96 mV on VDD, 8.04 mV on VSS),
       ``make ir-virus``, IR map of ``rtr_top``
   * - 26
     - The top's clock gates were sinks of the registers' tree, and the
       builder does not balance through a gate, so the 497 registers behind
       them arrived 0.76 ns after the other 2,869.
     - moderate
     - The gates hang on a root of their own with its own delay chain,
       balanced to the same mean as the registers' root.
     - the top's clock tree (run record "Top setup: the allocator's
       one-cycle decision"), sign-off ``clocks``
   * - 27
     - The shift mode left ``rst_n`` and ``presetn`` free, so the reset
       bypass of test mode was timed to ``u_regs.counters[73]`` against the
       7.41 ns bound and missed by 0.251 ns, while the specification's mode
       table holds both resets released in that mode.
     - minor
     - Both shift SDCs hold the resets at 1 by case analysis.
     - ``make flat-timing``, sign-off ``slack`` in mode ``shift``
   * - 28
     - Clocking the top's registers 0.8 ns after the partitions' to help
       the switch requests moved every link budget with them, since the
       links' budgets count from the top registers' mean and the links run
       straight into the partitions. The transmit outputs then missed hold
       by 0.214 ns.
     - moderate
     - No useful skew between the levels. The top's registers stay at the
       partitions' mean.
     - the top's clock tree, sign-off ``slack`` and ``clocks``
   * - 29
     - The routed levels missed setup by more than at global route (the
       partition by 0.71 ns, the top by 2.2 ns), through weak gates on long
       wires that the global routes' estimates did not show.
     - serious
     - A repair on the extracted parasitics after detailed routing, followed
       by a new global and detailed route (the ``eco`` stage).
     - run record "Repair after detailed routing", both levels' final
       figures
