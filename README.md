# Henna-RTR

Henna-RTR is the router of the detector-readout node chip: a four-link 2D-torus
router that moves 64-bit flits between four copper links and the node's local
port at 135 MHz in IHP SG13G2. Each link is served by a hardened port partition
(`rtr_port`, placed four times as `u_port0` to `u_port3`) with four 256x32
two-port SRAMs, an input buffer with two virtual channels a link, and a
go-back-N link layer with CRC-32 and credits. The top (`rtr_top`) holds the
switch allocator, the 5x5 crossbar, the local port and the APB registers. The
specification is in [doc/specification.rst](doc/specification.rst), ports and
registers in [doc/interface.rst](doc/interface.rst), and the design review table
in [doc/design_review.rst](doc/design_review.rst).

![rtr_top after routing](runs/rtr_top_route_ed6d497.png)

The top at ed6d497 (`make signoff` at ed6d497), drawn from its final DEF
with the partitions as their abstracts: the band across the middle, the
supply straps over the four partitions, and the two strap pairs over the
corridors' column at the middle of the die.

## Main at ed6d497: a layout of both levels, the top not signed off

`make signoff` at ed6d497 (8 threads, the partition built from synthesis
with the same flow files; [runs/layout_ed6d497.rst](runs/layout_ed6d497.rst))
gave:

- **Partition: SIGNOFF PASS** (29 checks; setup +0.164 ns, hold
  +0.073 ns, port skew 0.279 ns).
- **Top: not signed off.** Setup misses by **0.018 ns** at one endpoint
  of 8,184 (`u_port2/sw_req_len[10]` to `u_alloc.claim_granted_q[2]`) in
  `func` and `mbist` at the slow corner (release 1.7: 0.754 ns at 233
  endpoints). One net breaks the antenna rule: `stage_data[209]`, ratio
  269.51 on Metal4 at `place18204/A` against 200; the antenna stage found
  no free site within 20 um of that pin for a diode. The electrical check,
  which failed at 8acbe8b on `_37036_/Y`, passes: the antenna stage sized
  that `sg13g2_inv_1` up and routed every wire again. Port skew passes
  (0.266 ns); its two pending rows are removed.
- **The stricter antenna deck (`make antenna-gds`) fails the top's GDS:**
  7 gates (14 gate regions) over the rule, up to 538.9 on Metal4 against
  200, two of them inside `u_port0` and `u_port1` at their lower edge and
  five in the top's band; the partition's GDS reads 0 failing. Not mended.
- Every other check of the top's sign-off passes (27 in all, drc and
  mutants among them): hold +0.062 ns, port skew 0.266 ns, 410.20 mW,
  drop 9.63 mV, 0.9997 flit a cycle a port. `make flat-timing` had not
  ended on this layout when these notes were written.

Two changes since ed6d497 are in no layout yet:

- The partition's outputs into the top's logic carry the top's load
  (0.30 pF) in its constraints, and their port buffers are `sg13g2_buf_16`
  (8910ca3, 31642c4). Every repair round of the top at ed6d497 started at
  those outputs, which drove up to 0.37 pF through an `sg13g2_buf_2`
  (`u_port0/sw_req_len[8]`: 0.373 pF, 1.187 ns slew, 4.177 ns after the
  clock pin against about 3.0 ns at no load). A partition built with it
  was in its repair after routing when these notes were written.
- The antenna stage looks for a diode's site up to 80 um from a failing
  gate where 20 um holds none (0958b5d).

What the layout at ed6d497 holds that release 1.7 does not:

- The allocator: a local port's hold set in the decision that granted a
  link head on that output is judged again (c7a5875), and a reservation
  passes to its next holder at the edge that grants its holder, chosen
  round-robin after the holder's input among the heads that wait there in
  that decision, so that no decision on that output and class runs without
  one (01ac500). Bench `fairness` gained a local port that joins while the
  links take turns, and five inputs sending class-0 packets of random
  lengths 1 to 16 flits to each link output; at `NUM_VC` = 4 the second
  failed on the RTL before 01ac500 with up to eight grants to others, and
  both pass at `NUM_VC` = 2 and 4
  ([runs/allocator_fairness.rst](runs/allocator_fairness.rst)). CI at
  01ac500: bench 16 of 16 items, coverage 98.56% of lines and 96.97% of
  branches, mutants 26 of 30 (17 of 20 in control logic).
