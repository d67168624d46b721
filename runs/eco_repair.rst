Repair after detailed routing
=============================

Both levels missed setup after extraction by more than they had at global
route, through weak gates on long wires that the global routes' estimates
had not shown. The flow now has an ``eco`` stage between detailed routing and
finishing (``flow/eco.tcl``, ``make eco-port`` and ``make eco-top``). It
extracts the routed database, repairs slew, capacitance, setup (with a
margin of 0.1 ns) and hold (margin 0.05 ns) on the extracted parasitics,
legalizes only the new and resized cells, routes the design globally again
and then routes every net in detail.

The stage was tried on the release's partition (``make signoff`` at a922ff1)
and on the top placed and routed at 0a77407, in the working build, on 8 and
4 threads.

Three problems shaped it
------------------------

The resizer builds its buffer trees from global routes, and a session that
starts from a routed database has none::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout5317/X' and net 'net5232' at grid (2271600, 32400): found route to 1 pins, expected 8

With a global route in the session and its estimates loaded before the
extraction, the repair ran, but it judged slew on the estimates: the
``nand3_1`` that drives 216 fF on the worst path (``link_clear`` to
``tx_crc[7]``) stayed at 2.67 ns against 2.51 ns. Placement estimates
under the extraction keep the extracted figures on every net that the
repair leaves alone, and in a trial on the repaired partition that
``repair_design`` then mended both slew misses and 15 capacitance misses.
The stage therefore loads placement estimates, reads the extraction over
them, and routes globally only after the repair.

The detailed router can't read back about 5% of its own wires, those that
end in a point with an explicit extension at an off-grid pin, and stops::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3652.32, 202.02) end=(3666.72, 202.86), layer Metal3 on net tx_data[8]

In the DEF that net is ``( 3652320 202860 ) ( 3666720 * 0 )`` followed by a
jog on the same layer. Removing the wires of the 1,777 such nets let it
start, but it did not keep the remaining wires either: the first pass
reported 368,753 violations, 164,347 of them shorts on Metal3. Every wire is
therefore routed again from the new global routes, which costs one more
detailed route (about 20 minutes at each level). The wires must go before
that global route: in the first release attempt the router routed only the
nets without a wire, around the others, and left 3 overflows beside the
partition's corridor::

   [ERROR FLW-0082] the eco's global route leaves 3 overflows; see build/rtr_port/eco_congestion.rpt

Figures
-------

Extracted slack at the slow corner, hold at the fast and slow corners. The
trials used the estimates of the global route; the flow's stage uses the
placement's estimates under the extraction, and its figures come with the
release run.

.. list-table::
   :header-rows: 1

   * - database
     - before (WNS, TNS, hold)
     - after the stage (WNS, TNS, hold)
     - changes
   * - partition, release of a922ff1
     - -0.755 ns, -4.71 ns, -0.003 / -0.020 ns, 23 slew or capacitance pins
     - -0.192 ns, -0.20 ns, +0.024 / +0.048 ns, 2 slew pins and one fanout of 9
     - 51 cells added, 17 resized, 0 DRC, 0 antenna after 2 rounds
   * - top, placed and routed at 0a77407
     - -2.168 ns, -309.82 ns, +0.012 / +0.144 ns
     - -1.648 ns, -300.59 ns, +0.014 / +0.167 ns
     - 134 cells added, 130 resized, 0 DRC, 0 antenna after 3 rounds

The partition's last path after the trial runs from ``sw_gnt_valid`` to
the input buffer SRAM's ``B_MEN`` through a ``nor2_2`` on 188 fF; a repair
on that database's own extraction brought it to +0.015 ns in the trial
session. The top's remaining miss is the allocator's (see
`rtr_top_allocator_loop.rst <rtr_top_allocator_loop.rst>`_).

In release 1.0
--------------

.. list-table:: The stage in ``make signoff`` at 514a811, extracted, slow corner
   :header-rows: 1

   * - level
     - before (WNS, TNS, hold fast / slow)
     - after the stage and finishing
     - changes
   * - ``rtr_port``
     - -1.206 ns, -22.42 ns, -0.035 / -0.081 ns, 24 slew or capacitance pins
     - -0.008 ns, -0.01 ns, +0.012 / +0.058 ns; sign-off -0.041 ns and one
       slew and two capacitance pins
     - 59 cells added, 23 resized, 0 DRC, 0 antenna
   * - ``rtr_top``
     - -1.845 ns, -276.54 ns, -0.031 / +0.079 ns
     - -2.398 ns, -389.04 ns, -0.034 / +0.058 ns
     - 238 cells added, 179 resized, 0 DRC, 7 antenna nets

At the partition the stage closed what the first route left. At the top it
lost 0.55 ns: the repair's gains were made on one route of the band, and
the new route of every net came out longer on the allocator's paths. The
top's trials spread the same way. The first trial, which repaired on the
global routes' estimates, gained 0.52 ns; a second on the top of 0a77407
with the repair on the extraction went from -1.958 to -2.119 ns. Both kept
the global routes of the nets that the repair left alone, so that alone
does not decide it. At the top a new route moves the allocator's slack by
about 0.5 ns either way, which is more than the repair gains.

Keeping the global routes
-------------------------

After release 1.0 the stage keeps the global routes of the routed database:
it opens an incremental global route before the repair
(``global_route -start_incremental``), so that only the nets whose cells
were added, resized or moved are routed globally again when it closes
(``-end_incremental``), and every wire is then routed in detail along the
kept guides. The release's stage had routed every net globally again. The
incremental route prints no overflow figure. Without ``-allow_congestion``
the tool's own error on congestion (GRT-0232) would stop the stage; that
error was not seen to fire here, so the detailed route's violations and the
sign-off's routing check are what judge the result.

The same routed partition (the partition alone at 96bb77f, 8 threads) went
through both forms of the stage and through finishing:

.. list-table:: Partition at 96bb77f, extracted, slow corner (hold fast / slow)
   :header-rows: 1

   * - stage
     - before
     - after the stage and finishing
     - slew and fanout misses after
     - time of the stage
   * - every net routed globally again
     - -0.820 ns, -6.45 ns, +0.007 / +0.072 ns, 11 pins
     - -0.017 ns, -0.03 ns, -0.002 / +0.071 ns
     - 7 SRAM pins, up to 0.707 ns against 0.595 ns
     - 39 min
   * - global routes kept
     - the same
     - -0.041 ns, -0.04 ns, +0.004 / +0.016 ns
     - 3 SRAM pins, up to 0.64 ns; 3 fanouts of 9 to 11
     - 50 min (two antenna rounds)

