Both levels at ed6d497: make signoff
====================================

This is the first layout of both levels from main since release 1.7. The
partition was built from synthesis with the flow files of d71a5cd (its
finish stage ran again at 405cc64), and ``make signoff`` was then run at
ed6d497 in the same build folder, with ``RTR_THREADS=8`` and
``SIGNOFF_JOBS=4``. Every partition stage found its inputs unchanged, and
the top went on from its clock tree, which an earlier run of the same
folder had built on the partition's final views.

The partition
-------------

The partition's flow figures are in `antenna_gds.rst <antenna_gds.rst>`_
(final WNS +0.148 ns, hold +0.081 ns, 0 antenna nets, 0 slew or
capacitance pins over their limits). Its sign-off in this run::

   SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.164 ns and hold +0.073 ns, port skew 0.279 ns, clock slew
111 ps, drop 2.95 mV (0.246%), 86.42 mW, coverage 98.06% of lines and
97.16% of branches, mutants 26 of 30 (9 of 10 in control logic).

The top
-------

.. list-table:: Top at ed6d497, slow corner unless named
   :header-rows: 1

   * - stage
     - figures
     - time
   * - placed (ideal clocks)
     - WNS +0.330 ns, hold -0.633 ns at fast, utilization 81.8%
     - 11 min
   * - clock tree
     - insertion 4.859 ns, skew 1.157 ns, partition pins 1.386 to
       1.494 ns with 2.277 ns inside, allocator registers' mean 4.843 ns;
       WNS -0.059 ns, TNS -0.25 ns, hold +0.045 ns at fast
     - 4 min
   * - global route
     - overflow 0, 68 antenna nets, WNS -0.642 ns, TNS -50.90 ns, hold
       -0.055 ns at fast
     - 40 min
   * - detailed route
     - 0 violations, 0 antenna nets after 1 repair round
     - 42 min
   * - eco round 1 (extracted, before its repair)
     - WNS -0.432 ns, TNS -18.30 ns, hold -0.136 ns at fast; 27 cells
       added, 59 resized
     - 41 min
   * - eco round 2
     - WNS -0.107 ns, TNS -0.32 ns, hold +0.032 ns at fast; 2 cells
       added, 25 resized
     - 38 min
   * - eco round 3
     - WNS -0.205 ns, TNS -1.59 ns, hold +0.052 ns at fast; 14 cells
       added, 9 resized
     - 36 min
   * - antenna
     - 1 pin within 10% of its limit (``_37036_/Y``), its
       ``sg13g2_inv_1`` sized to ``sg13g2_inv_2``, every wire routed
       again; 4 antenna nets, 3 diodes in 3 rounds, 1 antenna net left
     - 45 min
   * - finish (extracted)
     - WNS -0.018 ns, TNS -0.02 ns, hold +0.062 ns at fast and +0.199 ns
       at slow, insertion 4.945 ns, 1 antenna net, 0 slew or capacitance
       pins over their limits
     - 2 min

The antenna stage's repair round (2d95cdb, 8626bcd) ran here for the first
time on a database that needed it: it sized up the driver that failed
the electrical check at 8acbe8b and routed every wire again with 0
violations. The net left over the antenna rule is ``stage_data[209]``
(ratio 269.51 on Metal4 at ``place18204/A``): each of the three diode
rounds found no free site within 20 um of that pin in the allocator's
block (FLW-0100).

Sign-off of the top
-------------------

::

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: stage_data[209] on Metal4 at place18204/A (ratio 269.51, at most 200.00)
   PASS  electrical   28 of 28 items passed
   OPEN  slack        55 of 57 items passed
           fail setup/func/slow_1p08V_125C: -0.0183 ns (at least 0), u_port2/sw_req_len[10] to u_alloc.claim_granted_q[2]$_DFF_PN0_/D; 1 of 8184 endpoints miss
           fail setup/mbist/slow_1p08V_125C: -0.0183 ns, the same path

The electrical check, which failed at 8acbe8b on ``_37036_/Y`` (304.4 fF
against 300 fF), passes. Setup misses by 0.018 ns at one endpoint, where
release 1.7 missed by 0.754 ns at 233.

Where the last paths start
--------------------------

Before each repair round after routing, the worst paths started at a
partition's switch requests: ``u_port0`` in every round, and
``u_port2/sw_req_len[10]`` at sign-off. On the global route the output
``u_port3/sw_req_len[1]`` carried 0.198 pF with a slew of 0.624 ns and
left the partition 3.637 ns after its clock pin, where its view gives
3.03 ns at no load; in the third round ``u_port0/sw_req_len[8]`` carried
0.373 pF with a slew of 1.187 ns and left after 4.177 ns, and the
``sg13g2_inv_2`` after it took 0.725 ns. Across the 1,256 partition
outputs of that global route, the outputs into the top's logic carried
0.02 to 0.37 pF each, on average 0.20 pF at ``u_port0`` and ``u_port3``,
whose wires cross the neighbouring partition to reach the band, and 0.11
and 0.13 pF at ``u_port1`` and ``u_port2``. The partition's constraints
gave every output 10 fF, so placement put an ``sg13g2_buf_2`` at each of
these ports and no later repair resized it.

