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

The top of release 1.2 (`make signoff` at d957751), drawn from its final
DEF with the partitions as their abstracts: the band across the middle, the
supply straps over the four partitions, and the two strap pairs over the
corridors' column at the middle of the die.

## Release 1.2

Release 1.2 is commit d957751, built by `make signoff` on a clean clone
beside the checkout whose partition stages were taken by their content
hashes from the working build at cad56b9 (record:
[runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst)). **The
partition `rtr_port` is signed off (SIGNOFF PASS, 29 checks). The top
`rtr_top` is not: its sign-off in the run read SIGNOFF FAIL on the port
skew, and SIGNOFF OPEN once that miss had its pending row.**

- `rtr_port`: SIGNOFF PASS. Setup +0.092 ns and hold +0.006 ns after two
  rounds of the repair on extracted parasitics, with a buffer beside each
  SRAM input that came near its slew limit
  ([runs/eco_repair.rst](runs/eco_repair.rst)).
- `rtr_top`: SIGNOFF FAIL in `make signoff` (27 checks pass: drc, lvs,
  antenna, electrical, drop 8.33 mV against 12 mV, hold +0.046 ns and
  levels among them), and SIGNOFF OPEN with the same 27 passed when run
  again on the same databases after the port skew's pending row was
  added. Setup misses by 0.378 ns on 178 endpoints, all inside the
  allocator's own loop, against 1.223 ns on 250 in release 1.1: the
  allocator's registers now hang on a clock root of their own, 1.0 ns
  after the rest of the top. That offset also puts two scan chain ends
  1.061 ns from the mean clock arrival against the port skew limit of
  0.5 ns. The outline's aspect goal names figures that the sign-off does
  not measure.
- The project's own checks pass but `make flat-timing` (setup -0.422 ns,
  and hold -0.017 ns at the fast corner on `ej_data` outputs).

Release 1.1 (0a0b9bc) and release 1.0 (514a811) are recorded in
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

Figures are from release 1.2 (`make signoff` at d957751 on a clean clone,
its partition's stages from the working build at cad56b9;
[runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst)) unless the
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
| placed slack | WNS at least -0.371 ns at each level | partition +0.295 ns; top +0.303 ns | flow |
| insertion delay | 5.1 ns through the hierarchy; 2.0 ns top, 3.0 ns partition | 4.569 ns at an allocator register, which the allocator's root sets 1.0 ns late on purpose; the top's own registers 3.052 to 4.569 ns (over its share), partitions 2.48 to 2.53 ns of their own | `make clock-tree` |
| global route | no overflow | partition 0, top 0 | flow |
| detailed route | 0 DRC, 0 antenna, no Metal4 in the corridor | 0, 0 and 0 at both levels; sign-off drc, lvs, routing and antenna pass at both | flow, both sign-off runs |
| routed slack, partition | 0 | setup +0.092 ns, hold +0.006 ns (flow +0.079 ns, +0.006 ns) | partition sign-off |
| routed slack, top | 0 | setup -0.378 ns on 178 endpoints, all inside the allocator (missed); hold +0.046 ns | top sign-off |
| port skew, top | 0.5 ns from the mean arrival | 1.061 ns at two scan chain ends on allocator registers (missed) | top sign-off |
| flat timing, both levels | 0 | setup -0.422 ns at slow in func and mbist (the allocator loop), shift met; hold -0.017 ns at fast in every mode (TNS -0.121 ns) on `ej_data` outputs | `make flat-timing` |
| power | 505.9 mW budget (1.25 times the power virus) | 406.17 mW (partitions 85.97 mW each, alone); power virus 397.90 mW | top sign-off; `make virus-report` |
| static drop | partition 0.6% (7.2 mV), top 1.0% (12 mV) | partition 3.00 mV (VDD), 3.01 mV (VSS); top 8.33 mV (VDD), 8.13 mV (VSS); at 1.25 times the power virus: partition 3.52 mV, top 10.31 mV (`make ir-virus`) | both sign-off runs; [runs/rtr_top_ir.rst](runs/rtr_top_ir.rst) |
| partition sign-off | SIGNOFF PASS | **PASS** (29 pass) | partition sign-off |
| top sign-off | SIGNOFF PASS | FAIL (27 pass; clocks failed on the port skew; slack and the aspect goal open); OPEN (27 pass) when run again with the port skew's pending row | top sign-off, twice |

