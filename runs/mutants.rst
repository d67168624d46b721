Mutants of the top
==================

The mutants check runs the bench on the RTL as Yosys reads it, flattened and
without delays, first with no mutant and then once for each mutant. Until
this run it stopped at the first step, because the ``resets`` run hit its
watchdog there.

Cause of the stop
-----------------

A register write took 9 ``pclk`` cycles on the RTL and 10 on the Yosys
reading, and the ``resets`` run, whose reset sweeps are sized by that
length, ran 30,183 cycles there against 26,706 on the RTL. A trace of both
readings at the pins and at the APB slave's state showed where they part.
The bench's APB driver is a task that waits for the rising ``pclk`` edge and
then drives ``psel`` with a nonblocking assignment. At 294 ns of the power-up
the RTL's slave left ``IDLE`` on that same edge, and the Yosys reading's
slave left it one edge later.

.. list-table::
   :header-rows: 1

   * - ``pclk`` edge
     - ``psel`` driven
     - RTL slave state after the edge
     - Yosys reading state after the edge
   * - 294 ns
     - 1, by the bench in this time step
     - ``LAUNCH``
     - ``IDLE``
   * - 314 ns
     - 1
     - ``REQUEST``
     - ``LAUNCH``

Verilator commits a nonblocking write from a suspended task before the
design's clocked blocks of the same time step run, which is a known
deviation from the standard scheduling. The RTL's state register reads
``apb_psel`` directly and so took the new value. In the flattened netlist
the same register reads a continuous assignment that was already settled,
and took the old one. The standard result is the later one. The slave
(``rtl/rtr_apb.v``) is not involved and was not changed.

Fix
---

The driver (``tb/rtr_tb_apb.sv``) now drives the bus with blocking
assignments 1 ns after the rising edge, as a master's flops would, and still
samples ``pready``, ``prdata`` and ``pslverr`` at the rising edge. The pin
and APB traces of the two readings were then identical over the whole
``resets`` run, and a register write takes 11 ``pclk`` cycles in both.

Tests added for the survivors
-----------------------------

Earlier draws left these survivors, and the bench gained the runs below.
Each was checked against its mutant by building the bench on the check's
mutated netlist and selecting the mutant, with memories and uninitialized
registers at all ones as the check sets them.

.. list-table::
   :header-rows: 1

   * - run
     - added content
     - aimed at
   * - ``errors``
     - a tail kill in every descriptor entry of every lane, while the
       outputs drain at 40%
     - ``rtr_ibuf`` kill bit of an entry
   * - ``resets``
     - the core reset while every link streams 16-flit packets straight
       through on one VC, once per VC, then the same streams again
     - ``rtr_ibuf`` ``grant_q`` reset
   * - ``starve``
     - a one-flit stream on each input lane alone against a 16-flit packet
       from another link
     - ``rtr_alloc`` claim blocking
   * - ``onevc``
     - one-flit packets in both classes of every link with random gaps
     - ``rtr_ibuf`` ``pcount_over2``

None of them caught its mutant. The reasons found are below. A check that
the ``vc`` pins keep their value between packets was tried and dropped,
because the transmitter shows the VC of packets queued behind a replay or
a packet boundary early, so it fails on the RTL as well.

Result
------

Command, on commit 9081236 with the working copy's ``rtl/rtr_regs.v``
(counter read select) and the bench changes above::

    signoff run signoff/rtr_top.toml --only lock,design,bench,coverage,mutants --out build/h_ver/final -j 3

::

    PASS  bench        15 of 15 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 203 s
    OPEN  mutants      1 of 2 items passed, 1320 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - item
     - before the fix
     - after
   * - bench on the Yosys reading, ``resets``
     - watchdog at 30,001 cycles (before the watchdog was raised to 45,000)
     - passes, 33,260 cycles
   * - register write, RTL and Yosys reading
     - 9 and 10 ``pclk`` cycles
     - 11 and 11
   * - mutants over all modules
     - not drawn; 25 of 30 with the watchdog raised
     - 25 of 30 (bar 26)
   * - mutants in control logic
     - not drawn; 17 of 20 with the watchdog raised
     - 17 of 20 (bar 14)
   * - simulation of all runs on the RTL
     - 20.9 s
     - 26.9 s (limit 40 s)

