Static drop of both levels: the analyses reconciled and the top's grid
======================================================================

The release (a922ff1) was read at 3.36 mV in the partition and 17.2 mV in
the top (VDD) by the sign-off, and at 9.19 mV and 28.0 mV by ``make ir``.
Both use OpenROAD's ``analyze_power_grid``. They differed in three inputs,
not in the feed.

.. list-table:: The two analyses at the release
   :header-rows: 1
   :widths: 16 42 42

   * - input
     - sign-off ``ir``
     - ``make ir`` at af28389
   * - feed, partition
     - its supply pins on their highest layer: the twelve TopMetal1 straps
       a rail, whole length
     - the same pins
   * - feed, top
     - the six TopMetal2 taps a rail of ``[power] sources``
     - the same taps (``-vsrc``)
   * - power of each instance
     - its own simulation of the final netlists with the clock trees,
       extracted parasitics, typical corner: partition 86.12 mW, top
       404.73 mW with each partition at its own run's power
     - the synthesized netlists' activity annotated on the final
       netlists, estimated parasitics, typical corner: partition 80.2 mW,
       top 350.5 mW with partitions at 74.2 to 74.5 mW
   * - buffers at the partitions' clock pins
     - 45 uW each
     - 1.64 mW each: the top read the partition's placed abstract, whose
       clock pin carries every register's clock pin
   * - resistances
     - the kit's (tech LEF): Metal1 0.135 ohm/sq, Metal2 to Metal5 0.103,
       Via1 to Via4 20 ohm a cut, TopVia1 4, TopVia2 2.2
     - the database's, which ``set_layer_rc`` of the platform's
       ``setRC.tcl`` had rewritten: Metal1 1.367 ohm/sq, Metal4 0.126,
       Metal5 0.137, Via1 to Via4 2 ohm, TopVia1 0.4
   * - session
     - database only
     - kit LEFs and Liberty loaded before the database

The partition was solved on its release database with the sign-off's own
instance powers (``power/instances.tsv`` of its run), changing one input at
a time:

.. list-table:: Partition, release, sign-off's powers (86.12 mW)
   :header-rows: 1

   * - resistances
     - session
     - VDD
     - VSS
   * - database's
     - LEFs and Liberty
     - 15.2 mV
     - 20.9 mV
   * - kit's
     - LEFs and Liberty
     - 7.83 mV
     - 7.15 mV
   * - kit's
     - Liberty only
     - 6.71 mV
     - 6.97 mV
   * - kit's
     - LEFs only
     - 3.36 mV
     - 2.98 mV
   * - sign-off
     -
     - 3.36 mV
     - 2.98 mV

With Liberty in the session the solver doubled the drop at the same powers
and resistances. The SRAM's Liberty names its supply pins ``VDD``,
``VDDARRAY`` and ``VSS``, its LEF ``VDD!``, ``VDDARRAY!`` and ``VSS!``,
which is the likely cause; it was not traced further. ``flow/ir.tcl`` now
runs in two sessions: the first annotates the activity and writes each
instance's power, the second reads the database alone, sets the tech LEF's
resistances and solves. The top reads the partition's routed Liberty
(``views/``) where it exists.

.. list-table:: Release databases, before and after the reconciliation
   :header-rows: 1

   * - level
     - analysis
     - power
     - VDD
     - VSS
     - worst VDD
     - worst VSS
   * - partition
     - sign-off
     - 86.12 mW
     - 3.36 mV
     - 2.98 mV
     - ``_30553_`` among the worst, (447.6, 468.2)
     - (3122.6, 56.9)
   * - partition
     - ``make ir``, af28389
     - 80.2 mW
     - 7.29 mV
     - 9.19 mV
     - (1721.3, 45.4), corridor
     - ``clkload26`` (1939.9, 41.2), corridor
   * - partition
     - ``make ir``, 0f701c1
     - 80.2 mW
     - 2.96 mV
     - 2.56 mV
     - ``_30553_`` (468.4, 468.6)
     - (456.5, 472.5)
   * - top
     - sign-off
     - 404.73 mW
     - 17.2 mV
     - 11.3 mV
     - ``place18321`` (1947.9, 1070.0)
     - ``FILLER_132_3966`` (1924.1, 1564.9)
   * - top
     - ``make ir``, af28389
     - 350.5 mW
     - 28.0 mV
     - 24.8 mV
     - ``clock_u_port2_buffer`` (1854.2, 1062.6)
     - ``clock_u_port3_buffer`` (1854.2, 1066.3)
   * - top
     - ``make ir``, 0f701c1
     - 353.8 mW
     - 15.6 mV
     - 10.1 mV
     - ``place18321`` (1947.9, 1070.0)
     - ``FILLER_132_3966`` (1924.1, 1564.9)

