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

## Release 1.0

Release 1.0 is commit 514a811, built and checked by one `make signoff` on a
clean clone (record: [runs/signoff_release_1_0.rst](runs/signoff_release_1_0.rst)).
**It is not signed off.** Neither level gives SIGNOFF PASS:

@@RELEASE_STATE@@

Commits after 514a811 change no design or flow input of that run except
the partition's floorplan script, which now keeps the frozen outline (the
release's partition came out at 3,648.00 x 487.62 um against the declared
3,667.68 x 483.84 um), and the bench, whose new overrun section brings the
partition's own mutant draw to 26 of 30.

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

@@TARGETS@@

@@STATUS@@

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
