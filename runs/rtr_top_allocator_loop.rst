Top setup: the allocator's one-cycle decision
=============================================

The top placed at +0.069 ns (ideal clocks) and routed at -2.168 ns at
0a77407. Its endpoints were grouped by where the path starts and ends, on
the routed database with its extraction (slow corner for setup, fast for
hold):

.. list-table:: Worst slack by group, top at 0a77407, extracted
   :header-rows: 1

   * - from
     - to
     - setup (ns)
     - hold (ns)
   * - partition outputs
     - allocator registers
     - -2.168
     - +0.500
   * - allocator registers
     - allocator registers
     - -1.172
     - +0.151
   * - allocator registers
     - other top registers
     - -0.542
     - +0.649
   * - partition outputs
     - other top registers
     - -1.564
     - +0.340
   * - other top registers
     - partition inputs
     - +2.240
     - +0.394
   * - other top registers
     - allocator registers
     - +2.015
     - +0.416
   * - other top registers
     - other top registers
     - +2.088
     - +0.271

The worst path leaves ``u_port1/sw_req_port[5]`` 2.976 ns after the
partition's clock pin and crosses 27 cells whose places run from x = 1,364
to 2,308 um and back to 1,507 um, about 2.5 mm of wire, with a ``nor3_2``
(1.14 ns) and a ``nand4_1`` (1.29 ns) on the longest nets. The tree adds
about 1 ns between placement and the tree, the wires the rest. Three changes
were tried.

Repair on the extracted database
--------------------------------

The ``eco`` stage (`eco_repair.rst <eco_repair.rst>`_) took the routed top
from -2.168 ns to -1.648 ns. It mends weak gates, not the length of the
decision path.

Clock tree: gated registers and a later top
--------------------------------------------

Of the top's own registers, the 497 behind clock gates arrived at 3.61 to
3.90 ns and the 2,869 others at 2.92 to 3.23 ns, because the gates were
sinks of the registers' tree and the builder does not balance through a
gate. The gates now have a root and a delay chain of their own
(``flow/top_cts.tcl``). On the placement of 0a77407 the tree's skew fell
from 1.162 to 0.660 ns and the two groups' means met (2.685 and 2.663 ns),
but setup at the tree moved only from -1.035 to -1.005 ns, since the
allocator's registers were not gated.

All of the top's registers were then clocked 0.8 ns after the partitions'
registers, spending the 1.9 ns that the paths into the partitions had left.
Setup at the tree came to -0.200 ns, but the links' transmit outputs missed
hold by 0.214 ns at the fast corner::

   u_port1/tx_seq[9] (rtr_port) ... tx1_seq[9] (out)   -0.214   slack (VIOLATED)

The links run from the die pins straight into the partitions, while their
budgets count from the mean arrival at the top's registers, so moving those
registers moves every link budget with them. The offset was taken out
again. A later clock on the allocator alone would move the mean by a sixth
of its offset and cost the allocator's paths into other registers the same
amount, which already miss by 0.54 ns.

A region for the allocator's logic
----------------------------------

With only its 577 registers held in 200 um at the band's middle, the
allocator's logic spread over 950 um. The fan-in cones of those registers
(8,586 cells, 110,851 um2 with the registers) were put in a region of their
own, 425 um wide across the band. The placer's check rejected the first
width, 237 um (``GPL-0301 Utilization 113.098 % exceeds 100%``), and the
legalizer failed on the region's group (``vector::_M_range_check``), so the
region was removed before legalization. The placed top then read -1.174 ns
against +0.069 ns without it, with the allocator's internal path from
``single_q[3]`` to ``g_room_reg[1].g_vc[1].hit`` at 8.0 ns of logic and
buffers in the crowded region. The region was taken out of the flow.

Useful skew on the allocator
----------------------------

