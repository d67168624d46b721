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

![rtr_top after routing](runs/rtr_top_route.png)

The top of release 1.4 (`make signoff` at 5e030a2), drawn from its final
DEF with the partitions as their abstracts: the band across the middle, the
supply straps over the four partitions, and the two strap pairs over the
corridors' column at the middle of the die.

## Release 1.4

Release 1.4 is commit 5e030a2, built by `make signoff` on a clean clone
beside the checkout. Its partition stages were those of releases 1.2 and
1.3, taken by their content hashes, with the partition's views written
again, and its top stages came from a scratch build with the same inputs
(records: [runs/signoff_release_1_4.rst](runs/signoff_release_1_4.rst),
[runs/clock_balance.rst](runs/clock_balance.rst)). **The partition
`rtr_port` is signed off (SIGNOFF PASS, 29 checks). The top `rtr_top`
reads SIGNOFF OPEN with 29 checks passed: every check passes, timing
included, and only the outline's aspect goal stays open, because the
locked limit names figures that the sign-off does not measure. Every
project check passes, flat timing of both levels included, and `make
signoff` reported no failed step.**

- `rtr_port`: SIGNOFF PASS. Setup +0.092 ns and hold +0.006 ns, the
  layout of releases 1.2 and 1.3
  ([runs/eco_repair.rst](runs/eco_repair.rst)).
- `rtr_top`: SIGNOFF OPEN on the aspect goal alone. Setup +0.050 ns and
  hold +0.031 ns; port skew 0.359 ns against 0.5 ns.
- Flat timing now passes in every mode and corner (setup +0.050 ns, hold
  +0.006 ns; release 1.3 -0.051 ns and -0.034 ns). The top's tree now
  meets the partitions' registers, not a point 0.39 ns before them, and the
  partition's views are written at the clock-pin transition that the top
  delivers, which its outer partitions' larger branch buffers keep near
  0.16 ns ([runs/clock_balance.rst](runs/clock_balance.rst)).

Releases 1.3 (fcecbfb), 1.2 (d957751), 1.1 (0a0b9bc) and 1.0 (514a811) are
recorded in [runs/signoff_release_1_3.rst](runs/signoff_release_1_3.rst),
[runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst),
[runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst) and
[runs/signoff_release_1_0.rst](runs/signoff_release_1_0.rst).

## RTL freeze

The RTL is frozen as of commit d13a94a. Its measured size gave the outline
at 53% utilization of the partition (see the specification, RTL freeze):

| figure | `rtr_port` | `rtr_top` |
|---|---|---|
| standard-cell area after scan | 480,624 um2 | 431,609 um2 |
| outline | 3,667.68 x 483.84 um | 3,708.00 x 2,638.02 um |
| die area | | 9.782 mm2 |

One change followed, with its failing bench case: a packet that turns back
on the link it came in on takes class 0 unless it wraps, as in the
reference model (dc4014d).

## Targets and results

Figures are from release 1.4 (`make signoff` at 5e030a2 on a clean clone,
its partition's stages those of release 1.2 and its top's stages from a
scratch build with the same inputs;
[runs/signoff_release_1_4.rst](runs/signoff_release_1_4.rst)) unless the
row names another run. Slack is at the slow corner (1.08 V, 125 C) with 5%
OCV and 220 ps of setup uncertainty; hold is at the fast corner. Placement
slack uses ideal clocks, the later stages propagated clocks, and the final
figures extracted parasitics.

