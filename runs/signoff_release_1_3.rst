Release 1.3: make signoff
=========================

Three ``make signoff`` runs were made on clean clones beside the checkout,
with 8 threads for OpenROAD and ``signoff run -j 6 --record``. Each build
folder was seeded with the partition's stages of release 1.2, whose inputs
had not changed, and ``make`` took every stage whose inputs were unchanged
by its content hash. The third is release 1.3.

.. list-table:: Runs
   :header-rows: 1

   * - commit
     - what ran
     - started
     - ended
     - result
   * - 8507ef2, the top's sign-off again at ec639c3 (``signoff/pending``
       only)
     - the top from placement (the stitcher keeping allocator registers
       off the chains' ends), both sign-offs and every check
     - 22:35
     - 00:14, ``signoff: 2 steps failed`` (the top's sign-off and flat
       timing); the top's sign-off again from 00:16 to 00:50
     - partition SIGNOFF PASS (29 pass); top SIGNOFF FAIL (27 pass), then
       SIGNOFF OPEN (28 pass)
   * - 3ff7e6a
     - both sign-offs and every check, the top's stages from a scratch
       build in which placement saw the allocator's latency
     - 00:43
     - 01:48, ``signoff: 1 steps failed`` (flat timing)
     - partition SIGNOFF PASS (29 pass); top SIGNOFF OPEN (28 pass; slack
       -0.0098 ns on one endpoint, and the aspect goal)
   * - fcecbfb (release 1.3)
     - both sign-offs and every check, the top's stages from the same
       scratch build with a third eco round
     - 01:49
     - 02:49, ``signoff: 1 steps failed`` (flat timing)
     - partition SIGNOFF PASS (29 pass); top SIGNOFF OPEN (29 pass; only
       the aspect goal)

In the first run the top's sign-off failed only on the pending row of the
port skew, which the stitcher had cleared::

   FAIL  clocks       24 of 25 items passed, 495 s
           fail pending/*: nothing fails under the pending row rtr_top:clocks: remove the row

The row was removed (ec639c3) and the top's sign-off was run again on the
same databases into its own folder, where the clocks check passed (port
skew 0.406 ns at the slow corner, at ``timeout[11]``, against 0.5 ns) and
setup read -0.418 ns on 191 endpoints::

   SIGNOFF OPEN rtr_top (not signed off): 28 passed; open: slack, goals; not applicable: frozen, rebuilt, faults, record

The second and third runs took the top's stages from one scratch build at
3ff7e6a (``rtr_top_allocator_loop.rst``). Its placement ran on 4 threads
(``flow/place.tcl`` pins the top's placement to 4), its tree and global
route on 4 threads, and its routing, eco rounds and finishing on 8. The
top was built again from the release's placement at f97cad6 in a scratch
clone on the Makefile's default of 8 threads (``make finish-top``); its
``5_cts.odb``, ``6_grt.odb``, ``7_route.odb`` and ``7_eco_1.odb`` have the
same MD5 sums as the release's (edbd1e08..., 8ea3783e..., bb527f62...,
d9470191...), and its second eco round read the same ``eco_2 extracted``
line; the rest of that rebuild had not ended when these records were
written. The third run's commit adds the third eco
round (f696277) and takes the top's slack row out of
``signoff/pending`` (fcecbfb).

The stage lines of the release's top::

   placed: WNS 0.342 ns (limit -0.371), TNS 0.00 ns, hold WNS -0.676 ns at fast, utilization 81.3%
   clock tree: insertion 4.512 ns, skew 1.328 ns, partition pins 1.374 to 1.505 ns with 1.886 ns inside, balance 0.186 ns over 9 delay buffers; WNS -0.016 ns, TNS -0.03 ns, hold WNS 0.062 ns at fast, 0.128 ns at slow
   global route: overflow 0, antenna nets 80, WNS -0.554 ns, TNS -111.28 ns, hold WNS 0.100 ns at fast, 0.323 ns at slow
   detailed route: 0 violations, 0 antenna nets after 2 repair rounds, 0 signal shapes above Metal5
   eco_1 extracted: WNS -0.463 ns, TNS -28.70 ns, hold WNS 0.016 ns at fast, 0.251 ns at slow, 0 slew or capacitance violators
   eco_1: 41 cells added, 46 resized
   eco_2 extracted: WNS -0.252 ns, TNS -5.16 ns, hold WNS 0.050 ns at fast, 0.275 ns at slow, 0 slew or capacitance violators
   eco_2: 16 cells added, 23 resized
   eco extracted: WNS -0.056 ns, TNS -0.09 ns, hold WNS 0.054 ns at fast, 0.284 ns at slow, 0 slew or capacitance violators
   eco: 12 cells added, 20 resized
   eco route: 0 violations, 0 antenna nets after 1 repair rounds
   final: WNS 0.052 ns, TNS 0.00 ns, hold WNS 0.042 ns at fast, 0.310 ns at slow, insertion 4.543 ns, skew 3.539 ns (extracted), 0 antenna nets

The placed figure counts the allocator's clock pins 1.0 ns late. The
placement is the same for the second and third runs; in the second, the
top finished after two eco rounds at -0.010 ns (flow) and -0.0098 ns
(sign-off, ``u_alloc.single_q[3]`` to ``chg_vc[0]``). The top's stages
took 4.1, 1.2, 8.8, 15.6, 17.9, 17.0, 12.6 and 1.2 minutes from placement
to finishing.

Sign-off
--------

::

   SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rtr_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures and what is not passed
   * - ``rtr_port``
     - SIGNOFF PASS, 29 pass
     - setup +0.092 ns, hold +0.006 ns, drop 3.00 mV (VDD) and 3.01 mV
       (VSS), 85.97 mW; the same as release 1.2
   * - ``rtr_top``
     - SIGNOFF OPEN, 29 pass
     - setup +0.052 ns at the slow corner (``u_alloc.class_charged`` to
       ``chg_vc[0]``), hold +0.042 ns at the fast corner
       (``u_inject.flit_tail_q[3]`` to the scan input of
       ``u_inject.grant``), output hold +0.066 ns (``ej_data[51]``), port
       skew 0.309 ns against 0.5 ns, drop 8.50 mV (VDD, ``wire19152`` at
       1,907.96, 1,568.25 um) and 8.16 mV (VSS), 404.63 mW; drc, lvs,
       antenna, electrical, clocks and levels pass. Open: goals, whose
       aspect formula names figures that the sign-off does not measure

``runs/signoff.csv`` holds the two levels' figures of this run.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - FAIL: setup -0.051 ns at slow in ``func`` and ``mbist`` (TNS
       -0.081 ns; shift +6.055 ns) on four endpoints, all from
       ``u_port0/sw_req_len[7]``, the worst into
       ``u_alloc.g_claim_pick[4].u_arb.after_last[1]``; hold -0.034 ns at
       fast in every mode (TNS -0.653 ns) on the ``ej_data`` outputs,
       whose budgets the flat run counts from a partition register at
       1.435 ns while their registers are clocked at 1.198 ns
   * - ``make clock-tree``
     - PASS: 4.543 ns through the hierarchy at ``u_inject.grant``, on the
       allocator's root (limit 5.1 ns); the top's own registers 3.070 to
       4.543 ns, the partitions' 2.48 to 2.54 ns below their pins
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
     - partition 2.53 / 2.51 mV (VDD / VSS) at 79.8 mW; top 7.99 /
       7.53 mV at 354.0 mW
   * - ``make virus-report``
     - 396.40 mW (partitions 84.0 to 84.4 mW, the top's own cells
       59.5 mW), 330.3 mA a rail

On the flat setup miss, OpenSTA on the top's sign-off database and
extraction (slow corner) times the same path from ``u_port0/sw_req_len[7]``
to ``g_claim_pick[4].u_arb.after_last[1]`` at +0.054 ns: the partition's
Liberty view gives the pin 3.601 ns after the partition's clock pin
(1.441 ns), while the flat run reaches it 3.689 ns after that pin (the
register's clock 2.358 ns inside, 0.707 ns from clock to Q, 0.624 ns
through the output ``buf_2`` onto 151 fF). The capture side is the same in
both (11.499 ns, 0.100 ns of reconvergence credit). Why the view is 0.09 ns
faster was not traced.

The first run (8507ef2) measured flat setup -0.418 ns and flat hold
-0.016 ns, and the second (3ff7e6a) -0.084 ns and -0.035 ns; their other
checks passed as here.

After the run, on the same build, ``make ir-virus`` read 3.42 / 3.52 mV
(VDD / VSS) in the partition at 105.5 mW and 10.50 / 10.10 mV in the top
at 495.5 mW, 1.25 times the power virus (``rtr_top_ir.rst``), and ``make
mbist-sim GATE=build/gate_fault MBIST_ARGS="--break-sram 5"``, with bit 5
of ``u_ibuf_hi``'s ``A_BIST_DIN`` tied to 0 in the partition's netlist (so
in all four ports), read ``BIST_STATUS`` 0x000000ff and failed, as it
must.