On the routed top of release 1.1 (sign-off's extraction, slow corner) the
allocator's registers missed setup from the partitions by up to 1.223 ns,
while every path that they start into the rest of the top, the partitions
and the ports had 1.167 ns or more to spare, and their own loop met. With
the clock gates' root in place, the allocator's paths into other registers
no longer miss (4.72 ns to spare against -0.54 ns at 0a77407), so the
allocator alone can take a later clock. Its 556 registers (``u_alloc``,
the grant and charge registers, and ``u_inject.grant`` and
``u_eject.charge_valid``, which take the grant) now hang on a third root
at the band's center, whose delay chain sets their mean arrival
``alloc_offset`` = 1.0 ns after the partitions' registers
(``flow/top_cts.tcl``). The allocator's reset register ``reset_q[4]``
stays on the registers' root, so its removal checks into the group lose
the offset and are mended by hold repair (a ``dlygate4sd3_1`` on the
reset net and +0.026 ns on the routed trial). The script of the release
run also named ``reset_q[4]`` in the group's pattern, which never matched,
because the database escapes the brackets in that name. The mean over all the top's
registers, from which the link budgets count, moves by about 0.19 ns. The
rest of the top's registers stay at the partitions' mean.

The trials ran on the top's placement of release 1.1 with the partition
views of that release, 4 threads, in scratch builds:

.. list-table:: Top setup at the slow corner (WNS, TNS)
   :header-rows: 1

   * - flow
     - after the tree
     - global route
     - routed, extracted
     - after eco and finishing
   * - release 1.1
     - -0.461 ns, -46.92 ns
     - -1.433 ns, -292.76 ns
     - -1.229 ns, -196.63 ns
     - -1.223 ns, -216.83 ns
   * - allocator root, 1.0 ns
     - -0.069 ns, -0.34 ns
     - -0.505 ns, -76.73 ns
     - -0.833 ns, -27.78 ns
     - -0.583 ns, -0.76 ns (one eco round)
   * - allocator root, 1.3 ns
     - +0.017 ns, 0.00 ns
     - -0.525 ns, -61.22 ns
     - not run
     - not run
   * - allocator root, 1.0 ns, partition output buffers
     - +0.014 ns, 0.00 ns
     - 14 overflows (run at a94ac7e)
     - not run
     - not run
   * - release 1.2 (d957751): allocator root, 1.0 ns, two eco rounds,
       the partition of two eco rounds
     - -0.059 ns, -0.24 ns
     - -0.542 ns, -91.95 ns
     - -0.839 ns, -50.77 ns
     - -0.378 ns, -27.61 ns (sign-off -0.378 ns on 178 endpoints)

The chain came out 0.14 ns over its target at 1.0 ns (four delay cells),
so the allocator arrived 4.39 to 4.41 ns after ``clk`` on the routed
trial, against 3.12 to 3.38 ns for the other registers; its own spread was
17 ps. At 1.3 ns the global route's worst path lay inside the allocator
(``single_q[4]`` to ``second``), which no offset of the whole group can
help, so the offset stayed at 1.0 ns. On the routed trial with 1.0 ns,
read by endpoint class before the eco stage:

.. list-table:: Routed trial, allocator root at 1.0 ns, worst setup by class
   :header-rows: 1

   * - from
     - to
     - worst (ns)
     - endpoints under 0
   * - partition outputs
     - allocator group
     - -0.833
     - 179
   * - allocator group
     - allocator group
     - -0.502
     - 8
   * - allocator group
     - other registers
     - +0.191
     - 0

The worst path left ``u_port3/sw_req_len[3]``, whose net carried 384 fF
from the partition's ``buf_2`` through ``u_port2``'s corridor into the
band (slew 1.214 ns, 3.778 ns from the partition's clock pin). The
partitions' outputs into the band with nets over 400 um (565 of them)
therefore get a ``buf_8`` on the band's edge at their pin's x, where the
corridor ends or the pin stands, after the tree. After finishing, the trial's worst
endpoint was ``u_alloc.charge_amount_q[3]``, from ``single_q[2]`` through
a ``nand4_1`` on 75 fF (slew 1.36 ns, setup time 0.645 ns), and five
more endpoints missed by 65 ps or less. Its fast-corner hold came to
0.000 ns, from ``inject_req_len[2]`` into ``u_alloc.hungry_len_q[34]``.
The flow now runs two eco rounds at the top as at the partition.

The buffers on the partitions' outputs were taken out again: in the first
run of release 1.2 they stood in a column of the band at x = 1,750 um, and
the global route left 14 overflows there. In release 1.2 every one of the
178 endpoints that miss setup lies inside the allocator group, from the
registered one-flit charge (``single_q``) through the decision back into
the allocator's state (``charge_amount_q``, ``lane_target_q``, the
arbiters' ``last`` registers); the paths from the partitions into the
group and from the group into the rest of the top met. ``single_q`` itself
misses by 0.116 ns at its input and by 0.378 ns on the paths it starts, so
a skew inside the group would only move the miss around that loop.

The allocator's offset also moved two scan chain ends: the chains of scan
bits 18 and 19 start at ``u_alloc.g_claim_pick[4].u_arb.last[2]`` and end
at ``last[1]``, and the sign-off's port skew counts them at 1.061 ns from
the mean arrival against 0.5 ns at the slow corner (0.656 ns at the
typical), in ``func`` and ``mbist``. The stitcher now moves the first
and the last register of each chain that is not in the allocator group to
the chain's head and end, as it already did for synchronizer first stages
(``flow/top_place.tcl``, after release 1.2). On the top's grid of release
1.2, placed again in a scratch build on 8 threads, it moved two registers::

   scan: u_apb.acknowledge_q$_DFFE_PN0P_ moved to the head of its chain, before u_alloc.g_claim_pick\[4\].u_arb.last\[2\]$_DFFE_PN0P_
   scan: timeout\[11\]$_DFFE_PN0P_ moved to the end of its chain, after u_alloc.g_claim_pick\[4\].u_arb.last\[1\]$_DFFE_PN0P_
   placed: WNS 0.328 ns (limit -0.371), TNS 0.00 ns, hold WNS 0.170 ns at fast, utilization 81.3%

No chain of bits 16 to 20 starts or ends on an allocator register there,
and ``make scan-sim`` on that placed netlist with the partition of release
1.2 passed every chain (23,152 registers). In ``make signoff`` at
8507ef2 (``signoff_release_1_3.rst``) the sign-off's clocks
check found no port skew over its limit, and failed only on the pending
row that still named it.

After release 1.2
-----------------

At 8507ef2 the top finished at -0.418 ns on 191 endpoints. Read by the
start and end of each path on the sign-off's database and extraction
(slow corner), the misses are again the loop that starts at ``single_q``
(-0.418 ns into the lanes' ``left`` registers, -0.350 ns into
``lane_target_q``), with the charge's VC registers (``hit``, -0.300 ns)
and ``claim_input_q`` (-0.238 ns) next. Nine crossbar stage registers
behind ``grant_source`` (-0.085 ns) and one path from
``u_port2/sw_req_port`` (-0.090 ns) are the only misses that leave or
enter the group. Only two endpoints end on a slow edge (``nand3_1`` into
``charge_amount_q[11]`` and ``[13]``, 1.25 and 1.09 ns at the D pin, in
release 1.2); the rest have clean edges, so the time goes to the depth of
the decision and the buffers of its fan-out, not to a weak driver.

Four changes were tried on the top of 8507ef2, each in a scratch build on
4 threads from the same synthesis or placement, and judged at global route
against the -0.601 ns of ``make signoff`` at 8507ef2:

.. list-table:: Top setup, slow corner (WNS, TNS in ns)
   :header-rows: 1

   * - change
     - placed
     - after the tree
     - global route
   * - none (``make signoff`` at 8507ef2)
     - +0.328
     - 0.000, 0.00
     - -0.601, -85.71
   * - each length compared with both rooms, ``single_q`` choosing after
       the comparison (RTL)
     - +0.049
     - -0.361, -16.76
     - -0.953, -187.73
   * - repair to a margin, 0.5 ns after the tree and 0.3 ns at global route
     - +0.328 (the placement above)
     - +0.284, 0.00
     - -0.910, -117.15
   * - placement sees the allocator's clock pins 1.0 ns late
     - +0.342
     - -0.016, -0.03
     - -0.554, -111.28
   * - the same, with the allocator's root at 1.2 ns
     - +0.306
     - -0.132, -1.98
     - -0.650, -79.08

The RTL change moved ``single_q`` behind the comparison of each
descriptor's length with the room of its slot: both rooms, with and
without the last one-flit charge, were compared, and ``single_q`` picked
the answer. Yosys proved it equivalent to the allocator of 8507ef2
(``equiv_make``, ``equiv_simple``, ``equiv_induct``: 8,582 of 8,582
equivalence cells proven, registers matched by name) and failed the proof
with the two rooms swapped. ``single_q`` left the worst paths, but each
length now drove twice as many comparators, and the requests of the far
partitions (``u_port0`` and ``u_port3``, whose outputs cross the
corridors of the inner two) became the worst at -0.953 ns. The change was
not kept.

Repair to a margin made the tree's repair reach +0.284 ns, but the global
route read -1.059 ns before its own repair and -0.910 ns after it, with
the worst paths from ``u_port2`` into the reservations' arbiters. It was
not kept.

With ideal clocks, placement saw the switch requests 1.0 ns shorter and
the allocator's outputs 1.0 ns longer than the tree makes them. Giving
the 556 allocator clock pins that latency during placement
(``set_clock_latency``, gone once the tree is built) took ``single_q`` out
of the worst paths at global route; the worst became the far partitions'
requests (``u_port0/sw_req_*`` into ``g_claim_pick[2].u_arb.last[1]``,
-0.554 ns). A later root for the allocator (1.2 ns) moved the miss back
into the loop (-0.650 ns).

The latency at placement was then taken through routing and both eco
rounds in its scratch build (8 threads), where it gained more than at
global route::

   eco_1 extracted: WNS -0.463 ns, TNS -28.70 ns, hold WNS 0.016 ns at fast, 0.251 ns at slow, 0 slew or capacitance violators
   eco extracted: WNS -0.252 ns, TNS -5.16 ns, hold WNS 0.050 ns at fast, 0.275 ns at slow, 0 slew or capacitance violators
   final: WNS -0.010 ns, TNS -0.01 ns, hold WNS 0.036 ns at fast, 0.327 ns at slow, insertion 4.554 ns, skew 3.548 ns (extracted), 0 antenna nets

against -0.610, -0.400 and -0.418 ns at 8507ef2. One endpoint was left
10 ps short, so the top's eco stage now runs three rounds. The change is
in the flow since 3ff7e6a.

At global route these changes landed within 0.35 ns of the -0.601 ns
without them, and global route did not predict the routed result: the
latency at placement gained 0.05 ns there and 0.41 ns once routed and
repaired. The misses at global route traded between the loop from
``single_q`` and the far partitions' requests. Those switch outputs leave
through the partition's ``buf_2`` port buffers (``flow/place.tcl``, sized
for the 10 fF of ``set_load`` in the partition's SDC) onto about 500 um of
corridor wire; a load on those outputs in the partition's SDC that
reflects the corridor would size their drivers, and needs the partition
built again. It was not run.

Release 1.3
-----------

Release 1.3 (``make signoff`` at fcecbfb, ``signoff_release_1_3.rst``)
takes the top of the placement-latency build with three eco rounds. Its
sign-off reads setup +0.052 ns at the slow corner, from the charge's VC
register (``u_alloc.class_charged``) through the decision to
``chg_vc[0]``, and hold +0.042 ns at the fast corner, with no endpoint
missing. The decision is as deep as before, so its margin is small, and
the RTL change that would compute part of it a cycle ahead, which needs
its own design review, was not made.

Launch of the requests
----------------------

The partition of 96bb77f launches ``sw_req_port[11]`` from a register
clocked 2.253 ns after its clock pin (slow corner, extracted, the
partition alone), and the pin switches 3.238 ns after the clock pin with
the partition's 5.0 ns output budget met by 1.305 ns. The register's own
input, from ``link_up`` through 22 cells, meets setup by 0.614 ns. A
register clocked earlier would give the top's paths at most that 0.614 ns,
about a quarter of the top's miss, and would take it from the register's
input path, so the request registers were left on their branch of the
partition's tree. The paths were read with OpenSTA on the partition's
final database; no run was made with an earlier clock.

After release 1.7
-----------------

Release 1.7 placed the top at -0.251 ns. Read on that placement, three
of the ejection room's five registers (``eject_room[0]``, ``[2]`` and
``[4]``) and two of its five less one stood free at x = 2,720 to 2,810 um,
about 800 um east of the allocator's held registers, and the decision
crossed that distance twice. The placement holds the allocator's
registers by the names of the nets that they drive, and a register that
resets to one drives its net through an inverter, since the kit has no
set flip-flop, so the name missed it. ``flow/top_place.tcl`` now holds the
registers that the allocator reads by their own names too (the ejection
room, the flit counts and the local port's request and descriptor count).

Each trial below is a scratch build of the top from synthesis on this
build's placed partition abstract (identical in its figures to that of
cdb850e), placed on 4 threads as the flow pins it:

.. list-table:: Top placement, slow corner, ideal clocks with the allocator's pins 1.0 ns late
   :header-rows: 1

   * - RTL and flow
     - before the placement's repair
     - placed
   * - release 1.7 (b401c45)
     - not read
     - -0.251 ns
   * - b401c45's RTL, registers held by name
     - -0.809 ns
     - +0.194 ns
   * - the late-local-head mend, registers held by name
     - -0.726 ns
     - +0.235 ns
   * - the same, and the requests' room registered with the grant
     - -0.948 ns
     - -0.162 ns
   * - the same, and the reservations in force registered with the grant
     - -1.152 ns
     - -0.130 ns

Registering the room chose between the room with and without the last
one-flit charge as the grant was registered, which took ``single_q`` off
the start of the loop but put a multiplexer on every decision's end; the
reservations in force moved the holder's check behind the output stage's
result. Both are exact (``allocator_fairness.rst``, A late local head),
but the loop is the same length either way, and at placement the worst
paths moved to the new registers' inputs (``slot_fast`` and
``claim_kept``), from ``slot_fast`` through the lanes and both arbiters,
with cells spread from x = 1,400 to 2,360 um. On b401c45's RTL with the
registers held by name the worst path starts at the charge's VC register
(``hit``) and runs 37 cells, 14 of them buffers, back and forth between
x = 1,340 and 2,380 um. Neither registered variant was kept.

