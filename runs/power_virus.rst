Power virus on the final netlists
=================================

The power virus's activity was taken from the bench's ``workload`` run on the
final netlists of both levels: the partition's ``final.v`` of the release run
at a922ff1 and the top's ``final.v`` placed and routed at 0a77407 on that
partition. ``make virus-activity`` builds the bench with Verilator's SAIF
tracing on those netlists in ``build/virus``, as ``make activity`` does for
the synthesized ones, and ``make virus-report`` runs ``flow/power.tcl`` on
each level with the typical corner's extracted parasitics and prints the
figures below (``scripts/power_virus.py``). Scripts were those of 99c4d7a.
The SAIF file is 13 MB, so it is not committed, and make rebuilds it::

   make virus-activity virus-report

In a build that already holds both levels' final databases and views, make
was told not to redo them (``-o finish-port -o finish-top -o views-port``).
The Verilator build took 19 minutes at four jobs and the three runs of the
bench a few seconds each. The two power runs took 72 s.

Window
------

The whole run must pass on the netlists, and it did::

   workload: port 0 moved 0.9997 flits per cycle over 3000 cycles, and took 1.0000
   workload: port 4 moved 1.0000 flits per cycle over 3000 cycles, and took 1.0000
   FIGURE port_flits_per_cycle 0.9997
   BENCH PASS

The window is the same as for the synthesized netlists: 2,800 cycles from
cycle 1,358 to 4,158 of the run (10,066.485 to 30,814.485 ns), starting
1,100 cycles after every link is up, with the difference of the two cut runs'
SAIF files as its activity (179,496 nets).

Activity
--------

.. list-table:: Activity in the window
   :header-rows: 1

   * - figure
     - value
   * - nets annotated with their own toggles, partition
     - 30,511 of 32,812 nets that a cell or an input drives (93.0%), each copy
   * - nets annotated, top's own cells
     - 36,439 of 37,061 (98.3%)
   * - SRAM writes a cycle (``A_MEN`` high), 16 SRAMs
     - 0.976 to 1.000
   * - SRAM reads a cycle (``B_MEN`` high), 16 SRAMs
     - 0.976 to 1.000
   * - data toggles a bit a cycle, ``rx*_data``, ``tx*_data``, ``inj_data``,
       ``ej_data``
     - 0.859 to 0.864
   * - packets accepted a link
     - 332 to 344
   * - replays started a link (``ev_replay``)
     - 1 (0.36 per 1,000 cycles)
   * - naks sent, CRC errors, timeouts
     - 0

The rest of the nets are clock nets, which keep the clock's own activity, and
nets that the bench's netlist names differently. Named nets give the toggle
rate by unit. Most logic of both levels is flattened under generated names,
so its rate is only given as a whole.

.. list-table:: Toggles a net a cycle by unit (the partition averaged over its copies)
   :header-rows: 1

   * - level
     - unit
     - nets
     - toggles
   * - partition
     - clock tree
     - 1,586
     - 0.700
   * - partition
     - ``u_rx``
     - 269
     - 0.500
   * - partition
     - ``u_ibuf``
     - 3,383
     - 0.012
   * - partition
     - ``u_tx``
     - 1,932
     - 0.046
   * - partition
     - ``u_mbist``
     - 187
     - 0.594
   * - partition
     - ports and the level's own registers
     - 1,010
     - 0.565
   * - partition
     - generated names
     - 24,317
     - 0.119
   * - top
     - clock tree
     - 602
     - 1.657
   * - top
     - ``u_inject``
     - 322
     - 0.355
   * - top
     - ``u_alloc``
     - 780
     - 0.076
   * - top
     - ``u_eject``
     - 1,236
     - 0.045
   * - top
     - ``u_xbar``
     - 153
     - 0.020
   * - top
     - ``u_regs``
     - 566
     - 0.007
   * - top
     - ports and the level's own registers
     - 2,643
     - 0.462
   * - top
     - generated names
     - 30,742
     - 0.122

``u_mbist`` toggles although the BIST is idle, because its
``read_capture`` nets follow the SRAMs' read data in every cycle (0.89
toggles a bit a cycle) and its ``guard`` counter runs freely.

Power
-----

Typical corner, 1.2 V, with extracted parasitics. OpenSTA's groups are
taken as SRAM (macro), clock (the clock network's cells and wires), registers
(sequential) and logic (combinational).

.. list-table:: Power at the virus by level and group (mW)
   :header-rows: 1

   * - level
     - SRAM
     - clock
     - registers
     - logic
     - total
   * - ``u_port0``
     - 32.90
     - 25.10
     - 18.10
     - 8.57
     - 84.70
   * - ``u_port1``
     - 32.90
     - 25.10
     - 17.90
     - 8.49
     - 84.40
   * - ``u_port2``
     - 32.70
     - 25.10
     - 18.40
     - 8.64
     - 84.80
   * - ``u_port3``
     - 32.70
     - 25.10
     - 18.20
     - 8.61
     - 84.60
   * - top's own cells
     - 0
     - 17.10
     - 24.00
     - 17.50
     - 58.70
   * - both levels
     - 131.20
     - 117.50
     - 96.60
     - 51.81
     - 397.20

That is 331.0 mA a rail at 1.2 V. The specification's estimate was 320 mW,
with 128 mW of SRAMs, about 115 mW of clock and about 70 mW of data
toggling. The SRAMs and the clock came out as estimated, and the registers'
own power, which the estimate left out, makes up most of the excess.

.. list-table:: The same netlists in other runs
   :header-rows: 1

   * - run
     - partition
     - top's own cells
     - total
   * - ``make power`` with the final netlists, without parasitics (release run
       at a922ff1, its own top)
     - 74.2 to 74.5
     - 52.9
     - 350.5
   * - ``flow/power.tcl`` as in ``make virus-report``, with parasitics, on
       the release run's SAIF and its own top (a trial of this record's
       scripts)
     - 84.4 to 84.8
     - 59.4
     - 397.9
   * - ``signoff run``, top (release run at a922ff1, its own top)
     -
     -
     - 404.73
   * - ``make virus-report`` (this run, top at 0a77407)
     - 84.4 to 84.8
     - 58.7
     - 397.2

