Release 1.7: make signoff
=========================

Release 1.7 is the new layout of both levels with the top's floorplan of
26.46 um channels and the RTL repairs of the allocator and the local port.
It is ``make signoff`` at b401c45 on a clean clone beside the checkout,
with 8 threads for OpenROAD and ``signoff run -j 6 --record``, from 18:45
to 20:22 (97 minutes). It ended with ``signoff: 2 steps failed``, the
top's sign-off and ``make flat-timing``. The partition is signed off. The top misses setup by 0.754 ns in the
allocator and port skew by 0.022 ns, and every other check of its
sign-off passes.

Three earlier builds of this layout stopped or were stopped, and each left
one change in the flow or the RTL.

Build at cdb850e
----------------

``make signoff`` at cdb850e built both levels from synthesis. The
partition, whose inputs do not change again in this release, gave::

   placed: WNS 0.295 ns (limit -0.371), TNS 0.00 ns, hold WNS -0.246 ns at fast, utilization 53.4%
   clock tree: insertion 2.703 ns, skew 0.505 ns, SRAM lead 0.577 ns; WNS 0.033 ns, TNS 0.00 ns, hold WNS 0.033 ns at fast, 0.064 ns at slow, 322 hold buffers
   global route: overflow 0, antenna nets 0, WNS -0.205 ns, TNS -1.20 ns, hold WNS -0.180 ns at fast, 0.062 ns at slow, insertion 3.138 ns, skew 0.794 ns
   detailed route: 0 violations, 0 antenna nets after 2 repair rounds, 0 corridor shapes on Metal4
   eco_1 extracted: WNS -0.712 ns, TNS -5.54 ns, hold WNS 0.003 ns at fast, 0.036 ns at slow, 11 slew or capacitance violators
   eco_1: 244 cells added, 236 resized
   eco extracted: WNS -0.180 ns, TNS -0.67 ns, hold WNS 0.034 ns at fast, 0.140 ns at slow, 0 slew or capacitance violators
   eco: 185 cells added, 38 resized
   eco route: 0 violations, 0 antenna nets after 3 repair rounds
   final: WNS 0.058 ns, TNS 0.00 ns, hold WNS 0.094 ns at fast, 0.256 ns at slow, insertion 2.626 ns, skew 0.544 ns (extracted), 0 antenna nets

The partition's two eco rounds took 106 and 109 minutes; the last route
stayed at two to four violations up to its 64th iteration before its third
antenna round cleared them. The partition's sign-off read SIGNOFF PASS.

The top placed at +0.094 ns and routed at -0.683 ns (first round,
extracted). Its second round's repair ended at -0.802 ns against -0.576 ns
at its start, and its third round stopped::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_27522_/Y' and net '_04380_' at grid (1299600, 1299600): found route to 1 pins, expected 2
   eco: RSZ-0074 on _04380_, which is kept from repair_timing as it starts again
   [ERROR ODB-0372] Attempt to disconnect iterm _27530_/A2 of dont_touch net _04380_
   [ERROR FLW-0104] eco: repair_timing stopped: ODB-0372

The stage keeps a net with RSZ-0074 from the repair by marking it
``dont_touch``, and a later move of the same repair disconnected one of its
pins. The top's sign-off did not run.