- The top's placement holds the registers that the allocator reads by
  their own names (3d68ef6) and places the held registers in their block in
  the order of a placement without it (869935d); the top's tree puts clock
  buffers ahead of port registers that would arrive more than 0.1 ns before
  the port registers' mean (3d68ef6); the repair at global routing allows
  congestion in its incremental routes (b2f253c); the repair after routing
  takes three rounds, each after the first on a new global route
  (218d36c).
- Antennas and drive after the last route: a diode in the nearest row
  under each SRAM input that logic drives and beside each gate that an
  SRAM output drives (055cd13); an antenna stage that sizes up the driver
  of each pin within 10% of its slew or capacitance limit on the last
  route's extraction and routes every wire again (2d95cdb, d71a5cd,
  8626bcd); and `make antenna-gds`, the kit's antenna deck made stricter,
  on both levels' GDS ([runs/antenna_gds.rst](runs/antenna_gds.rst)).

The builds that led here are in
[runs/rtr_top_allocator_loop.rst](runs/rtr_top_allocator_loop.rst).

## Release 1.7

Release 1.7 is commit b401c45, built by `make signoff` on a clean clone
beside the checkout, and is a new layout of both levels
([runs/signoff_release_1_7.rst](runs/signoff_release_1_7.rst)). Against
release 1.6 it holds three repairs of the allocator and the local port,
and a new floorplan of the top:

- The allocator judges the local port's turn and hold, and the class
  reservations, from the heads that wait rather than from one cycle's room,
  a reservation takes the VC of its input in the input's round-robin order,
  and a reservation ends in the cycle after its holder is granted. In
  release 1.6 the local port, or three links, could wait through some 80
  grants to others at an output short of room, one VC of an input could be
  served up to eight times running while the other waited, and at
  `NUM_VC` = 4 an output fed by one link lost single cycles (bench
  `fairness`, [runs/allocator_fairness.rst](runs/allocator_fairness.rst)).
- A local port disabled in mid-packet keeps its packet open until the rest
  arrives after the enable, where release 1.6 closed it with a killed tail
  and counted the rest as a framing fault (bench `inject`).
- The channels between the partitions of each half are 26.46 um instead of
  30.24 um, within the requirement's 30 um for plain channels, and the die
  is 3,708.00 x 2,630.46 um (9,753,746 um2, aspect 1.410). `make check`
  measures both channels on the top's floorplan and fails above 30 um
  ([runs/flow_checks.rst](runs/flow_checks.rst)). The top's locked limits
  define the outline's aspect from the measured die width and height, and
  that goal now passes.

**The partition `rtr_port` is signed off (SIGNOFF PASS, 29 checks). The
top `rtr_top` is not signed off: SIGNOFF FAIL with 27 checks passed, on
setup (-0.754 ns in the allocator's one-cycle decision, in `func` and
`mbist`), port skew (0.522 ns against 0.5 ns) and one pending row that no
longer fails (the outline's aspect, removed since).** Every other check of
the top passes: hold, drc, lvs, antenna, electrical, drop, power, bench,
coverage, mutants and equivalence among them. The allocator's decision
grew with the repairs, so the top placed at -0.251 ns where releases 1.0 to
1.6 placed at about +0.3 ns, and the top's repair after routing keeps one
round, because each later round stopped on the routes that the first
round leaves. `make flat-timing` misses setup by the same 0.754 ns, and
every other project check passes; `make signoff` ended with these two
failed steps. The misses stand in `signoff/pending`.

The bench of this release run is that of b401c45. The two parts that the
`fairness` run gained after it (d1ede33: the local port at an output short
of room and one-flit rate in one class, both at `NUM_VC` = 4) were run at
`NUM_VC` = 2 and 4 outside the release run, and CI runs them.

## Release 1.6

Release 1.6 (commit 5119906) is the layout of the RTL before these repairs
on the floorplan of 30.24 um channels. Its partition read SIGNOFF PASS and
its top SIGNOFF OPEN on the outline's aspect goal alone (whose locked limit
then named figures that the sign-off does not measure), with setup
+0.080 ns in the allocator and every project check passing
([runs/signoff_release_1_6.rst](runs/signoff_release_1_6.rst)).