The survivors and what is known of them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run catches it
   * - 0 (all)
     - ``rtr_ibuf`` entry 65 of VC 1 on link 1: a kill takes the store
       bus's kill bit instead of 1
     - Only a CRC failure at the tail shows it, and only while two
       descriptors are ahead of the entry. Caught since by the deep
       nullify below.
   * - 2 (all)
     - claim arbiter of output 3 class 0 takes input 2 as always last
     - The order differs only when the local port or link 3 starves on
       that output together with a lower input. Every claimant is still
       served.
   * - 22 (all)
     - ``rtr_apb`` core-side echo of the APB side's view of the core reset
       inverted
     - It only arms the core side earlier after a core reset, while the
       APB side answers with ``apb_pslverr`` and raises no request, so no
       transfer sees it at the specified clocks.
   * - 23 (all)
     - ``rtr_ibuf`` link 3 VC 1: a second descriptor shown valid for one
       cycle after a pop that leaves one descriptor or none
     - Looks equivalent on every reachable state (see below).
   * - 26 (all)
     - ``rtr_alloc`` lane of link 3 VC 1 ignores the others' claims on
       output 3 class 1 and is blocked by its own
     - Only a packet turning back on its own link reaches that claim.
       Caught since by the turning-back test below.
   * - 93 (control)
     - ``rtr_mbist`` link 3: the functional memory enable stays high
       around the BIST enable change
     - The functional enables are already low there, because a BIST
       starts only on a disabled, idle port whose link stays in ``init``.
       The SRAM pins are not visible to the bench.
   * - 95 (control)
     - ``rtr_alloc`` output VC taken from the class pick in every cycle
     - At ``NUM_VC`` = 2 each class has one VC, so only the ``vc`` pins
       between packets change, and the interface leaves them free there.
   * - 103 (control)
     - ``rtr_ibuf`` link 0 VC 0: ``grant_q`` not reset
     - The register takes the grant, which the allocator's reset holds
       low, at every clock edge, and the partition's reset lasts at least
       three edges.

The miss of the all-module bar stands in ``signoff/pending``. Not checked:
other seeds of the draw (``--seed``), and the bench on a netlist.

Deep nullify and a packet turning back
--------------------------------------

Two of the survivors above were traced to the exact place the mutant
changes, and each gained a test that fails on it.

Mutant 0 sits in the kill bit of entry 65 of the descriptor array of link
1 VC 1. The kill reaches the array from the store registers, and the
mutant writes the store bus's kill bit there instead of 1. That bit is the
descriptor field of the flit of the cycle before, which the receiver
routes as if it were a head. After an upstream kill it is 1, and after a
CRC failure it is 1 as well whenever the tail's top byte reads as a
destination outside the ring sizes, which in the 4 x 4 torus of the
``errors`` run is 15 tails in 16. The array is read only through the
read-ahead banks, from the third descriptor on, so a kill of the first
two descriptors never reaches the output from the array either.

The ``errors`` run now starts in a 16 x 16 torus, where no tail reads as a
routing error, with the ejection port stalled. Every input lane takes 65
one-flit packets to the local port and then a two-flit packet whose tail
fails its CRC, so that each lane nullifies its entry 65 behind about 60
queued descriptors. The ejection port is then released and each damaged
packet must leave killed exactly once. The entry is known because the
run starts from reset and the descriptor write pointer moves once per
stored head. The section takes 1,500 cycles.

Mutant 26 sits in the claim check of the lane of link 3 VC 1, and only
for slot 7 (output 3, class 1). A link input reaches its own output only
when a packet turns back, which the routing allows because it reads the
destination alone, but which the traffic of a consistent torus never
produces.

The ``starve`` run now places the node at 0,0 of a 4 x 4 torus and sends
a 16-flit packet on each lane back out of the link it came in on, while
that output drains at 10% and one-flit streams from the other link of the
ring and from the local port take every credit returned. The packet must
claim the room and is then delivered.

Class 1 turns back only on links 1 and 3, whose outputs cross the wrap
link at this node. A packet that turns back without crossing it keeps
class 1 in the RTL (``rtr_route`` takes the class rule from the ring of the
input link) but gets class 0 from the reference model, which keeps a class
only for a packet going straight through. The specification says a packet
keeps class 1 until it turns or leaves, which does not settle the case.
The bench follows the reference model, and a first version of the test
that kept the RTL's class in the bench failed the ``transit`` run's
comparison with the model's routing cases, so the case was left out.