| target | limit | measured | run |
|---|---|---|---|
| per-port throughput | at least 0.99 flit a cycle | 0.9997 (`FIGURE port_flits_per_cycle`) | bench `workload`, both sign-off runs |
| transit, west pin to east pin | at most 12 cycles | 9 (`FIGURE transit_cycles`) | bench `transit` |
| bench runs | all pass | 15 of 15 items (top), 14 of 14 (partition) | both sign-off runs |
| coverage | 90% of lines and branches | top 98.41% of lines, 96.65% of branches; partition 98.06%, 97.16% | both sign-off runs |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | top 27 of 30 (17 of 20 in control); partition 26 of 30 (18 of 20) | both sign-off runs |
| `NUM_VC` | 2, 4 or 8, nearest 15,000 cells | 2; 4 works with one packet credit a class unused; 8 below the per-port throughput (specification, Number of virtual channels) | [runs/trial_synthesis.rst](runs/trial_synthesis.rst), bench at 4 and 8 |
| partition outline | 1,774,600 um2 | 3,667.68 x 483.84 um, 1,774,570 um2 | partition sign-off |
| top outline | 9,782,000 um2, aspect 1.35 to 1.45 | 3,708.00 x 2,638.02 um, 9,781,778 um2, aspect 1.406 (the aspect goal itself errors) | top sign-off |
| placed slack | WNS at least -0.371 ns at each level | partition +0.295 ns; top +0.342 ns, with the allocator's clock pins 1.0 ns late | flow |
| insertion delay | 5.1 ns through the hierarchy; 2.0 ns top, 3.0 ns partition | 4.867 ns at a register on the allocator's root, which is 1.0 ns late on purpose; the top's own registers 3.535 to 4.867 ns (over its share), partitions 2.48 to 2.51 ns of their own | `make clock-tree` |
| global route | no overflow | partition 0, top 0 | flow |
| detailed route | 0 DRC, 0 antenna, no Metal4 in the corridor | 0, 0 and 0 at both levels; sign-off drc, lvs, routing and antenna pass at both | flow, both sign-off runs |
| routed slack, partition | 0 | setup +0.092 ns, hold +0.006 ns (flow +0.079 ns, +0.006 ns) | partition sign-off |
| routed slack, top | 0 | setup +0.050 ns, hold +0.031 ns (flow the same) | top sign-off |
| port skew, top | 0.5 ns from the mean arrival | 0.359 ns at the slow corner (`timeout[11]`) | top sign-off |
| flat timing, both levels | 0 | setup +0.050 ns at slow in func and mbist, shift +6.060 ns; hold +0.006 ns at fast in every mode | `make flat-timing` |
| power | 505.9 mW budget (1.25 times the power virus) | 404.95 mW (partitions 85.97 mW each, alone); power virus 396.50 mW | top sign-off; `make virus-report` |
| static drop | partition 0.6% (7.2 mV), top 1.0% (12 mV) | partition 3.00 mV (VDD), 3.01 mV (VSS); top 7.96 mV (VDD), 8.04 mV (VSS); at 1.25 times the power virus: partition 3.42 / 3.52 mV, top 9.85 / 9.97 mV (VDD / VSS, `make ir-virus`) | both sign-off runs; [runs/rtr_top_ir.rst](runs/rtr_top_ir.rst) |
| partition sign-off | SIGNOFF PASS | **PASS** (29 pass) | partition sign-off |
| top sign-off | SIGNOFF PASS | OPEN (29 pass; only the aspect goal open, whose limit names figures that the sign-off does not measure) | top sign-off |

