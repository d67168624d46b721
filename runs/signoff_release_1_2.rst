Release 1.2: make signoff
=========================

``make signoff`` ran on a clean clone beside the checkout (so that
``signoff``'s lock check compares), with 8 threads for OpenROAD and
``signoff run -j 6 --record``. The build folder was seeded with the
partition's stages from the working build, where the two eco rounds had
run at cad56b9 with the same inputs, and with the top's stages of release
1.1 up to placement. ``make`` took every stage whose inputs were unchanged
by its content hash.

.. list-table:: Runs
   :header-rows: 1

   * - commit
     - what ran
     - started
     - ended
     - result
   * - a94ac7e
     - the partition's sign-off, and the top from its clock tree with a
       ``buf_8`` on each long partition output
     - 18:53
     - stopped at 19:13
     - partition SIGNOFF PASS (29 pass); the top's global route left 14
       overflows (``FLW-0082``)
   * - d957751, pulled forward to fee88b6 during the top's sign-off
       (``signoff/pending`` only)
     - the partition's sign-off again, and the top from its clock tree
       without the output buffers
     - 19:25
     - 21:02, ``signoff: 2 steps failed`` (the top's sign-off and flat
       timing)
     - partition SIGNOFF PASS (29 pass), top SIGNOFF FAIL (27 pass)

In the first run the top's global route ended with 14 overflows in a
column of the band at x = 1,750 um, where the 565 buffers stood::

   global route: overflow 14, antenna nets 164, WNS -6.431 ns, TNS -1529.85 ns, hold WNS -0.090 ns at fast
   [ERROR FLW-0082] global route leaves 14 overflows; see build/rtr_top/grt_congestion.rpt

``make signoff`` then went on to the top's sign-off and the checks on the
databases, which in this seeded build were those of release 1.1, and was
stopped by hand; since 30ef312 it stops when the top is not built (seen to
do so on a scratch clone with a missing SDC). The next start, at 30ef312
(19:14), carried a later change to the eco script (6bacb9a) and so began
the partition's eco stage again; a test clone of the new check did the
same in the working build through a shared link, and both were stopped at
19:24. The eco script went back to the form of cad56b9 (d957751), and the
stamp of the partition's eco stage, which the stopped run had removed, was
written again from the hash of its unchanged inputs. The partition's
``eco_1`` log in the release build is that of the stopped run.

The stage lines of the release run::

   final: WNS 0.079 ns, TNS 0.00 ns, hold WNS 0.006 ns at fast, 0.074 ns at slow, insertion 2.645 ns, skew 0.557 ns (extracted), 0 antenna nets

   placed: WNS 0.303 ns (limit -0.371), TNS 0.00 ns, hold WNS 0.169 ns at fast, utilization 81.3%
   clock tree: insertion 4.504 ns, skew 1.400 ns, partition pins 1.357 to 1.496 ns with 1.886 ns inside, balance 0.193 ns over 7 delay buffers; WNS -0.059 ns, TNS -0.24 ns, hold WNS 0.045 ns at fast, 0.058 ns at slow
   global route: overflow 0, antenna nets 89, WNS -0.542 ns, TNS -91.95 ns, hold WNS -0.040 ns at fast, 0.198 ns at slow
   detailed route: 0 violations, 0 antenna nets after 2 repair rounds, 0 signal shapes above Metal5
   eco_1 extracted: WNS -0.839 ns, TNS -50.77 ns, hold WNS 0.018 ns at fast, 0.334 ns at slow, 0 slew or capacitance violators
   eco_1: 96 cells added, 152 resized
   eco extracted: WNS -0.332 ns, TNS -20.52 ns, hold WNS 0.077 ns at fast, 0.325 ns at slow, 0 slew or capacitance violators
   eco: 66 cells added, 136 resized
   eco route: 0 violations, 0 antenna nets after 1 repair rounds
   final: WNS -0.378 ns, TNS -27.61 ns, hold WNS 0.046 ns at fast, 0.317 ns at slow, insertion 4.569 ns, skew 3.530 ns (extracted), 0 antenna nets

The partition's lines are those of the working build (the first round's
``extracted`` line at -0.820 ns, the second's at -0.010 ns, in
``eco_repair.rst``). The top's stages took 1, 7.5, 17.7, 15.2, 11.9 and
1.1 minutes from the tree to finishing.

