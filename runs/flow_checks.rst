Checks of the flow on bad inputs
================================

The partition's flow through placement (``make ci-flow``) stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro and
an open supply pin, and ``scripts/check_floorplan.tcl`` fails on a placement
that breaks the floorplan. Each was run once on a bad input made for it in
``build/pnr_bad``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - constraint matching nothing
     - the functional SDC with ``set_false_path -to [get_ports no_such_port]``
     - ``[ERROR FLW-0001] 1 constraints in build/pnr_bad/unmatched.sdc match nothing``
   * - unconstrained endpoint
     - the functional SDC with ``unset_output_delay -clock clk [get_ports tx_*]``
     - ``[ERROR FLW-0002] unconstrained or unclocked endpoints: check_setup 0, 134 outputs``
   * - illegal macro
     - the floorplan with the stacks 1,400 um in from each side
     - ``[ERROR FLW-0016] u_retry_hi.u_macro overlaps u_ibuf_hi.u_macro``
   * - open supply pin
     - the grid script without the global connection of ``VDDARRAY!``
     - ``[ERROR FLW-0003] 4 supply pins are not connected``
   * - floorplan check
     - a placed partition with the upper input-buffer SRAM turned to R0, a
       Metal4 strap in the corridor and ``rx_valid`` moved to the inner edge
     - four ``FAIL`` lines (orientation, keep-out, corridor Metal4, pin sides),
       exit status 1
   * - the top's channels
     - the top's floorplan as it was up to 563ede8, whose channels rounded
       to the nearest row and came to 30.24 um
     - two ``FAIL`` lines (``floorplan/channel/u_port3-u_port2: 30.24 um
       against at most 30.0 um`` and the same for ``u_port1-u_port0``), exit
       status 1

The unconstrained endpoint was first missed. OpenSTA's
``check_setup -unconstrained_endpoints`` does not count an output port that has
no output delay, because such a port is no endpoint, and the floorplan ran to
the end with 134 link outputs unconstrained. ``check_constraints`` now also asks
each output for its slack and fails on an infinite one, unless a tie cell
drives the port.

On the good inputs all five pass: the functional SDC, the floorplan as
written, the full grid script, and the placed partition of
``runs/rtr_port_first_placement.rst``.

The top's part of ``make check`` reads the top's floorplan
(``2_floorplan.odb``) and measures the two channels between the partitions
of each half against the requirement's 30 um, and counts rows inside them.
With the channels rounded down to the row grid (e3d32dc) both read 26.46 um
with no rows, and the die is 3,708.00 x 2,630.46 um (``make check`` on that
floorplan, with the partition's placed abstract of the same commit)::

   PASS floorplan/channel/u_port3-u_port2: 26.46 um against at most 30.0 um
   PASS floorplan/plain/u_port3-u_port2: 0 rows inside
   PASS floorplan/channel/u_port1-u_port0: 26.46 um against at most 30.0 um
   PASS floorplan/plain/u_port1-u_port0: 0 rows inside

The top's eco rounds after the first route every net globally and stop on
a missing overflow figure (FLW-0081) or on any overflow (FLW-0106)
(``flow/top_eco.tcl``). Both were run once on a bad input, each a scratch
OpenROAD session that reads the placed partition (``4_place.odb``) with
the kit at the slow corner, sets the round to 2 and sources the script:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - no overflow figure
     - ``global_route`` wrapped to drop ``-verbose``, so that its messages
       hold no congestion table
     - ``[ERROR FLW-0081] bad_figure: no overflow figure from global_route``
   * - overflow left
     - every routing layer's resources cut to a twentieth
       (``set_global_routing_layer_adjustment`` 0.95 on Metal2 to
       TopMetal1)
     - ``[ERROR FLW-0106] bad_overflow: the round's global route leaves
       252821 overflows``

On the good input, rounds 2 and 3 of the rehearsal in
``rtr_top_allocator_loop.rst`` printed ``eco_2: every net routed globally
again, overflow 0`` and ``eco: every net routed globally again, overflow 0``.