In both, the repair itself stopped at -0.106 ns on the input buffer SRAM's
``B_MEN`` (from ``sw_gnt_valid`` through a ``nor2_2`` on a long wire); ten
passes in place of four, and a sequence with ``unbuffer`` and ``clone``,
ended there too, in sessions that stopped after the repair. The last paths
after finishing are 17 to 41 ps short, a spread of the order of what a new
detailed route moves; neither form closes the partition, and one sample of
each decides nothing between them. The stage keeps the guides because the
repair's decisions were made on those routes.

A second round
--------------

The partition of ``make signoff`` at 897b549 (stage as above, 8 threads)
finished at -0.041 ns with three SRAM pins over their slew limit. The same
stage was run once more on its database, in a scratch build on 4 threads,
and the result finished::

   extracted: WNS -0.041 ns, TNS -0.04 ns, hold WNS 0.018 ns at fast, 0.124 ns at slow, 3 slew or capacitance violators
   eco: 25 cells added, 2 resized
   eco route: 0 violations, 0 antenna nets after 2 repair rounds
   final: WNS 0.086 ns, TNS 0.00 ns, hold WNS 0.001 ns at fast, 0.010 ns at slow, insertion 2.657 ns, skew 0.576 ns (extracted), 0 antenna nets

Setup closed with 86 ps to spare, but the three SRAM pins stayed at 0.63
to 0.64 ns against 0.595 ns (``u_retry_lo.u_macro/A_ADDR[7]``, ``A_MEN``,
``A_WEN``). Each is one net from a ``buf_4`` at the partition's south edge
to the upper SRAM's pins 330 um away (0.26 pF). ``repair_design`` with a
20% margin, run again on that final database with its extraction, found 9
slew violations and buffered 28 nets but left these three untouched, so
the next step is a buffer placed beside each such SRAM pin
(``insert_buffer -load_pins``) ahead of the route. Neither the second
round nor that buffer is in the flow yet, and the sign-off was not run on
the second round's database.

Rounds and SRAM pin buffers
---------------------------

The stage now runs in rounds, each an OpenROAD session of its own on the
last round's routed database (``7_eco_1.odb``, then ``7_eco.odb``), two at
each level. Ahead of the repair, each SRAM input whose extracted slew at
the slow corner passes 0.5 ns (84% of the macro's 0.595 ns) gets a
``buf_4`` of its own for the pins of that SRAM on that net, placed on the
logic's side of the SRAM's 40 um keep-out, and only the new and resized
cells are legalized. A first trial placed the buffers before the cells'
old status was taken, so they were locked with the rest and the check
failed (``DPL-0006 Site aligned check failed (9)``).

The routed partition of release 1.1 (same inputs to detailed routing) went
through both rounds on 8 threads (41 min each) in the working build at
cad56b9's flow, and the run of ``make signoff`` at a94ac7e took the same
stages by their content hashes::

   eco_1 extracted: WNS -0.820 ns, TNS -6.45 ns, hold WNS 0.007 ns at fast, 0.072 ns at slow, 11 slew or capacitance violators
   eco_1: 9 buffers beside SRAM pins
   eco_1: 122 cells added, 17 resized
   eco extracted: WNS -0.010 ns, TNS -0.01 ns, hold WNS 0.016 ns at fast, 0.147 ns at slow, 0 slew or capacitance violators
   eco: 0 buffers beside SRAM pins
   eco: 19 cells added, 2 resized
   final: WNS 0.079 ns, TNS 0.00 ns, hold WNS 0.006 ns at fast, 0.074 ns at slow, insertion 2.645 ns, skew 0.557 ns (extracted), 0 antenna nets

Both rounds routed with no violation and no antenna net. The nine SRAM
inputs over 0.5 ns before the first round were ``u_retry_lo``'s
``A_ADDR[0]``, ``[1]``, ``[3]``, ``[7]``, ``A_MEN`` and ``A_WEN`` (one
net), ``B_ADDR[0]``, and ``u_ibuf_lo``'s ``A_ADDR[2]`` and
``B_BIST_ADDR[3]``, each driven by a repeater 280 to 330 um away.

The SRAMs' pins face the logic above the upper pair and below the lower
pair, away from the partition's middle. The first form of the step put
each buffer toward the partition's middle, inside the SRAM, and the
legalizer moved it out of the keep-out to the logic's side, 44 to 55 um
from its pin. A form that takes the side from the SRAM's own outline was
tried on the same routed database, in a session that stopped after
legalization: the nine buffers started 42 um from their pins on the
logic's side (y = 425.43 um and 60.19 um) and were legalized to the same
places as in the run above. That form was in the flow from 06b435a to
d9703d9, and in the trials below the buffers started at y = 425.56 um and
60.06 um. The flow is back at release 1.4's form (see the end of this
record), so the start toward the middle stands as a known weakness of the
step.

Clock nets without parasitics
-----------------------------

Every round read its extracted parasitics with about a thousand warnings
of one kind, at both levels::

   [WARNING STA-1652] build/rtr_port/eco_slow.spef line 81766, pin sram_clock_1_0:14 not found.
   [WARNING STA-1652] /var/cache/henna-rtr/s8b/rtr_top/eco_1_slow.spef line 80470, pin clknet_0_pclk_split_10:6 not found.

The trees' own buffers share their names with the nets that they drive
(``sram_clock_1_0``, ``stack_clock_0_side``,
``clknet_0_stack_clock_1_south_split_5``). The SPEF reader takes an
internal node such as ``sram_clock_1_0:14`` for pin ``14`` of the instance
of that name, fails to find it and drops the node, so 41 clock nets of the
partition and 12 of the top were timed in the eco rounds with little more
than their pin loads. The finishing stage renames those buffers before its
own extraction (``buffers renamed apart from their nets: 41``), so the
final figures and the sign-off were right, and only the repair saw an
early clock. On release 1.4's partition, read in sessions of their own at
the fast corner:

.. list-table:: ``rb_wr_data[50]`` to ``u_retry_hi.u_macro/A_DIN[18]``, hold at the fast corner
   :header-rows: 1

   * - database and parasitics
     - ``sram_clock_1_0`` load
     - ``A_CLK`` arrival
     - slack
   * - ``7_eco_1.odb``, the second round's extraction
     - 0.019 pF
     - 0.724 ns
     - +0.052 ns
   * - ``final.odb``, the final extraction
     - 0.058 pF
     - 0.793 ns
     - +0.006 ns

The path lay just above the round's 0.05 ns hold margin, so the repair
left it, and the SRAM's clock arrived 0.07 ns later in the final database.
The four SRAMs' latest clock arrivals, the slow corner's, read 0.04 to
0.27 ns early in the rounds.

From 06b435a to d9703d9 the eco stage renamed the trees' buffers apart
from their nets before it extracted, and stopped when a node of the SPEF
named no pin (``FLW-0097``). Without the renaming, on release 1.4's routed
partition, the stage stopped as it must::

   [ERROR FLW-0097] 1001 SPEF nodes name no pin, first: [WARNING STA-1652] /var/cache/henna-rtr/s9/out_bad/eco_1_slow.spef line 71079, pin clknet_0_stack_clock_1_north_split_6:98 not found.

With the renaming the same session read the extraction without a
warning.