Each section was first seen to fail on its mutant with the bench built on
the mutated netlist of the run above, and then in the check itself, whose
draw was unchanged (``mutants/runs/0.log`` and ``26.log``)::

    BENCH FAIL t=10607000 cycle=1431 packet 526 flit 1 is aa2d68590f3344da, sent aa2d68590f3144da
    BENCH FAIL t=10726000 cycle=1447 packet 526 delivered twice
    BENCH FAIL t=82370000 cycle=11116 starve, 16-flit packet turning back on link 3 vc 1: packet 2888 not delivered within 2500 cycles

Mutant 23 was not given a test. The phantom second descriptor is valid
only in the cycle after a pop that leaves at most one descriptor, and the
allocator reads the second descriptor only when it granted the tail of a
one-flit packet at the edge before, and only if the lane shows at least
two flits. A flit is shown no earlier than its packet's descriptor is
counted, so a second flit means a third counted descriptor, and then the
second descriptor is valid on the RTL as well. The mutant therefore looks
equivalent on every reachable state, but no proof was run.

Result of the new tests
~~~~~~~~~~~~~~~~~~~~~~~

Command, on commit ef37650 with the working copy's ``rtl/rtr_regs.v`` and
the bench changes above::

    signoff run signoff/rtr_top.toml --only lock,design,bench,mutants -j 3 --out build/h_mut/bench