Releases 1.5 (f7164ce), 1.4 (5e030a2), 1.3 (fcecbfb), 1.2 (d957751), 1.1
(0a0b9bc) and 1.0 (514a811) are recorded in
[runs/signoff_release_1_5.rst](runs/signoff_release_1_5.rst),
[runs/signoff_release_1_4.rst](runs/signoff_release_1_4.rst),
[runs/signoff_release_1_3.rst](runs/signoff_release_1_3.rst),
[runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst),
[runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst) and
[runs/signoff_release_1_0.rst](runs/signoff_release_1_0.rst).

## RTL freeze

The RTL is frozen as of commit d13a94a. Its measured size gave the outline
at 53% utilization of the partition (see the specification, RTL freeze):

| figure | `rtr_port` | `rtr_top` |
|---|---|---|
| standard-cell area after scan | 480,624 um2 | 431,609 um2 |
| outline | 3,667.68 x 483.84 um | 3,708.00 x 2,630.46 um (channels of 26.46 um since release 1.7; 3,708.00 x 2,638.02 um at freeze) |
| die area | | 9.754 mm2 |

Changes followed, each with its failing bench case: a packet that turns
back on the link it came in on takes class 0 unless it wraps, as in the
reference model (dc4014d); the allocator's round-robin and reservations
(39bdce3, 01fe0cc, 23954fc, 0cd29d4); and the local port's disable in
mid-packet (b334a8e). The top now has 25,023 logic cells, 3,502
flip-flops and 433,905 um2 of standard cells after scan.

## Targets and results

Figures are from release 1.7 (`make signoff` at b401c45 on a clean clone,
its partition and the top up to detailed routing taken by content hash from
a build of the same inputs;
[runs/signoff_release_1_7.rst](runs/signoff_release_1_7.rst)) unless the
row names another run. Slack is at the slow corner (1.08 V, 125 C) with 5%
OCV and 220 ps of setup uncertainty; hold is at the fast corner. Placement
slack uses ideal clocks, the later stages propagated clocks, and the final
figures extracted parasitics.

