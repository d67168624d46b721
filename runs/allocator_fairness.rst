Allocator fairness
==================

The ``fairness`` bench run was added to check the round-robin rules of the
specification (Allocation) at the ports. It failed on the RTL of 803a5b4 at
``NUM_VC`` = 2 and 4, and 39bdce3 and 01fe0cc mend the allocator.

Cause
-----

The local port's hold was registered each cycle from its head's request with
room for the whole packet in that cycle. The charge of a link grant made in
the cycle of the turn left too little room, so the hold dropped. The turn
also counted a link head as ahead of the local port only while it had room
and a free output. At the credit limit of link 2 either the local port or
links 1 to 3 were passed over for most of the run.

A reservation was chosen among the heads that had too little room in one
cycle. A one-flit head that waited behind another head's reservation, or
behind a 16-flit packet that held the output, had room and was skipped.
A new reservation was also dropped by the charge of a grant decided while it
was being chosen.

Within an input, the reservation took its VC from a pointer that turned
every cycle, not from the input's last VC, so one VC of each link was served
several times running at the ejection port.

Fix
---

The turn now counts every link head that waits for the output between the
last grant and the local port, whatever its room. The hold stays while the
local head waits. It keeps off link heads of the local head's class whatever
the room, and link heads of the other class only while the local head has
room for its whole packet.

A head short of room or held off by a reservation marks its output and
class, and the next reservation there goes round-robin among every head that
waits for them. The mark is registered once more to keep the choice short.
A reservation lasts through the charge made at the edge that set it, until
its holder is granted. The reservation's VC arbiter reads the input's last
VC.

Holding class-1 heads for a class-0 local head without room could deadlock.
On a ring of 4 in +X, a local head at x = 0 waits for class-0 room on the
link to x = 1. That room is held by packets at x = 1 bound for x = 2, behind
them by packets at x = 2 for x = 3 and at x = 3 for x = 0, which take the
wrap link in class 1, and the class-1 buffer at x = 0 holds packets from
x = 3 bound for x = 1. Every route is minimal. Were the class-1 heads at
x = 0 held for the local head, none of these buffers could drain. A head of
the local head's own class needs the same room as the local head, so holding
it adds no dependency, and neither does a reservation, which keeps off only
heads that wait for the same room.

Results
-------

