Runs
====

Each row is a run that decided something. Slack is at the slow corner with
5% OCV and 220 ps of setup uncertainty, with ideal clocks before the clock
tree; hold is at the fast corner. The placement limit is -0.371 ns (5% of
7.41 ns). Commits are those whose RTL and scripts the run read.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - trial synthesis (``trial_synthesis.rst``)
     - before 9e4b4ef
     - synthesis, NUM_VC 2, 4, 8
     - 
     - 
     - 
     - 
     - 
     - 334,582 (port, NUM_VC 2)
   * - first placement of ``rtr_port`` (``rtr_port_first_placement.rst``)
     - before 4e724fe, NUM_VC 4
     - placement
     - -5.941
     - -558.38
     - -0.219
     - 
     - 
     - 489,503
   * - ``rtr_port`` placement
     - 4e724fe
     - placement
     - -3.094
     - -112.57
     - -0.223
     - 
     - 
     - 456,283
   * - ``rtr_top`` placement (``rtr_top_placement.rst``)
     - 4e724fe
     - placement
     - -2.957
     - -2,049.48
     - 0.050
     - 
     - 
     - 433,750
   * - ``rtr_port`` placement after the timing rework
     - 5a8256e
     - placement
     - +0.277
     - 0.00
     - -0.241
     - 
     - 
     - 545,721
   * - ``rtr_top`` placement after the timing rework
     - 5a8256e
     - placement
     - -2.036
     - -250.22
     - 0.076
     - 
     - 
     - 478,084
   * - ``rtr_port`` placement with the final transmitter
     - 4c197e4
     - placement
     - -0.331
     - -0.33
     - -0.242
     - 
     - 
     - 
   * - ``rtr_port`` clock tree and global route (experiment, ``build/route``)
     - 5a8256e with transmitter changes not yet committed
     - global route
     - +0.036
     - 0.00
     - -0.389
     - 0
     - not run
     - 
   * - flat timing of both levels, placement estimate, ideal clocks (``flat_timing.rst``)
     - a9756cb with flow changes not yet committed
     - partition tree, top placement
     - -2.713
     - -468.36
     - -0.237
     - 
     - 
     - 
   * - clock insertion and clock-path slew through the hierarchy (``clock_tree_flat.rst``)
     - a9756cb with flow changes not yet committed
     - partition tree, top placement (no top tree)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``rtr_top`` placement with the scan bits joined to their chains (``scan_shift.rst``)
     - a9756cb, ``flow/place.tcl`` as in 5bee279
     - placement
     - -2.596
     - -437.80
     - 0.080
     - 
     - 
     - 480,108
   * - scan shift simulation, 21 chains of 1,231 to 1,233 (partition), 832 to 835 and 62 (top) registers (``scan_shift.rst``)
     - a9756cb, ``flow/place.tcl`` as in 5bee279
     - top placement, partition routed
     - 
     - 
     - 
     - 
     - 
     - 
   * - four-state reset and memory BIST simulations of the netlists (``netlist_sims.rst``)
     - a9756cb
     - synthesis, top placement, partition routed
     - 
     - 
     - 
     - 
     - 
     - 
   * - mutants of the top, 25 of 30 over all modules and 17 of 20 in control logic after the APB driver fix, then 27 of 30 with a deep nullify and a packet turning back (``mutants.rst``)
     - 9081236 with ``rtl/rtr_regs.v`` of the working copy
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - coverage of the top, 98.41% of lines and 96.65% of branches (``coverage.rst``)
     - 9081236 with ``rtl/rtr_regs.v`` of the working copy
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - power and static drop at the power virus, both levels, IR maps, grid check (``power_ir_virus.rst``)
     - 9081236 with bench, placement and register changes not yet committed
     - synthesis, placement; partition clock tree and global route
     - -2.473 (top), -0.331 (partition)
     - -455.15 (top)
     - 
     - 
     - 
     - 
   * - ``rtr_top`` placement, timing driven with the allocator held at the band's middle (``rtr_top_timing.rst``)
     - 5bee279 with ``flow/place.tcl`` and ``rtl/rtr_regs.v`` not yet committed
     - placement
     - -0.084
     - -0.23
     - 0.104
     - 
     - 
     - 485,305
   * - ``rtr_port`` detailed route, finish, GDS and views, Metal5 closed in the corridor for the global router (``rtr_port_route.rst``)
     - a9756cb with routing, finishing and stream changes not yet committed
     - GDS, views, sign-off (FAIL: slack, electrical, structure, mutants, record)
     - -0.680 (extracted; sign-off -0.601)
     - -20.54
     - -0.027
     - 0
     - 0
     - 633,010
   * - ``rtr_top`` clock tree on the routed partition's views, global route (``rtr_top_route.rst``)
     - 9081236 with ``rtl/rtr_regs.v`` and ``flow/place.tcl`` of the working copy
     - clock tree; global route not converged
     - -1.653
     - -186.30
     - +0.039
     - 90,429 (5 iterations)
     - not run
     - 
   * - ``rtr_top`` congestion on placed tops, three extra global-routing iterations, bands of 245.7 and 521.6 um, partition Metal5 in the abstract or as a top obstruction (``rtr_top_congestion.rst``)
     - c24af90, and c24af90 with ``band_height`` 520
     - global route (diagnostic)
     - 
     - 
     - 
     - 149,725 to 282
     - 
     - 
   * - ``rtr_port`` on the 520 um band's outline, global route repairs with the platform's and with scaled capacitance (``rtr_port_route_repair.rst``)
     - 77c1ce1, and scratch copies with ``flow/route.tcl`` as in a922ff1
     - detailed route, finish
     - -0.874, -0.494, -0.709 (extracted)
     - -25.64, -2.79, -4.33
     - -0.021, -0.113, -0.054
     - 0
     - 0
     - 
   * - ``rtr_top`` placement on the 520 um band (``rtr_top_congestion.rst``)
     - 5874be4
     - placement
     - +0.144
     - 0.00
     - 0.131
     - 
     - 
     - 
   * - ``make signoff`` on a clean clone, both levels to GDS and sign-off (``signoff_release.rst``)
     - a922ff1 (sign-off configurations of c502921)
     - GDS, views, sign-off (both FAIL), flat timing, clock tree
     - -0.709 (partition), -1.418 (top), -1.515 (flat), extracted
     - -4.33, -206.65, -245.41
     - -0.027 (partition), +0.019 (top), -0.054 (flat, slow)
     - 0, 0
     - 0, 0
     - 644,658 (partition), 554,564 (top)
   * - ``rtr_top`` placed and routed again after the scan, clock-root and crossing fixes, on the release's partition; sign-off of structure, crossings, macros, electrical and slack only (``signoff_release.rst``)
     - 0a77407
     - GDS, views, partial sign-off, scan simulation (21 of 21)
     - +0.069 (placed), -2.168 (extracted)
     - -309.82
     - +0.012
     - 0
     - 0 (1 antenna net left)
     - 546,287
   * - repair after routing on the release's partition, trial (``eco_repair.rst``)
     - 92b7713 (trial version of the stage)
     - eco, finishing
     - -0.755 before, -0.192 after, extracted
     - -4.71, -0.20
     - -0.003, +0.024
     - 
     - 0
     - 
   * - repair after routing on the top of 0a77407, trial (``eco_repair.rst``)
     - 92b7713 (trial version of the stage)
     - eco, finishing
     - -2.168 before, -1.648 after, extracted
     - -309.82, -300.59
     - +0.012, +0.014
     - 
     - 0
     - 
   * - ``rtr_top`` tree with the clock gates on their own root, on the placement of 0a77407 (``rtr_top_allocator_loop.rst``)
     - 1f9a680
     - clock tree
     - -1.005
     - -167.42
     - +0.022
     - 
     - 
     - 
   * - the same, with the top's registers 0.8 ns after the partitions' (``rtr_top_allocator_loop.rst``)
     - 1364978
     - clock tree
     - -0.200
     - -6.07
     - -0.214 (links' transmit outputs)
     - 
     - 
     - 
   * - ``rtr_top`` placement with the allocator's cone in a 425 um region (``rtr_top_allocator_loop.rst``)
     - 1f9a680 with the region
     - placement
     - -1.174
     - -169.13
     - +0.140
     - 
     - 
     - 
   * - first ``make signoff`` of this release, clean clone (``signoff_release_1_0.rst``)
     - 1bb9c2a
     - partition global route
     - -3.957 (first global route)
     - -396.11
     - -0.152
     - 9 (Metal3 beside the corridor cover)
     - 
     - 
   * - second ``make signoff``, clean clone (``signoff_release_1_0.rst``)
     - a2cb401
     - partition eco (3 overflows in its global route)
     - -1.206 (partition, extracted before the eco)
     - -22.42
     - -0.035
     - 0 (route), 3 (eco)
     - 0
     - 
   * - release 1.0: ``make signoff`` on a clean clone, both levels to GDS and sign-off (``signoff_release_1_0.rst``)
     - 514a811
     - GDS, views, sign-off (both FAIL), flat timing, clock tree and slew, gate simulations, drop, power virus
     - -0.008 (partition, flow), -0.041 (partition, sign-off), -2.398 (top), -2.511 (flat), extracted
     - -0.01, -389.04
     - +0.012 (partition), -0.027 (top, links), -0.042 (flat)
     - 0, 0
     - 0, 0 (top: 7 antenna nets)
     - 648,343 (partition), 553,507 (top)
   * - ``rtr_port`` alone on a clean clone at the frozen outline, ``make views-port`` and its sign-off (``signoff_release_1_0.rst``)
     - 96bb77f
     - GDS, views, sign-off (OPEN: slack, electrical)
     - -0.017 (flow), -0.019 (sign-off)
     - -0.03
     - -0.002
     - 0
     - 0
     - 651,134
   * - ``make signoff`` on a clean clone, partition's stages to detailed routing from the partition alone at 96bb77f (``signoff_release_1_1.rst``)
     - 897b549
     - GDS, views, sign-off (partition OPEN, top FAIL), flat timing, clock tree and slew, gate simulations, drop, power virus
     - -0.041 (partition, flow), -0.026 (partition, sign-off), -1.247 (top), -1.301 (flat), extracted
     - -0.04, -232.87
     - +0.004 (partition), +0.052 (top, sign-off), +0.001 (flat)
     - 0, 0
     - 0, 0
     - 650,190 (partition), 555,350 (top)
   * - second eco round on the partition of 897b549, scratch build, 4 threads (``eco_repair.rst``)
     - 110a5cc
     - eco and finishing only
     - +0.086 (flow, extracted)
     - 0.00
     - +0.001
     - 0
     - 0
     - 
   * - ``make signoff`` on a clean clone, the top anew with the margins' TopMetal1 pair (``signoff_release_1_1.rst``)
     - 8316989
     - GDS, views, sign-off (partition OPEN, top FAIL on four TopVia2 spacings and setup), flat timing, clock tree and slew, gate simulations, drop, power virus
     - -1.223 (top), -1.277 (flat), extracted
     - -216.83
     - +0.058 (top, sign-off), -0.0003 (flat, fast)
     - 0, 0
     - 0, 0 (sign-off drc: 4 TopVia2 spacings)
     - 650,190 (partition), 556,710 (top)
   * - release 1.1: ``make signoff`` on a clean clone, the margins' via arrays held inside the core (``signoff_release_1_1.rst``)
     - 0a0b9bc
     - GDS, views, sign-off (both OPEN), flat timing, clock tree and slew, gate simulations, drop, power virus
     - -1.223 (top), extracted
     - -216.83
     - +0.058 (top, sign-off)
     - 0, 0
     - 0, 0
     - 650,190 (partition), 556,710 (top)
   * - two eco rounds with SRAM pin buffers on the routed partition of release 1.1, working build, 8 threads (``eco_repair.rst``)
     - cad56b9
     - eco (two rounds), finishing, views
     - +0.079 (flow, extracted)
     - 0.00
     - +0.006
     - 0
     - 0
     - 
   * - allocator root 1.0 ns late on the top's placement of release 1.1, scratch build, 4 threads, one eco round (``rtr_top_allocator_loop.rst``)
     - 0873c40 without the partition output buffers
     - finishing
     - -0.069 (tree), -0.505 (global route), -0.583 (final, extracted)
     - -0.76
     - 0.000
     - 0
     - 0
     - 
   * - allocator root 1.3 ns late, same placement, scratch build, 4 threads (``rtr_top_allocator_loop.rst``)
     - 0873c40 without the partition output buffers, offset 1.3
     - global route
     - +0.017 (tree), -0.525 (global route)
     - -61.22
     - -0.029
     - 0
     - 
     - 
   * - ``make signoff`` on a clean clone with the top's partition output buffers (``signoff_release_1_2.rst``)
     - a94ac7e
     - partition sign-off (PASS); the top's global route
     - +0.092 (partition, sign-off)
     - 
     - +0.006 (partition)
     - 0, 14 (top)
     - 
     - 
   * - release 1.2: ``make signoff`` on a clean clone, the allocator's root 1.0 ns late, two eco rounds at each level (``signoff_release_1_2.rst``)
     - d957751
     - GDS, views, sign-off (partition PASS, top FAIL on port skew, OPEN when run again with its pending row), flat timing, clock tree and slew, gate simulations, drop, power virus, drop at 1.25 times the virus
     - +0.079 (partition, flow), +0.092 (partition, sign-off), -0.378 (top), -0.422 (flat), extracted
     - 0.00, -27.61
     - +0.006 (partition), +0.046 (top), -0.017 (flat, fast)
     - 0, 0
     - 0, 0
     - 650,736 (partition), 553,031 (top)
   * - the top placed again with the stitcher keeping allocator registers off the chains' ends, scratch build, 8 threads, and ``make scan-sim`` on it (``rtr_top_allocator_loop.rst``)
     - 949a1ff, 712de91
     - placement
     - +0.328
     - 0.00
     - +0.170
     - 
     - 
     - 
   * - ``make signoff`` on a clean clone, the top placed with the new stitching (``signoff_release_1_3.rst``)
     - 8507ef2, ec639c3
     - GDS, views, sign-off (partition PASS, top FAIL on a stale pending row, then OPEN), flat timing, clock tree and slew, gate simulations, drop, power virus
     - +0.092 (partition, sign-off), -0.418 (top), -0.418 (flat), extracted
     - 0.00, -26.2
     - +0.006 (partition), +0.051 (top), -0.016 (flat, fast)
     - 0, 0
     - 0, 0
     - 650,736 (partition), 551,817 (top)
   * - the allocator: each length compared with both rooms, ``single_q`` choosing after the comparison (RTL, proved equivalent), scratch build, 4 threads (``rtr_top_allocator_loop.rst``)
     - 8507ef2 and the change
     - global route
     - -0.953
     - -187.73
     - -0.064
     - 0
     - 
     - 
   * - the top's repair to a margin, 0.5 ns after the tree and 0.3 ns at global route, scratch build, 4 threads (``rtr_top_allocator_loop.rst``)
     - 8507ef2 and the change
     - global route
     - -0.910
     - -117.15
     - +0.082
     - 0
     - 
     - 
   * - the top's placement seeing the allocator's clock pins 1.0 ns late, scratch build, 4 threads to global route and 8 after (``rtr_top_allocator_loop.rst``)
     - 3ff7e6a
     - global route; finishing after two eco rounds
     - -0.554; -0.010
     - -111.28; -0.01
     - +0.100; +0.036
     - 0
     - 0
     - 
   * - the same with the allocator's root at 1.2 ns, scratch build, 4 threads (``rtr_top_allocator_loop.rst``)
     - 3ff7e6a and the change
     - global route
     - -0.650
     - -79.08
     - +0.083
     - 0
     - 
     - 
   * - ``make signoff`` on a clean clone, the top of the placement-latency build with two eco rounds (``signoff_release_1_3.rst``)
     - 3ff7e6a
     - GDS, views, sign-off (partition PASS, top OPEN on slack and the aspect goal), flat timing, clock tree and slew, gate simulations, drop, power virus
     - -0.0098 (top, sign-off), -0.084 (flat)
     - -0.01 (top)
     - +0.036 (top), -0.035 (flat, fast)
     - 0, 0
     - 0, 0
     - 543,315 (top)
   * - a third eco round on that top, scratch build, 8 threads (``rtr_top_allocator_loop.rst``)
     - f696277
     - finishing
     - +0.052
     - 0.00
     - +0.042
     - 
     - 0
     - 
   * - release 1.3: ``make signoff`` on a clean clone, the top of the placement-latency build with three eco rounds (``signoff_release_1_3.rst``)
     - fcecbfb
     - GDS, views, sign-off (partition PASS, top OPEN on the aspect goal alone), flat timing, clock tree and slew, gate simulations, drop, power virus, drop at 1.25 times the virus
     - +0.092 (partition, sign-off), +0.052 (top, flow and sign-off), -0.051 (flat), extracted
     - 0.00, -0.081 (flat)
     - +0.006 (partition), +0.042 (top), -0.034 (flat, fast)
     - 0, 0
     - 0, 0
     - 650,736 (partition), 543,710 (top)
   * - the top's tree balanced to the partitions' registers, views at the delivered clock transition, scratch build on release 1.3's partition, 8 threads (``clock_balance.rst``)
     - 5e030a2
     - finishing, flat timing, clock tree and slew
     - +0.050 (top, flow), +0.050 (flat)
     - 0.00
     - +0.031 (top), +0.006 (flat, fast)
     - 0
     - 0
     - 
   * - release 1.4: ``make signoff`` on a clean clone, the top of the balanced-tree build (``signoff_release_1_4.rst``)
     - 5e030a2
     - GDS, views, sign-off (partition PASS, top OPEN on the aspect goal alone), flat timing, clock tree and slew, gate simulations, drop, power virus, drop at 1.25 times the virus
     - +0.092 (partition, sign-off), +0.050 (top, flow and sign-off), +0.050 (flat), extracted
     - 0.00
     - +0.006 (partition), +0.031 (top), +0.006 (flat, fast)
     - 0, 0
     - 0, 0
     - 650,736 (partition), 544,864 (top)
   * - release 1.4's top built again from its placement on a clean clone, ``make finish-top``, 8 threads, databases byte-identical from global route on (``signoff_release_1_4.rst``)
     - 580fb1a
     - finishing
     - +0.050
     - 0.00
     - +0.031
     - 0
     - 0
     - 544,864 (top)
   * - the eco stage with the clock nets' parasitics restored: trials on release 1.4's routed levels, then ``make signoff`` on a clean clone (``eco_repair.rst``)
     - 06b435a, 5968b55, 74f986b
     - finishing at both levels, partition sign-off
     - +0.068 (partition, sign-off), -0.159 (top, flow), -0.264 (partition, 0.1 ns hold margin)
     - 0.00 (partition), -0.30 (top)
     - +0.005 (partition), +0.066 (top)
     - 0
     - 0, 0
     - about 650,040 (partition)
   * - the outline's aspect goal with goals of the project's own defining the figures that its formula names, ``signoff run --only placement,goals`` on release 1.4's top (``outline_aspect.rst``)
     - 5e030a2 and an uncommitted configuration
     - sign-off placement and goals checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - the eco stage with the antenna diodes off their nets during the repairs (``runs/eco_trial.patch``), ``make signoff`` on a clean clone, 8 threads, partition stages to detailed routing from release 1.4 (``eco_repair.rst``)
     - f0184aa with the trial patch
     - GDS, views, sign-off (partition PASS, top FAIL on one antenna net)
     - +0.099 (partition, sign-off), +0.036 (top, flow)
     - 0.00
     - +0.0015 (partition), +0.060 (top)
     - 0
     - 0, 0
     - 650,032 (partition)
   * - release 1.4's partition built from nothing on a clean clone, ``make signoff`` on an empty build, 8 threads, stopped in the first eco round; ``4_place.odb`` and ``7_route.odb`` equal to the release's (``signoff_release_1_4.rst``)
     - 0ef4391
     - detailed routing
     - -0.205 (global route)
     - -1.20
     - 
     - 0
     - 0
     - 
   * - probes on the trial's final databases (hold path, transitions over a limit, the failing antenna net's wire and the free sites beside its gate) and the antenna stage on its top and partition (``eco_repair.rst``)
     - the trial's build, scripts of 3980a2a
     - antenna stage after the eco rounds
     - 
     - 
     - +0.0015 (partition, the path read in rounds)
     - 
     - 0 (top, after the stage's route)
     - 
   * - the eco stage with the partition's transitions held to 1.0 ns, its last round's hold margin at 0.1 ns and the diodes on their gates' nets, ``make signoff`` on a clean clone, 8 threads, partition stages to detailed routing from release 1.4 (``eco_repair.rst``)
     - 3980a2a (branch)
     - partition's second eco round, stopped by FLW-0087 (Metal4 in the corridor)
     - -0.007 (second round, extracted)
     - -0.01
     - +0.034 (second round, extracted)
     - 
     - 4 (shorts with the corridor's obstruction)
     - 
   * - the top's eco rounds with the diodes on their gates' nets, the antenna stage and finishing, run by hand on the trial's routed top with the trial's partition views, 8 threads (``eco_repair.rst``)
     - 3980a2a (branch)
     - finishing (flow figures only)
     - +0.026
     - 0.00
     - +0.040
     - 
     - 0
     - 
   * - the partition's second eco round with the nets at its pins kept from the 0.1 ns hold margin, by hand on the trial's first round, 7 threads (``eco_repair.rst``)
     - 627fa04 (branch)
     - partition's second eco round
     - -0.007 (extracted, before the round)
     - -0.01
     - +0.034 (extracted, before the round)
     - 
     - 0
     - 
   * - ``make signoff`` with the nets at the partition's pins kept from the last round's hold margin, clean clone, 8 threads, build seeded from the trial's (``eco_repair.rst``)
     - 627fa04 (branch)
     - partition SIGNOFF PASS (+0.065 / +0.076 ns); top stopped in its second eco round by RSZ-0074
     - +0.065 (partition sign-off)
     - 0.00
     - +0.076 (partition sign-off)
     - 0 (top)
     - 0
     - 
   * - the top's second and third eco rounds with the setup repair started again after RSZ-0074, the antenna stage and finishing, by hand on that run's top, 8 threads (``eco_repair.rst``)
     - 627fa04 with 5cb25aa's retry (branch)
     - finishing (flow figures only)
     - +0.005
     - 0.00
     - +0.041
     - 
     - 0
     - 
   * - the top's third eco round at setup margins of 0.1 ns (moves with ``unbuffer``), 0.2 ns (4 and 8 passes) and 0.3 ns, the antenna stage and finishing, by hand on one ``7_eco_2.odb``, 3 or 4 threads (``eco_repair.rst``)
     - c4fd677 (branch)
     - finishing (flow figures only)
     - +0.005, +0.043, +0.018, +0.094
     - 0.00
     - +0.041, +0.040, +0.046, +0.055
     - 
     - 0
     - 
   * - release 1.5: ``make signoff`` on a clean clone, 8 threads, build seeded from a build of the same partition inputs (``signoff_release_1_5.rst``)
     - f7164ce
     - partition SIGNOFF PASS; top SIGNOFF OPEN on the aspect goal alone; every project check passes
     - +0.065 (partition), +0.071 (top), +0.002 (flat)
     - 0.00
     - +0.076 (partition), +0.055 (top), +0.038 (flat)
     - 0 (both)
     - 0
     - 542,290 (top)
   * - the link inputs' arrival: flat paths within 0.4 ns and the partition's worst slack by input group, by hand on release 1.5's sign-off netlists and extraction; flat timing again with the partition of the run below and release 1.5's top (``link_input_budget.rst``)
     - f7164ce; 5119906 (branch)
     - flat timing (by hand)
     - +0.002 (release 1.5, ``rx2_valid``); +0.094 with the new partition (``rx*_valid`` +0.274 or more)
     - 0.00
     - 
     - 
     - 
     - 
   * - release 1.6: ``make signoff`` on a clean clone, 8 threads, build seeded from release 1.5's, the partition's last eco round timing the link inputs at 3.4 ns (``signoff_release_1_6.rst``)
     - 5119906
     - partition SIGNOFF PASS; top SIGNOFF OPEN on the aspect goal alone; every project check passes
     - +0.043 (partition), +0.080 (top), +0.080 (flat)
     - 0.00
     - +0.076 (partition), +0.076 (top), +0.043 (flat)
     - 0 (both)
     - 0
     - 542,273 (top)
   * - the partition's last eco round at a 0.2 ns setup margin, the antenna stage and finishing, by hand on release 1.6's first round, 7 threads (``eco_repair.rst``)
     - b7a911d
     - finishing (flow figures only)
     - +0.058 (release 1.6's round: +0.010)
     - 0.00
     - +0.094
     - 
     - 0
     - 
   * - allocator fairness: the ``fairness`` run on 803a5b4's RTL and on the mend at ``NUM_VC`` 2 and 4, and the top's function checks, 27 of 30 and 17 of 20 mutants (``allocator_fairness.rst``)
     - 01fe0cc
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - first build of release 1.7's layout: ``make signoff`` on a clean clone, 8 threads; the top's third eco round stopped on ODB-0372 after RSZ-0074 (``signoff_release_1_7.rst``)
     - cdb850e
     - partition SIGNOFF PASS; top to its third eco round
     - +0.058 (partition, flow); top +0.094 placed, -0.774 at global route, -0.683 routed
     - 
     - +0.094 (partition, flow)
     - 0 (both)
     - 0
     - 
   * - top placements of the reservation mend: the holder decoded (f5601d1, 8 and 4 threads) and the holder one-hot (0cd29d4), 4 threads (``allocator_fairness.rst``)
     - f5601d1; 0cd29d4
     - placement
     - -1.797; -0.251
     - -326.12; -19.09
     - -0.586; -0.422
     - 
     - 
     - 
   * - the top's clock tree with the allocator's root 1.2 ns late (``signoff_release_1_7.rst``)
     - 5b61a8a
     - clock tree
     - -0.480 (insertion 5.144 ns, over 5.1 ns)
     - 
     - 
     - 
     - 
     - 
   * - second and third builds of release 1.7's layout: the top's second eco round stopped on ODB-0373, then without buffer moves on GRT-0116 (``signoff_release_1_7.rst``)
     - ccdef60; 0dedf3a
     - the top's second eco round
     - clock tree -0.346, global route -1.199, routed -0.833, after one round -0.754
     - -126.50 (after one round)
     - +0.055
     - 0 (top)
     - 0
     - 
   * - release 1.7: ``make signoff`` on a clean clone, 8 threads, build seeded from a build of the same inputs, the top's repair in one round (``signoff_release_1_7.rst``)
     - b401c45
     - partition SIGNOFF PASS; top SIGNOFF FAIL on setup, port skew and a stale pending row; flat timing fails on setup
     - +0.084 (partition), -0.754 (top), -0.754 (flat)
     - -126.51 (top)
     - +0.086 (partition), +0.055 (top), +0.021 (flat)
     - 0 (both)
     - 0
     - 589,640 (top)
   * - top placements of the reservations' hand-over with the held registers in netlist order, in the order of a placement without the block, and of a timing-driven one (``rtr_top_allocator_loop.rst``)
     - 0abb5da; 01ac500; 869935d
     - placement
     - 0abb5da +0.235, -0.227, -0.236; 01ac500 -0.445, +0.330, -0.505
     - 0.00 (01ac500 in the new order)
     - -0.633 (01ac500 in the new order)
     - 
     - 
     - 
   * - main's top on views of the partition's detailed route before its repair, 4 threads, an estimate (``rtr_top_allocator_loop.rst``)
     - 869935d; b2f253c
     - finish
     - clock tree -0.129, global route -0.630, eco rounds extracted -0.555, -0.114, -0.137, final -0.066
     - -0.08 (final)
     - +0.058 (final)
     - 0 (top)
     - 0
     - 
   * - build of main from an empty folder: ``make views-port``, then ``make signoff`` (``rtr_top_allocator_loop.rst``)
     - 01ac500 (partition); b2f253c (top)
     - partition SIGNOFF PASS; the top stopped in its first eco round
     - +0.084 (partition); top clock tree -0.006, global route -0.757
     - -49.74 (top, global route)
     - +0.086 (partition)
     - 0 (both)
     - 0
     - 
   * - the partition built again with diodes at the SRAMs' inputs and loads, and the stricter antenna deck on its GDS (``antenna_gds.rst``)
     - 055cd13 to d71a5cd (partition)
     - partition views, SIGNOFF PASS (29 checks, setup +0.164, hold +0.073); stricter deck 0 failing
     - global route -0.190, eco extracted -0.246, -0.307, final +0.148
     - 0.00 (final)
     - +0.081 (final)
     - 0
     - 0
     - 
   * - ``make signoff`` at ed6d497, the partition of the row above, the top from its clock tree, 8 threads (``layout_ed6d497.rst``)
     - ed6d497
     - both levels to GDS; partition SIGNOFF PASS; top not signed off (setup at 1 endpoint, 1 antenna net); stricter deck: top 14 failing gate regions, partition 0
     - top: clock tree -0.059, global route -0.642, eco extracted -0.432, -0.107, -0.205, final -0.018; sign-off -0.018
     - -0.02 (top, final)
     - +0.062 (top, final)
     - 0 (both)
     - 0
     - 
   * - the partition with the top's load on its outputs into the top and sg13g2_buf_16 port buffers, from synthesis, 6 threads (``layout_ed6d497.rst``)
     - 8910ca3 (partition)
     - partition detailed route; the top placed on its placed abstract
     - partition placed -0.233, clock tree -0.098, global route -0.146; top placed +0.285
     - -0.36 (partition, global route)
     - +0.083 (partition, global route)
     - 0
     - 0
     - 
