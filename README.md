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

The top of release 1.0 (`make signoff` at 514a811), drawn from its final
DEF with the partitions as their abstracts: the band across the middle, the
supply straps over the four partitions, and the two strap pairs over the
corridors' column at the middle of the die.

## Release 1.0

Release 1.0 is commit 514a811, built and checked by one `make signoff` on a
clean clone (record: [runs/signoff_release_1_0.rst](runs/signoff_release_1_0.rst)).
**It is not signed off.** Neither level gives SIGNOFF PASS:

- `rtr_port` (release): FAIL. 25 checks pass; the outline's area goal
  fails (1,778,838 um2 against 1,774,600), and slack (-0.041 ns on one
  endpoint), slack-related electrical misses (one SRAM address pin's slew,
  two register outputs' capacitance) and the mutant bar (25 of 30 in the
  release's bench) stay open. The same partition built alone at 96bb77f
  (frozen outline, new bench section) reads SIGNOFF OPEN: 27 checks pass,
  with slack (setup -0.019 ns, hold -0.002 ns) and SRAM pin slew
  (0.707 ns against 0.595 ns) open.
- `rtr_top` (release): FAIL. 23 checks pass; crossings (a shift-mode reset
  entry that the new case analysis left unmatched, fixed since), antenna
  (7 nets into a partition's switch pins) and goals (die area through the
  partition's outline, and an aspect goal whose formula names figures that
  the sign-off does not measure) fail; setup -2.398 ns (the allocator loop),
  hold -0.027 ns on six link endpoints, 1,140 unbuffered ports, the drop
  (not measured: the taps missed the moved buses) and the partition's
  verdict stay open.

The pending items and their causes are in `signoff/pending`.

Of what that run read, later commits change only the partition's floorplan
(`flow/floorplan.tcl`, `flow/config.tcl`), which now keeps the frozen
outline (the release's partition came out at 3,648.00 x 487.62 um against
the declared 3,667.68 x 483.84 um); the bench, whose new overrun section
brings the partition's own mutant draw to 26 of 30; the top's sign-off
configuration, without the shift-mode reset crossing entry; the pending
list; and the IR map script's colour scale. No full `make signoff` has run
on them; the partition alone has (see above).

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

Figures are from release 1.0 (`make signoff` on a clean clone of 514a811,
[runs/signoff_release_1_0.rst](runs/signoff_release_1_0.rst)) unless the
row names another run. Slack is at the slow corner (1.08 V, 125 C) with 5%
OCV and 220 ps of setup uncertainty; hold is at the fast corner. Placement
slack uses ideal clocks, the later stages propagated clocks, and the final
figures extracted parasitics.

| target | limit | measured | run |
|---|---|---|---|
| per-port throughput | at least 0.99 flit a cycle | 0.9997 (`FIGURE port_flits_per_cycle`) | bench `workload`, both sign-off runs |
| transit, west pin to east pin | at most 12 cycles | 9 (`FIGURE transit_cycles`) | bench `transit` |
| bench runs | all pass | 15 of 15 items (top), 14 of 14 (partition) | both sign-off runs |
| coverage | 90% of lines and branches | top 98.41% of lines, 96.65% of branches; partition 98.06%, 97.16% | release |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | top 27 of 30; partition's own draw 25 of 30 in the release, 26 of 30 at 96bb77f | release; partition alone at 96bb77f |
| `NUM_VC` | 2, 4 or 8, nearest 15,000 cells | 2; 4 works with one packet credit a class unused; 8 below the per-port throughput (specification, Number of virtual channels) | [runs/trial_synthesis.rst](runs/trial_synthesis.rst), bench at 4 and 8 |
| partition outline | 1,774,600 um2 | 1,778,838 um2 (re-derived, missed); 1,774,571 um2 at 96bb77f | release; partition alone |
| top outline | 9,782,000 um2, aspect 1.35 to 1.45 | 3,688.32 x 2,653.14 um, 9,785,629 um2 (missed through the partition), aspect 1.390 (the goal itself errors) | release |
| placed slack | WNS at least -0.371 ns at each level | partition +0.176 ns; top +0.290 ns | release |
| insertion delay | 5.1 ns through the hierarchy; 2.0 ns top, 3.0 ns partition | 3.865 ns; the top's own registers 2.93 to 3.32 ns (over its share), partitions 2.40 to 2.46 ns of their own | `make clock-tree`, release |
| clock skew, top's own registers | | 0.389 ns (0.96 ns at a922ff1, before the gates' own root) | `make clock-tree`, release |
| global route | no overflow | partition 0, top 0 | release |
| detailed route | 0 DRC, 0 antenna, no Metal4 in the corridor | partition 0, 0, 0; top 0 DRC after the repair's route, 7 antenna nets; sign-off drc, lvs and routing pass at both | release |
| routed slack, partition | 0 | setup -0.041 ns on one endpoint, hold met (flow: -0.008 ns); -0.019 ns and hold -0.002 ns at 96bb77f | release; partition alone |
| routed slack, top | 0 | setup -2.398 ns on 241 endpoints (allocator, missed); hold -0.027 ns on six link endpoints | release |
| flat timing, both levels | 0 | setup -2.511 ns at slow in func and mbist, shift met; hold -0.042 ns at fast | `make flat-timing`, release |
| power | 505.9 mW budget (1.25 times the power virus) | 401.31 mW (partitions 85.35 mW each) | top sign-off, release; power virus on earlier netlists: [runs/power_virus.rst](runs/power_virus.rst) |
| static drop | partition 0.6% (7.2 mV), top 1.0% (12 mV) | partition 3.21 mV (sign-off, release); top 6.42 mV by `make ir` on the new grid at the flow's 352 mW (about 7.9 mV at 404.73 mW), not measured by the release's sign-off | [runs/rtr_top_ir.rst](runs/rtr_top_ir.rst) |
| partition sign-off | SIGNOFF PASS | release FAIL (25 pass); alone at 96bb77f OPEN (27 pass, slack and electrical open) | release; partition alone |
| top sign-off | SIGNOFF PASS | FAIL (23 pass) | release |