8910ca3 gives those outputs the top's load (0.30 pF) in the partition's
constraints and an ``sg13g2_buf_16`` as port buffer. On the partition's
placement of ed6d497 the swap took ``sw_req_len[11]`` from 1.749 to
1.203 ns at that load. A port slew limit of 0.25 ns was tried in the same
session and dropped: with the strong buffers, 34 port pins and others
stayed over it after ``repair_design``, since the repair neither resizes
nor splits a port buffer for a port's limit.

A build of 8910ca3 from synthesis on 6 threads (its own folder) gave,
for the partition::

   placed: WNS -0.233 ns (limit -0.371), TNS -0.23 ns, hold WNS -0.246 ns at fast, utilization 53.8%
   clock tree: insertion 2.675 ns, skew 0.680 ns, SRAM lead 0.489 ns; WNS -0.098 ns, TNS -0.10 ns, hold WNS 0.018 ns at fast, 0.063 ns at slow, 314 hold buffers
   global route: overflow 0, antenna nets 0, WNS -0.146 ns, TNS -0.36 ns, hold WNS 0.083 ns at fast, 0.220 ns at slow, insertion 2.920 ns, skew 0.845 ns
   detailed route: 0 violations, 0 antenna nets after 2 repair rounds, 0 corridor shapes on Metal4

and the top placed on that partition's placed abstract at +0.285 ns
(ideal clocks). Timed on each top's placement with the partition's placed
views, the worst path through each partition's ``sw_req_len`` gained
0.23 to 0.32 ns (``u_port0`` 1.065 to 1.298 ns, ``u_port1`` 1.338 to
1.597, ``u_port2`` 1.216 to 1.532, ``u_port3`` 0.968 to 1.152). That
build was in its repair after routing when this record was written; no
top has been routed on it.

0958b5d widens the antenna stage's search for a diode's site to 40 and
80 um where 20 um holds none; on this top's eco database the search at
80 um finds a site 40.7 um from ``place18204/A``. No route has yet run
with it.

Checks after the sign-off
-------------------------

The stricter antenna deck was run on both levels' GDS of this layout by
``make antenna-gds ANTENNA_GDS=build/antenna_gds_early ANTENNA_THREADS=3``
while the top's sign-off ran (partition 750 s, top 2,007 s)::

   antenna-gds: rtr_port.lyrdb: 2 gates over a ratio rule, 2 within 1.10 times a metal limit, 0 failing (0 items of other rules)
   antenna-gds: rtr_top.lyrdb: 16 gates over a ratio rule, 2 within 1.10 times a metal limit, 14 failing (0 items of other rules)

.. list-table:: Failing gates in the top's GDS (each listed at its two gate regions)
   :header-rows: 1

   * - place (um)
     - where
     - worst ratio
   * - (2057.005, 2091.140 and 2093.105)
     - inside ``u_port0``, 5 to 7 um above its lower edge
     - 538.9 on Metal4
   * - (2057.005, 1580.840 and 1582.805)
     - inside ``u_port1``, 5 to 7 um above its lower edge
     - 538.9 on Metal4
   * - (1771.405, 1558.320 and 1559.980), (1780.065, 1550.760 and
       1552.420), (1779.115, 1554.740 and 1556.400)
     - the top's band, below ``u_port1``
     - 457.5, 443.7 and 438.1 on Metal4
   * - (1917.725, 1543.275 and 1545.000)
     - the top's band, below ``u_port1``
     - 352.7 on Metal2
   * - (1883.950, 1066.970 and 1068.595)
     - the top's band, at ``place18204/A`` (``stage_data[209]``, the net
       that the sign-off's antenna check also fails)
     - 270.2 on Metal4

The partition's GDS reads as in ``antenna_gds.rst`` (two gates at 200.1
on Metal3, within 220). Two of the top's failing gates lie inside
partitions, on nets that the top's wires join at the partitions' pins;
which nets the others are on was not traced in this session. None of the
seven is mended.

The top's sign-off then ended::

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL rtr_top (not signed off): 27 passed; failed: antenna, clocks; open: slack; not applicable: frozen, rebuilt, faults, record

``clocks`` failed only on the two pending rows of port skew, under which
nothing fails (port skew 0.266 ns); they are removed. Its figures: setup
-0.018 ns, hold +0.062 ns, clock slew 90 ps, 410.20 mW, drop 9.63 mV,
0 DRC, mutants 26 of 30 (17 of 20 in control logic), coverage 98.56% of
lines and 96.97% of branches, 0.9997 flit a cycle a port and 9 cycles of
transit, as in release 1.7. ``make flat-timing``, which ``make signoff``
runs after the top's sign-off, had not ended when this record was written.