Orders at the output, first 64 packets, with the most grants to other inputs
while an input had a head waiting (the bench's limit is four).

.. list-table::
   :header-rows: 1

   * - part
     - ``NUM_VC``
     - 803a5b4
     - 01fe0cc
   * - two-flit packets, local port from the start
     - 2 and 4
     - ``4444444444444444 404040...``, links 1 to 3 passed over 46 to 48
       times
     - ``4444444444444444 401234 01234...``, 4
   * - two-flit packets, local port from the first link head
     - 2 and 4
     - ``0404040404...``, 78 to 80
     - ``01234 01234...``, 4
   * - 16-flit packets from links 0 to 2, one-flit from link 3
     - 2
     - ``0123 012 01233333333333 012...``, links 0 to 2 passed over 13 times
     - ``0123 0123 0123 3 0123 3...``, 4
   * - same
     - 4
     - ``012 012 333333 0123 012 0123 33333...``, links 0 to 2 passed over 8 times
     - ``0123 0123 3 0123 3...``, 4
   * - 16-flit packets on VCs 0 and 1 to the ejection port
     - 2 (4)
     - ``00 10 21 31 01 11 21 31...``, a VC twice running 44 (40) times
     - ``00 10 21 31 01 11 20 30 00 10...``, none

On 39bdce3, which judged the reservation from one cycle's room, the mixed
lengths left link 3 as ``0123 012 0123 3 0123 3...`` and input 3 waited
through six grants to others. The last part of the run, class-1 packets
passing a class-0 local head that waits for room, passed on every RTL, and
failed with six errors on an allocator that holds both classes whatever the
local head's room.

Every bench run passed at ``NUM_VC`` = 2 on 01fe0cc, and the workload still
moved 0.9997 flits a cycle on each link. At ``NUM_VC`` = 4 the ``fairness``,
``inject``, ``workload`` and both ``random`` runs passed. The ``starve`` run
failed at ``NUM_VC`` = 4 on 803a5b4 and 01fe0cc alike: it needs about
32,500 cycles against its watchdog of 30,000. With the watchdog raised its
last part failed for input 3 VC 2 and the local port on both, because that
part fills a class with the packets of one VC, which holds only at
``NUM_VC`` = 2.

``signoff run signoff/rtr_top.toml -j 3 --only
lock,design,bench,coverage,mutants`` on 01fe0cc with the bench of this run
passed every group: bench 16 of 16 items, coverage 3 of 3, mutants 27 of 30
over all modules and 17 of 20 in control logic, with all runs simulated in
23.8 s (limit 40 s). The survivors are 2, 22 and 23, and 93, 95 and 103, as
in ``mutants.rst``. Survivor 2, in the reservation arbiter of output 3 class
0, also survives a pass of two-flit packets out of link 3 and the mixed
lengths there.

Yosys (``synth -flatten``, ABC to simple gates) finds the allocator's
longest path at 30 gates against 32 at 803a5b4, from the class room
registers through both arbiters into the charge. The hold's input leaves the
input stage's picks and takes a few gates to its register. No layout or
sign-off timing was run.

A reservation's last cycle
--------------------------

On cdb850e the local port could still starve at ``NUM_VC`` = 4, and an
output fed by one link lost single cycles. A reservation is chosen from the
starvation of the decision at the last edge, and it could go to the lane
that the same decision granted. ``claim_fresh_q`` kept such a reservation
through that grant's charge, so for one cycle the output and class stayed
reserved for a head that had already left. In that cycle no other head
could take the output: the local head's hold was cleared while it still
waited, and the other VCs of the same link found the output closed.

23954fc ends a reservation in the cycle after its holder is granted,
including a grant at the edge that set it: ``claim_valid_now`` also drops a
reservation whose holder has ``seen_q`` set, which ``claim_kept`` already did
for the next state. Decoding the holder's input and VC for that check
placed the top at -1.797 ns (from the ejection charge through the
reservations to the lanes), against +0.094 ns for cdb850e with the same
flow. 0cd29d4 keeps the holder as one bit a lane, so the check is an AND-OR
of ``seen_q`` with that register, and the top placed at -0.251 ns, from
``seen_q`` through the reservations into the lanes. The one-hot holder adds
36 flip-flops at ``NUM_VC`` = 2.

d1ede33 adds two parts to the ``fairness`` run. In the first, link 2's
neighbor withholds its credits for 80 cycles, so that class 0 there runs
out of room and then runs at its credit limit, while every neighbor
chooses each packet's VC by its credits; the local port starts at each of
ten cycles of one round of the links' two-flit turns, and every input is
held to four grants of others. In the second, one-flit packets of class 0
leave on four outputs, each fed by one input, with the links' packets on
every VC, and each output must move at least 0.999 flit a cycle over 4,000
cycles. The run grows from 6,966 to about 18,500 cycles.

.. list-table::
   :header-rows: 1

   * - part, ``NUM_VC`` = 4
     - cdb850e (seeds 1 to 10)
     - 23954fc and 0cd29d4
   * - local port at link 2 short of room
     - waits through 124 to 132 grants to the links
     - at most 4 grants to others, every input
   * - one-flit rate in class 0
     - links 2 and 3 at 0.9850 to 0.9960 flit a cycle
     - 1.0000 on every output

Both parts pass at ``NUM_VC`` = 2 on both RTLs of the mend. On 0cd29d4,
``fairness`` passed with seeds 1 to 5 at ``NUM_VC`` = 4 and 1 to 3 at
``NUM_VC`` = 2; with the run as it was before d1ede33, the runs
``fairness``, ``workload``, ``inject``, ``starve``, ``transit``, ``onevc``
and ``random`` (seeds 1 and 2) passed at ``NUM_VC`` = 2, and the same
without ``starve`` and ``onevc`` at ``NUM_VC`` = 4.

With the local port's packets starting 41, 49, 57, 65 or 73 cycles after
the links', so that its head joins after the links have started taking
turns, links 1 to 3 each waited through five grants to others (order
``0123 0 4 0...``) on cdb850e and on 23954fc alike, one more than the
specification allows. The new part's starts keep clear of it, and the
earlier parts do not reach it.

A late local head
-----------------

The local head's hold is registered from its turn and acts from the next
decision. When the turn came in a cycle in which the local head still sat
in its two cycles after a link packet, that decision granted a link head
(link 0 after link 3), and the hold then stayed through ``inject_holding``
although the grant had moved the round-robin past the local port. Links
1 to 3, each with a head waiting, were held off for two more cycles, then
the local port and link 0 went again before link 1, so link 1 waited
through five grants to others (2, 3, 0, local, 0).

The allocator now registers, for each output, whether the decision granted
a link head there (``link_head_q``). A hold set in that decision is kept
only while the turn still holds, so the round-robin goes on from the link
that was granted (order 3, 0, 1, 2, 3, local).

The ``fairness`` run gains a part for this case: two-flit class-0 packets
from links 0 to 3 out of link 2 at its credit limit, and the local port's
packets queued 40 to 47 and 104 cycles after the first link head reaches
its pins. A sweep of every start from 1 to 111 cycles on b401c45 failed at
each multiple of 8 (the local head reaching the pins one cycle later, as
in the starts of 41 to 73 above) at both ``NUM_VC``, so starts 40 and 104
reach the fault.

.. list-table:: Most grants to others while a head waits, inputs 0 to 4, late local head
   :header-rows: 1

   * - RTL
     - ``NUM_VC`` = 2
     - ``NUM_VC`` = 4
   * - b401c45
     - 4 5 5 5 4, fails at starts 40 and 104 (order ``0123... 0 4 0 1234``)
     - 4 5 5 5 4, fails at starts 40 and 104
   * - the mend
     - 4 4 4 4 4
     - 4 4 4 4 4

On the mend every earlier part of ``fairness`` prints what it printed
before at both ``NUM_VC`` (one-flit rate 1.0000 on the four outputs, mixed
lengths 4 4 4 3 0, ejection port 3 3 3 3 0 with no VC granted twice
running), and seeds 2 and 3 pass too. The run grows from 18,275 to 24,283
cycles at ``NUM_VC`` = 2 (18,542 to 24,553 at 4), within its watchdog of
30,000. These runs are Verilator builds of the bench outside ``signoff``.
``signoff run signoff/rtr_top.toml --only bench`` on the mend passed 16 of
16 items with 0.9997 flit a cycle on each port.

Every bench run at ``NUM_VC`` = 4, on b401c45 and on the mend with this
run's bench (the same Verilator builds):

.. list-table::
   :header-rows: 1

   * - run
     - b401c45
     - the mend
   * - ``workload``, ``transit``, ``random`` (seeds 1 and 2), ``onevc``,
       ``linkinit``, ``resets``, ``regs``, ``inject``
     - pass
     - pass
   * - ``fairness``
     - fails (6 errors, the late local head)
     - pass
   * - ``errors``
     - fails: port 0 class 0 sent 93 of 94 one-flit packets with credits
       held (packet credit audit)
     - the same
   * - ``starve``
     - fails: watchdog at cycle 30,001
     - the same

The ``errors`` and ``starve`` failures at ``NUM_VC`` = 4 are the same on
both RTLs; the default build is ``NUM_VC`` = 2.

For timing, a variant of the mend registered two parts of the decision
one cycle ahead: the requests' room, chosen with the one-flit charge as the
grant is registered, and the reservations in force. A co-simulation of its
allocator against the mend's (Verilator, random inputs and resets,
outputs compared each cycle, scratch files outside the repository) found no
differing output over 300,000 cycles at each ``NUM_VC`` with seeds 1 to 3,
and found one within 15 cycles once the holder's check was removed from the
variant. The variant, and the room part alone, placed the top worse than
the mend (``rtr_top_allocator_loop.rst``, After release 1.7), so neither
was kept.