The project's own checks on the release's final databases and netlists
(`make signoff` runs them after both sign-off runs):

| check | result |
|---|---|
| `make flat-timing` | FAIL: setup -2.511 ns at slow in func and mbist (shift met, +6.103 ns), hold -0.042 ns at fast in every mode |
| `make clock-tree` | PASS: 3.865 ns through the hierarchy (limit 5.1 ns); the top's own registers take 3.32 ns, over their planned 2.0 ns share |
| `make clock-slew` | PASS in every mode and corner |
| `make scan-sim` | PASS: 4 chains of the partition, 21 chains of the top (23,152 registers), 0 failing |
| `make reset-sim` | PASS at both levels |
| `make mbist-sim` | PASS, BIST of `u_port0` busy for 1,555 clk cycles, status 0x00000001; refused starts on an enabled and a busy port |
| `make ir` | partition 2.85 mV, top 7.62 mV on VDD at the flow's 350.7 mW ([maps](runs/rtr_top_ir_map_release_1_0.png)) |
| `make check-grid` | PASS at both levels |
| `make check` | PASS |
| `make views` | PASS: both levels' views in `build/views` |
| `make virus-report` | PASS: 393.70 mW on the final netlists (partitions 83.4 to 83.8 mW, the top's own cells 59.1 mW), SRAMs reading and writing in 0.976 to 1.000 of the cycles, data toggling 0.86 a bit a cycle, one replay a link in the window |

Runs and their records are listed in [runs/index.rst](runs/index.rst).

## Status

Closed: the specification and interface manual, both Murphi models, the
full-size RTL of both levels with `NUM_VC` = 2, the bench with every run
passing, coverage and mutants, the constraints of both levels in the three
modes (shift now holds both resets released, as the specification says),
and both levels taken from RTL to GDS by one `make signoff`: clock trees
with the top's clock gates on a root of their own, global routes without
overflow, a repair on extracted parasitics after detailed routing that
closed the partition to within a few ps, fill, GDS with the partitions
merged, hand-off views of both levels (`make views`), the power virus's
activity and power on the final netlists, the memory BIST on the final
netlists with its failing cases, and the integration notes
([doc/integration.rst](doc/integration.rst)). A packet that turns back
takes class 0 unless it wraps, in the RTL and the model alike. The drop
analyses of the flow and the sign-off agree, and the top's grid has straps
over the corridor's column.

Open, each with its cause in `signoff/pending`:

- Top setup, -2.398 ns: the allocator's one-cycle decision is about 30
  cells deep, and its routed cells spread over about 1 mm of the band.
  The repair after routing, the clock gates' root, useful skew between the
  levels and a placement region were tried
  ([runs/rtr_top_allocator_loop.rst](runs/rtr_top_allocator_loop.rst)).
  What remains is an RTL change that computes part of the decision a cycle
  ahead, which needs its own design review.
- The repair after routing routes every net again, which at the top made
  setup worse (-1.845 to -2.398 ns) and left the partition a few ps short.
  At the top a new route moves the allocator's slack by about 0.5 ns either
  way, more than the repair gains ([runs/eco_repair.rst](runs/eco_repair.rst)).
- The top's ports have no buffers, and six link endpoints miss hold by up
  to 27 ps because their nets are held from repair (no rows in the side
  margins).
- Seven nets into `u_port3`'s switch pins break the antenna ratio at the
  top, now that the partition's LEF carries its pins' gate area.
- The release's partition re-derived its outline; later commits keep the
  frozen one, which only the partition alone has been built with.
- The drop of the new top grid has no full sign-off figure. The strict
  antenna deck was removed, and the sign-off's antenna check is the
  project's antenna sign-off.
- The outline's aspect goal names figures (`width_um`, `height_um`) that
  the sign-off does not measure.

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
