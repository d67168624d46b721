First full pass: make signoff
=============================

``make signoff`` ran on a clean clone of commit a922ff1, with ``build/``
linked to an empty folder, 8 threads for OpenROAD and ``signoff run -j 8``.
It started at 23:24 and the two sign-off runs ended at 01:35. The clone lay
outside the project's usual parent folder, so ``signoff``'s lock check found
no lock to compare and reads N/A in both runs. Before the top's sign-off
began, the clone was moved to commit c502921, which changes only
``signoff/rtr_top.toml`` (the allowed constant and unread APB bits), the
top's hand-off views and documents, so the top's sign-off read that
configuration. The stage lines of the flow::

   placed: WNS 0.271 ns (limit -0.371), TNS 0.00 ns, hold WNS -0.245 ns at fast, utilization 53.3%
   clock tree: insertion 2.552 ns, skew 0.612 ns, SRAM lead 0.623 ns; WNS 0.021 ns, TNS 0.00 ns, hold WNS 0.042 ns at fast, 0.036 ns at slow, 309 hold buffers
   global route: overflow 0, antenna nets 0, WNS -0.389 ns, TNS -3.54 ns, hold WNS 0.096 ns at fast, 0.124 ns at slow, insertion 2.737 ns, skew 0.662 ns
   detailed route: 0 violations, 0 antenna nets after 1 repair rounds, 0 corridor shapes on Metal4
   final: WNS -0.709 ns, TNS -4.33 ns, hold WNS -0.027 ns at fast, -0.054 ns at slow, insertion 2.512 ns, skew 0.711 ns (extracted), 0 antenna nets
   stream: build/rtr_port/final.gds with 238 cells, 0 errors

   placed: WNS 0.144 ns (limit -0.371), TNS 0.00 ns, hold WNS 0.131 ns at fast, utilization 82.3%
   clock tree: insertion 4.057 ns, skew 0.983 ns, partition pins 1.319 to 1.452 ns with 1.742 ns inside, balance 0.240 ns over 1 delay buffers; WNS -0.882 ns, TNS -149.25 ns, hold WNS -0.007 ns at fast, 0.151 ns at slow
   global route: overflow 0, antenna nets 152, WNS -1.468 ns, TNS -278.30 ns, hold WNS 0.039 ns at fast, 0.252 ns at slow
   detailed route: 0 violations, 0 antenna nets after 3 repair rounds, 0 signal shapes above Metal5
   final: WNS -1.418 ns, TNS -206.65 ns, hold WNS 0.019 ns at fast, 0.125 ns at slow, insertion 3.913 ns, skew 2.946 ns (extracted), 0 antenna nets
   stream: build/rtr_top/final.gds with 262 cells, 0 errors

The top's placement utilization counts the partitions; its own cells fill
about a quarter of the band. The top's global-route and final slack include
the capacitance scale of 1.3 at global route only.

.. list-table:: Stage times (s), 8 threads
   :header-rows: 1

   * - level
     - synthesis
     - placement
     - tree
     - global route
     - detailed route
     - finish
   * - ``rtr_port``
     - 31
     - 77
     - 38
     - 282
     - 1,367
     - 57
   * - ``rtr_top``
     - 32
     - 476 (4 threads)
     - 129
     - 268
     - 1,217
     - 79

Sign-off
--------

::

   SIGNOFF FAIL rtr_port (not signed off): 24 passed; failed: record; open: mutants, slack, electrical; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL rtr_top (not signed off): 23 passed; failed: crossings, macros, ir, slack, electrical, levels, record; not applicable: lock, frozen, rebuilt, faults

