Release 1.6: make signoff
=========================

Release 1.6 is ``make signoff`` at 5119906 on a clean clone beside the
checkout, with 8 threads for OpenROAD and ``signoff run -j 6 --record``,
from 15:43 to 18:34 (171 minutes). Its flow is release 1.5's with the
partition's two eco rounds as stages of their own and the last round
timing the link inputs at 3.4 ns (``constraints/rtr_port_eco.sdc``; record
``link_input_budget.rst``).

The build folder was a copy of release 1.5's build (``make signoff`` at
f7164ce). Every partition stage up to detailed routing was taken by its
content hash. Release 1.5 ran the partition's first eco round inside its
one eco stage, on the same inputs that the new first-round stage hashes
(the routed database, ``flow/eco.tcl``, ``flow/config.tcl``,
``constraints/rtr_port_func.sdc``, round 1 of 2 with the stage's
defaults), so its ``7_eco_1.odb`` was kept and the new stage's stamp was
written from the hash of those inputs; that round was not run again. The
release run ran the partition's last round and every stage after it, and
the top from its tree on; the top's synthesis, floorplan, grid and
placement, which read the partition's placed abstract, were taken by their
hashes.

The partition's last round (3,697 s) and finishing::

   eco extracted: WNS -0.180 ns, TNS -0.67 ns, hold WNS 0.034 ns at fast, 0.140 ns at slow, 0 slew or capacitance violators
   eco: setup repair with the moves sizeup,swap,buffer to a margin of 0.1 ns in at most 4 passes
   eco: 566 port nets kept from the hold repair, 0 new cells on them
   eco: 185 cells added, 31 resized
   eco route: 0 violations, 0 antenna nets after 1 repair rounds
   antenna: 0 antenna nets after the eco route, 0 diodes beside their gates in 0 rounds, 0 antenna nets and 0 violations left
   final: WNS 0.010 ns, TNS 0.00 ns, hold WNS 0.091 ns at fast, 0.254 ns at slow, insertion 2.625 ns, skew 0.547 ns (extracted), 0 antenna nets

The extracted WNS of -0.180 ns is the link input ``rx_valid`` at 3.4 ns;
the repair met it with one resize more than release 1.5's round.

The top from the tree on (1.2, 10.0, 14.4, 13.4, 15.7, 13.8 and
0.9 minutes for the tree, global route, detailed route, the three eco
rounds and finishing)::

   clock tree: insertion 4.839 ns, skew 1.220 ns, partition pins 1.387 to 1.479 ns with 2.270 ns inside, balance 0.311 ns over 11 delay buffers; WNS 0.031 ns, TNS 0.00 ns, hold WNS 0.045 ns at fast, 0.047 ns at slow
   global route: overflow 0, antenna nets 79, WNS -0.559 ns, TNS -67.84 ns, hold WNS 0.056 ns at fast, 0.249 ns at slow
   detailed route: 0 violations, 0 antenna nets after 2 repair rounds, 0 signal shapes above Metal5
   eco_1 extracted: WNS -0.177 ns, TNS -2.25 ns, hold WNS 0.031 ns at fast, 0.255 ns at slow, 0 slew or capacitance violators
   eco_1: 28 cells added, 13 resized
   eco_1 route: 0 violations, 0 antenna nets after 1 repair rounds
   eco_2 extracted: WNS -0.071 ns, TNS -0.36 ns, hold WNS 0.053 ns at fast, 0.285 ns at slow, 0 slew or capacitance violators
   eco_2: 8 cells added, 6 resized
   eco_2 route: 0 violations, 0 antenna nets after 2 repair rounds
   eco extracted: WNS -0.185 ns, TNS -1.06 ns, hold WNS 0.047 ns at fast, 0.277 ns at slow, 0 slew or capacitance violators
   eco: setup repair with the moves sizeup,swap,buffer to a margin of 0.3 ns in at most 4 passes
   eco: RSZ-0074 on _23602_, which is kept from repair_timing as it starts again
   eco: RSZ-0074 on _09454_, which is kept from repair_timing as it starts again
   eco: RSZ-0074 on net14037, which is kept from repair_timing as it starts again
   eco: 2 cells added, 108 resized
   eco route: 0 violations, 0 antenna nets after 1 repair rounds
   antenna: 0 antenna nets after the eco route, 0 diodes beside their gates in 0 rounds, 0 antenna nets and 0 violations left
   final: WNS 0.080 ns, TNS 0.00 ns, hold WNS 0.062 ns at fast, 0.293 ns at slow, insertion 4.836 ns, skew 3.830 ns (extracted), 0 antenna nets

