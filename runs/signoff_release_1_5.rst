Release 1.5: make signoff
=========================

Release 1.5 is ``make signoff`` at f7164ce on a clean clone beside the
checkout, with 8 threads for OpenROAD and ``signoff run -j 6 --record``,
from 12:46 to 14:57 (131 minutes). Its flow is release 1.4's with the eco
stage's changes recorded in ``eco_repair.rst`` (sections "Clock nets
without parasitics" to "The top's last round: setup margin") and a new
antenna stage after the eco rounds; ``eco_trial.patch`` is the difference
in the four files that changed.

The build folder was seeded with a build of c4fd677, whose partition
stages ran under ``make views-port`` (8 threads) on a copy of the build of
``make signoff`` at 627fa04; c4fd677 and f7164ce differ only in the top's
eco settings in the Makefile. The partition's two eco rounds of that build
took 102 and 77 minutes, and its ``7_eco.odb`` and every view are identical
byte for byte (``cmp``) to those of the run at 627fa04, so the top's tree,
global and detailed routes of that run were taken by their content hash.
The release run rebuilt the top's eco rounds and every stage after them.
Its top ``7_eco.odb``, ``final.odb`` and ``final.v`` are identical byte for
byte to the third round by hand at a 0.3 ns margin on 4 and on 7 threads
(``eco_repair.rst``, The top's last round: setup margin).

The stage lines of the release's top from the tree on::

   clock tree: insertion 4.839 ns, skew 1.220 ns, partition pins 1.387 to 1.478 ns with 2.269 ns inside, balance 0.312 ns over 11 delay buffers; WNS 0.023 ns, TNS 0.00 ns, hold WNS 0.045 ns at fast, 0.047 ns at slow
   global route: overflow 0, antenna nets 85, WNS -0.449 ns, TNS -73.21 ns, hold WNS 0.067 ns at fast, 0.205 ns at slow
   detailed route: 0 violations, 0 antenna nets after 2 repair rounds, 0 signal shapes above Metal5
   eco_1 extracted: WNS -0.237 ns, TNS -3.28 ns, hold WNS 0.016 ns at fast, 0.291 ns at slow, 0 slew or capacitance violators
   eco_1: 34 cells added, 19 resized
   eco_1 route: 0 violations, 0 antenna nets after 1 repair rounds
   eco_2 extracted: WNS -0.027 ns, TNS -0.07 ns, hold WNS 0.038 ns at fast, 0.263 ns at slow, 0 slew or capacitance violators
   eco_2: RSZ-0074 on _23602_, which is kept from repair_timing as it starts again
   eco_2: 1 cells added, 13 resized
   eco_2 route: 0 violations, 0 antenna nets after 1 repair rounds
   eco extracted: WNS -0.061 ns, TNS -0.26 ns, hold WNS 0.047 ns at fast, 0.275 ns at slow, 0 slew or capacitance violators
   eco: setup repair with the moves sizeup,swap,buffer to a margin of 0.3 ns in at most 4 passes
   eco: 1 cells added, 117 resized
   eco route: 0 violations, 0 antenna nets after 2 repair rounds
   antenna: 0 antenna nets after the eco route, 0 diodes beside their gates in 0 rounds, 0 antenna nets and 0 violations left
   final: WNS 0.094 ns, TNS 0.00 ns, hold WNS 0.055 ns at fast, 0.274 ns at slow, insertion 4.839 ns, skew 3.875 ns (extracted), 0 antenna nets

The third round's repair stopped on RSZ-0074 eight times and went on
without each named net (the stage stops at more than ten). The top's eco
rounds took 24.1, 22.7 and 28.7 minutes. The partition's last lines::

   eco: 566 port nets kept from the hold repair, 0 new cells on them
   eco: 185 cells added, 30 resized
   eco route: 0 violations, 0 antenna nets after 1 repair rounds
   final: WNS 0.032 ns, TNS 0.00 ns, hold WNS 0.092 ns at fast, 0.257 ns at slow, insertion 2.623 ns, skew 0.546 ns (extracted), 0 antenna nets

Sign-off
--------

::

   SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rtr_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   signoff: 0 steps failed

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures and what is not passed
   * - ``rtr_port``
     - SIGNOFF PASS, 29 pass
     - setup +0.065 ns (``sw_in_data[9]`` to ``u_tx.out_data[9]``), hold
       +0.076 ns at the fast corner (``rx_data[51]`` to
       ``u_rx.in_data[51]``), output hold +0.115 ns (``tx_data[8]``),
       drop 2.92 mV (VDD) and 2.91 mV (VSS), 86.31 mW
   * - ``rtr_top``
     - SIGNOFF OPEN, 29 pass
     - setup +0.071 ns at the slow corner (``rx2_valid`` to
       ``u_port2/rx_valid``), hold +0.055 ns at the fast corner
       (``u_port2/sw_req_port[2]`` to
       ``u_alloc.g_hungry[4].hungry_slot[3]``), output hold +0.097 ns
       (``ej_data[51]``), port skew 0.359 ns against 0.5 ns
       (``timeout[11]`` at 3.335 ns, mean 3.694 ns), drop 7.73 mV (VDD,
       ``ANTENNA_11`` at 1,940.4, 1,568.7 um) and 8.43 mV (VSS,
       ``wire19176`` at 1,936.76, 1,572.78 um), 405.98 mW, cell area
       542,290 um2; drc, lvs, antenna, electrical, clocks and levels pass.
       Open: goals, whose aspect formula names figures that the sign-off
       does not measure

The six surviving mutants that the top's run printed are those of release
1.4's run (``mutants.rst``); the RTL has not changed.
``runs/signoff.csv`` holds the two levels' figures of this run.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - PASS in every mode and corner, on the sign-off runs' netlists and
       extraction: setup +0.002 ns at slow in ``func`` and ``mbist``
       (``rx2_valid`` to ``u_port2/u_rx.crc_data[25]``; shift +6.069 ns),
       hold +0.038 ns at fast, +0.115 ns at typ and +0.210 ns at slow
   * - ``make clock-tree``
     - PASS: 4.839 ns through the hierarchy at ``grant_source[11]``, on
       the allocator's root (limit 5.1 ns); the top's own registers 3.501
       to 4.839 ns, the partitions' 2.467 to 2.504 ns below their pins
   * - ``make clock-slew``
     - PASS in every mode and corner
   * - ``make scan-sim``, ``make reset-sim``, ``make check-grid``,
       ``make check``, ``make views``
     - PASS; all 21 chains of the top and the partition's four shift
   * - ``make mbist-sim``
     - PASS: ``BIST_STATUS`` 0x0000000f about 1,587 cycles after the
       start; ``u_port0`` busy for 1,555 cycles; starts refused on an
       enabled and a busy port
   * - ``make ir``
     - partition 2.53 / 2.45 mV (VDD / VSS) at 80.1 mW; top 7.14 /
       7.72 mV at 355.2 mW
   * - ``make virus-report``
     - 397.60 mW (partitions 84.3 to 84.7 mW, the top's own cells
       59.5 mW), 331.3 mA a rail

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - partition setup / hold (sign-off)
     - +0.092 / +0.006 ns
     - +0.065 / +0.076 ns
   * - top setup / hold (sign-off)
     - +0.050 / +0.031 ns
     - +0.071 / +0.055 ns
   * - flat setup / hold
     - +0.050 / +0.006 ns
     - +0.002 / +0.038 ns
   * - insertion through the hierarchy
     - 4.867 ns
     - 4.839 ns

Every hold margin is larger; the smallest went from 6 ps to 38 ps. Flat
setup fell from +0.050 ns to +0.002 ns, on a path that the top's sign-off
reads at +0.071 ns through the partition's view: the link input
``rx2_valid`` enters ``u_port2`` over a 0.26 pF wire to its input buffer
and then three ``buf_1`` and ``buf_2`` stages with slews of 0.46 to
0.80 ns before the CRC register. The two readings differ by the clock-pin
transition that the partition's view is written for and by the top's wire
into the partition's pin, which flat timing reads and the view does not
(README, open items).