The top's repair after routing had kept one round in release 1.7, because
its second and third rounds stopped on the routes that the first round's
eco route leaves. In the build that became release 1.3 the first round
took the top from -0.463 to -0.252 ns (extracted) and the second to
-0.010 ns (final). The round's repair builds its buffer
trees from the global routes, which it restores from the guides of the
last round's incremental route, and those guides missed pins of nets that
the last repair had changed (GRT-0304, then RSZ-0074). Each round after the
first now routes every net globally before its repair
(``flow/top_eco.tcl``, sourced by ``flow/eco.tcl`` at the top alone, so
the partition's rounds are unchanged), and the top takes three rounds
again.

The reservations' hand-over at placement
----------------------------------------

The hand-over of a reservation at the edge that grants its holder
(01ac500) adds 108 registers to the allocator at ``NUM_VC`` = 2 (the
holder's grant, the next holder and its validity for each of the nine
reservations). Each trial below is a scratch build of the top from
synthesis on the placed partition abstract of the build at 01ac500 (placed
+0.295 ns, as at cdb850e), placed on 4 threads. Placed twice each, 01ac500
and 0abb5da (the RTL of c7a5875 with 3d68ef6's flow) gave the same figures
both times.

.. list-table:: Top placement, slow corner, ideal clocks with the allocator's pins 1.0 ns late
   :header-rows: 1

   * - RTL
     - registers held in netlist order
     - ordered by a placement without the block
     - ordered by a timing-driven placement without the block
   * - 0abb5da, before the hand-over
     - +0.235 ns
     - -0.227 ns
     - -0.236 ns
   * - 01ac500, the hand-over
     - -0.445 ns
     - +0.330 ns
     - -0.505 ns
   * - the hand-over decided into the reservation registers at the
       decision's end (trial)
     - -0.847 ns
     - not run
     - not run

In netlist order, the worst path of 01ac500 starts at ``single_q[1]`` and
spends 0.67 ns in three buffers before its first gate; the paths from
``single_q`` are worst at -0.445 ns, those from ``u_inject.grant`` and
``seen_q`` at +1.077 and +1.284 ns. On 0abb5da all three start at +0.23 to
+0.28 ns. The decision's logic is the same up to the holder's view and
the hand-over's decode, so the loss is where the held registers land: the
placement holds them in a 200 um block in the order in which the netlist
lists them, and the 99 more that it held (760 against 661) move every
later one. The last column
takes each register's place in the block from a placement without it:
the columns west to east by x there, and each column south to north by y.
It placed 01ac500 at +0.330 ns with every start of the decision within
+0.33 to +0.39 ns (``single_q``, ``claim_granted_q``, the lanes' left
counts and ``active_q``), but 0abb5da at -0.227 ns, so the placed slack
still moves by up to 0.7 ns with the registers' arrangement; a
timing-driven placement for the order gave neither RTL a better figure.
The flow takes the order from the placement without the block, since the
RTL in the layout is that of 01ac500.

The trial in the last row keeps the holder and validity registers as the
reservation in force, taking the next holder into them at the decision's
end when the holder is granted, so that the requests read the
reservations without a multiplexer. Its fairness run was the same cycle
for cycle at ``NUM_VC`` = 2 and 4 (36,148 and 37,136 cycles), but the
multiplexer at the end of the decision, after the holder's grant, made
the reservation registers the worst endpoints (-0.847 ns from
``single_q[0]``), and it was not kept.

Tree and global route of main's top, ahead of the partition's views
--------------------------------------------------------------------

The top's tree and routes need the partition's routed views, and the
partition's repair after routing takes about two hours. To judge the
placement above before they exist, the trials below take the top's tree
and routes on views written by ``flow/abstract.tcl`` from the partition's
detailed route (``7_route.odb``) and its extraction at the start of its
first repair round, in place of the final database; that partition was
built from synthesis at 01ac500 with the same figures as cdb850e up to
detailed routing. Its registers' mean clock latency reads 2.253 ns there.
These figures estimate; they are no layout. Each stage ran on 4 threads.

.. list-table:: Top on the partition's views before its repair, slow corner
   :header-rows: 1

   * - stage
     - 01ac500, held registers in netlist order
     - 869935d's order
   * - placed
     - -0.445 ns
     - +0.330 ns
   * - clock tree
     - WNS -0.620 ns, TNS -39.94 ns, insertion 4.801 ns
     - WNS -0.129 ns, TNS -0.32 ns, insertion 4.754 ns
   * - global route
     - stopped in the first route's extra iterations (36 of 100 after
       40 minutes)
     - first route: overflow 0 after 29 extra iterations (1 min 46 s),
       WNS -1.305 ns; the setup repair then stopped on GRT-0232

In 869935d's order the first global route cleared its overflow, at
x = 1,742 to 1,757 um and y = 1,548 to 1,562 um in the allocator's block,
where the flit counts and the local port's read and stage data cross it.
The setup repair's own incremental routes then stopped on GRT-0232 in
that block. With ``-allow_congestion`` on the stage's incremental routes
(b2f253c), the same tree routed with overflow 0 after the repair,
WNS -0.630 ns, TNS -43.95 ns, hold -0.030 ns at fast and -0.045 ns at
slow (hold is left to the repair after routing), 60 antenna nets before
detailed routing; the last build of release 1.7 read -1.199 ns at the same
stage. The netlist-order placement's route was stopped.

On that tree the configuration register ``timeout[11]`` is a port
register 0.133 ns before the port registers' mean, and 0.030 ns with the
clock buffer that 3d68ef6's tree puts ahead of it; ``u_apb.acknowledge_q``
0.118 and 0.013 ns.

The same rehearsal went on from that global route to the end of the
flow, still on the partition's views before its repair (4 threads):

.. list-table:: Rest of the rehearsal at b2f253c, slow corner
   :header-rows: 1

   * - stage
     - figures
     - time
   * - detailed route
     - 0 violations, 0 antenna nets after 2 repair rounds
     - 34 min
   * - eco round 1 (extracted, before its repair)
     - WNS -0.555 ns, TNS -18.61 ns, hold -0.097 ns at fast; its repair
       ends at +0.006 ns on its own parasitics (24 cells added, 63 resized)
     - 43 min
   * - eco round 2
     - extracted WNS -0.114 ns, TNS -1.00 ns, hold +0.050 ns at fast
     - 29 min
   * - eco round 3
     - extracted WNS -0.137 ns, TNS -1.06 ns, hold +0.049 ns at fast
     - 30 min
   * - finish (extracted)
     - WNS -0.066 ns, TNS -0.08 ns, hold +0.058 ns at fast and +0.262 ns
       at slow, insertion 4.824 ns, 0 antenna nets
     - 2 min

Every later round ran its full global route with overflow 0 before its
repair. The worst path before the first repair ran from ``eject_room[1]``
to ``u_alloc.inject_hold_q[7]`` through a ``sg13g2_buf_1`` and a
``sg13g2_nor2_1`` with input slews of 1.2 and 1.6 ns, which the repair
sized up. These figures are on the partition's views before its repair,
whose timing and clock latency differ from the final views'; they are an
estimate and no sign-off.

The build of main from an empty folder (``make views-port`` at
01ac500, whose partition inputs b2f253c keeps, then ``make signoff`` at
b2f253c, on 8 threads) signed off the partition (SIGNOFF PASS, 29 checks, setup
+0.084 ns, hold +0.086 ns, as in release 1.7; its flow read final
+0.058 ns) and took the top to its first repair round after routing:
clock tree WNS -0.006 ns, TNS -0.01 ns, hold +0.045 ns at fast, insertion
4.859 ns; global route overflow 0, WNS -0.757 ns, TNS -49.74 ns, 54
antenna nets; detailed route 0 violations, 0 antenna nets after 3 repair
rounds, all on the partition's final views. It was stopped there, and the top's sign-off did not run.
