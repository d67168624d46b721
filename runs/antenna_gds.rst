Antennas in the GDS, and slew and capacitance after the last route
===================================================================

``make signoff`` at 8acbe8b, on a clean checkout, failed on two faults that
the flow's own checks did not show:

- The top's electrical check at the slow corner, in each mode:
  ``_37036_/Y`` (an ``sg13g2_inv_1`` that drives a select of the read-data
  multiplexer) at 304.4 fF against 300 fF.
- In the partition's GDS, read with the metal and gates inside the SRAMs by
  the kit's antenna deck made stricter (a diode or a driver counts for a
  layer only when the metal up to that layer joins it to the gate), the net
  ``net6718`` to ``u_retry_hi.u_macro/B_BIST_ADDR[5]`` at a ratio of 234 on
  Metal3 against 200. ``check_antennas`` reads neither the SRAM's own wire
  behind its pin nor the layer at which a driver joins, and the rows end
  at the SRAMs' keep-out of 40 um, so each SRAM input hangs on at least
  that much wire.

What the flow does now
----------------------

- The partition's global-route stage (``flow/route.tcl``) puts a diode
  (``sg13g2_antennanp``) in the nearest row under each SRAM input that logic
  drives (440; inputs tied by a tie cell left out) and beside each gate that
  an SRAM output drives (184), with the diodes beside the partition's
  inputs (251), and legalises them before the global route (055cd13).
- The antenna stage (``flow/antenna.tcl``) first extracts the eco's routed
  database and reads the slow corner with its wire capacitance raised by
  10%; the driver of each net with a pin over its slew or capacitance
  limit goes one drive strength up, and the resized cells are placed and
  routed again, in up to two rounds (2d95cdb, d71a5cd). A cell with no
  stronger size is left with a warning (FLW-0111).
- ``make antenna-gds`` makes the kit's antenna deck stricter at run time
  (the sed lines in the Makefile, on a copy in the build folder), runs it on
  both levels' final GDS side by side, and judges the reports with
  ``scripts/antenna_gds.py``: a metal ratio up to 1.1 times the limit (220
  against 200) stands, as the sign-off command's notes on closing allow for
  this reading; anything else over a rule fails, as does a report that is
  missing, cut short or unread. ``make signoff`` runs it with its checks on
  the final databases.
- ``make antenna-gds-case`` (a CI step) writes two small layouts
  (``scripts/antenna_case.py``): the check fails on a gate at 238.8 beside
  one at 215.8 on Metal3 and passes on the second alone. Its first CI run
  (at 2d95cdb) failed, since klayout wrote a relative report path from the
  layout's folder; 7f75fe5 gives absolute paths and the step passed.

The partition, built again
--------------------------

``make views-port`` in a clean clone beside the checkout, on 8 threads,
from synthesis, with the partition's flow files of d71a5cd (its finish stage
as before 405cc64, which only corrects a figure of its summary line)::

   placed: WNS 0.295 ns (limit -0.371), TNS 0.00 ns, hold WNS -0.246 ns at fast, utilization 53.4%
   clock tree: insertion 2.703 ns, skew 0.505 ns, SRAM lead 0.577 ns; WNS 0.033 ns, TNS 0.00 ns, hold WNS 0.033 ns at fast, 0.064 ns at slow, 322 hold buffers
   input diodes: 251
   SRAM diodes: 440 beside inputs, 184 beside gates that an output drives
   global route: overflow 0, antenna nets 0, WNS -0.190 ns, TNS -0.27 ns, hold WNS -0.071 ns at fast, 0.161 ns at slow, insertion 3.024 ns, skew 0.743 ns
   detailed route: 0 violations, 0 antenna nets after 3 repair rounds, 0 corridor shapes on Metal4
   eco_1 extracted: WNS -0.246 ns, TNS -1.17 ns, hold WNS -0.018 ns at fast, -0.037 ns at slow, 16 slew or capacitance violators
   eco_1: 246 cells added, 241 resized
   eco extracted: WNS -0.307 ns, TNS -0.31 ns, hold WNS 0.041 ns at fast, 0.116 ns at slow, 0 slew or capacitance violators
   eco: 172 cells added, 37 resized
   eco route: 0 violations, 0 antenna nets after 2 repair rounds
   drv: 0 pins over their limits with 10.0% more wire capacitance, 0 drivers resized in 0 rounds, 0 pins left
   antenna: 0 antenna nets after the eco route, 0 diodes beside their gates in 0 rounds, 0 antenna nets and 0 violations left
   final: WNS 0.148 ns, TNS 0.00 ns, hold WNS 0.081 ns at fast, 0.252 ns at slow, insertion 2.647 ns, skew 0.559 ns (extracted), 0 antenna nets, 18 slew or capacitance pins over their limits