A trial of the stage with the renaming on release 1.4's routed partition
(8 threads) and on its routed top (4 threads, with release 1.4's partition
views, so only an estimate of the top's stage) gave:

.. list-table:: First round's extraction and final figures
   :header-rows: 1

   * - level and run
     - first round, extracted
     - final
   * - partition, release 1.4
     - WNS -0.820 ns, hold +0.007 ns (fast), +0.072 ns (slow)
     - WNS +0.079 ns, hold +0.006 ns (fast)
   * - partition, trial
     - WNS -0.712 ns, hold +0.003 ns (fast), +0.036 ns (slow)
     - WNS +0.038 ns, hold +0.005 ns (fast), +0.113 ns (slow)
   * - top, release 1.4
     - WNS -0.462 ns, hold +0.050 ns (fast)
     - WNS +0.050 ns, hold +0.031 ns (fast)
   * - top, trial on 4 threads
     - WNS -0.385 ns, hold +0.036 ns (fast)
     - WNS +0.021 ns, hold +0.053 ns (fast)

In the partition's second round the launch and capture clocks of the path
below matched the final ones within 4 ps. The partition's hold still ended at +0.005 ns,
now at ``u_tx.out_data[1]`` to ``tx_data[1]``. The clocks of that path
were the same in the round and in the final database, but its last route
shortened the data net from 0.090 pF to 0.060 pF, so the register's
clock-to-output fell by 36 ps and the slack from +0.065 ns to +0.005 ns.
Over the partition's 3,000 worst hold endpoints, the last route moved the
slack by at most 0.01 ns at 98% of them, and by -0.06 to +0.04 ns at the
rest.

A second trial gave the partition's last round a hold margin of 0.1 ns,
twice the stage's (5968b55), since flat timing reads the partition's hold
paths as they stand. The round added 169 hold buffers and the final hold
was +0.096 ns, but its route lengthened the output of a NAND4 on the path
to ``u_ibuf.g_vc[1].ahead_all[31]``, which had read +0.08 ns::

   eco: 177 cells added, 3 resized
   eco route: 0 violations, 0 antenna nets after 2 repair rounds
   final: WNS -0.264 ns, TNS -0.26 ns, hold WNS 0.096 ns at fast, 0.256 ns at slow, insertion 2.630 ns, skew 0.545 ns (extracted), 0 antenna nets

      4    0.181    0.932    0.795    4.175 v _25018_/X (sg13g2_buf_1)
      8    0.191    0.981    1.024    5.199 v fanout5897/X (sg13g2_buf_1)
      1    0.074    1.053    1.268    6.467 ^ _25047_/Y (sg13g2_a22oi_1)
      1    0.107    1.945    1.993    8.460 v _25049_/Y (sg13g2_nand4_1)

The margin went back to 0.05 ns (74f986b). Both misses come from one
cause: a route after the last repair moves any net whose guides or
neighbours change, and weak gates on long wires (slews up to 1.95 ns,
under the library's 2.5 ns limit) turn that into tenths of a nanosecond.
Release 1.4's final partition, read at the slow corner with its extracted
parasitics, has 1,338 nets whose driver's slew exceeds 0.6 ns, 281 over
1.0 ns, 48 over 1.5 ns and none over 2.0 ns, among 32,933. A tighter slew
target in the repairs, or an incremental route that keeps untouched wires,
would address it. Neither was tried.

make signoff at 74f986b
~~~~~~~~~~~~~~~~~~~~~~~

The corrected stage, with the 0.05 ns margin in every round, went through
``make signoff`` on a clean clone at 74f986b, with 8 threads and the build
seeded with release 1.4's stages. Only the partition's eco rounds,
finishing and views and the top from its tree on were built again. The
partition's rounds read the lines of the first trial above, and its
sign-off passed (29 checks, setup +0.068 ns, hold +0.005 ns, 85.91 mW).
The top's rounds::

   global route: overflow 0, antenna nets 85, WNS -0.505 ns, TNS -71.79 ns, hold WNS 0.089 ns at fast, 0.330 ns at slow
   eco_1 extracted: WNS -0.364 ns, TNS -4.17 ns, hold WNS 0.047 ns at fast, 0.262 ns at slow, 0 slew or capacitance violators
   eco_1: 38 cells added, 16 resized
   eco_2 extracted: WNS -0.098 ns, TNS -0.67 ns, hold WNS 0.059 ns at fast, 0.293 ns at slow, 0 slew or capacitance violators
   eco_2: 11 cells added, 16 resized
   eco extracted: WNS -0.072 ns, TNS -0.14 ns, hold WNS 0.042 ns at fast, 0.280 ns at slow, 0 slew or capacitance violators
   eco: 11 cells added, 14 resized
   eco route: 0 violations, 0 antenna nets after 1 repair rounds
   final: WNS -0.159 ns, TNS -0.30 ns, hold WNS 0.066 ns at fast, 0.287 ns at slow, insertion 4.876 ns, skew 3.878 ns (extracted), 0 antenna nets

The top's sign-off read the same miss::

   fail setup/mbist/slow_1p08V_125C: -0.15949 ns (at least 0), u_alloc.g_hungry[0].hungry_slot[2]$_DFF_PN0_/Q to u_alloc.claim_vc_q[9]$_DFFE_PN0N_/D; 7 of 7828 endpoints miss, by 0.3028 ns in all

The third round's repair ended at +0.016 ns on its own estimate, short of
its 0.1 ns margin, at ``u_alloc.claim_vc_q[9]``, and its route left that
endpoint at -0.159 ns. Release 1.4
had ended its third round at +0.050 ns from -0.039 ns at the same point, so
the restored parasitics did not close the top, and the rounds' spread is
larger than the margin either way.

.. list-table:: Release 1.4 and make signoff at 74f986b
   :header-rows: 1

   * - figure
     - release 1.4 (5e030a2)
     - 74f986b
   * - partition, sign-off setup / hold
     - +0.092 / +0.006 ns
     - +0.068 / +0.005 ns
   * - top, final setup / hold (flow)
     - +0.050 / +0.031 ns
     - -0.159 / +0.066 ns
   * - top, sign-off
     - SIGNOFF OPEN, aspect goal alone
     - setup fails on 7 endpoints

The flow went back to release 1.4's eco script (d9703d9), which rebuilds
release 1.4's layout. The rounds' clock nets without wire parasitics stay
a known defect of the stage: the repair works on an early SRAM and tree
clock, and only the final extraction and the sign-off see the real one.
The run was stopped once the top's sign-off had reported the miss, so the
top's other checks, flat timing and the project checks after it were not
run.

Antenna diodes counted as fanout
--------------------------------

The top's miss at 74f986b ended on a chain of four buffers that the three
eco rounds had built one at a time on the allocator's path. Each round's
``repair_design`` found a net of nine loads over the limit of 8 (the
library's ``default_max_fanout`` and the constraints' ``set_max_fanout``)
and split it, and the new buffer's net had nine loads again in the next
round (``eco_*_drv_before.txt`` of that run)::

   round 1   place17811/X     8      9        (VIOLATED)
   round 2   fanout19946/X    8      9        (VIOLATED)
   round 3   fanout19979/X    8      9        (VIOLATED)

   final     place17811/X (sg13g2_buf_4)  5.460
             fanout19946/X (sg13g2_buf_8) 5.724
             fanout19979/X (sg13g2_buf_4) 6.055
             fanout19990/X (sg13g2_buf_4) 6.482   9 loads, 0.188 pF
             place17810/X (sg13g2_buf_2)  6.869   (6.703 before the third round)

The ninth load is an antenna diode. Counted from the databases with the
diodes apart (a probe script on ``7_route.odb``), every net over the limit
is over it only through its diodes: 9 nets in the partition and 11 in the
top, none with more than 8 gate loads; release 1.4's final top has 2 nets
of eight gates and a diode. The sign-off's electrical check says of the
same layouts "antenna diodes count as capacitance, and not as fanout", so
the repair was splitting nets that the sign-off does not count as
violations, and put a buffer in series on the path each time. A third round
with setup moves limited to sizing and pin swaps, on the same database (6
threads), still inserted ``fanout19990`` through ``repair_design`` and
ended at -0.119 ns.

Four ways to keep the diodes out of the repair's fanout were tried:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - ``set_max_fanout 1000000`` on the design for ``repair_design``
     - no effect: the library's ``default_max_fanout : 8`` still sets the
       limit (``report_check_types -max_fanout`` gave the same 9 violators)
   * - diodes off their nets before the extraction
     - the extraction lost their wires: ``fanout19673``'s net read
       0.032 pF instead of 0.047 pF, and round 1 read WNS -0.234 ns where
       the routed database has -0.364 ns; withdrawn
   * - diodes off their nets after the parasitics are read
     - ``[ERROR EST-0104] inconsistent parasitics state`` at the first
       repair
   * - diodes off their nets between the extraction and the reading of
       its parasitics, back on after the incremental global route
     - the reader names each such node (``STA-1651 ... ANTENNA_88 not
       connected to net _05683_``) and keeps its wires: ``fanout19673``
       0.0468 to 0.0467 pF, WNS -0.3638 to -0.3628 ns on the top's routed
       database; no fanout violations, and ``repair_design`` inserted 11
       buffers in 18 nets

The last one became a trial (the eco script of release 1.4 with 06b435a's
renaming and SRAM pin buffer start, and these diode lines; the patch in
``runs/eco_trial.patch`` has since taken the changes of the next section).
A SPEF node at any other unconnected instance
stops the stage (``FLW-0098``); with one flip-flop's D pin taken off its net
as well, on release 1.4's routed partition, it stopped::

   [ERROR FLW-0098] a SPEF node names u_tx.out_data\[0\]$_DFF_P_, which is not on its net: STA-1651] .../probe_slow.spef line 70890, u_tx.out_data\[0\]$_DFF_P_ not connected to net

That check has a gap: the reader prints STA-1651 at most 1,000 times a
session (``eco_1: 1000 SPEF nodes at antenna diodes off their nets`` at both
levels, for 460 and 3,043 diodes at three corners), so a node past the
first 1,000 messages is not seen.

``make signoff`` on a clean clone with the trial script (8 threads, the
partition's stages up to detailed routing those of release 1.4):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - trial
   * - partition, eco rounds' fanout repairs
     - 9 then 1 nets split, 39 and 12 buffers
     - none, 26 and 6 buffers
   * - partition, sign-off
     - PASS, setup +0.092 ns, hold +0.006 ns
     - PASS, setup +0.099 ns, hold +0.0015 ns (``u_tx.out_data[1]`` to
       ``tx_data[1]``, the net shortened by the last route as before)
   * - top, eco rounds' fanout repairs
     - 7, 3 and 1 nets split
     - none in any round
   * - top, rounds' extracted WNS
     - -0.462, -0.066, -0.039 ns
     - -0.369, -0.185, -0.113 ns
   * - top, final (flow)
     - setup +0.050 ns, hold +0.031 ns, 0 antenna nets
     - setup +0.036 ns, hold +0.060 ns, 1 antenna net
   * - top, sign-off antenna
     - pass
     - fail: ``net13925 on Metal2 at u_alloc.class_room_q[24]$_DFF_PN0_/D (ratio 229.67, at most 200.00)``
   * - top, sign-off verdict
     - OPEN, aspect goal alone
     - ``SIGNOFF FAIL rtr_top (not signed off): 28 passed; failed: antenna; open: goals``
   * - ``make flat-timing``
     - PASS, setup +0.050 ns, hold +0.006 ns
     - FAIL: setup +0.031 ns; hold -0.001 ns at fast in every mode, at
       ``u_port0/u_tx.out_data[1]`` to ``u_port0/tx_data[1]``, the
       partition's own worst hold path

The antenna miss is a net whose gate, the D pin of an allocator register,
has no room beside it: the repair placed its diodes about 90 um away
(seven of them by the last round, at y = 1,489 to 1,493 um against the pin's
1,402 um), where they do not shorten the Metal2 wire that the gate sees.
In 74f986b's run the same net carried six such diodes and its sign-off's
antenna check passed; why the same repair falls short here was not
found. The first
trial on 74f986b's routed top (6 threads) left the same net, and ended at
setup -0.006 ns. Release 1.4's eco script stays in the flow; the trial's
script needs an antenna repair that does not rely on diodes near a crowded
gate (the router's jumpers, or a buffer beside the gate) before it can
replace it.

Slew target, last-round hold margin and diodes beside gates
-----------------------------------------------------------

Three probes on the trial's build (``make signoff`` at the trial script,
above) found the causes of its two misses.

**Hold.** Read in sessions of their own at the fast corner, the path
``u_tx.out_data[1]`` to ``tx_data[1]`` had +0.0671 ns on the last round's
extraction (``7_eco_1.odb``), above the round's 0.05 ns margin, and
+0.0015 ns on the final one. Its clocks moved by 4 and 14 ps; its data net,
which runs 474 um from the register at x = 3,191 um to the port register
at x = 3,634 um, went from 0.0900 pF to 0.0610 pF when the last route
moved it to another layer, and the register's clock-to-output fell from
0.2412 to 0.2064 ns. On the same extraction 6 hold endpoints lay under
0.05 ns, 99 under 0.08 ns and 170 under 0.1 ns (mode func).

**Slew.** The earlier trial with a 0.1 ns hold margin in the partition's
last round failed on setup through a ``nand4_1`` at 1.95 ns of slew (above).
Pins over a transition limit, read from the trial's final databases at the
slow corner with the final extraction:

.. list-table::
   :header-rows: 1

   * - limit
     - partition
     - top
   * - 2.0 ns
     - 9
     - 3
   * - 1.5 ns
     - 239
     - 124
   * - 1.25 ns
     - 520
     - 553
   * - 1.0 ns
     - 1,487
     - 1,476
   * - 0.8 ns
     - 3,109
     - 3,661

**Antenna.** On the trial's final top, the failing gate's Metal2 wire
runs on one track (x = 1,797.6 to 1,799.5 um) from y = 1,164 um, where it
meets the Metal3 wire from the driver, up past the D pin at y = 1,404.5 um
to a Metal3 jog at y = 1,421.3 um: 257 um of Metal2 on that gate alone.
The diodes of the earlier rounds stand at the wire's far end
(y = 1,487 to 1,503 um) and join it on Metal3, so none of them is on that
Metal2 island. The record above took the gate to have no room beside it;
that was wrong. Outside fill, a 40 um window around the pin is 68% full,
and the row below the flip-flop's is free from x = 1,776.96 to
1,791.84 um, 6 um left of the pin. The repair still put its next diode at
the far end::

   [INFO GRT-0015] Inserted 1 diodes.
   new ANTENNA_254 at 1788.0 1489.32 PLACED nets - - net13925

A diode placed by script in the free sites nearest the pin (10.42 um from
it), with a global route of the net and a detailed route, cleared the
net: ``Found 0 net violations``, 0 DRC violations, two minutes of
detailed routing on 6 threads. A diode placed there without the global
route was left unconnected by the router.

Two changes were tried and withdrawn on the way:

- The top's last round with the route stage's 0.1 ns hold margin added two
  hold buffers at the local port (``u_inject.in_data_q[14]``) and its
  incremental global route stopped: ``[ERROR GRT-0116] Global routing
  finished with congestion``. The top keeps the 0.05 ns margin.
- The route stage's antenna repair on the global routes (with jumpers)
  before each round's detailed route found 112 violations on the top's
  global routes, inserted no jumper and 254 diodes, and then spent over
  25 minutes on one thread in the global router's maze routing of their
  nets (``GlobalRouter::updateDirtyRoutes`` under ``repairAntennas``) before
  it was stopped. On the partition's first round it inserted 15 jumpers and
  335 diodes and took a clock net's non-default rule off
  (``GRT-0273 Disabled NDR (to reduce congestion)``). It is not in the
  flow.

The trial script (``runs/eco_trial.patch``) now has two changes in the
partition, one at both levels, and a new stage:

- The partition's repairs hold every transition to 1.0 ns
  (``set_max_transition 1.25`` with the repair's 20% margin).
- The partition's last round repairs hold to 0.1 ns.
- Each diode goes back on the net of the gate nearest it. A first run of
  ``make signoff`` with the slew target ended the partition's first round
  with 7 shorts to the supply straps, all on one net::

     violation type: Short
        srcs: net:net4845 net:VSS
        bbox = (224.0600, 102.0600) - (224.2600, 119.8450) on Layer Metal4

  ``net4845`` was left with the input buffer ``input4846`` at x = 12.5 um,
  the new long-wire buffer ``wire9253`` at x = 259.8 um and two diodes at
  x = 1,948 and 1,965 um: the repair had moved the gates beside those
  diodes to the new buffer's net, and the diodes went back on the old one.
  That run was stopped in its second round.
- ``flow/antenna.tcl`` (``make antenna-port``, ``make antenna-top``) reads
  the eco stage's database and, while the antenna check fails, puts a diode
  in the free sites nearest each failing gate, within 20 um and three rows,
  routes its net globally and in detail, and checks again, up to three
  times. With nothing to repair it passes the database on unchanged. On the
  trial's final top it cleared ``net13925`` as above (``antenna: 1 antenna
  nets after the eco route, 1 diodes beside their gates in 1 rounds, 0
  antenna nets and 0 violations left``), and on the trial's final partition
  it passed the database on byte for byte. A report that names a pin
  missing from the database stops it (``FLW-0099``), as does a failing
  count with no pin read from the report (``FLW-0102``); both were seen to
  fire on a report written for the purpose.

make signoff with the slew target
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` with that script (branch commit 3980a2a) ran on a clean
clone beside the checkout, 8 threads, its build seeded with the trial's
build, so that the partition's stages up to detailed routing were release
1.4's. It stopped in the partition's second eco round:

.. list-table::
   :header-rows: 1

   * - partition
     - trial
     - slew target and 0.1 ns hold margin
   * - round 1, ``repair_design``
     - 11 slew and 34 capacitance violations, 4 resized, 26 buffers
     - 328 slew violations, 233 resized, 197 buffers in 212 nets
   * - round 1, setup endpoints left to ``repair_timing``
     - 6
     - 3
   * - round 1, diodes moved to their gate's new net
     - none; each went back on its old net
     - 51 of 460
   * - round 1, cells added and resized; route
     - 75 and 14; 0 violations, 37 minutes
     - 244 and 236; 0 violations, 0 antenna nets, 84 minutes
   * - round 2, extracted
     - WNS +0.025 ns, hold +0.028 ns (fast)
     - WNS -0.007 ns, TNS -0.01 ns, hold +0.034 ns (fast), +0.140 ns
       (slow)
   * - round 2, hold buffers
     - 6 (0.05 ns margin)
     - 172 (0.1 ns margin)
   * - round 2, route
     - 0 violations, 0 antenna nets
     - 4 violations, 0 antenna nets, 61 minutes; stage stopped

The four violations are shorts of one net with the corridor's Metal4
obstruction, and the stage's own check stopped it::

   violation type: Short
      srcs: obstruction:  net:cfg_timeout[9]
      bbox = (1858.4600, 5.7350) - (1858.6600, 6.4500) on Layer Metal4
   [ERROR FLW-0087] 2 routed shapes on Metal4 inside the corridor

The port's pin stands inside the corridor (Metal2 at x = 1,861.9 um on
the south edge, the corridor spanning 1,673.76 to 1,993.76 um). Its net ran
to the input buffer ``input4801`` at x = 2,209.0 um through the first
round; the second round's hold repair put ``hold9411``
(``sg13g2_dlygate4sd3_1``) in front of that buffer at x = 2,035.7 um, and
the new route of the pin's net out of the corridor took Metal4 beside the
pin. The top was not built
from that partition, so neither the top's rounds with the diodes on their
gates' nets nor the antenna stage in the flow were run. Release 1.4's eco
script stays in the flow. Before the trial can replace it, the larger hold
margin needs its buffers kept out of the corridor (or left to
register-to-register paths), and the route after a round that adds a few
hundred cells needs to converge faster: the second round's detailed routes
took 20, 50 and 47 iterations.

The top's side of the script was run by hand on the trial's routed top,
with the trial's partition views (three eco rounds, the antenna stage and
finishing, 8 threads, scripts of 3980a2a), since the ``make signoff`` run
above stopped before the top:

.. list-table::
   :header-rows: 1

   * - top
     - trial
     - diodes on their gates' nets, antenna stage
   * - rounds' extracted WNS
     - -0.369, -0.185, -0.113 ns
     - -0.369, -0.175, +0.025 ns
   * - diodes moved to their gate's new net
     - none; each went back on its old net
     - 14, 1 and 2
   * - last round's route
     - 0 violations, 1 antenna net after 3 repair rounds
     - 0 violations, 0 antenna nets after 1 repair round
   * - antenna stage
     - 
     - ``antenna: 0 antenna nets after the eco route, 0 diodes beside their gates in 0 rounds``
   * - final (flow)
     - setup +0.036 ns, hold +0.060 ns, 1 antenna net
     - setup +0.026 ns, hold +0.040 ns, 0 antenna nets

These are the flow's own figures on a top whose partition views came from
the trial; the sign-off was not run on it.
Port nets kept from the last round's hold margin
------------------------------------------------

The trial's second partition round (above) stopped on a hold buffer that
the 0.1 ns margin put on the input ``cfg_timeout[9]``, between its pin
inside the corridor and its port buffer outside it. In the last round the
script now marks every net at a partition pin don't-touch for the hold
repair alone, so the repair buffers the nets past the port buffers. It
then clears the marks and counts the hold repair's new cells on those nets,
and any such cell stops the stage (``FLW-0103``). The earlier rounds and
the top are as before.

Round 2 run by hand on the trial's ``7_eco_1.odb`` (7 threads, branch
commit 627fa04)::

   eco extracted: WNS -0.007 ns, TNS -0.01 ns, hold WNS 0.034 ns at fast, 0.140 ns at slow, 0 slew or capacitance violators
   eco: 566 port nets kept from the hold repair, 0 new cells on them
   eco: 507 antenna diodes back, 0 of them on their gate's new net, 0 removed
   eco: 185 cells added, 30 resized
   eco route: 0 violations, 0 antenna nets after 1 repair rounds

It added as many cells as the failed round (185). Its two detailed routes
took 15 and 14 iterations, where the failed round's took 20, 50 and 47,
and the round took 76 minutes. The same round with the don't-touch
line removed from a scratch copy of the script stopped as it must::

   eco: 566 port nets kept from the hold repair, 2 new cells on them
   [ERROR FLW-0103] the hold repair put 2 cells on port nets that it was to leave alone

``make signoff`` at 627fa04 (branch), on a clean clone beside the
checkout, 8 threads for OpenROAD and ``signoff run -j 6 --record``, with
its build seeded from the trial's build above so that the partition's
stages up to detailed routing were taken by their content hash. The
partition's two rounds took 96 and 81 minutes; its first round read as the
trial's (244 cells added, 236 resized), and its second wrote a
``7_eco.odb`` identical byte for byte to the round by hand above (``cmp``),
with detailed routes of 15 and 14 iterations. Its stage lines from the second round on::

   eco extracted: WNS -0.007 ns, TNS -0.01 ns, hold WNS 0.034 ns at fast, 0.140 ns at slow, 0 slew or capacitance violators
   eco: 566 port nets kept from the hold repair, 0 new cells on them
   eco: 507 antenna diodes back, 0 of them on their gate's new net, 0 removed
   eco: 185 cells added, 30 resized
   eco route: 0 violations, 0 antenna nets after 1 repair rounds
   antenna: 0 antenna nets after the eco route, 0 diodes beside their gates in 0 rounds, 0 antenna nets and 0 violations left
   final: WNS 0.032 ns, TNS 0.00 ns, hold WNS 0.092 ns at fast, 0.257 ns at slow, insertion 2.623 ns, skew 0.546 ns (extracted), 0 antenna nets

The partition's sign-off in that run::

   SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - partition sign-off
     - release 1.4
     - 627fa04 (branch)
   * - setup, slow corner
     - +0.092 ns
     - +0.065 ns, ``sw_in_data[9]`` to ``u_tx.out_data[9]``
   * - hold, fast corner
     - +0.006 ns
     - +0.076 ns, ``rx_data[51]`` to ``u_rx.in_data[51]``
   * - power, workload
     - 85.97 mW
     - 86.31 mW

Its output hold was +0.115 ns (``tx_data[8]``) and its drop 2.92 mV on VDD
and 2.91 mV on VSS.

The top was built from the tree on, from release 1.4's placement and the
new partition views::

   clock tree: insertion 4.839 ns, skew 1.220 ns, partition pins 1.387 to 1.478 ns with 2.269 ns inside, balance 0.312 ns over 11 delay buffers; WNS 0.023 ns, TNS 0.00 ns, hold WNS 0.045 ns at fast, 0.047 ns at slow
   global route: overflow 0, antenna nets 85, WNS -0.449 ns, TNS -73.21 ns, hold WNS 0.067 ns at fast, 0.205 ns at slow
   detailed route: 0 violations, 0 antenna nets after 2 repair rounds, 0 signal shapes above Metal5
   eco_1 extracted: WNS -0.237 ns, TNS -3.28 ns, hold WNS 0.016 ns at fast, 0.291 ns at slow, 0 slew or capacitance violators
   eco_1: 3039 antenna diodes back, 23 of them on their gate's new net, 0 removed
   eco_1: 34 cells added, 19 resized
   eco_1 route: 0 violations, 0 antenna nets after 1 repair rounds
   eco_2 extracted: WNS -0.027 ns, TNS -0.07 ns, hold WNS 0.038 ns at fast, 0.263 ns at slow, 0 slew or capacitance violators

The second round's setup repair then stopped inside the tool::

   [WARNING RSZ-0075] makeBufferedNet failed for driver place14101/X
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_38782_/Y' and net '_23602_' at grid (1335600, 1378800): found route to 1 pins, expected 2
   Error: eco.tcl, 225 RSZ-0074

so ``make signoff`` ended with the top not built and skipped the top's
sign-off and every check on the final databases (``signoff: 1 steps
failed``). In the round's input database the net has three pins (the
``nor2_2`` driver, an ``inv_8`` and the first round's ``rebuffer19426``)
within two GCells, and guides on Metal1 to Metal3 over both; the repair had
changed nets before it reached this one, and the resizer printed seven
RSZ-0075 warnings for other drivers before the error.

The script now keeps such a net from the repair and starts the repair
again (branch commit 5cb25aa); a repair that stops on anything else, on a
name that is not a net or on more than ten nets stops the stage
(``FLW-0104``). Tried on stand-in commands in a session with the
partition's floorplan loaded, the procedure passed a command that ran,
kept one named net and cleared its mark afterwards, and stopped with
``FLW-0104`` on a name that is not a net and on another error.

The top's second and third rounds, the antenna stage and finishing were
then run by hand on that run's ``7_eco_1.odb`` and partition views
(8 threads, a scratch copy of 627fa04's scripts whose setup repair keeps
such a net and starts again, as 5cb25aa's procedure does for every
repair)::

   eco_2 extracted: WNS -0.027 ns, TNS -0.07 ns, hold WNS 0.038 ns at fast, 0.263 ns at slow, 0 slew or capacitance violators
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_38782_/Y' and net '_23602_' at grid (1335600, 1378800): found route to 1 pins, expected 2
   eco_2: RSZ-0074 on _23602_, kept from the setup repair, which starts again
   eco_2: 1 cells added, 13 resized
   eco_2 route: 0 violations, 0 antenna nets after 1 repair rounds
   eco extracted: WNS -0.061 ns, TNS -0.26 ns, hold WNS 0.047 ns at fast, 0.275 ns at slow, 0 slew or capacitance violators
   eco: RSZ-0074 on _23602_, kept from the setup repair, which starts again
   eco: 0 cells added, 13 resized
   eco route: 0 violations, 0 antenna nets after 1 repair rounds
   antenna: 0 antenna nets after the eco route, 0 diodes beside their gates in 0 rounds, 0 antenna nets and 0 violations left
   final: WNS 0.005 ns, TNS 0.00 ns, hold WNS 0.041 ns at fast, 0.247 ns at slow, insertion 4.854 ns, skew 3.891 ns (extracted), 0 antenna nets

The same net stopped the setup repair in both rounds. The first repair
call of the second round had taken the worst slack from -0.027 ns to
+0.067 ns before it stopped, with 5 endpoints still under the repair's
margin, and the call that followed left one endpoint under the margin (``u_alloc.g_claim_pick[2].u_arb.last[1]``,
RSZ-0062). The last route took the top's setup from the repair's figure
to +0.005 ns, against release 1.4's +0.050 ns, so the trial's top is
worse in setup and better in hold (+0.041 ns against +0.031 ns). These are
the flow's own figures on a top finished by hand; neither the top's
sign-off nor flat timing was run on it, and the flow keeps release 1.4's
script.

The top's last round: setup margin
----------------------------------

In the run above the top's third round repaired to the stage's 0.1 ns
setup margin, its repair reached +0.040 ns on the estimates and stopped
(RSZ-0062), and the last route took the allocator's paths to +0.005 ns.
The stage now takes a level's setup moves, margin and passes from the
Makefile, one value or one for each round (``RTR_ECO_SEQUENCE``,
``RTR_ECO_SETUP_MARGIN``, ``RTR_ECO_PASSES``; a list of another length or
a value that is not a number stops the stage, ``FLW-0105``). The checks,
copied from the script into plain Tcl with a stand-in for the tool's error
command, fired on two values for three rounds, on margins ``abc`` and
-0.1 and on passes 0 and ``x``, and passed 0.3 ns and 4 passes. The partition
keeps the stage's defaults, so its rounds read as before (branch commit
c4fd677; its first round at 8 threads printed the trial's figures, 244
cells added and 236 resized).

The top's third round, the antenna stage and finishing were run by hand
four times on the same ``7_eco_2.odb`` (the run above, finished by hand;
scratch copies of c4fd677's scripts, 3 or 4 threads). Its extraction read
the same in each::

   eco extracted: WNS -0.061 ns, TNS -0.26 ns, hold WNS 0.047 ns at fast, 0.275 ns at slow, 0 slew or capacitance violators

.. list-table:: The top's third round by hand (flow figures, slow corner setup, fast corner hold)
   :header-rows: 1

   * - setup repair
     - RSZ-0074 restarts
     - cells added / resized
     - repair's last WNS (estimates)
     - final setup
     - final hold
     - worst final path
   * - moves with ``unbuffer``, margin 0.1 ns, 4 passes
     - 1
     - 0 / 13
     - +0.040 ns
     - +0.005 ns
     - +0.041 ns
     - ``u_alloc.single_q[1]`` to ``g_claim_pick[2].u_arb.last[1]``
   * - margin 0.2 ns, 4 passes
     - 3
     - 1 / 46
     - +0.106 ns
     - +0.043 ns
     - +0.040 ns
     - ``u_alloc.single_q[1]`` to ``u_alloc.held_q[4]``
   * - margin 0.2 ns, 8 passes
     - 4
     - 1 / 64
     - +0.124 ns
     - +0.018 ns
     - +0.046 ns
     - ``u_alloc.single_q[1]`` to ``u_alloc.single_q[4]``
   * - margin 0.3 ns, 4 passes
     - 8
     - 1 / 117
     - +0.222 ns
     - +0.094 ns
     - +0.055 ns
     - ``u_alloc.class_charged`` to ``g_claim_pick[2].u_arb.last[4]``

Every run routed with no violation and ended with no antenna net. With
``unbuffer`` first the repair removed no buffer and ended as the stage's
default moves had (+0.005 ns, the figures of the run above). The last
route took 0.035, 0.063, 0.106 and 0.128 ns from the repair's figure, the
more the more cells the repair had resized, and the repair reached about
two thirds of its margin. Eight passes at 0.2 ns got further on the
estimates than four and ended lower, so the spread of the last route
(about 0.04 ns here) is of the order of the differences between the runs;
one sample of each setting decides nothing finer. The top's last round now
repairs to 0.3 ns and its first two to 0.1 ns (branch commit f7164ce).
At 0.3 ns the repair stopped on RSZ-0074 eight times, each time on a net
that the restart then kept from it; the stage stops at more than ten
(``FLW-0104``), so a build whose repair meets more such nets stops there.

``make signoff`` at f7164ce (release 1.5, ``signoff_release_1_5.rst``) ran
the top's three rounds with these settings on 8 threads. Its third round
printed the same eight restarts, and its ``7_eco.odb``, ``final.odb`` and
``final.v`` are identical byte for byte to the run at 0.3 ns above and to
the same round on 7 threads. The top's sign-off read setup +0.071 ns and
hold +0.055 ns, and flat timing +0.002 ns and +0.038 ns.

The partition's last round: link inputs
---------------------------------------

Release 1.5's flat timing met setup by 2 ps on ``rx2_valid``, a path that
the partition alone read at +0.090 ns, so its last round, repairing to
0.1 ns, left it alone. The input reaches the partition 0.091 ns later than
its 3.1 ns budget assumes (``link_input_budget.rst``). The partition's
two rounds are now stages of their own (``eco-1-port``, ``eco-port`` in
the Makefile), so that the last round's inputs can change without running
the first round again, and the last round also reads
``constraints/rtr_port_eco.sdc``, which times the link inputs at 3.4 ns.
In ``make signoff`` at 5119906 (release 1.6, ``signoff_release_1_6.rst``)
that round met the ``rx_valid`` paths with one more resize, flat timing
read the link inputs by hand at +0.245 ns or more, and the partition's own setup
fell to +0.043 ns on ``sw_in_data[9]``, which the round's route moved from
the repair's +0.104 ns.

The partition's last round: setup margin
----------------------------------------

In release 1.6 the partition's last round repaired setup to the stage's
0.1 ns and reached +0.104 ns before its route; after the route the flow's
final read +0.010 ns on the same path, ``sw_in_data[9]`` to
``u_tx.out_data[9]`` (sign-off +0.043 ns). By hand, the same round ran
again on release 1.6's first round (``7_eco_1.odb``) with
``RTR_ECO_SETUP_MARGIN=0.2``, the same constraints and 7 threads (61
minutes), followed by the antenna stage and finishing::

   eco extracted: WNS -0.180 ns, TNS -0.67 ns, hold WNS 0.034 ns at fast, 0.140 ns at slow, 0 slew or capacitance violators
   eco: setup repair with the moves sizeup,swap,buffer to a margin of 0.2 ns in at most 4 passes
   eco: 185 cells added, 38 resized
   eco route: 0 violations, 0 antenna nets after 3 repair rounds
   antenna: 0 antenna nets after the eco route, 0 diodes beside their gates in 0 rounds, 0 antenna nets and 0 violations left
   final: WNS 0.058 ns, TNS 0.00 ns, hold WNS 0.094 ns at fast, 0.256 ns at slow, insertion 2.626 ns, skew 0.544 ns (extracted), 0 antenna nets

The repair met 32 endpoints to 0.200 ns with 14 resizes and 4 pin swaps
(at 0.1 ns: 15 endpoints, 7 resizes, 1 swap). The final worst is
``sw_gnt_vc[0]`` to ``u_ibuf.g_vc[1].second_valid`` at +0.058 ns; the
``sw_in_data`` paths come after +0.186 ns. These are flow figures on one
sample; the partition was not signed off, and no top was built on it.

The same round from the Makefile, with the last round's margin set to
0.2 ns (branch commit a18177b, ``make signoff`` on a clean clone seeded
from release 1.6's build, 8 threads, 59 minutes), printed the same lines,
and its ``7_eco.odb``, ``final.odb`` and ``final.v`` are identical byte for
byte (``cmp``) to the run by hand on 7 threads. That run's top and
sign-off had not ended when this was written.
