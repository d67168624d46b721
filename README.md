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

The top of release 1.6 (`make signoff` at 5119906), drawn from its final
DEF with the partitions as their abstracts: the band across the middle, the
supply straps over the four partitions, and the two strap pairs over the
corridors' column at the middle of the die.

## Since release 1.6

Main has changed since release 1.6 in the top's floorplan and limits, and
the figures below are still release 1.6's. The channels between the
partitions of each half now round down to the row grid, 26.46 um instead of
30.24 um, within the requirement's 30 um for plain channels, and the die is
3,708.00 x 2,630.46 um (9,754,046 um2, aspect 1.410). `make check` measures
both channels on the top's floorplan and fails above 30 um
([runs/flow_checks.rst](runs/flow_checks.rst)). The top's limits now define
the outline's aspect from the measured die width and height. A local port
disabled in mid-packet now keeps its packet open until the rest arrives
after the enable, where release 1.6 closed it with a killed tail and
counted the rest as a framing fault (bench `inject`). The allocator now
judges the local port's turn and hold, and the class reservations, from
the heads that wait rather than from one cycle's room, and a reservation
takes the VC of its input in the input's round-robin order. In release 1.6
the local port, or three links, could wait through some 80 grants to
others at an output short of room, and one VC of an input could be served
up to eight times running while the other waited (bench `fairness`,
[runs/allocator_fairness.rst](runs/allocator_fairness.rst)). A new layout of
both levels from this floorplan has not yet been signed off.

## Release 1.6

Release 1.6 is commit 5119906, built by `make signoff` on a clean clone
beside the checkout. Its flow is release 1.5's with the partition's two
eco rounds as stages of their own, and the last round timing the link
inputs at 3.4 ns, the arrival that flat timing of release 1.5 measured
(3.19 ns, against the plan's 3.1 ns) and 0.2 ns more; the sign-off and
the views keep the plan's 3.1 ns (`constraints/rtr_port_eco.sdc`, records:
[runs/link_input_budget.rst](runs/link_input_budget.rst),
[runs/signoff_release_1_6.rst](runs/signoff_release_1_6.rst)). Its
partition stages up to detailed routing and the top's up to placement were
taken by their content hashes from release 1.5's build, and so was the
partition's first eco round, which release 1.5 ran on the same inputs
inside its one eco stage (the new stage's stamp was written from those
inputs' hash); the rest ran in the release run. **The partition `rtr_port`
is signed off (SIGNOFF PASS, 29 checks). The top `rtr_top` reads SIGNOFF
OPEN with 29 checks passed: every check passes, timing included, and only
the outline's aspect goal stays open, because the locked limit names
figures that the sign-off does not measure. Every project check passes, flat timing of both levels
included, and `make signoff` reported no failed step.**

- `rtr_port`: SIGNOFF PASS. Setup +0.043 ns and hold +0.076 ns (release
  1.5: +0.065 ns and +0.076 ns).
- `rtr_top`: SIGNOFF OPEN on the aspect goal alone. Setup +0.080 ns and
  hold +0.076 ns (release 1.5: +0.071 ns and +0.055 ns); port skew
  0.356 ns against 0.5 ns.
- Flat timing passes in every mode and corner: setup +0.080 ns in the
  top's allocator, hold +0.043 ns (release 1.5: +0.002 ns on the link
  input `rx2_valid`, and +0.038 ns). The link inputs now have +0.245 ns
  or more (by hand on the same netlists and extraction,
  [runs/link_input_budget.rst](runs/link_input_budget.rst)).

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
| outline | 3,667.68 x 483.84 um | 3,708.00 x 2,638.02 um |
| die area | | 9.782 mm2 |

One change followed, with its failing bench case: a packet that turns back
on the link it came in on takes class 0 unless it wraps, as in the
reference model (dc4014d).

## Targets and results