Both analyses now find the same worst cells. What remains is power: the
flow's activity misses the nets added after synthesis, so ``make ir`` reads
87% of the sign-off's power in the top and 93% in the partition, and its
drops are lower in proportion.

The top's hot spots
-------------------

Two causes add up in the release's top. Every VDD strap sat about 10 mV
above the south bus, directly over it, so all VDD current came from the
north taps: at the partitions' supply pins VDD dropped 5.4 mV at
``u_port0`` and 11.7 mV at ``u_port3``, while VSS dropped 3.7 to 4.6 mV at
all four. The VDD straps ran into the inner buses on TopMetal2, while the
VSS straps stopped short and joined their bus through TopMetal1 and TopVia2,
and only VDD showed the step. Drawing the VDD straps as the VSS straps
removed it (on the top placed at 0a77407, VDD 12.1 to 6.5 mV). Extra
TopVia2 and TopMetal1 under the overlap alone did not. The metal was joined
in both forms, so the step is the solver's, but the sign-off uses the same
solver.

The other cause is the corridor's column. The partitions draw no strap
over their corridor, and the band had none of its own there, so the cells
of that column (the allocator, the crossbar's middle, and the buffers at
the partitions' clock pins and switch ports along the band's edges) drew
their current along the band's Metal5 from the partition straps 180 um
away. The mesh's pattern also left the band's outer rows 47 um from the
nearest Metal5 strap of VDD at the south edge and of VSS at the north edge,
which is where the sign-off put the worst cell of each rail.

``flow/pdn.tcl`` now draws:

- two pairs of 20 um straps over the corridor's column, on TopMetal2 from
  bus to bus and on TopMetal1 in the band, joined by TopVia2 and to the
  band's Metal5 by TopVia1;
- a 3.2 um Metal5 pair inside each long edge of the band;
- every TopMetal2 strap ending 2.5 um short of the inner bus, with
  TopMetal1 and TopVia2 to its own bus, VDD and VSS alike.

TopMetal2 across the die is now 244 um a rail (204 um before).

Tracks
~~~~~~

Counted on the grid's database over the band (a track is taken where a
supply shape, widened by the layer's spacing and half its width, touches
it):

.. list-table::
   :header-rows: 1

   * - layer
     - corridor's column, before
     - after
     - whole band width, added
   * - Metal2 (vertical)
     - 53 of 666
     - 53
     - 0
   * - Metal3 (horizontal)
     - 137 of 1,224
     - 137
     - 0
   * - Metal4 (vertical)
     - 64 of 666
     - 64
     - 0
   * - Metal5 (horizontal)
     - 100 of 1,224
     - 136
     - 36 (9 a strap)

The TopMetal1 and TopMetal2 straps take no signal track. ``pdngen`` joins
the band's TopMetal1 to Metal5 only, where the mesh already lands, so no
new via stack crosses Metal2 to Metal4, where the partitions' wires and
the crossbar's buses enter the band. The edge pairs take 36 of the band's
1,224 Metal5 tracks at every vertical cut, against the 1,600 nets that
cross the band's middle (``doc/specification.rst``, band height).

Flow run
~~~~~~~~

``make -o views-port -o gds-port -o finish-port -o route-port -o grt-port
-o cts-port -o place-port -o abstract-port grt-top`` at d745d1a, on four
cores, with the release's partition and the top's synthesis and floorplan
of 0a77407:

::

   placed: WNS 0.134 ns (limit -0.371), TNS 0.00 ns, hold WNS 0.115 ns at fast, utilization 82.2%
   clock tree: insertion 4.138 ns, skew 1.063 ns, partition pins 1.322 to 1.455 ns with 1.742 ns inside, ...
     WNS -0.849 ns, TNS -139.48 ns, hold WNS -0.012 ns at fast, 0.313 ns at slow
   routed globally: overflow 0, WNS -1.958 ns, TNS -654.55 ns, hold WNS 0.034 ns at fast
   global route: overflow 0, antenna nets 134, WNS -1.414 ns, TNS -273.10 ns, hold WNS 0.032 ns at fast, 0.306 ns at slow