On that routed top (eco round 1's extraction, before its repair), the
switch requests from the partitions to the allocator's registers had
-0.776 ns, the allocator's own register-to-register paths -0.516 ns, and
the paths that the allocator's registers start 0.729 ns (to the crossbar)
and 1.689 ns (to the partitions).

Builds at f5601d1 and 5b61a8a
-----------------------------

The reservation repair of 23954fc (merged at f5601d1) decoded the holder's
input and VC to check its grant, and the top placed at -1.797 ns, with the
same figure at 4 and 8 threads, from the ejection charge through the
reservations into the lanes (``allocator_fairness.rst``, A reservation's
last cycle). 0cd29d4 keeps the holder as one bit a lane and placed the top
at -0.251 ns, from ``seen_q`` through the reservations into the lanes.

5b61a8a clocked the allocator's root 1.2 ns late instead of 1.0 ns, to
move the requests' paths by 0.2 ns. Its clock tree reached 5.144 ns of
insertion, over the 5.1 ns limit through the hierarchy (WNS -0.480 ns),
and ccdef60 took it back.

Build at ccdef60
----------------

The partition was taken from the build at cdb850e by content hash: its
synthesis ran again and gave the same netlist, byte for byte, so every
later stage found its inputs unchanged. The top ran from synthesis::

   placed: WNS -0.251 ns (limit -0.371), TNS -19.09 ns, hold WNS -0.422 ns at fast, utilization 81.9%
   clock tree: insertion 4.883 ns, skew 1.347 ns, partition pins 1.387 to 1.479 ns with 2.272 ns inside, balance 0.227 ns over 15 delay buffers; WNS -0.346 ns, TNS -35.00 ns, hold WNS 0.043 ns at fast, 0.168 ns at slow
   global route: overflow 0, antenna nets 143, WNS -1.199 ns, TNS -239.94 ns, hold WNS -0.069 ns at fast, 0.063 ns at slow
   detailed route: 0 violations, 0 antenna nets after 3 repair rounds, 0 signal shapes above Metal5
   eco_1 extracted: WNS -0.833 ns, TNS -106.80 ns, hold WNS -0.028 ns at fast, 0.168 ns at slow, 0 slew or capacitance violators
   eco_1: 114 cells added, 130 resized
   eco_1 route: 0 violations, 0 antenna nets after 2 repair rounds
   eco_2 extracted: WNS -0.754 ns, TNS -126.50 ns, hold WNS 0.055 ns at fast, 0.220 ns at slow, 0 slew or capacitance violators

The global route's worst path left ``u_port1`` on ``sw_req_len[1]`` at
3.753 ns after its clock pin with 0.838 ns of slew into 0.265 pF, and an
``inv_1`` after it took 1.316 ns; the repair after routing resizes and
buffers such nets. The second round met RSZ-0074 twice, and the repair
then connected a pin to the kept net::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net _05975_
   [ERROR FLW-0104] eco_2: repair_timing stopped: ODB-0373

Build at 0dedf3a
----------------

0dedf3a left the buffer move, which builds the trees that RSZ-0074 reports
on, out of the second and third rounds. The first round ran again with the
same figures, and the second round's repair (sizing and pin swaps, -0.754
to -0.631 ns by its own count) stopped in the incremental global route::

   [WARNING GRT-0304] Fail to restore routing segments from guides for net _00006_. The following pins are not covered: rebuffer21847/A .
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Each later round of the top had stopped on the routes that the first
round's eco route leaves, so b401c45 keeps the first round alone. A change
of ``flow/eco.tcl`` would have run the partition's two eco rounds again
(215 minutes) and was left for a later build.

Release run at b401c45
----------------------

The partition's stages and the top's up to detailed routing were taken by
their hashes from the build at ccdef60; the top's eco stage, its antenna
stage, finishing, GDS and views ran in the release run, beside the
partition's sign-off. The top's one round and finishing::

   eco extracted: WNS -0.833 ns, TNS -106.80 ns, hold WNS -0.028 ns at fast, 0.168 ns at slow, 0 slew or capacitance violators
   eco: setup repair with the moves sizeup,swap,buffer to a margin of 0.1 ns in at most 4 passes
   eco: 114 cells added, 130 resized
   eco route: 0 violations, 0 antenna nets after 2 repair rounds
   antenna: 0 antenna nets after the eco route, 0 diodes beside their gates in 0 rounds, 0 antenna nets and 0 violations left
   final: WNS -0.754 ns, TNS -126.51 ns, hold WNS 0.055 ns at fast, 0.220 ns at slow, insertion 5.006 ns, skew 3.863 ns (extracted), 0 antenna nets

The stage's log of this run also printed the lines of the second round's
log of the build at 0dedf3a, which the same build folder still held
(``logs/eco_2.log``); the release ran one round. Since ef55b7b the stage
clears the round logs before it runs.

Sign-off
--------

