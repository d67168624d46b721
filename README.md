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

The top after detailed routing (`make signoff` at a922ff1), drawn from its
DEF with the partitions as their abstracts: the band across the middle, full
of cells and fill, and the Metal4 wires of the outer partitions in the
corridors of the inner ones.

## RTL freeze

The RTL is frozen as of commit d13a94a. Its measured size gives the outline
at 53% utilization of the partition (see the specification, RTL freeze):

| figure | `rtr_port` | `rtr_top` |
|---|---|---|
| standard-cell area after scan | 480,624 um2 | 431,609 um2 |
| outline | 3,667.68 x 483.84 um | 3,708.00 x 2,638.02 um |
| die area | | 9.782 mm2 |

Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures are from `make signoff` on a clean checkout of a922ff1 (the release
run; its sign-off read the configurations of c502921), unless the row names
another run. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 220
ps of setup uncertainty; hold is at the fast corner. Placement slack uses ideal
clocks, the later stages propagated clocks, and the final figures extracted
parasitics.

| target | limit | measured | run |
|---|---|---|---|
| per-port throughput | at least 0.99 flit a cycle | 0.9997 (`FIGURE port_flits_per_cycle`) | bench `workload`, CI at a922ff1 |
| transit, west pin to east pin | at most 12 cycles | 9 (`FIGURE transit_cycles`) | bench `transit`, CI at a922ff1 |
| bench runs | all pass | 15 of 15 items | CI at a922ff1; both sign-off runs |
| coverage | 90% of lines and branches | 98.41% of lines, 96.65% of branches | CI at a922ff1 |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | top: 27 of 30, 17 of 20; partition's own draw: 25 of 30 (open) | CI at a922ff1; partition sign-off |
| `NUM_VC` | 2, 4 or 8, nearest 15,000 cells | 2 | [runs/trial_synthesis.rst](runs/trial_synthesis.rst) |
| cells (synthesis) | at most 30,000 a level | partition 21,592 with buffers and ties; top 27,825 | both sign-off runs |
| partition utilization | 53% | 53.3% placed | `make check` |
| placed slack | WNS at least -0.371 ns at each level | partition +0.271 ns; top +0.144 ns | release |
| insertion delay | 5.1 ns through the hierarchy; 2.0 ns top, 3.0 ns partition | 3.913 ns; partition pins 1.24 to 1.32 ns, partition 2.34 to 2.39 ns, top's own registers 3.91 ns (over its share) | `make clock-tree`, release |
| clock fanout | 8 | partition met; top 16 at 5 roots (split from 0a77407) | sign-off `electrical` |
| global route | no overflow | partition 0, top 0 | release |
| detailed route | 0 DRC, 0 antenna, no Metal4 in the corridor | 0, 0, 0 at both levels; sign-off drc, lvs, routing and antenna pass at both | release and its sign-off |
| routed slack, partition | 0 | setup -0.709 ns (13 endpoints), hold -0.054 ns slow, -0.027 ns fast (open) | partition sign-off |
| routed slack, top | 0 | setup -1.418 ns on 254 endpoints (allocator, missed); hold +0.048 ns | top sign-off |
| flat timing, both levels | 0 | setup -1.515 ns at slow, hold -0.054 ns slow and -0.027 ns fast | `make flat-timing`, release |
| power | 320 mW (specification) | 404.73 mW: partitions 86.12 mW each, top about 60 mW (missed) | top sign-off |
| static drop | partition 0.6% (7.2 mV), top 1.0% (12 mV) | sign-off: partition 3.36 mV, top 17.2 mV on VDD (missed); `make ir`: partition 9.19 mV, top 28.0 mV (missed) | both sign-off runs; `make ir`, release ([maps](runs/rtr_top_ir_map_final.png)) |
| partition sign-off | SIGNOFF PASS | FAIL: 24 checks pass; mutants, slack, electrical open; record (figures moved) | release |
| top sign-off | SIGNOFF PASS | FAIL: 23 checks pass; crossings, macros, ir, slack, electrical, levels, record | release ([runs/signoff_release.rst](runs/signoff_release.rst)) |

Runs and their records are listed in [runs/index.rst](runs/index.rst).

## Status

Closed: the specification and interface manual, both Murphi models
(`make model`), the full-size RTL of both levels with `NUM_VC` = 2 set by trial
synthesis, the bench with all eleven runs passing, coverage and mutants in CI,
the constraints of both levels in the three modes, RTL freeze with the outline,
and both levels taken from RTL to GDS by `make signoff` on a clean checkout:
placed within 5% of the period, clock trees, global routes without overflow,
detailed routes with no DRC or antenna violation, fill, GDS with the
partitions merged, and hand-off views of both levels (LEF, Liberty at each
corner, netlist, SPEF, SDC). Both levels have a full sign-off record in every
mode at every corner. Nothing is signed off.

Open:

- Top setup: -1.418 ns on 254 endpoints. The partitions' switch requests
  leave their output registers about 3.4 ns after the partition's clock pin
  (its own tree included) and then cross the allocator's one-cycle decision,
  about 30 cells deep. The grants into the partitions keep about 2.4 ns, so a
  later clock on the allocator's registers, or a budget that moves time from
  the grant to the request, would balance the loop.
- Partition setup (-0.709 ns) and hold (-0.054 ns slow, -0.027 ns fast), and
  its slew and capacitance misses, wait for a repair after detailed routing.
  Its `scan_in[2]` and `scan_in[3]` reach their first flip-flop without a
  port buffer.
- The top's ports have no buffers: the link ports cross a 20 um margin
  without rows, and the APB pins reach the band through the corridors
  (design review row 24).
- The top's static drop is 17.2 mV by the sign-off and 28.0 mV by `make ir`
  against 12 mV, at the partitions' clock buffers in the corridor's column at
  the band's edges, where the band has no strap over the corridor. The
  partition drops 3.36 mV by the sign-off but 9.19 mV by `make ir`, against
  7.2 mV, and the two analyses were not reconciled. Chip power
  is 404.73 mW by the sign-off (350.5 mW by the flow's own analysis) against
  320 mW.
- The strict antenna deck finds 6 gates at the partition's retry SRAM over a
  ratio of 220 (up to 255.7) and 42 markers in the top's GDS (up to 506.6);
  the partition's abstract has no antenna figures for its inputs, which
  `signoff` notes.
- The APB chain's end, the crossing entry, the top's clock roots and the
  macro view named in the top's configuration were fixed at 0a77407. The top
  was placed and routed again with them on the release's partition (0
  violations, one antenna net left after three rounds), and a sign-off run
  of only structure, crossings, macros, electrical and slack passed the
  first three and the clock fanout, and `make scan-sim` passed all 21
  chains. Its placement came out at +0.069 ns and its routed setup at
  -2.168 ns (against -1.418 ns), so the top's timing follows the placement
  more than the fixes; it has had no full sign-off.
- The sign-off records (`runs/signoff.csv`) hold old partition figures and no
  top figures, so both record checks fail until a run with `--record`.
- Three mutants of the top survive (27 of 30), and five of the partition's
  own draw (25 of 30, bar 26); `runs/mutants.rst` gives the reasons. A packet
  that turns back on the link it came in on keeps class 1 in the RTL but takes
  class 0 in the reference model; the specification does not settle it.
- At `NUM_VC` = 4 (not the chosen value) the bench saw a one-flit packet wait
  although its class had room, which points at output VC selection.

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