| target | limit | measured | run |
|---|---|---|---|
| per-port throughput | at least 0.99 flit a cycle | 0.9997 (`FIGURE port_flits_per_cycle`); 1.0000 on every output with one-flit packets in one class at `NUM_VC` = 2 and 4 (bench `fairness`, d1ede33) | bench `workload`, both sign-off runs |
| transit, west pin to east pin | at most 12 cycles | 9 (`FIGURE transit_cycles`) | bench `transit` |
| bench runs | all pass | 16 of 16 items (top), 14 of 14 (partition) | both sign-off runs |
| coverage | 90% of lines and branches | top 98.55% of lines, 96.93% of branches; partition 98.06%, 97.16% | both sign-off runs |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | top 27 of 30 (17 of 20 in control); partition 26 of 30 (18 of 20) | both sign-off runs |
| `NUM_VC` | 2, 4 or 8, nearest 15,000 cells | 2; 4 works with one packet credit a class unused; 8 below the per-port throughput (specification, Number of virtual channels) | [runs/trial_synthesis.rst](runs/trial_synthesis.rst), bench at 4 and 8 |
| partition outline | 1,774,600 um2 | 3,667.68 x 483.84 um, 1,774,570 um2 | partition sign-off |
| top outline | 9,782,000 um2, aspect 1.35 to 1.45 | 3,708.00 x 2,630.46 um, 9,753,746 um2, aspect 1.410 | top sign-off (goals) |
| channels between partitions | at most 30 um | 26.46 um in each half | `make check` |
| placed slack | WNS at least -0.371 ns at each level | partition +0.295 ns; top -0.251 ns, with the allocator's clock pins 1.0 ns late; main's top +0.330 ns (not a layout) | flow; main: [runs/rtr_top_allocator_loop.rst](runs/rtr_top_allocator_loop.rst) |
| insertion delay | 5.1 ns through the hierarchy; 2.0 ns top, 3.0 ns partition | 5.006 ns at a register on the allocator's root (`chg_len[0]`), which is 1.0 ns late on purpose; the top's own registers 3.290 to 5.006 ns (over its share), partitions 2.468 to 2.505 ns of their own | `make clock-tree` |
| global route | no overflow | partition 0, top 0 | flow |
| detailed route | 0 DRC, 0 antenna, no Metal4 in the corridor | 0, 0 and 0 at both levels; sign-off drc, lvs, routing and antenna pass at both | flow, both sign-off runs |
| routed slack, partition | 0 | setup +0.084 ns, hold +0.086 ns (flow +0.058 ns, +0.094 ns) | partition sign-off |
| routed slack, top | 0 | **setup -0.754 ns** (233 of 7,976 endpoints, 126.5 ns in all, the allocator), hold +0.055 ns (flow -0.754 ns, +0.055 ns) | top sign-off |
| port skew, top | 0.5 ns from the mean arrival | **0.522 ns** at the slow corner (`timeout[11]` at 3.146 ns, mean 3.668 ns) | top sign-off |
| flat timing, both levels | 0 | **setup -0.754 ns** at slow in func and mbist (the top's allocator), shift +6.201 ns; hold +0.021 ns at fast in every mode | `make flat-timing` |
| power | 505.9 mW budget (1.25 times the power virus) | 412.42 mW (partitions 86.27 mW each, alone); power virus 403.50 mW | top sign-off; `make virus-report` |
| static drop | partition 0.6% (7.2 mV), top 1.0% (12 mV) | partition 2.87 mV (VDD), 2.90 mV (VSS); top 9.32 mV (VDD), 10.5 mV (VSS); at 1.25 times the power virus: partition 3.43 / 3.51 mV, top 11.6 / 13.1 mV (VDD / VSS, `make ir-virus`) | both sign-off runs |
| partition sign-off | SIGNOFF PASS | **PASS** (29 pass) | partition sign-off |
| top sign-off | SIGNOFF PASS | **FAIL** (27 pass; failed: slack and clocks on the two misses above, and goals on the pending row of the outline's aspect, which passes and was removed since) | top sign-off |

The project's own checks on the final databases and netlists
(`make signoff` runs them beside and after the top's sign-off):

| check | result |
|---|---|
| `make flat-timing` | **FAIL**: setup -0.754 ns at slow in func and mbist (shift +6.201 ns); hold +0.021 ns at fast, +0.141 ns at typ, +0.220 ns at slow |
| `make clock-tree` | PASS: 5.006 ns through the hierarchy at a register on the allocator's root (limit 5.1 ns); the top's own registers 3.290 to 5.006 ns, over their planned 2.0 ns share |
| `make clock-slew` | PASS in every mode and corner |
| `make scan-sim` | PASS: 4 chains of the partition, 21 chains of the top, 0 failing |
| `make reset-sim` | PASS at both levels |
| `make mbist-sim` | PASS: `BIST_STATUS` 0x0000000f about 1,587 cycles after the start; `u_port0` busy for 1,555 cycles; refused starts on an enabled and a busy port. With one SRAM data bit tied to 0 (`MBIST_ARGS="--break-sram 5"`, run after release 1.4's `make signoff` on its build) it read 0x000000ff and failed, as it must |
| `make ir` | partition 2.53 / 2.45 mV (VDD / VSS) at 80.1 mW; top 8.78 / 9.82 mV at 359.7 mW |
| `make check-grid` | PASS at both levels |
| `make check` | PASS: both channels 26.46 um |
| `make views` | PASS: both levels' views in `build/views`, each GDS read with 0 errors |
| `make virus-report` | PASS: 403.50 mW on the final netlists (partitions 84.2 to 84.7 mW, the top's own cells 65.5 mW), 336.2 mA a rail |
| `make ir-virus` | run after `make signoff` on the same build: release 1.7 at 1.25 times the power virus (504.4 mW): partition 3.43 / 3.51 mV, top 11.6 / 13.1 mV (VDD / VSS), limit 15 mV (maps: [partition](runs/rtr_port_ir_1p25_virus_release_1_7.png), [top](runs/rtr_top_ir_1p25_virus_release_1_7.png)); release 1.6 9.79 / 10.33 mV ([runs/rtr_top_ir.rst](runs/rtr_top_ir.rst)) |

Runs and their records are listed in [runs/index.rst](runs/index.rst).

## Status

Closed: the specification and interface manual, both Murphi models, the
full-size RTL of both levels with `NUM_VC` = 2, the bench with every run
passing, coverage and mutants, the constraints of both levels in the three
modes, and both levels taken from RTL to GDS by one `make signoff`: clock
trees with the top's clock gates on a root of their own and the
allocator's registers on another, 1.0 ns late, global routes without
overflow, rounds of repair on extracted parasitics after detailed routing
(two in the partition, one in the top in release 1.7 and three in main's flow, every clock net with its parasitics
and the antenna diodes kept out of the repairs' fanout; the partition's
last round times the link inputs at their measured arrival through the
top), with buffers beside SRAM inputs near their slew limit, an antenna
stage that puts a diode beside each gate whose net still fails, fill, GDS
with the partitions merged, hand-off views of both levels (`make views`),
the power virus's activity and power on the final netlists, the memory
BIST on the final netlists with its failing cases, and the integration
notes ([doc/integration.rst](doc/integration.rst)). The partition is
signed off. The top's channels are 26.46 um and its outline meets both
area and aspect goals. Every top port has its buffer, the link ports' in
rows in the side margins.

Open:

- The top's setup misses by 0.018 ns at the slow corner in `func` and
  `mbist` in the layout of ed6d497, at one endpoint
  (`u_port2/sw_req_len[10]` to `u_alloc.claim_granted_q[2]`); release 1.7
  missed by 0.754 ns. Pending rows `rtr_top:slack:setup/func/slow_1p08V_125C`,
  its `mbist` twin and `flat_timing`. The paths start at the partitions'
  switch requests, whose port buffers were sized for 10 fF; 8910ca3 sizes
  them for the top's load, in no layout yet.
- The top's antenna check fails in the layout of ed6d497 on one net
  (`stage_data[209]`, 269.51 on Metal4 against 200), for which the antenna
  stage found no diode site within 20 um; 0958b5d widens the search, in no
  layout yet. Pending row `rtr_top:antenna:nets`.
- The stricter antenna deck fails the top's GDS of ed6d497 on 7 gates
  (up to 538.9 on Metal4 against 200; two inside partitions at their
  pins, five in the band); the partition's GDS reads 0 failing. Pending
  row `antenna_gds`
  ([runs/layout_ed6d497.rst](runs/layout_ed6d497.rst)).
- The partition's last repair round times the link inputs at 3.4 ns, but
  its sign-off and views keep the plan's 3.1 ns, so only flat timing
  checks the link inputs against their real arrival through the top
  ([runs/link_input_budget.rst](runs/link_input_budget.rst)).
- Each partition view is written for one clock-pin transition (0.16 ns at
  the slow corner), while the inner partitions' pins see about 0.09 ns, so
  the top's sign-off reads their boundary paths apart from flat timing
  ([runs/clock_balance.rst](runs/clock_balance.rst)).
- Mutant survivors without a better test: in release 1.7 the top's 2 (the
  reservation arbiter of output 3 class 0 taking input 2 as always last),
  21 (the APB side's echo of the core reset inverted), 23, 93, 95 and 103,
  and the partition's 3, 12, 17, 20, 102 and 107
  ([runs/mutants.rst](runs/mutants.rst)). On main (CI at 01ac500) the top's
  survivors are 0 (the holder's own bit inverted in the reservation check
  of input 1's VC 1 at output 0 class 0; by reading `rtr_rx.v` and
  `rtr_route.v`, not by a tool, that lane never holds a head for that
  slot at `NUM_VC` = 2, since VC 1 carries class 1 and a class-1 packet
  that goes straight on keeps its class), 5 (the new-reservation arbiter
  of output 3 class 0 taking input 2 as always last), 21, 24 (a constant
  bit of an input buffer's packet count compare), 93, 95 and 103.
- Two bench runs fail at `NUM_VC` = 4, alike on b401c45's RTL and on
  main's: `starve` (it needs about 32,500 cycles against its watchdog of
  30,000, and its last part fills a class with the packets of one VC,
  which holds only at `NUM_VC` = 2) and `errors` (its packet credit audit
  reads 93 of 94 packets sent on port 0 class 0; not investigated). The
  default build is `NUM_VC` = 2
  ([runs/allocator_fairness.rst](runs/allocator_fairness.rst)).

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script a stage with
a checkpoint after each, driven by make. A stage redoes when the content of its
inputs changes. `build/` holds every output and is never committed.

| command | what it does |
|---|---|
| `make place-port` | synthesis, floorplan, grid and placement of `rtr_port` |
| `make abstract-port` | the partition's LEF (Metal4 corridor open, and a copy without Metal5 for the top's flow) and Liberty at each corner |
| `make gds-port views-port` | clock tree, diodes beside the partition's inputs and the SRAMs' inputs and loads, global and detailed routing, two rounds of repair on extracted parasitics, each with its new route (`eco-1-port`, `eco-port`; the second also reads `constraints/rtr_port_eco.sdc`), drivers one size up where a pin comes within 10% of its slew or capacitance limit and a diode beside each gate whose net still fails (`antenna`), finishing, GDS and hand-off views of `rtr_port` |
| `make place-top` | synthesis, floorplan, grid and placement of `rtr_top` on the partition's abstract |
| `make gds-top views-top` | the top's clock tree, routing, repair after routing, finishing, GDS with the partitions merged, and its hand-off views |
| `make views` | both levels' hand-off views, checked, in `build/views` |
| `make power ir` | power with the power virus's activity, static drop and IR maps (`PORT_DB`, `TOP_DB` name other databases) |
| `make ir-virus` | static drop of both final levels at 1.25 times the power virus's power, maps on fixed colour scales, in `build/ir_virus` |
| `make virus-activity virus-report` | the power virus's activity on the final netlists and its power by level and group |
| `make check-grid` | every supply net in one piece from its taps to every cell, SRAM and partition |
| `make scan-sim reset-sim mbist-sim` | scan shift, four-state reset and memory BIST simulations of the final netlists |
| `make flat-timing clock-tree clock-slew` | both levels together in OpenSTA, every mode and corner |
| `make antenna-gds` | the kit's antenna deck, made stricter at run time, on both levels' final GDS with the SRAMs' and partitions' metal and gates; fails on a metal ratio over 1.1 times the limit or any other item (about 11 minutes for the partition on 4 threads) |
| `make antenna-gds-case` | the same check on two small layouts of its own, failing on the one and passing on the other |
| `make signoff` | both levels to GDS, `signoff run --record` on each, and every check above, the views and the power virus's report; about seven hours from an empty build on 8 threads by the stage times of release 1.7 (the partition's two eco rounds take 215 minutes), and more on main, whose top takes three eco rounds where release 1.7 took one |
| `make check` | holds the placed partition to the floorplan and scan targets, and the top's channels to 30 um |
| `make pictures` | PNG pictures of both placed levels |
| `make model` | the two Murphi models (outside CI; needs the Debian package rumur) |
| `make ci` | the checks of every landing (below) |

The test command is `make ci` (run by `.ci/run`). It runs `signoff lock`, the
reference model's tests (pytest), `signoff run --only
lock,design,bench,coverage,mutants` on the top, the partition's flow through
placement with its checks, `signoff run --early` on both levels, `make
antenna-gds-case`, and closes
with a line of passed and failed steps.

## Tools

`signoff` (the sign-off command of this machine) is the project's sign-off;
only its SIGNOFF PASS counts as signed off. The flow needs Yosys (with
read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME`, Python 3
with pytest, and rumur for `make model`.