As at 0a77407, the first global route needed its extra iterations to reach
0 overflow. The same command at 76bfd4a, whose change touches only TopMetal1 in
the margins, reran the grid and every stage after it and printed the same
four lines.

.. list-table:: Top, old grid (0a77407) and new grid
   :header-rows: 1

   * - figure
     - 0a77407
     - new grid
   * - placed WNS
     - +0.069 ns
     - +0.134 ns
   * - global route overflow
     - 0
     - 0
   * - global route WNS, TNS
     - -1.644 ns, -309.66 ns
     - -1.414 ns, -273.10 ns
   * - hold at global route, fast
     - +0.030 ns
     - +0.032 ns
   * - Metal5 resources at global route
     - 676,358 derated
     - 661,275 (2.2% fewer; Metal2 to Metal4 unchanged)
   * - ``make ir`` VDD, VSS (flow's power)
     - 12.1 mV, 6.9 mV (339.6 mW)
     - 6.42 mV, 6.90 mV (352.3 mW, clock tree built)
   * - worst place
     - corridor's column, band's south edge
     - the band west of its center: ``place18265`` (871.7, 1212.9), ``clkbuf_leaf_20_clock_registers`` (879.6, 1210.0)

76bfd4a keeps the corridor straps' margin TopMetal1 1.64 um off the
partitions' obstruction. It changes no routing layer, and on the placement
above it gives VDD 5.41 mV and VSS 6.00 mV (5.40 and 5.99 mV at d745d1a).

Maps
----

Partition before and after the reconciliation, on one scale of 10 mV
(``make ir`` at af28389 and at 0f701c1, release database; the partition's
grid is unchanged):

.. figure:: rtr_port_ir_map_release_before.png

   ``rtr_port``, release, the flow's resistances.

.. figure:: rtr_port_ir_map_release_after.png

   ``rtr_port``, release, the kit's resistances, as the sign-off.

Top before and after the grid change, on one scale of 18 mV (``make ir`` at
0f701c1):

.. figure:: rtr_top_ir_map_release.png

   ``rtr_top``, release database, grid of a922ff1. The VDD straps are at
   about 10 mV right above the south bus.

.. figure:: rtr_top_ir_map_grid.png

   ``rtr_top``, the new grid, global route of the run above.

The maps were drawn with ``scripts/ir_map.py --scale-mv`` from the heat maps
that ``make ir`` dumps.

Routed and signed-off figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ... route-top finish-top gds-top`` at 76bfd4a on the same placement::

   detailed route: 0 violations, 1 antenna nets after 3 repair rounds, 0 signal shapes above Metal5
   final: WNS -1.723 ns, TNS -318.97 ns, hold WNS 0.029 ns at fast, 0.151 ns at slow, insertion 3.919 ns,
     skew 2.831 ns (extracted), 1 antenna nets

The sign-off's ``ir`` was run alone on both routed tops, the copy of
0a77407 with the old grid and the new one. Without a full partition run
beside it, it counts the partitions at 0 mW, so it solves the top's own
cells only (``power_mw`` 59.43 and 59.44). That is not the limit's load,
but it compares the two grids with the sign-off's own solver, power and
feed:

.. list-table:: Sign-off ``ir``, top's own cells only
   :header-rows: 1

   * - routed top
     - VDD
     - VSS
   * - 0a77407, old grid
     - 8.05 mV at ``place17874`` (1950.31, 1069.46)
     - 7.83 mV at ``wire19525`` (1943.96, 1572.18)
   * - 76bfd4a, new grid
     - 4.87 mV at ``place17982`` (1980.07, 1568.42)
     - 4.68 mV at ``wire19627`` (1935.80, 1572.78)

The same run passed ``routing`` (6 of 6 items) on the new grid. The
partition's ``--only power`` run on the release partition gave 86.124 mW,
as at the release.

Not run
-------

The sign-off's ``ir`` at the full load of the new grid needs a full
partition run beside the top's, which was not made. The figures at full
load are ``make ir``'s, at the flow's power. On the routed new grid the sign-off's ``grid`` passed (7 of 7 items),
``antenna`` found the router's one remaining net (``flits[63]`` on Metal4,
ratio 424.64, as at 0a77407), and ``lvs`` passed 10 of 11 items, the
eleventh needing a signed-off partition. Its ``drc`` did not finish in
this pass. Current density,
the partition's own grid and the flow's activity (which stays 13% low in
the top) were not changed.