The 18 pins of the last line are fanout misses (antenna diodes among the
loads, which the sign-off counts as capacitance only); that line counted
the fanout section too, and 405cc64 counts slew and capacitance alone; the
finish stage run again with it on the same database printed::

   final: WNS 0.148 ns, TNS 0.00 ns, hold WNS 0.081 ns at fast, 0.252 ns at slow, insertion 2.647 ns, skew 0.559 ns (extracted), 0 antenna nets, 0 slew or capacitance pins over their limits

The sign-off run below read the GDS streamed before that finish stage.
Release 1.7's partition gave +0.058 ns and +0.094 ns. The stages took 82
minutes for the detailed route and 82 and 115 minutes for the two eco
rounds.

.. image:: rtr_port_route_sram_diodes.png

The partition of this build, drawn from its final DEF by
``scripts/layout_png.py`` (the two SRAM stacks at the ends, the corridor
in the middle).

The stricter deck on this partition's ``final.gds`` (4 threads, 670 s)::

   stands: gate at (524.420, 50.210) in rtr_port: over from Metal3 (200.1 against 200), worst 200.1 on Metal3
   stands: gate at (524.420, 51.760) in rtr_port: over from Metal3 (200.1 against 200), worst 200.1 on Metal3
   antenna-gds: build/antenna_gds/rtr_port.lyrdb: 2 gates over a ratio rule, 2 within 1.10 times a metal limit, 0 failing (0 items of other rules)

``signoff run signoff/rtr_port.toml -j 6 --record`` on this build::

   SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=86.419 period_ns=7.41 setup_slack_ns=0.16369 hold_slack_ns=0.072736 timed_endpoints=35226 ...

Its antenna check (``check_antennas``, 1 of 1 items) passed, as it did
on 8acbe8b's GDS. The figures went to the clone's ``runs/signoff.csv``,
which is not taken into the project's, whose rows stay those of release
1.7.

A trial of the antenna stage on a copy of this partition's detailed route
(before its eco rounds, 4 threads) stopped first on FLW-0110, since the
report prints a register's brackets plain where the database escapes
them; with d71a5cd it resized 21 drivers (most ``sg13g2_sdfrbpq_1`` to
``_2``) and left four, whose cells (``sg13g2_o21ai_1``, ``sg13g2_nand3_1``,
``sg13g2_nand4_1``) come in no stronger size, with FLW-0111. Its detailed route then stopped on
DRT-1010 (34 wires of the routed database that the router could not read
back, such as a non-orthogonal Metal2 wire on ``net8245``), as the eco
rounds' note in ``flow/eco.tcl`` records for that database. The stage now
destroys every wire before that route and routes along the global route's
guides, as the eco rounds do. The partition's own stage had nothing to
resize; the top's stage at ed6d497 resized one driver and its route ran
with 0 violations (``layout_ed6d497.rst``).

Not done
--------

- The top was not built in this run. It was built with these changes at
  ed6d497 (``layout_ed6d497.rst``): its electrical check passes there, and
  the stricter deck's reading of its GDS is recorded there.
- A buffer after a driver with no stronger size was tried in the trial
  above and stopped the stage on the placement check (DPL-0033, four cells
  off the site grid); it was taken out, so such a driver stays over its
  limit with a warning.