A reservation's hand-over
-------------------------

A reservation ended in the cycle after its holder was granted, and the next
one was chosen in that cycle from the heads of the decision before, to take
effect a cycle later. So one decision on that output and class ran with no
reservation, and the output's round-robin granted a head with room, past a
head that lacked room or past a local head in its two cycles after a link
packet. The reservation chosen in that decision did not count the grant.
With the bench's new traffic at ``NUM_VC`` = 2 (start 0, output link 0),
link 3 was granted on its reservation at cycle 22,987, link 0 with no
reservation at 22,988 while the local head sat in its two cycles, the local
port on the next reservation at 22,997, and link 0 again at 22,999, so links
1 to 3 each waited through five grants to others. At ``NUM_VC`` = 4 the same
decision also served one input twice on its two class-0 VCs.

The allocator now chooses, in every decision and for each reservation in
force, the next holder as if the holder were granted: round-robin after the
holder's input among the heads that wait for that output and class in that
decision, whatever their room, with the VC taken in the input's round-robin
order. The choice is registered and takes the reservation at the edge that
grants the holder, so no decision there runs without one while heads wait.
Whether the holder was granted is registered too (``claim_granted_q``),
rather than decoded from ``seen_q`` in the next decision, to keep the
requests' path as short as before. Choosing from the heads of the decision
before instead leaves out a link head that begins to wait in the decision
that grants the holder.

The ``fairness`` run gains a part for this case
(``fairness_random_lengths``): links 0 to 3 and the local port each offer
30 class-0 packets of 1 to 16 flits, drawn anew at each start, to one link
output, whose neighbor reads at full rate and chooses each packet's VC by
credits. Eight starts go round the four link outputs, two at each.

.. list-table:: Starts that failed and most grants to others while a head waits, inputs 0 to 4
   :header-rows: 1

   * - RTL
     - ``NUM_VC`` = 2
     - ``NUM_VC`` = 4
   * - 3d68ef6, 8 starts
     - 5 of 8 fail, 4 5 5 5 8
     - 8 of 8 fail, 5 6 6 6 6
   * - 3d68ef6, 40 starts
     - 17 of 40 fail
     - 38 of 40 fail
   * - the mend, 8 starts
     - pass, 4 4 4 4 4
     - pass, 4 4 4 4 4
   * - the mend, 40 starts
     - pass, 4 4 4 4 4
     - pass, 4 4 4 4 4

The 40-start runs raised the loop bound and the watchdog in a scratch copy
of the bench. On the mend, seeds 2 to 4 of the ``fairness`` run pass at
both ``NUM_VC`` as well. Every earlier part of the run prints what it
printed before at both ``NUM_VC``, except the mixed lengths at link 3,
which improve from 4 4 4 3 0 to 3 3 3 3 0. The run grows from 24,283 to
36,148 cycles at ``NUM_VC`` = 2 (24,553 to 37,136 at 4), and its watchdog
from 30,000 to 45,000 cycles. These are Verilator builds of the bench
outside ``signoff``.