Release 1.0
-----------

``make ir`` ran on the final databases of release 1.0 (``make signoff`` at
514a811, with this grid) and the maps were drawn again from its reports on
the same scales as the maps above (10 mV for the partition, 18 mV for the
top): `rtr_port_ir_map_release_1_0.png <rtr_port_ir_map_release_1_0.png>`_
and `rtr_top_ir_map_release_1_0.png <rtr_top_ir_map_release_1_0.png>`_.

.. list-table:: ``make ir``, release 1.0, the flow's own power
   :header-rows: 1

   * - level
     - power
     - VDD
     - VSS
     - worst
   * - ``rtr_port``
     - 79.4 mW
     - 2.85 mV
     - 2.53 mV
     - ``FILLER_94_0`` at (5.0, 362.9) um
   * - ``rtr_top``
     - 350.7 mW with the partitions
     - 7.62 mV
     - 7.60 mV
     - ``place17713`` at (1907.6, 1576.0) um, at the band's north edge under
       the corridor straps

The top's worst point moved from the band's south edge under the corridor
(17.2 mV in the sign-off at a922ff1) to its north edge, at 7.62 mV against
12 mV. The release's own sign-off measured no drop, since the partition's
re-derived outline had moved the buses off the configured taps. The maps
use the flow's power, not 1.25 times the power virus's; scaled to the
sign-off's 401.31 mW the top's worst point would read about 8.7 mV, an
estimate that assumes the drop grows with the power.

At 1.25 times the power virus
-----------------------------

The IR limit is stated at 1.25 times the power virus's power, and
``make ir-virus`` solves both final levels at that load. Each level's power
comes from its final netlist with the virus's activity (the file that
``make virus-activity`` writes from the same netlists) and its typical
extracted parasitics, as in ``make virus-report``. ``flow/ir.tcl`` then
multiplies every instance's and every partition's power by 1.25
(``IR_POWER_SCALE`` does the same for ``make ir``, where it defaults to 1).
Feed, resistances and solver are those of ``make ir`` above. Drop grows
with the load, so the limits of 7.2 mV in the partition and 12 mV in the
top, which hold at the virus power, are 9.0 mV and 15 mV at this load.

.. list-table:: Layouts
   :header-rows: 1
   :widths: 18 46 36

   * - layout
     - databases
     - activity
   * - release (a922ff1), before
     - final databases, netlists and typical SPEF of both levels and the
       partition's routed views, from the release's ``make signoff``. These
       are the databases of the earlier maps of the release, with the top's
       grid before the fixes.
     - ``make virus-activity`` on the release's final netlists, bench of
       6ab167a: ``BENCH PASS``, ``port_flits_per_cycle`` 0.9997, the same
       window of cycles 1,358 to 4,158
   * - release 1.0 (514a811), after
     - the same files of release 1.0
     - release 1.0's own virus activity (393.70 mW in ``make virus-report``)

.. list-table:: Static drop at 1.25 times the power virus (``make ir-virus``)
   :header-rows: 1
   :widths: 10 12 13 13 9 9 34

   * - level
     - layout
     - power solved
     - virus power
     - VDD
     - VSS
     - worst place
   * - partition
     - a922ff1
     - 106.0 mW
     - 84.8 mW (``u_port2``)
     - 4.08 mV
     - 3.61 mV
     - VDD ``_30553_`` (468.4, 468.6), north edge over the input buffer's
       stack; VSS ``hold8002`` (3122.6, 56.9), south edge by the retry
       buffer's stack
   * - partition
     - release 1.0
     - 104.6 mW
     - 83.7 mW (``u_port0``)
     - 3.65 mV
     - 3.36 mV
     - VDD ``FILLER_94_0`` (5.0, 362.9), west edge; VSS
       ``FILLER_119_1196`` (579.1, 457.4), north edge over the input
       buffer's stack
   * - top
     - a922ff1
     - 497.4 mW
     - 397.9 mW
     - 21.2 mV
     - 13.5 mV
     - VDD ``place18321`` (1947.9, 1070.0), the corridor's column at the
       band's south edge; VSS ``FILLER_133_3964`` (1923.1, 1564.9), the
       same column at the north edge
   * - top
     - release 1.0
     - 492.1 mW
     - 393.7 mW
     - 10.1 mV
     - 10.2 mV
     - ``place17713`` (1907.6, 1576.0) and ``FILLER_134_3984`` (1933.0,
       1580.0), the band's north edge under the corridor straps