The third round met RSZ-0074 three times (release 1.5: eight), and the
stage stops at more than ten.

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
     - setup +0.043 ns (``sw_in_data[9]`` to ``u_tx.out_data[9]``), hold
       +0.076 ns at the fast corner (``rx_data[51]`` to
       ``u_rx.in_data[51]``), output hold +0.115 ns (``tx_data[8]``),
       port skew 0.277 ns, drop 2.92 mV (VDD) and 2.91 mV (VSS),
       86.30 mW
   * - ``rtr_top``
     - SIGNOFF OPEN, 29 pass
     - setup +0.080 ns at the slow corner (``u_alloc.single_q[2]`` to
       ``u_alloc.g_claim_pick[4].u_arb.after_last[1]``), hold +0.076 ns
       at the fast corner (removal, ``reset_q[4]`` to
       ``u_alloc.class_room_q[19]``; data hold +0.077 ns,
       ``u_xbar.delay1_from[12]`` to ``u_xbar.delay1_from[13]``), output
       hold +0.102 ns (``ej_data[51]``), port skew 0.356 ns against
       0.5 ns (``timeout[11]`` at 3.366 ns, mean 3.722 ns), drop 7.92 mV
       (VDD, ``place17998`` at 1,941.19, 1,568.98 um) and 8.32 mV (VSS,
       ``place17946`` at 1,567.38, 1,564.61 um), 406.04 mW, cell area
       542,273 um2; drc, lvs, antenna, electrical, clocks and levels pass.
       Open: goals, whose aspect formula names figures that the sign-off
       does not measure

The RTL has not changed since release 1.4, and the mutant runs gave the
same counts (partition 26 of 30, top 27 of 30). ``runs/signoff.csv`` holds
the two levels' figures of this run.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - PASS in every mode and corner, on the sign-off runs' netlists and
       extraction: setup +0.080 ns at slow in ``func`` and ``mbist``
       (``u_alloc.single_q[2]`` into the allocator's arbiter, the top's
       own path; shift +6.046 ns), hold +0.043 ns at fast
       (``inj_data[27]`` to ``u_inject.in_data_q[27]``), +0.097 ns at typ
       and +0.202 ns at slow
   * - ``make clock-tree``
     - PASS: 4.836 ns through the hierarchy at ``grant_valid[2]``, on the
       allocator's root (limit 5.1 ns); the top's own registers 3.535 to
       4.836 ns, the partitions' 2.468 to 2.506 ns below their pins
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
     - partition 2.53 / 2.45 mV (VDD / VSS) at 80.1 mW; top 7.35 /
       7.60 mV at 355.3 mW
   * - ``make virus-report``
     - 397.70 mW (partitions 84.3 to 84.7 mW, the top's own cells
       59.6 mW), 331.4 mA a rail
   * - ``make ir-virus`` (after the release run, same build)
     - partition 3.51 / 3.52 mV, top 9.79 / 10.33 mV (VDD / VSS) at
       1.25 times the virus (497.1 mW), limit 15 mV (``rtr_top_ir.rst``,
       Release 1.6)

Against release 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - partition setup / hold (sign-off)
     - +0.065 / +0.076 ns
     - +0.043 / +0.076 ns
   * - top setup / hold (sign-off)
     - +0.071 / +0.055 ns
     - +0.080 / +0.076 ns
   * - flat setup / hold
     - +0.002 / +0.038 ns
     - +0.080 / +0.043 ns
   * - worst flat setup path
     - ``rx2_valid`` into ``u_port2/u_rx.crc_data[25]``
     - ``u_alloc.single_q[2]`` into the allocator's arbiter
   * - insertion through the hierarchy
     - 4.839 ns
     - 4.836 ns
   * - top's third eco round, RSZ-0074 restarts
     - 8
     - 3

Flat setup rose from +0.002 ns to +0.080 ns: the link inputs no longer
bind, and the flat worst is the top's allocator, which the top's sign-off
reads at the same +0.080 ns. The partition's own setup fell from
+0.065 ns to +0.043 ns on the same path as before, ``sw_in_data[9]`` into
the transmitter's output register, which the last round's repair met at
+0.104 ns and its route moved by 0.094 ns (flow figures: +0.032 ns in
release 1.5, +0.010 ns here). That path starts at the top's crossbar; by
hand, as in ``link_input_budget.rst``, no flat path through a partition's
``sw_in_*`` inputs came within 0.4 ns in release 1.5 or in release 1.6,
and of the link inputs only ``rx*_valid`` did in release 1.6, at +0.245 ns
or more (``rx1_valid``).
