Release 1.4: make signoff
=========================

Release 1.4 is ``make signoff`` at 5e030a2 on a clean clone beside the
checkout, with 8 threads for OpenROAD and ``signoff run -j 6 --record``,
from 05:45 to 06:48 (63 minutes). The build folder was
seeded with a scratch build of the same commit's inputs
(``clock_balance.rst``), and ``make`` took every stage whose inputs were
unchanged by its content hash. That scratch build had taken the
partition's stages of release 1.3, whose inputs had not changed, and wrote
the partition's views again, since their script had changed. It then built
the top from the tree on, on release 1.3's placement, which its inputs
left unchanged. The release run rebuilt none of the top's stages up to
finishing, so its ``final.odb`` is the scratch build's file.

After the release, the top was built again from the release's placement in
a clean clone at 580fb1a (``make finish-top``, the Makefile's 8 threads),
with the partition's files of the release. Its ``6_grt.odb``,
``7_route.odb``, three eco databases and ``final.odb`` have the same MD5
sums as the release's (final 80b487c3...), and every stage line read the
same. Its ``5_cts.odb`` differs in 9 bytes within one placement buffer's
record (``place16410``), which the global route, written from it, does not
carry.

The partition was built from nothing in a clean clone at 0ef4391 (``make
signoff`` on an empty build, 8 threads). Its stage lines read as the
release's, and its ``4_place.odb`` and ``7_route.odb`` have the same
SHA-256 sums as the release's (``8474f58d...`` and ``028fa63d...``). The
run was stopped in the first eco round to free its cores, so the
partition's eco rounds, finishing and the top were not built again from
nothing.

Against release 1.3 the top's tree meets the partitions' registers instead
of a point 0.39 ns before them, the outer partitions' clock branches have
``sg13g2_buf_16`` buffers, and the partition's views are written at the
clock-pin transition that the top delivers.

The stage lines of the release's top::

   placed: WNS 0.342 ns (limit -0.371), TNS 0.00 ns, hold WNS -0.676 ns at fast, utilization 81.3%
   clock tree: insertion 4.839 ns, skew 1.220 ns, partition pins 1.388 to 1.480 ns with 2.276 ns inside, balance 0.303 ns over 11 delay buffers; WNS 0.031 ns, TNS 0.00 ns, hold WNS 0.045 ns at fast, 0.047 ns at slow
   global route: overflow 0, antenna nets 84, WNS -0.571 ns, TNS -77.49 ns, hold WNS 0.066 ns at fast, 0.348 ns at slow
   detailed route: 0 violations, 0 antenna nets after 2 repair rounds, 0 signal shapes above Metal5
   eco_1 extracted: WNS -0.462 ns, TNS -7.22 ns, hold WNS 0.050 ns at fast, 0.252 ns at slow, 0 slew or capacitance violators
   eco_1: 44 cells added, 44 resized
   eco_2 extracted: WNS -0.066 ns, TNS -0.26 ns, hold WNS 0.041 ns at fast, 0.238 ns at slow, 0 slew or capacitance violators
   eco_2: 20 cells added, 11 resized
   eco_2 route: 0 violations, 1 antenna nets after 3 repair rounds
   eco extracted: WNS -0.039 ns, TNS -0.04 ns, hold WNS 0.055 ns at fast, 0.272 ns at slow, 0 slew or capacitance violators
   eco: 4 cells added, 6 resized
   eco route: 0 violations, 0 antenna nets after 1 repair rounds
   final: WNS 0.050 ns, TNS 0.00 ns, hold WNS 0.031 ns at fast, 0.192 ns at slow, insertion 4.867 ns, skew 3.844 ns (extracted), 0 antenna nets

The top's stages took 1.3, 10.6, 14.9, 13.9, 19.4, 11.9 and 1.2 minutes
from the tree to finishing.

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
     - setup +0.092 ns, hold +0.006 ns, 85.97 mW; the same layout as
       releases 1.2 and 1.3
   * - ``rtr_top``
     - SIGNOFF OPEN, 29 pass
     - setup +0.050 ns at the slow corner (``u_alloc.class_fast_q[31]``
       to ``u_alloc.g_claim_pick[2].u_arb.last[1]``), hold +0.031 ns at
       the fast corner (``u_port1/sw_req_port[2]`` to
       ``u_alloc.g_hungry[2].hungry_slot[3]``), output hold +0.099 ns
       (``ej_data[51]``), port skew 0.359 ns against 0.5 ns
       (``timeout[11]`` at 3.366 ns, mean 3.726 ns), drop 7.96 mV (VDD,
       ``ANTENNA_13`` at 1,942.8, 1,568.7 um) and 8.04 mV (VSS,
       ``wire19335`` at 1,935.8, 1,572.78 um), 404.95 mW, cell area
       544,864 um2; drc, lvs, antenna, electrical, clocks and levels pass.
       Open: goals, whose aspect formula names figures that the sign-off
       does not measure

``runs/signoff.csv`` holds the two levels' figures of this run.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - PASS in every mode and corner, on the sign-off runs' netlists and
       extraction: setup +0.050 ns at slow in ``func`` and ``mbist``
       (shift +6.060 ns), hold +0.006 ns at fast, +0.067 ns at typ and
       +0.074 ns at slow
   * - ``make clock-tree``
     - PASS: 4.867 ns through the hierarchy at ``gnt_vc[9]``, on the
       allocator's root (limit 5.1 ns); the top's own registers 3.535 to
       4.867 ns, the partitions' 2.48 to 2.51 ns below their pins
   * - ``make clock-slew``
     - PASS in every mode and corner
   * - ``make scan-sim``, ``make reset-sim``, ``make check-grid``,
       ``make check``, ``make views``
     - PASS; all 21 chains of the top and the partition's four shift
       (23,152 registers)
   * - ``make mbist-sim``
     - PASS: ``BIST_STATUS`` 0x0000000f about 1,587 cycles after the
       start; ``u_port0`` busy for 1,555 cycles; starts refused on an
       enabled and a busy port
   * - ``make ir``
     - partition 2.53 / 2.51 mV (VDD / VSS) at 79.8 mW; top 7.36 /
       7.40 mV at 354.0 mW
   * - ``make virus-report``
     - 396.50 mW (partitions 84.0 to 84.4 mW, the top's own cells
       59.6 mW), 330.4 mA a rail

After the run, on the same build, ``make mbist-sim GATE=build/gate_fault
MBIST_ARGS="--break-sram 5"``, with bit 5 of ``u_ibuf_hi``'s
``A_BIST_DIN`` tied to 0 in the partition's netlist, read ``BIST_STATUS``
0x000000ff and failed, as it must.

After the run, on the same build, ``make ir-virus`` read 3.42 / 3.52 mV
(VDD / VSS) in the partition at 105.5 mW and 9.85 / 9.97 mV in the top at
495.6 mW, 1.25 times the power virus (``rtr_top_ir.rst``).