The partition's virus power is that of the copy that draws most, whose
activity the partition's run annotates. Coordinates are in um.

The top before the grid fixes exceeds its limit. On VDD it reads 21.2 mV
against 15 mV at this load, and it would exceed 12 mV even at the virus
power (17.0 mV). On VSS it reads 13.5 mV, within 15 mV but over 12 mV. At
its partitions' supply pins VDD dropped 7.5 mV (``u_port0``) to 16.2 mV
(``u_port3``), all current coming from the north taps as described above.
Release 1.0 meets both limits at both levels: the top reads 10.2 mV, below
12 mV even at 1.25 times the load, and the partition 3.65 mV against 9.0 mV.
Added to the top's drop at the partitions' pins (VDD 3.9 to 5.0 mV, VSS 4.8
to 5.9 mV), the worst partition cell of release 1.0 sees at most 8.6 mV on
VDD and 9.3 mV on VSS, against 2% (24 mV) for both levels together. Neither
partition map comes near its limit.

::

   rtr_port a922ff1:   static drop: worst 4.08 mV against 9.00 mV (0.75% of the supply) at 1.25 times the power
   rtr_top a922ff1:    static drop: worst 21.20 mV against 15.00 mV (1.25% of the supply) at 1.25 times the power
   rtr_port 1.0:       static drop: worst 3.65 mV against 9.00 mV (0.75% of the supply) at 1.25 times the power
   rtr_top 1.0:        static drop: worst 10.20 mV against 15.00 mV (1.25% of the supply) at 1.25 times the power

Both maps of a level share one colour scale, 5 mV for the partition and
25 mV for the top, so that the worst of each pair (4.08 mV and 21.2 mV)
fits. The captions give the power solved and the limit at that power.

.. figure:: rtr_port_ir_1p25_virus_a922ff1.png

   ``rtr_port``, release a922ff1, 1.25 times the virus (106.0 mW).

.. figure:: rtr_port_ir_1p25_virus_release_1_0.png

   ``rtr_port``, release 1.0, 1.25 times the virus (104.6 mW).

.. figure:: rtr_top_ir_1p25_virus_a922ff1.png

   ``rtr_top``, release a922ff1, grid before the fixes, 1.25 times the
   virus (497.4 mW).

.. figure:: rtr_top_ir_1p25_virus_release_1_0.png

   ``rtr_top``, release 1.0, 1.25 times the virus (492.1 mW).

Release 1.1
~~~~~~~~~~~

Release 1.1 (the top of ``make signoff`` at 8316989, with TopMetal1 pairs in
the side margins) was solved the same way on its own final files and power
virus activity, in its build folder, with ``make ir-virus
IR_VIRUS_LABEL="(release 1.1, 1.25 x power virus)"``:

::

   rtr_port 1.1:  105.4 mW (1.25 x 84.3 mW), VDD 3.40 mV at sw_rd_data[51] (820.4, 45.9), VSS 3.53 mV at clkbuf_5_29_0_clk_regs (3115.0, 57.1)
   rtr_top 1.1:   496.0 mW (1.25 x 396.8 mW), VDD 9.34 mV at place18444 (1912.4, 1538.2), VSS 10.04 mV at place18462 (1962.4, 1073.2)

Both meet their limits at this load (9.0 and 15 mV) and at the virus power
(7.2 and 12 mV). The top's worst cells are again at the band's edges under
the corridor's column; the side margins, which read 24.7 mV in the
sign-off of 897b549 when their supply was a Metal4 pair fed from one end,
stay below 5 mV. The maps use the same colour scales as above.

.. figure:: rtr_port_ir_1p25_virus_release_1_1.png

   ``rtr_port``, release 1.1, 1.25 times the virus (105.4 mW).

.. figure:: rtr_top_ir_1p25_virus_release_1_1.png

   ``rtr_top``, release 1.1, 1.25 times the virus (496.0 mW).

Release 1.2
~~~~~~~~~~~

