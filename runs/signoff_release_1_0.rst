Release 1.0: make signoff
=========================

``make signoff`` ran three times on a clean clone in ``/work/rel`` (beside
the checkout, so that ``signoff``'s lock check compares), with ``build/``
linked to an empty folder, 8 threads for OpenROAD and ``signoff run -j 6
--record``.

.. list-table:: Attempts
   :header-rows: 1

   * - commit
     - started
     - ended
     - how
   * - 1bb9c2a
     - 04:25
     - 04:40
     - the partition's first global route left 9 overflows, one track over
       in the Metal3 column beside the corridor's Metal5 cover (FLW-0082)
   * - a2cb401
     - 04:41
     - 05:46
     - the partition's eco stage routed globally around the old wires and
       left 3 overflows beside the corridor (FLW-0082)
   * - 514a811
     - 05:46
     - 09:37; ``make signoff`` reported 3 failed steps (both sign-off runs and
       ``make flat-timing``) after 13,863 s
     - the same clone pulled forward by one commit, which changed only
       ``flow/eco.tcl``; the stages whose inputs were unchanged (the
       partition from synthesis to detailed routing) were taken from the
       second attempt by their content hashes, the rest ran anew

The stage lines of the release::

   placed: WNS 0.176 ns (limit -0.371), TNS 0.00 ns, hold WNS -0.246 ns at fast, utilization 53.3%
   clock tree: insertion 2.662 ns, skew 0.586 ns, SRAM lead 0.571 ns; WNS -0.006 ns, TNS -0.01 ns, hold WNS 0.043 ns at fast, 0.055 ns at slow, 402 hold buffers
   global route: overflow 0, antenna nets 0, WNS -0.268 ns, TNS -1.32 ns, hold WNS 0.038 ns at fast, 0.109 ns at slow, insertion 2.994 ns, skew 0.801 ns
   detailed route: 0 violations, 0 antenna nets after 2 repair rounds, 0 corridor shapes on Metal4
   extracted: WNS -1.206 ns, TNS -22.42 ns, hold WNS -0.035 ns at fast, -0.081 ns at slow, 24 slew or capacitance violators
   eco: 59 cells added, 23 resized
   eco route: 0 violations, 0 antenna nets after 2 repair rounds
   final: WNS -0.008 ns, TNS -0.01 ns, hold WNS 0.012 ns at fast, 0.058 ns at slow, insertion 2.556 ns, skew 0.626 ns (extracted), 0 antenna nets

   placed: WNS 0.290 ns (limit -0.371), TNS 0.00 ns, hold WNS 0.119 ns at fast, utilization 82.3%
   clock tree: insertion 3.678 ns, skew 0.556 ns, partition pins 1.353 to 1.489 ns with 1.771 ns inside, balance 0.128 ns over 2 delay buffers; WNS -1.014 ns, TNS -172.39 ns, hold WNS 0.016 ns at fast, 0.076 ns at slow
   global route: overflow 0, antenna nets 153, WNS -1.579 ns, TNS -288.20 ns, hold WNS 0.045 ns at fast, 0.184 ns at slow
   detailed route: 1 violations, 4 antenna nets after 3 repair rounds, 0 signal shapes above Metal5
   extracted: WNS -1.845 ns, TNS -276.54 ns, hold WNS -0.031 ns at fast, 0.079 ns at slow, 0 slew or capacitance violators
   eco: 238 cells added, 179 resized
   eco route: 0 violations, 7 antenna nets after 3 repair rounds
   final: WNS -2.398 ns, TNS -389.04 ns, hold WNS -0.034 ns at fast, 0.058 ns at slow, insertion 3.323 ns, skew 2.247 ns (extracted), 7 antenna nets

The repair after routing closed the partition's setup to within 8 ps and
its hold, from -1.206 ns after the first route. At the top it made the
design worse, from -1.845 to -2.398 ns: the repair gains on the extracted
routes, but every net of the congested band is then routed again, and the
allocator's paths came out longer. The stage keeps no route between its
extraction and its new route, so at the top it trades one route for another
of the same quality. The trial on the top of 0a77407, which kept the old
global routes of the nets that the repair did not touch, gained 0.52 ns
(``eco_repair.rst``).

The partition's outline came out at 3,648.00 x 487.62 um, because the
floorplan re-derived it from the netlist's area, which the route change had
moved by 2,043 um2. Its area, 1,778,838 um2, is over the locked goal of
1,774,600 um2. Later commits keep the outline declared at RTL freeze.

.. list-table:: Stage times (s), 8 threads
   :header-rows: 1

   * - level
     - synthesis
     - placement
     - tree
     - global route
     - detailed route
     - eco
   * - ``rtr_port``
     - 31
     - 80
     - 42
     - 193
     - 1,732
     - 1,943
   * - ``rtr_top``
     - 85
     - 637
     - 143
     - 488
     - 3,800
     - 1,181

Sign-off
--------

The partition's sign-off ran while the top was built, and the top's after
it::

   SIGNOFF FAIL rtr_port (not signed off): 25 passed; failed: goals; open: mutants, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL rtr_top (not signed off): 23 passed; failed: crossings, antenna, goals; open: ir, slack, electrical, levels; not applicable: frozen, rebuilt, faults, record

.. list-table:: What failed or stayed open
   :header-rows: 1

   * - level and check
     - the sign-off's line
     - cause
   * - ``rtr_port`` goals
     - ``die_area_um2 fail 1.7788e+06 (at most 1.7746e+06)``
     - the outline re-derived from the netlist's area (fixed in e7112d4)
   * - ``rtr_port`` slack
     - ``-0.040827 ns ... sw_in_data[1] to rb_wr_data[1]$_DFF_P_/D; 1 of 10792 endpoints miss``
     - left by the new route after the repair
   * - ``rtr_port`` electrical
     - ``u_retry_lo.u_macro/A_ADDR[2] 0.6508 ns (at most 0.5952)``, ``tx_ack_seq[8]$_DFF_PN0_/Q 359.4 fF (at most 300)``
     - the same
   * - ``rtr_port`` mutants
     - ``83.333 % (at least 85), 25 of 30 caught``
     - the release's bench; 26 of 30 with the overrun section of 03aa2b4
   * - ``rtr_top`` crossings
     - ``other/rst_n fail rst_n, presetn: matches no crossing that an earlier entry has not taken``
     - the shift mode now holds both resets, so its crossing entry matched
       nothing; without the entry (aa31ac4) ``--only crossings`` on this
       layout passes
   * - ``rtr_top`` antenna
     - ``7 nets break an antenna rule: chg_len[13] on Metal4 at u_port3/sw_chg_len[1] (ratio 488.10, at most 200.00)``
     - the partition's LEF now gives its pins' gate area; the flow's repair
       left these seven
   * - ``rtr_top`` goals
     - ``die_area_um2 fail 9.7856e+06 (at most 9.782e+06)``; ``outline_aspect error this run measured no figure width_um``
     - the partition's outline; the goal's formula names figures that the
       sign-off does not measure (it gives ``die_width_um``)
   * - ``rtr_top`` ir
     - ``power.sources: ['TopMetal2', 618.0, 2597.02] lies on no wire of VDD``
     - the top's buses moved with the partition's outline
   * - ``rtr_top`` slack
     - ``-2.3979 ns ... u_port0/sw_req_port[11] to chg_vc[0]$_DFFE_PN0P_/D; 241 of 7828 endpoints miss``; hold ``-0.026831 ns ... rx0_pcredit[1] to u_port0/rx_pcredit[1]``
     - the allocator loop (``rtr_top_allocator_loop.rst``); link nets held
       from repair
   * - ``rtr_top`` electrical
     - ``port_buffers fail 1140 ports meet logic with no buffer or pad``
     - no rows in the side margins
   * - ``rtr_top`` levels
     - ``rtr_port fail build/signoff/rtr_port/report.json says FAIL``
     - the partition's verdict

Both runs recorded their figures in ``runs/signoff.csv``.

The partition of commit 96bb77f (frozen outline, new bench section) was also
built and signed off alone, from a clean clone beside the checkout, with
``make views-port`` (6 threads) and ``signoff run -j 4 --record``::

   final: WNS -0.017 ns, TNS -0.03 ns, hold WNS -0.002 ns at fast, 0.071 ns at slow, insertion 2.641 ns, skew 0.608 ns (extracted), 0 antenna nets
   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its open items are setup -0.019 ns, output setup -0.015 ns and hold
-0.002 ns on one endpoint each, and the slew of 7 SRAM address pins (up to
0.707 ns against 0.595 ns).

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - FAIL: setup -2.511 ns (TNS -416.29 ns) at slow in func and mbist,
       +6.103 ns in shift; hold -0.042 ns at fast in every mode
   * - ``make clock-tree``
     - PASS: 3.865 ns at ``u_port0/u_tx.crc_state[17]``; top's own
       registers 2.933 to 3.323 ns (skew 0.389 ns), partitions' own 2.40 to
       2.46 ns
   * - ``make clock-slew``
     - PASS in every mode and corner
   * - ``make scan-sim``
     - PASS: 4,931 registers in 4 chains of the partition, 23,152 in 21
       chains of the top, 0 failing
   * - ``make reset-sim``
     - PASS at both levels
   * - ``make mbist-sim``
     - PASS: ``u_port0`` busy for 1,555 clk cycles, ``BIST_STATUS``
       0x00000001 about 1,587 cycles after the start; starts on an enabled
       and on a busy port refused with ``pslverr``
   * - ``make ir``
     - partition 2.85 mV VDD, 2.53 mV VSS; top 7.62 mV VDD, 7.60 mV VSS at
       the flow's 350.7 mW (``rtr_top_ir.rst``)
   * - ``make check-grid``
     - PASS at both levels
   * - ``make check``
     - PASS
   * - ``make views``
     - PASS
   * - ``make virus-report``
     - PASS: 393.70 mW on the final netlists (each partition 83.4 to 83.8 mW,
       the top's own cells 59.1 mW), 328.1 mA a rail