Figures are from release 1.6 (`make signoff` at 5119906 on a clean clone,
its partition stages up to the first eco round and the top's up to
placement taken from release 1.5's build;
[runs/signoff_release_1_6.rst](runs/signoff_release_1_6.rst)) unless the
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
| insertion delay | 5.1 ns through the hierarchy; 2.0 ns top, 3.0 ns partition | 4.836 ns at a register on the allocator's root, which is 1.0 ns late on purpose; the top's own registers 3.535 to 4.836 ns (over its share), partitions 2.468 to 2.506 ns of their own | `make clock-tree` |
| global route | no overflow | partition 0, top 0 | flow |
| detailed route | 0 DRC, 0 antenna, no Metal4 in the corridor | 0, 0 and 0 at both levels; sign-off drc, lvs, routing and antenna pass at both | flow, both sign-off runs |
| routed slack, partition | 0 | setup +0.043 ns, hold +0.076 ns (flow +0.010 ns, +0.091 ns) | partition sign-off |
| routed slack, top | 0 | setup +0.080 ns, hold +0.076 ns (flow +0.080 ns, +0.062 ns) | top sign-off |
| port skew, top | 0.5 ns from the mean arrival | 0.356 ns at the slow corner (`timeout[11]`) | top sign-off |
| flat timing, both levels | 0 | setup +0.080 ns at slow in func and mbist (the top's allocator), shift +6.046 ns; hold +0.043 ns at fast in every mode | `make flat-timing` |
| power | 505.9 mW budget (1.25 times the power virus) | 406.04 mW (partitions 86.30 mW each, alone); power virus 397.70 mW | top sign-off; `make virus-report` |
| static drop | partition 0.6% (7.2 mV), top 1.0% (12 mV) | partition 2.92 mV (VDD), 2.91 mV (VSS); top 7.92 mV (VDD), 8.32 mV (VSS); at 1.25 times the power virus: partition 3.51 / 3.52 mV, top 9.79 / 10.33 mV (VDD / VSS, `make ir-virus`) | both sign-off runs; [runs/rtr_top_ir.rst](runs/rtr_top_ir.rst) |
| partition sign-off | SIGNOFF PASS | **PASS** (29 pass) | partition sign-off |
| top sign-off | SIGNOFF PASS | OPEN (29 pass; only the aspect goal open, whose limit names figures that the sign-off does not measure) | top sign-off |

The project's own checks on the final databases and netlists
(`make signoff` runs them beside and after the top's sign-off):

| check | result |
|---|---|
| `make flat-timing` | PASS: setup +0.080 ns at slow in func and mbist (shift +6.046 ns); hold +0.043 ns at fast, +0.097 ns at typ, +0.202 ns at slow |
| `make clock-tree` | PASS: 4.836 ns through the hierarchy at a register on the allocator's root (limit 5.1 ns); the top's own registers 3.535 to 4.836 ns, over their planned 2.0 ns share |
| `make clock-slew` | PASS in every mode and corner |
| `make scan-sim` | PASS: 4 chains of the partition, 21 chains of the top, 0 failing |
| `make reset-sim` | PASS at both levels |
| `make mbist-sim` | PASS: `BIST_STATUS` 0x0000000f about 1,587 cycles after the start; `u_port0` busy for 1,555 cycles; refused starts on an enabled and a busy port. With one SRAM data bit tied to 0 (`MBIST_ARGS="--break-sram 5"`, run after release 1.4's `make signoff` on its build) it read 0x000000ff and failed, as it must |
| `make ir` | partition 2.53 / 2.45 mV (VDD / VSS) at 80.1 mW; top 7.35 / 7.60 mV at 355.3 mW |
| `make check-grid` | PASS at both levels |
| `make check` | PASS |
| `make views` | PASS: both levels' views in `build/views`, each GDS read with 0 errors |
| `make virus-report` | PASS: 397.70 mW on the final netlists (partitions 84.3 to 84.7 mW, the top's own cells 59.6 mW), 331.4 mA a rail |
| `make ir-virus` | run after `make signoff` on the same build: release 1.6 at 1.25 times the power virus (497.1 mW): partition 3.51 / 3.52 mV, top 9.79 / 10.33 mV (VDD / VSS), limit 15 mV; release 1.5 9.57 / 10.37 mV; release 1.4 9.85 / 9.97 mV; release 1.3 10.50 / 10.10 mV; the top of a922ff1, before the grid fixes, 21.2 mV on VDD ([runs/rtr_top_ir.rst](runs/rtr_top_ir.rst)) |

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
in the top, every clock net with its parasitics and the antenna diodes
kept out of the repairs' fanout; the partition's last round times the
link inputs at their measured arrival through the top), with buffers
beside SRAM inputs near their slew limit, an antenna stage that puts a diode beside each gate
whose net still fails, fill,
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
- The margins are small: the partition's setup +0.043 ns (`sw_in_data[9]`
  into the transmitter's output register, which the last round's repair
  met at +0.104 ns and its route moved down), the top's and flat setup
  +0.080 ns (the allocator's one-cycle decision), the top's hold
  +0.076 ns and flat hold +0.043 ns (`inj_data` into the local port).
  The insertion through the hierarchy is 4.836 ns against 5.1 ns, since
  the allocator's root is 1.0 ns after the partitions' registers. By hand,
  the partition's last round at a 0.2 ns setup margin on release 1.6's
  first round finished at +0.058 ns in the flow's figures, against
  +0.010 ns at the stage's 0.1 ns; the flow on this commit keeps 0.1 ns
  ([runs/eco_repair.rst](runs/eco_repair.rst), The partition's last round:
  setup margin).
- The partition's last repair round times the link inputs at 3.4 ns, but
  its sign-off and views keep the plan's 3.1 ns, so only flat timing
  checks the link inputs against their real arrival through the top
  (3.19 ns in release 1.5, [runs/link_input_budget.rst](runs/link_input_budget.rst)).
  The rounds before it, the tree and the placement still see 3.1 ns.
- Each partition view is written for one clock-pin transition (0.16 ns at
  the slow corner), while the inner partitions' pins see about 0.09 ns, so
  the top's sign-off reads their boundary paths apart from flat timing,
  which reads each pin's own transition and the top's wire into the pin
  ([runs/clock_balance.rst](runs/clock_balance.rst)); on `rx2_valid` the
  two differ by 0.069 ns in release 1.5
  ([runs/signoff_release_1_5.rst](runs/signoff_release_1_5.rst)).
- The route after each eco round routes every net again along the kept
  guides, and moved the top's allocator paths by 0.035 to 0.128 ns below
  the repair's figure in four runs of the same round; the top's last
  round therefore repairs to 0.3 ns, where its repair met RSZ-0074 on
  three nets in release 1.6 (eight in release 1.5) and went on without
  them. The stage stops at more than ten such nets (`FLW-0104`), so
  another build whose repair meets more of them stops there
  ([runs/eco_repair.rst](runs/eco_repair.rst), The top's last round:
  setup margin).

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script a stage with
a checkpoint after each, driven by make. A stage redoes when the content of its
inputs changes. `build/` holds every output and is never committed.

| command | what it does |
|---|---|
| `make place-port` | synthesis, floorplan, grid and placement of `rtr_port` |
| `make abstract-port` | the partition's LEF (Metal4 corridor open, and a copy without Metal5 for the top's flow) and Liberty at each corner |
| `make gds-port views-port` | clock tree, global and detailed routing, two rounds of repair on extracted parasitics, each with its new route (`eco-1-port`, `eco-port`; the second also reads `constraints/rtr_port_eco.sdc`), a diode beside each gate whose net still fails (`antenna`), finishing, GDS and hand-off views of `rtr_port` |
| `make place-top` | synthesis, floorplan, grid and placement of `rtr_top` on the partition's abstract |
| `make gds-top views-top` | the top's clock tree, routing, repair after routing, finishing, GDS with the partitions merged, and its hand-off views |
| `make views` | both levels' hand-off views, checked, in `build/views` |
| `make power ir` | power with the power virus's activity, static drop and IR maps (`PORT_DB`, `TOP_DB` name other databases) |
| `make ir-virus` | static drop of both final levels at 1.25 times the power virus's power, maps on fixed colour scales, in `build/ir_virus` |
| `make virus-activity virus-report` | the power virus's activity on the final netlists and its power by level and group |
| `make check-grid` | every supply net in one piece from its taps to every cell, SRAM and partition |
| `make scan-sim reset-sim mbist-sim` | scan shift, four-state reset and memory BIST simulations of the final netlists |
| `make flat-timing clock-tree clock-slew` | both levels together in OpenSTA, every mode and corner |
| `make signoff` | both levels to GDS, `signoff run --record` on each, and every check above, the views and the power virus's report; about six hours from an empty build on 8 threads, by the stage times of releases 1.5 and 1.6 |
| `make check` | holds the placed partition to the floorplan and scan targets, and the top's channels to 30 um |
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