Release 1.2 (``make signoff`` at d957751) was solved the same way on its
own final files and power virus activity, in its build folder, with ``make
ir-virus`` and then ``make ir-virus IR_VIRUS_LABEL=" (release 1.2, 1.25 x
power virus)"``, which only drew the maps again:

::

   rtr_port 1.2:  105.5 mW, VDD 3.42 mV at sw_rd_data[51] (820.4, 45.9), VSS 3.52 mV at clkload32 (3115.0, 56.3)
   rtr_top 1.2:   497.4 mW (1.25 x 397.9 mW), VDD 10.31 mV at wire19619 (1945.4, 1569.2), VSS 10.05 mV at wire19622 (1960.8, 1572.8)

Both meet their limits at this load (9.0 and 15 mV). The top's worst cells
are at the band's north edge under the corridor's column, as in release
1.1.

.. figure:: rtr_port_ir_1p25_virus_release_1_2.png

   ``rtr_port``, release 1.2, 1.25 times the virus (105.5 mW).

.. figure:: rtr_top_ir_1p25_virus_release_1_2.png

   ``rtr_top``, release 1.2, 1.25 times the virus (497.4 mW).

Release 1.3
~~~~~~~~~~~

Release 1.3 (``make signoff`` at fcecbfb) was solved the same way in its
build folder after the release run, with ``make ir-virus`` and then ``make
ir-virus IR_VIRUS_LABEL=" (release 1.3, 1.25 x power virus)"``:

::

   rtr_port 1.3:  105.5 mW, VDD 3.42 mV at sw_rd_data[51] (820.4, 45.9), VSS 3.52 mV at clkload32 (3115.0, 56.3)
   rtr_top 1.3:   495.5 mW (1.25 x 396.4 mW), VDD 10.50 mV at FILLER_390_3979 (1911.4, 1568.7), VSS 10.10 mV at place17946 (1567.4, 1564.6)

The partition is that of release 1.2 and reads the same. The top, placed
again, meets its limit of 15 mV with its worst cells at the band's north
edge, on VDD under the corridor's column as before and on VSS further
west (x = 1,567 um).

.. figure:: rtr_port_ir_1p25_virus_release_1_3.png

   ``rtr_port``, release 1.3, 1.25 times the virus (105.5 mW).

.. figure:: rtr_top_ir_1p25_virus_release_1_3.png

   ``rtr_top``, release 1.3, 1.25 times the virus (495.5 mW).

Release 1.4
~~~~~~~~~~~

Release 1.4 (``make signoff`` at 5e030a2) was solved the same way in its
build folder after the release run, with ``make ir-virus`` and then ``make
ir-virus IR_VIRUS_LABEL=" (release 1.4, 1.25 x power virus)"``:

::

   rtr_port 1.4:  105.5 mW, VDD 3.42 mV at sw_rd_data[51] (820.4, 45.9), VSS 3.52 mV at clkload32 (3115.0, 56.3)
   rtr_top 1.4:   495.6 mW (1.25 x 396.5 mW), VDD 9.85 mV at ANTENNA_13 (1942.8, 1568.7), VSS 9.97 mV at wire19333 (1936.8, 1565.2)

The partition is that of release 1.2 and reads the same. The top keeps the
placement and grid of release 1.3, and its worst points on both rails are
now at the band's north edge under the corridors' column.

.. figure:: rtr_port_ir_1p25_virus_release_1_4.png

   ``rtr_port``, release 1.4, 1.25 times the virus (105.5 mW).

.. figure:: rtr_top_ir_1p25_virus_release_1_4.png

   ``rtr_top``, release 1.4, 1.25 times the virus (495.6 mW).

Release 1.5
~~~~~~~~~~~

Release 1.5 (``make signoff`` at f7164ce) was solved the same way in its
build folder after the release run, with ``make ir-virus`` and then ``make
ir-virus IR_VIRUS_LABEL=" (release 1.5, 1.25 x power virus)"``, from the
Makefile of f7164ce:

::

   rtr_port 1.5:  105.9 mW (1.25 x 84.7 mW), VDD 3.51 mV at FILLER_7_1860 (897.8, 30.2), VSS 3.52 mV at clkload32 (3115.0, 56.3)
   rtr_top 1.5:   497.0 mW (1.25 x 397.6 mW), VDD 9.57 mV at wire19147 (1936.8, 1569.2), VSS 10.37 mV at place17946 (1567.4, 1564.6)