::

    PASS  bench        15 of 15 items passed, 131 s
    FAIL  mutants      2 of 3 items passed, 1156 s
            fail pending/*: nothing fails under the pending row rtr_top:mutants: remove the row

The pending row was then removed. The draw was the same as before.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - mutants over all modules
     - 25 of 30 (bar 26)
     - 27 of 30
   * - mutants in control logic
     - 17 of 20
     - 17 of 20
   * - ``errors`` run
     - 32,164 cycles
     - 33,214 cycles
   * - ``starve`` run
     - 19,665 cycles
     - 21,295 cycles
   * - simulation of all runs on the RTL
     - 26.9 s
     - 23.6 s (limit 40 s)

Survivors over all modules are now 2, 22 and 23, and in control logic 93,
95 and 103, as described above. The check was not repeated after the
pending row was removed, and coverage was not rerun.


The partition's draw
--------------------

The partition draws its own 30 mutants over its modules and 20 in their
control logic, tested by the top's bench where the partition stands. Its full
sign-off run (``signoff run signoff/rtr_port.toml -D build=build/pnr/rtr_port
--record -j 4``, started on 7bf1af2's bench while its last checks were being
added) gave::

   OPEN  mutants      1 of 2 items passed, 1577 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

The survivors over all modules are in ``rtr_tx_table`` (an entry bit stuck at
0 in the free-quarter logic), ``rtr_sram`` (the BIST's functional enable stuck
at 1 on a read enable), ``rtr_ibuf`` (a constant bit of the kill index
compare, and a received data bit stuck at 0 in the head-room compare) and
``rtr_tx`` (``send_index`` never reset). In control logic ``rtr_mbist``'s
``read_en`` without reset and ``rtr_ibuf``'s ``flit_in`` stuck at 1 survive,
within that draw's bar. None of these has a test yet.

Tests for the partition's survivors
-----------------------------------

The partition's own draw was run again on af28389 to read its survivors
(``signoff run signoff/rtr_port.toml --only mutants -j 4``, 481 s)::

   OPEN  mutants      1 of 2 items passed, 481 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - finding
   * - 3 (all)
     - ``rtr_tx_table`` entry 91, bit 5 stuck at 0 on the free side's read
     - Bit 5 is the upper VC bit of the entry (``{kill, vc, length - 1}``).
       At ``NUM_VC`` = 2 every VC is 0 or 1, so the bit is always 0 and the
       mutant changes nothing. It would need ``NUM_VC`` = 4 or more.
   * - 12 (all)
     - ``rtr_sram`` of the upper retry SRAM: read enable not gated by the
       BIST's functional enable
     - ``func_en`` is low only from a BIST start to its return, and a BIST
       starts only on a disabled, idle port whose link stays in ``init``
       while ``bist_busy`` is high. The transmitter then issues no read, so
       the read enable is low there and the SRAM pins do not change.
   * - 17 (all)
     - ``rtr_ibuf`` VC 0, read-ahead bank 3: the kill bypass compares the
       kill index with bank 1's index of the same row
     - Reachable, and without a test yet. The bank register is loaded in
       every cycle, so the mutant shows only when the first descriptor
       pops in the cycle after the kill of the third descriptor (index 8n +
       3) is stored, or, for the false kill, of the first (8n + 1), whose
       two followers could not have arrived yet. So only a missed kill of a
       third descriptor cut through right behind two queued packets shows,
       which needs the pop and the tail's CRC failure two cycles apart.
   * - 20 (all)
     - ``rtr_tx`` ``send_index`` without reset
     - ``link_clear_q`` resets to 1, and its branch loads ``send_index``
       with 0 at every clock edge in reset and at the first edge after it,
       before anything reads it. The mutant changes no output.
   * - 26 (all)
     - ``rtr_ibuf`` head-room compare with length bit 2 stuck at 0
     - A head finds too little room only when the neighbor sends beyond
       its credits, which no run did. Caught by the overrun section below.

The ``errors`` run now ends with a neighbor that sends beyond its credits.
Output 2 is disabled, so nothing leaves VC 0 of link 0, and link 0 fills
that VC to its 112 flit credits with 16-flit packets. It then sends an
11-flit packet into the reserve, which is accepted, and a 6-flit packet
whose head finds 5 free slots. That head must be refused with exactly one
``nak``. The neighbor pauses, output 2 is enabled again and drains the VC,
and the replay is then accepted. The section takes about 1,850 cycles. On
the mutated netlist of the run above with mutant 26 selected it fails::

   BENCH FAIL t=229773000 cycle=31008 link 0: dut acknowledged seq 476, but it can only have accepted up to 475
   BENCH FAIL t=232144000 cycle=31328 link 0: no nak for seq 476 after a damaged copy
   BENCH FAIL t=232856000 cycle=31424 port 2 delivered an unknown packet, head d0a35c1b4888da45

and it passes with no mutant selected.

Result on the partition and the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commands, on 03aa2b4 (the route change of dc4014d and the bench above)::

    signoff run signoff/rtr_port.toml --only mutants -j 4 --out /var/cache/henna-rtr/h-func/mut_port_after
    signoff run signoff/rtr_top.toml --only lock,design,bench,coverage,mutants -j 4 --out /var/cache/henna-rtr/h-func/top_after

::

   FAIL  mutants      2 of 3 items passed, 706 s
           fail pending/*: nothing fails under the pending row rtr_port:mutants: remove the row

The draw was the same as on af28389, and mutant 26 was caught by
``test=errors``. The pending row ``rtr_port:mutants`` must now be removed.

.. list-table::
   :header-rows: 1

   * - item
     - af28389
     - 03aa2b4
   * - partition, mutants over its modules
     - 25 of 30 (bar 26)
     - 26 of 30
   * - partition, mutants in control logic
     - 18 of 20
     - 18 of 20
   * - top, mutants over all modules
     - 27 of 30
     - 27 of 30
   * - top, mutants in control logic
     - 17 of 20
     - 17 of 20
   * - ``errors`` run
     - 33,214 cycles
     - 35,063 cycles
   * - simulation of all runs on the RTL (``rtl_simulation_s``)
     - 23.6 s
     - 21.7 s (limit 40 s)

The top's run passed its bench (15 of 15 items, 270 s) and coverage (98.41%
of lines, 96.65% of branches), and its survivors stayed 2, 22 and 23 over
all modules and 93, 95 and 103 in control logic. The top's draw was also run
on dc4014d alone (the route change with the
bench of af28389, ``--out /var/cache/henna-rtr/h-func/top_route``): bench 15
of 15, coverage 98.41% of lines and 96.65% of branches, mutants 27 of 30 and
17 of 20, ``rtl_simulation_s`` 21.9 s.

The turning-back packets of class 1 on links 0 and 2, left out of the
``starve`` run above, are in it since dc4014d, where the RTL takes the
reference model's class. The partition's survivors are now 3, 12, 17 and 20
over all modules and 102 and 107 in control logic. Not checked: other seeds of the draw, and a test
for mutant 17.

Release 1.7
-----------

The top's draw in release 1.7 (``make signoff`` at b401c45, the RTL with
the allocator's reservation repairs) caught 27 of 30 mutants and 17 of 20
in control logic. Its survivors are 2 (the reservation arbiter of output 3
class 0, as above), 21 (``rtr_sync`` stage 2 of the APB side's echo of the
core reset inverted, the same signal as survivor 22 of the earlier draws),
23, 93, 95 and 103. The partition's are 3, 12, 17, 20, 102 and 107. No
new test was written for them in this release.