Sign-off
--------

::

   SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL rtr_top (not signed off): 27 passed; failed: clocks; open: slack, goals; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what is not passed
   * - ``rtr_port``
     - SIGNOFF PASS, 29 pass
     - nothing: setup +0.092 ns, hold +0.006 ns, every SRAM pin within
       its slew limit, drop 3.00 mV (VDD) and 3.01 mV (VSS), 85.97 mW
   * - ``rtr_top``
     - SIGNOFF FAIL, 27 pass
     - clocks: port skew 1.061 ns at the slow corner and 0.656 ns at the
       typical against 0.5 ns, in ``func`` and ``mbist``, at two scan
       chain ends on allocator registers
       (``u_alloc.g_claim_pick[4].u_arb.last[1]`` at 4.346 ns against a
       mean of 3.285 ns); slack: setup -0.378 ns on 178 of 7,828
       endpoints (TNS -27.61 ns), all inside the allocator, hold
       +0.046 ns; goals: the aspect formula

The port skew had no pending row when the top's sign-off started; the row
was committed during the run (fee88b6), and the top's sign-off was run
once more on the same databases with it, ``signoff run
signoff/rtr_top.toml -j 6 --record`` into a folder of its own, from 20:55
to 21:27::

   SIGNOFF OPEN rtr_top (not signed off): 27 passed; open: slack, clocks, goals; not applicable: frozen, rebuilt, faults, record

Its figures are those of the first (setup -0.378 ns, hold +0.046 ns,
8.33 mV), and ``runs/signoff.csv`` holds the two levels' figures of the
release run and this one. The top's drop passed at
8.33 mV on VDD (``wire19619``, 1,945.4, 1,569.2 um) and 8.13 mV on VSS,
at 406.17 mW; drc, lvs, antenna, electrical and levels passed.

.. list-table:: Project checks
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - FAIL: setup -0.422 ns at slow in ``func`` and ``mbist`` (TNS
       -28.645 ns; shift +6.007 ns); hold -0.017 ns at fast in every mode
       (TNS -0.121 ns), on the ``ej_data`` outputs, whose budgets the flat
       run counts from the mean over every register (1.450 ns at fast)
   * - ``make clock-tree``
     - PASS: 4.569 ns through the hierarchy at
       ``u_alloc.g_claim_pick[6].u_arb.last[2]`` (limit 5.1 ns); the
       top's own registers 3.052 to 4.569 ns, the partitions' 2.48 to
       2.53 ns below their pins
   * - ``make clock-slew``
     - PASS in every mode and corner
   * - ``make scan-sim``, ``make reset-sim``, ``make check-grid``,
       ``make check``, ``make views``
     - PASS
   * - ``make mbist-sim``
     - PASS: ``BIST_STATUS`` 0x0000000f about 1,587 cycles after the
       start; ``u_port0`` busy for 1,555 cycles; starts refused on an
       enabled and a busy port
   * - ``make ir``
     - partition 2.53 mV at 79.8 mW; top 7.83 / 7.51 mV (VDD / VSS) at
       355.0 mW
   * - ``make virus-report``
     - 397.90 mW (partitions 84.0 to 84.4 mW, the top's own cells
       61.0 mW)

After the run, on the same build, ``make ir-virus`` read 3.42 / 3.52 mV
(VDD / VSS) in the partition at 105.5 mW and 10.31 / 10.05 mV in the top
at 497.4 mW, 1.25 times the power virus (``rtr_top_ir.rst``), and ``make
mbist-sim MBIST_ARGS="--break-sram 5"`` into a folder of its own, with bit
5 of ``u_ibuf_hi``'s ``A_BIST_DIN`` tied to 0 in the partition's netlist
(so in all four ports), read
``BIST_STATUS`` 0x000000ff and failed, as it must.