Reading the parasitics adds 10.2 mW a partition and 6.5 mW in the release's
top, all of it switching power, and the sign-off's figure is 6.8 mW above
the flow's with parasitics. The top at 0a77407 draws 0.7 mW less than the
release's top.

Whether the workload is the power virus
---------------------------------------

The specification asks for all five inputs at full rate with data toggling
every flit, every SRAM reading and writing each cycle, and forced replays.
Every input and output moves 0.9997 to 1.0000 flits a cycle and every SRAM
reads and writes in at least 97.6% of the cycles, so those two hold. Data
toggle 0.86 times a bit a cycle, not 1.0: consecutive body flits of a packet
are complements, but each head flit carries the route fields and a hash, and
the workload draws packet lengths from 1 to 16 flits, so about one flit in
eight is a head. Forced replays are present but rare: the neighbor models
damage one copy a link 200 cycles into the traffic and one 1,500 cycles into
the bench's window, so the power window holds one go-back-N replay a link.

The bench belongs to its own owner, so it was not changed here. To weigh a
change, a copy of the bench in the build folder took the minimum packet
length and the interval of the forced faults (every link at once) as
plusargs, and ran ``workload`` on the RTL with Verilator. The first row
repeats the bench as it stands.

.. list-table:: Trial of the workload on the RTL (bench copy, not committed)
   :header-rows: 1

   * - packet lengths
     - a fault a link every
     - ``port_flits_per_cycle``
     - flits taken a cycle on the links
     - result
   * - 1 to 16
     - 1,500 cycles (as now)
     - 0.9997
     - 1.0000
     - pass
   * - 16
     - 1,500 cycles
     - 0.9997
     - 0.9817 to 1.0000
     - pass
   * - 16
     - 1,000 cycles
     - 0.9993
     - 0.9287 to 0.9707
     - pass
   * - 16
     - 500 cycles
     - 0.9983
     - 0.8897
     - pass
   * - 1 to 16
     - 500 cycles
     - 0.9983
     - 0.8893 to 0.9123
     - pass
   * - 16
     - 300 cycles
     - 0.9970
     - 0.7603
     - pass
   * - 16
     - 200 cycles
     - 0.9950
     - 0.5490 to 0.5757
     - pass

A replay resends the damaged packet and all that follow it over the round
trip, and the output has no spare cycles for it, so the input buffers fill
and the neighbors run out of credits (1,280 idle cycles a neighbor at 200
cycles). More replays therefore cost input rate: at one replay a link every
1,500 cycles the inputs stay at full rate, at every 1,000 cycles they lose 3
to 7%. The rate of forced replays in the present workload is about the largest
that keeps every input at full rate.

The second row was then run on the final netlists as this record's run was,
with the bench copy built by hand into the build folder (Verilator build,
cut runs, ``saif_window.py``, ``flow/power.tcl`` and ``power_virus.py`` as
make runs them). Longer packets toggle the data more but draw less power,
because heads, route computation, descriptors and the header checks work
about half as often:

.. list-table:: 16-flit packets against the present workload (final netlists)
   :header-rows: 1

   * - workload
     - data toggles a bit a cycle
     - SRAM writes and reads a cycle
     - packets a link
     - registers, both levels (mW)
     - logic, both levels (mW)
     - total (mW)
   * - packets of 1 to 16 flits (as now)
     - 0.859 to 0.864
     - 0.976 to 1.000
     - 332 to 344
     - 96.60
     - 51.81
     - 397.20
   * - packets of 16 flits
     - 0.896 to 0.914
     - 0.966 to 1.000
     - 172 to 175
     - 94.60
     - 49.92
     - 391.70

The present workload is therefore kept as the power virus, since it draws
the most power of the mixes tried, and no change to the bench is proposed.
It meets the specification's wording on rates, SRAM use and forced replays,
and falls short of data toggling on every flit, which the head flits cannot
give, because their destination fields stay the same for every packet of an
input that streams to one output. The specification
may state the toggle figure that the virus reaches (0.86 a bit a cycle).

Not checked
-----------

Clock nets keep the clock's own activity, so gated registers count as
ungated, and glitches are not counted. The SRAM figures rest on the kit's
typical Liberty with its single power figure a cycle. The top at 0a77407 has
had no full sign-off, and no sign-off power was run on this pair of
netlists. The IR drop was not run again with these figures.