::

   SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL rtr_top (not signed off): 27 passed; failed: slack, clocks, goals; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures and what is not passed
   * - ``rtr_port``
     - SIGNOFF PASS, 29 pass
     - setup +0.084 ns, hold +0.086 ns, port skew 0.280 ns, drop 2.87 mV
       (VDD) and 2.90 mV (VSS), 86.27 mW; coverage 98.06% of lines and
       97.16% of branches; mutants 26 of 30 (18 of 20 in control logic)
   * - ``rtr_top``
     - SIGNOFF FAIL, 27 pass
     - setup -0.754 ns at the slow corner in ``func`` and ``mbist``
       (``u_alloc.single_q[4]`` to the left count of the local port's
       lane 0; 233 of 7,976 endpoints, 126.5 ns in all); port skew
       0.522 ns against 0.5 ns (``timeout[11]`` at 3.146 ns, mean
       3.668 ns); goals failed on the pending row of the outline's
       aspect, which now passes (1.4096), and that row was removed. Hold
       +0.055 ns at the fast corner, drop 9.32 mV (VDD) and 10.5 mV (VSS),
       412.42 mW, cell area 589,636 um2, bench 16 of 16, coverage 98.55%
       of lines and 96.93% of branches, mutants 27 of 30 (17 of 20);
       drc, lvs, antenna, electrical, equiv, gatesim and levels pass

The top's survivors are 2 (the reservation arbiter of output 3 class 0),
21 (the APB side's echo of the core reset, 22 in earlier draws), 23, 93,
95 and 103; the partition's are 3, 12, 17, 20, 102 and 107.
``runs/signoff.csv`` holds the two levels' figures of this run. Against
release 1.6 the top's wire length rose from 3.29 to 4.51 m and its cell
area from 542,273 to 589,636 um2; the cause was not looked into.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - FAIL: setup -0.754 ns at slow in ``func`` and ``mbist`` (shift
       +6.201 ns), the top's allocator path; hold +0.021 ns at fast,
       +0.141 ns at typ, +0.220 ns at slow
   * - ``make clock-tree``
     - PASS: 5.006 ns through the hierarchy at ``chg_len[0]``, on the
       allocator's root (limit 5.1 ns); the top's own registers 3.290 to
       5.006 ns, the partitions' 2.468 to 2.505 ns below their pins
   * - ``make clock-slew``
     - PASS in every mode and corner
   * - ``make scan-sim``
     - PASS: 4 chains of the partition (4,931 registers) and 21 of the top
       (23,226 registers), 0 failing
   * - ``make reset-sim``, ``make check-grid``, ``make check``, ``make views``
     - PASS; ``make check`` measured both channels at 26.46 um (at most
       30 um), and each view's GDS read with 0 errors
   * - ``make mbist-sim``
     - PASS: ``BIST_STATUS`` 0x0000000f about 1,587 cycles after the
       start; ``u_port0`` busy for 1,555 cycles; starts refused on an
       enabled and a busy port
   * - ``make ir``
     - partition 2.53 / 2.45 mV (VDD / VSS) at 80.1 mW; top 8.78 /
       9.82 mV at 359.7 mW
   * - ``make virus-report``
     - PASS: 403.50 mW (partitions 84.2 to 84.7 mW, the top's own cells
       65.5 mW), 336.2 mA a rail

Against release 1.6
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (5119906)
     - release 1.7 (b401c45)
   * - top outline
     - 3,708.00 x 2,638.02 um, channels 30.24 um
     - 3,708.00 x 2,630.46 um, channels 26.46 um
   * - top placed WNS (ideal clocks)
     - +0.342 ns
     - -0.251 ns
   * - top global route WNS
     - -0.559 ns
     - -1.199 ns
   * - top eco rounds
     - 3
     - 1
   * - top setup (sign-off)
     - +0.080 ns
     - -0.754 ns
   * - top hold (sign-off)
     - +0.076 ns
     - +0.055 ns
   * - top port skew
     - 0.356 ns
     - 0.522 ns
   * - insertion through the hierarchy
     - 4.836 ns
     - 5.006 ns
   * - partition setup / hold (sign-off)
     - +0.043 / +0.076 ns
     - +0.084 / +0.086 ns
   * - top power
     - 406.04 mW
     - 412.42 mW
   * - top drop (VDD / VSS)
     - 7.92 / 8.32 mV
     - 9.32 / 10.5 mV

After the release run
---------------------

``make ir-virus`` ran after the release run on the same build: at 1.25
times the power virus (504.4 mW) the partition read 3.43 mV (VDD) and
3.51 mV (VSS), the top 11.6 mV and 13.1 mV, against 15 mV; release 1.6 read
9.79 and 10.33 mV in the top (maps ``rtr_port_ir_1p25_virus_release_1_7.png``
and ``rtr_top_ir_1p25_virus_release_1_7.png``). The two parts that
``fairness`` gained in d1ede33 were not in this run's bench; they were run
at ``NUM_VC`` = 2 and 4 on the RTL of this release outside it
(``allocator_fairness.rst``).