Placement and grid are those of release 1.4. The worst points lie at the
band's north edge, under the corridors' column on VDD and 370 um west of
it on VSS, within the 15 mV limit.

.. figure:: rtr_port_ir_1p25_virus_release_1_5.png

   ``rtr_port``, release 1.5, 1.25 times the virus (105.9 mW).

.. figure:: rtr_top_ir_1p25_virus_release_1_5.png

   ``rtr_top``, release 1.5, 1.25 times the virus (497.0 mW).

Release 1.6
~~~~~~~~~~~

Release 1.6 (``make signoff`` at 5119906) was solved the same way in its
build folder after the release run, with ``make ir-virus
IR_VIRUS_LABEL=" (release 1.6, 1.25 x power virus)"`` from the Makefile of
5119906:

::

   rtr_port 1.6:  105.9 mW (1.25 x 84.7 mW), VDD 3.51 mV at FILLER_7_1860 (897.8, 30.2), VSS 3.52 mV at clkload32 (3115.0, 56.3)
   rtr_top 1.6:   497.1 mW (1.25 x 397.7 mW), VDD 9.79 mV at place17998 (1941.2, 1569.0), VSS 10.33 mV at place17946 (1567.4, 1564.6)

Placement and grid are those of release 1.4; only the repairs after
routing changed. The worst points lie where release 1.5's did, within the
15 mV limit.

.. figure:: rtr_port_ir_1p25_virus_release_1_6.png

   ``rtr_port``, release 1.6, 1.25 times the virus (105.9 mW).

.. figure:: rtr_top_ir_1p25_virus_release_1_6.png

   ``rtr_top``, release 1.6, 1.25 times the virus (497.1 mW).

Runs
~~~~

All four maps come from copies of the two releases' files in one build
folder, on four threads:

::

   make -o finish-port -o finish-top virus-activity VIRUS=build/before/virus VIRUS_JOBS=4 \
     VIRUS_PORT_NETLIST=build/before/rtr_port/final.v VIRUS_TOP_NETLIST=build/before/rtr_top/final.v
   make ir-virus IR_VIRUS=build/before/ir_virus IR_VIRUS_LABEL=", release a922ff1" \
     IR_VIRUS_PORT_DB=build/before/rtr_port/final.odb IR_VIRUS_TOP_DB=build/before/rtr_top/final.odb \
     VIRUS_PORT_NETLIST=build/before/rtr_port/final.v VIRUS_TOP_NETLIST=build/before/rtr_top/final.v \
     IR_VIRUS_PORT_SPEF=build/before/rtr_port/final_typ.spef IR_VIRUS_TOP_SPEF=build/before/rtr_top/final_typ.spef \
     IR_VIRUS_PORT_VIEWS=build/before/rtr_port/views VIRUS_ACTIVITY=build/before/virus/workload.saif

and the same ``make ir-virus`` on ``build/after`` with release 1.0's files
and its ``workload.saif``. The activity ran at 6ab167a and ``ir-virus`` at
e46691e. The maps were drawn again with the scales above, which fa12204
makes the defaults, while both levels' stages reported their inputs
unchanged. A run took about five
minutes a layout (solver 56 to 80 s a level, at most 1.03 GB).

``ir-virus`` was seen to fail on a missing activity file, on an empty one,
and (``flow/ir.tcl`` alone) on an activity that annotates no net::

   make: *** No rule to make target 'build/fail/workload.saif', needed by 'ir-virus'.  Stop.
   u_port0: 124.00 mW (internal 75.70, switching 48.20, leakage 0.010), 0 nets annotated of 0 in the workload
   [ERROR FLW-0061] none of net5917 is in the activity file
   [ERROR FLW-0077] no net of the database is in build/fail/empty.saif under power_dump/bench/dut

The second shows the default activity's 124 mW that an unannotated run
would have solved.

Not run
~~~~~~~

The sign-off's own ``ir`` at this load was not run on either layout.
``make ir`` itself was not run again after the power scale was added. Its
two steps of ``flow/ir.tcl`` at the default scale of 1, run by hand on
release 1.0's final databases with the release's ``make ir`` activity and
power files, gave its figures again: 79.4 mW and 2.85 mV in the partition,
350.7 mW and 7.62 mV in the top. The release's virus power (397.9 mW)
comes from the bench of 6ab167a on its netlists, not from the sign-off's
simulation, which read 404.73 mW. Current density was not checked.