Both levels passed drc (the top's took 2,504 s), lvs, routing, antenna,
grid, equivalence, gate-level simulation, power, corners, clocks,
constraints and bench. The partition's open items are in
``signoff/pending``. Its record check failed because its power (86.12 mW)
and wire length (2.81 m) moved from the figures recorded on the older
outline. The top's fails, each with the tool's own words:

.. list-table::
   :header-rows: 1

   * - check
     - the tool's line
     - cause, and what followed
   * - crossings
     - ``u_apb.core_alive (pclk) to u_apb.u_alive_echo.sync_stage1 (clk)``
       has no entry; ``stage 1 of 2 (u_apb_reset_sync.sync_stage1) ...
       feeds apb_reset_sync, scan_out[20]``
     - the APB scan chain ended on the reset synchronizer's first stage.
       Listed and moved at 0a77407
   * - macros
     - ``1 differences from the LEF that the layout was made with: the
       obstructions on Metal5``
     - the top is built on the abstract's copy without Metal5; the
       configuration names that copy from 0a77407
   * - ir
     - ``drop/VDD: 1.4351 % (at most 1), 17.2 mV at place18321 (1947.91,
       1070.02)``
     - the band's mesh under the allocator and crossbar; open
   * - slack
     - ``setup/func/slow_1p08V_125C: -1.4182 ns ... u_port3/sw_req_len[9]
       to u_alloc.g_input_lane[1].g_lane[0].left[2] ...; 254 of 7828
       endpoints miss, by 206.7 ns in all``
     - the allocator's one-cycle decision behind the partitions' request
       outputs; open. Hold passed (+0.048 ns)
   * - electrical
     - ``fanout ... clkbuf_0_pclk/X 16 (at most 8)``; ``port_buffers: 1127
       ports meet logic with no buffer or pad between``
     - the clock roots are split from 0a77407; the port buffers are open
       (design review row 24)
   * - levels
     - ``rtr_port: .../rtr_port/report.json says FAIL``
     - follows the partition's record
   * - record
     - ``runs/signoff.csv has no row for rtr_top``
     - no run with ``--record`` yet

The top's power is 404.73 mW, with each partition at its own run's
86.12 mW, so the top's own cells take about 60 mW. The chip's figure is
above the specification's 320 mW.

The project's own checks
------------------------

Flat timing of both extracted netlists in OpenSTA (``make flat-timing`` on
the sign-off runs' netlists and parasitics)::

   mode   corner parasitics clocks     setup WNS   setup TNS  hold WNS    hold TNS  result
   func   slow  extracted  propagated    -1.515    -245.405    -0.054      -0.425  MISSED
   func   typ   extracted  propagated     1.534       0.000     0.091       0.000  met
   func   fast  extracted  propagated     2.210       0.000    -0.027      -0.236  MISSED
   shift  slow  extracted  propagated    -0.283     -22.812    -0.054      -0.425  MISSED
   shift  typ   extracted  propagated     2.865       0.000     0.090       0.000  met
   shift  fast  extracted  propagated     4.655       0.000    -0.027      -0.236  MISSED
   mbist  slow  extracted  propagated    -1.515    -245.405    -0.054      -0.425  MISSED
   mbist  typ   extracted  propagated     1.534       0.000     0.091       0.000  met
   mbist  fast  extracted  propagated     2.210       0.000    -0.027      -0.236  MISSED

Insertion delay through the hierarchy (``make clock-tree``)::

   level    sinks      count  min (ns)  max (ns) skew (ns) root (ns)  own (ns) plan (ns)
   rtr_top  registers   3366     2.952     3.913     0.961     0.000     3.913       2.0
   u_port0  registers   4930     3.003     3.714     0.711     1.320     2.394       3.0
   u_port0  SRAMs          8     2.750     2.810     0.060
   u_port1  registers   4930     2.872     3.583     0.711     1.239     2.344       3.0
   u_port1  SRAMs          8     2.618     2.678     0.060
   u_port2  registers   4930     2.881     3.592     0.711     1.247     2.344       3.0
   u_port2  SRAMs          8     2.627     2.687     0.060
   u_port3  registers   4930     3.004     3.715     0.711     1.324     2.392       3.0
   u_port3  SRAMs          8     2.751     2.811     0.060
   over the planned share: rtr_top
   clk insertion through the hierarchy 3.913 ns at u_regs.counters[348]$_DFFE_PN0P_/CLK, limit 5.1 ns: met

The top's own registers are balanced to the partitions' registers, so
they sit at 3.9 ns, over the top's planned 2.0 ns; the partitions' clock
pins are at 1.24 to 1.32 ns.

The strict antenna deck (``make antenna-strict``, removed in 92b7713) on both GDS, 533 s for
the partition's::

   rtr_port: antenna: 30 markers, 30 above a ratio of 220   (6 gates at the retry buffer's SRAM, up to 255.7)
   rtr_top:  antenna: 72 markers, 42 above a ratio of 220   (up to 506.6)

Clock-path slew (``make clock-slew``) at every pin of both trees, every
mode and corner, passed against Liberty's limits, since the SDC sets no
``set_max_transition -clock_path``; the worst at the slow corner::

   mode   corner clock level      pins worst (ns)      limit (ns)  over  worst pin
   func   slow  clk   rtr_top    4691      0.222  2.5074/1.0 lib     0  clkbuf_leaf_102_clock_registers/A
   func   slow  clk   rtr_port  38996      0.212  2.5074/1.0 lib     0  u_port0/clkbuf_leaf_0_clk_regs/A
   func   slow  pclk  rtr_top     103      0.388  2.5074/1.0 lib     0  wire19559/A

The gate-level simulations in Icarus on the final netlists::

   scan: 4930 registers in 4 chains, 0 failing                      (rtr_port, SCAN PASS)
   scan: 23148 registers in 21 chains, 1 failing                    (rtr_top, SCAN FAIL)
      20     62   pclk       62  FAIL ends on the synchronizer first stage u_apb_reset_sync.sync_stage1$_DFF_PN0_
   reset: rtr_top, 163 control outputs (431 bits) watched from two cycles into the reset to 200 clk cycles after it   RESET PASS
   mbist: BIST_STATUS 0000000f about 1587 clk cycles after the start   MBIST PASS

The APB chain's end is the crossing fail above. With the fix of 0a77407,
the top was placed and routed again on the same partition and
``make scan-sim`` passed all 21 chains (``u_apb.state_q[4]`` now ends the
APB chain), and a sign-off run of structure, crossings, macros, electrical
and slack passed the first three and the fanout; its setup was -2.168 ns
on 245 endpoints, from a different placement (+0.069 ns placed).

Static drop on the final databases (``make ir``), the top fed only at its
six taps a rail, with the power
virus's activity on the final netlists (total 350.5 mW by this flow's own
power analysis, partitions 74.2 to 74.5 mW each)::

   rtr_port  ir_drop_vdd_mv 7.290  ir_drop_vss_mv 9.190  (budget 7.20)   worst VSS at clkload26 (1939.9, 41.2)
   rtr_top   ir_drop_vdd_mv 28.000 ir_drop_vss_mv 24.800 (budget 12.00)  worst VDD at clock_u_port2_buffer (1854.2, 1062.6)

The maps are ``runs/rtr_port_ir_map_final.png`` and
``runs/rtr_top_ir_map_final.png``, before any hot-spot work. The top's hot
spots sit in the corridor's column at the band's two edges, where the
partitions' clock buffers stand and the band has no strap of its own over
the corridor. The sign-off's own solver, fed at the same taps, gave 17.2 mV
at the same place. ``make check-grid`` passed at both levels (448 and 288
macro supply pin shapes joined, no contact between the rails).

``make signoff`` ended at 02:19, about three hours after it started, with::

   signoff: 5 steps failed

the two sign-off runs, flat timing, the scan simulation (the APB chain) and
the strict antenna deck. At a922ff1 the antenna target stopped at the
partition's failing report; the top's figures above come from the same
target run on the release's top GDS alone (1,318 s). Clock tree, clock
slew, the reset and BIST simulations, ``make ir`` (which writes the maps and
figures, and fails nothing), the grid check and the floorplan check passed.