The project's own checks on the final databases and netlists
(`make signoff` runs them beside and after the top's sign-off):

| check | result |
|---|---|
| `make flat-timing` | FAIL: setup -0.422 ns at slow in func and mbist (TNS -28.645 ns; shift met, +6.007 ns); hold -0.017 ns at fast in every mode (TNS -0.121 ns), on `ej_data` outputs |
| `make clock-tree` | PASS: 4.569 ns through the hierarchy at an allocator register (limit 5.1 ns); the top's own registers 3.052 to 4.569 ns, over their planned 2.0 ns share |
| `make clock-slew` | PASS in every mode and corner (clock pins up to 0.357 ns at slow) |
| `make scan-sim` | PASS: 4 chains of the partition, 21 chains of the top, 0 failing |
| `make reset-sim` | PASS at both levels |
| `make mbist-sim` | PASS: `BIST_STATUS` 0x0000000f about 1,587 cycles after the start; `u_port0` busy for 1,555 cycles; refused starts on an enabled and a busy port |
| `make ir` | partition 2.53 mV at 79.8 mW; top 7.83 / 7.51 mV (VDD / VSS) at 355.0 mW |
| `make check-grid` | PASS at both levels |
| `make check` | PASS |
| `make views` | PASS: both levels' views in `build/views`, each GDS read with 0 errors |
| `make virus-report` | PASS: 397.90 mW on the final netlists (partitions 84.0 to 84.4 mW, the top's own cells 61.0 mW), 331.6 mA a rail |
| `make ir-virus` | run after `make signoff` on the same build: release 1.2 at 1.25 times the power virus (497.4 mW): partition 3.42 / 3.52 mV, top 10.31 / 10.05 mV (VDD / VSS), limit 15 mV; release 1.1 9.34 / 10.04 mV; the top of a922ff1, before the grid fixes, 21.2 mV on VDD ([runs/rtr_top_ir.rst](runs/rtr_top_ir.rst)) |

Runs and their records are listed in [runs/index.rst](runs/index.rst).

## Status

Closed: the specification and interface manual, both Murphi models, the
full-size RTL of both levels with `NUM_VC` = 2, the bench with every run
passing, coverage and mutants, the constraints of both levels in the three
modes, and both levels taken from RTL to GDS by one `make signoff`: clock
trees with the top's clock gates on a root of their own and the
allocator's registers on another, 1.0 ns late, global routes without
overflow, two rounds of repair on extracted parasitics after detailed
routing that keep the global routes of untouched nets, with buffers beside
SRAM inputs near their slew limit, fill, GDS with the partitions merged,
hand-off views of both levels (`make views`), the power virus's activity
and power on the final netlists, the memory BIST on the final netlists
with its failing cases, and the integration notes
([doc/integration.rst](doc/integration.rst)). The partition is signed off.
Every top port has its buffer, the link ports' in rows in the side
margins; the top's antenna check reads the routed partition's pin figures
and passes; the top's hold is met; the outlines meet their area goals.
The drop analyses of the flow and the sign-off agree, and `make ir-virus`
draws both levels at 1.25 times the power virus.

Open, each with its cause in `signoff/pending`:

- Top setup, -0.378 ns on 178 endpoints (TNS -27.61 ns), against
  -1.223 ns on 250 endpoints in release 1.1. The allocator's root closed
  the paths from the partitions' switch requests; what misses now is the
  allocator's own loop, from the registered one-flit charge (`single_q`)
  through the one-cycle decision back into the allocator's state
  (`charge_amount_q`, `lane_target_q`), which no offset of the whole group
  can help ([runs/rtr_top_allocator_loop.rst](runs/rtr_top_allocator_loop.rst)).
  What remains is an RTL change that computes part of the decision a cycle
  ahead, which needs its own design review.
- Top port skew, 1.061 ns against 0.5 ns: two scan chains start and end on
  allocator registers, which the allocator's root clocks 1.0 ns after the
  rest. The stitcher now keeps those registers off the chains' ends; that
  was checked on a new placement and its gate-level scan shift, and has
  not been routed or signed off.
- Flat hold at the fast corner misses by 0.017 ns on `ej_data` outputs
  (TNS -0.121 ns) in every mode. The flat run counts the output budgets
  from the mean arrival over every register, the partitions' included
  (1.450 ns at the fast corner), while the top's sign-off counts from its
  own registers, where the same outputs meet hold by 0.084 ns. Release
  1.1 missed the same way by 0.0003 ns.
- The outline's aspect goal names figures (`width_um`, `height_um`) that
  the sign-off does not measure (its value is 1.406, within 1.35 to 1.45).
- The eco stage places each SRAM pin buffer toward the partition's middle,
  inside the SRAM, and the legalizer moves it to the logic's side; the
  corrected start was checked in a scratch session but is not in the flow
  ([runs/eco_repair.rst](runs/eco_repair.rst)).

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