The project's own checks on the final databases and netlists
(`make signoff` runs them beside and after the top's sign-off):

| check | result |
|---|---|
| `make flat-timing` | PASS: setup +0.050 ns at slow in func and mbist (shift +6.060 ns); hold +0.006 ns at fast, +0.067 ns at typ, +0.074 ns at slow |
| `make clock-tree` | PASS: 4.867 ns through the hierarchy at a register on the allocator's root (limit 5.1 ns); the top's own registers 3.535 to 4.867 ns, over their planned 2.0 ns share |
| `make clock-slew` | PASS in every mode and corner |
| `make scan-sim` | PASS: 4 chains of the partition, 21 chains of the top, 0 failing |
| `make reset-sim` | PASS at both levels |
| `make mbist-sim` | PASS: `BIST_STATUS` 0x0000000f about 1,587 cycles after the start; `u_port0` busy for 1,555 cycles; refused starts on an enabled and a busy port. With one SRAM data bit tied to 0 (`MBIST_ARGS="--break-sram 5"`, run after `make signoff` on the same build) it read 0x000000ff and failed, as it must |
| `make ir` | partition 2.53 / 2.51 mV (VDD / VSS) at 79.8 mW; top 7.36 / 7.40 mV at 354.0 mW |
| `make check-grid` | PASS at both levels |
| `make check` | PASS |
| `make views` | PASS: both levels' views in `build/views`, each GDS read with 0 errors |
| `make virus-report` | PASS: 396.50 mW on the final netlists (partitions 84.0 to 84.4 mW, the top's own cells 59.6 mW), 330.4 mA a rail |
| `make ir-virus` | run after `make signoff` on the same build: release 1.4 at 1.25 times the power virus (495.6 mW): partition 3.42 / 3.52 mV, top 9.85 / 9.97 mV (VDD / VSS), limit 15 mV; release 1.3 10.50 / 10.10 mV; the top of a922ff1, before the grid fixes, 21.2 mV on VDD ([runs/rtr_top_ir.rst](runs/rtr_top_ir.rst)) |

Runs and their records are listed in [runs/index.rst](runs/index.rst).

## Status

Closed: the specification and interface manual, both Murphi models, the
full-size RTL of both levels with `NUM_VC` = 2, the bench with every run
passing, coverage and mutants, the constraints of both levels in the three
modes, and both levels taken from RTL to GDS by one `make signoff`: clock
trees with the top's clock gates on a root of their own and the
allocator's registers on another, 1.0 ns late, which the top's placement
already sees, global routes without overflow, rounds of repair on
extracted parasitics after detailed routing (two in the partition, three
in the top), with buffers beside SRAM inputs near their slew limit, fill,
GDS with the partitions merged, hand-off views of both levels (`make
views`), the power virus's activity and power on the final netlists, the
memory BIST on the final netlists with its failing cases, and the
integration notes ([doc/integration.rst](doc/integration.rst)). The
partition is signed off, and every check of the top's sign-off passes:
setup and hold, port skew, drc, lvs, antenna, electrical and drop among
them. Every project check passes, flat timing of both levels in every mode
and corner included. The top's registers are balanced to the partitions'
registers, and the partition's views carry the clock-pin transition that
the top delivers. Every top port has its buffer, the link ports' in rows in
the side margins; the outlines meet their area goals. The drop analyses of
the flow and the sign-off agree, and `make ir-virus` draws both levels at
1.25 times the power virus.

Open:

- The outline's aspect goal names figures (`width_um`, `height_um`) that
  the sign-off does not measure, so the top's sign-off reads SIGNOFF OPEN
  on that one item (pending row `rtr_top:goals:outline_aspect`). The
  outline's aspect is 1.406, within 1.35 to 1.45. Goals of the project's
  own that define those names from the measured figures do not help,
  since a formula reads only measured figures
  ([runs/outline_aspect.rst](runs/outline_aspect.rst)).
- The margins are small: the top's setup +0.050 ns (inside the
  allocator's one-cycle decision) and hold +0.031 ns, the partition's hold
  +0.006 ns, and flat hold +0.006 ns. The insertion through the hierarchy
  is 4.867 ns against 5.1 ns, since the allocator's root is 1.0 ns after
  the partitions' registers.
- Each partition view is written for one clock-pin transition (0.16 ns at
  the slow corner), while the inner partitions' pins see about 0.09 ns, so
  the top's sign-off reads their boundary paths about 0.03 ns apart from
  flat timing, which reads each pin's own transition
  ([runs/clock_balance.rst](runs/clock_balance.rst)).
- The eco stage's rounds read 41 clock nets of the partition and 12 of
  the top without wire parasitics, because the trees' buffers share their
  nets' names, so the repair sees the SRAMs' clocks up to 0.27 ns early.
  The final extraction and the sign-off read them correctly. A correction
  (renaming the buffers before extraction) went through `make signoff` at
  74f986b: the partition's sign-off passed (setup +0.068 ns, hold
  +0.005 ns), but the top's last route left setup at -0.159 ns on 7
  allocator endpoints, so the flow stays at release 1.4's script
  ([runs/eco_repair.rst](runs/eco_repair.rst), Clock nets without
  parasitics).
- The route after each eco round moves nets whose guides or neighbours
  change, and weak gates on long wires turn that into tenths of a
  nanosecond, more than the rounds' margins. A trial with a 0.1 ns hold
  margin in the partition's last round ended at setup -0.264 ns. Holding
  the partition's transitions to 1.0 ns in the repairs cut the first
  round's setup endpoints from 6 to 3, but with the same 0.1 ns margin the
  second round put a hold buffer on an input port whose pin stands inside
  the corridor, the route took Metal4 there, and the stage stopped
  (`FLW-0087`). With the nets at the partition's pins kept from that
  margin, `make signoff` at 627fa04 (branch) passed the partition's
  sign-off at setup +0.065 ns and hold +0.076 ns (release 1.4: +0.092 ns
  and +0.006 ns), and its second round routed in 15 and 14 iterations.
- The eco rounds' `repair_design` counts the route's antenna diodes as
  fanout (limit 8), which the sign-off does not, and splits nets of eight
  gates and a diode in every round; in 74f986b's run that put a buffer in
  series on the allocator's path in each of the top's three rounds. A
  trial script that takes the diodes off their nets for the repairs passed
  the partition's sign-off but left one antenna net in the top
  (`net13925`, ratio 229.67 against 200) and flat hold at -0.001 ns. That
  net's diodes stood at the far end of a 257 um Metal2 run and joined it on
  Metal3, while free sites lay within 10 um of the gate; a diode placed
  there by the trial's antenna stage, with a route of its net, cleared it
  on the trial's top. The trial also put diodes back on nets that the repair had buffered
  (51 in one round); they now go on the net of the gate nearest them, and
  on the trial's top the flow then ended at setup +0.026 ns, hold
  +0.040 ns and no antenna net (flow figures, not signed off). In
  `make signoff` at 627fa04 the top's second eco round stopped inside the
  resizer (`RSZ-0074`, a buffer tree that the global routes of one net
  could not build), so the top was not built there. The trial now keeps
  such a net from the repair and starts the repair again; finished that
  way by hand on the run's top, the flow ended at setup +0.005 ns and hold
  +0.041 ns (flow figures, not signed off), below release 1.4's setup. The
  combined trial ([runs/eco_trial.patch](runs/eco_trial.patch)) has not
  passed `make signoff` at both levels, so the flow keeps release 1.4's
  script
  ([runs/eco_repair.rst](runs/eco_repair.rst), Antenna diodes counted as
  fanout; Slew target, last-round hold margin and diodes beside gates;
  Port nets kept from the last round's hold margin).
- The eco stage places each SRAM pin buffer toward the partition's middle,
  inside the SRAM, and the legalizer moves it to the logic's side; the
  corrected start was used in the runs above but is not in the flow.

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script a stage with
a checkpoint after each, driven by make. A stage redoes when the content of its
inputs changes. `build/` holds every output and is never committed.

| command | what it does |
|---|---|
| `make place-port` | synthesis, floorplan, grid and placement of `rtr_port` |
| `make abstract-port` | the partition's LEF (Metal4 corridor open, and a copy without Metal5 for the top's flow) and Liberty at each corner |
| `make gds-port views-port` | clock tree, global and detailed routing, the repair on extracted parasitics with its new route (`eco`), finishing, GDS and hand-off views of `rtr_port` |
| `make place-top` | synthesis, floorplan, grid and placement of `rtr_top` on the partition's abstract |
| `make gds-top views-top` | the top's clock tree, routing, repair after routing, finishing, GDS with the partitions merged, and its hand-off views |
| `make views` | both levels' hand-off views, checked, in `build/views` |
| `make power ir` | power with the power virus's activity, static drop and IR maps (`PORT_DB`, `TOP_DB` name other databases) |
| `make ir-virus` | static drop of both final levels at 1.25 times the power virus's power, maps on fixed colour scales, in `build/ir_virus` |
| `make virus-activity virus-report` | the power virus's activity on the final netlists and its power by level and group |
| `make check-grid` | every supply net in one piece from its taps to every cell, SRAM and partition |
| `make scan-sim reset-sim mbist-sim` | scan shift, four-state reset and memory BIST simulations of the final netlists |
| `make flat-timing clock-tree clock-slew` | both levels together in OpenSTA, every mode and corner |
| `make signoff` | both levels to GDS, `signoff run --record` on each, and every check above, the views and the power virus's report; takes about four hours |
| `make check` | holds the placed partition to the floorplan and scan targets |
| `make pictures` | PNG pictures of both placed levels |
| `make model` | the two Murphi models (outside CI; needs the Debian package rumur) |
| `make ci` | the checks of every landing (below) |

The test command is `make ci` (run by `.ci/run`). It runs `signoff lock`, the
reference model's tests (pytest), `signoff run --only
lock,design,bench,coverage,mutants` on the top, the partition's flow through
placement with its checks, `signoff run --early` on both levels, and closes
with a line of passed and failed steps.

## Tools

`signoff` (the sign-off command of this machine) is the project's sign-off;
only its SIGNOFF PASS counts as signed off. The flow needs Yosys (with
read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME`, Python 3
with pytest, and rumur for `make model`.
